// =============================================================================
// txg_frag_sched_complete.sv    In-order packet completions
// =============================================================================

module txg_frag_sched_complete
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,

  // Pieces
  input  logic [TAG_BITS:0]     tag_head,
  output logic [TAG_BITS:0]     check_pointer,
  input  logic                  check_full,
  input  logic                  check_error,

  // Packet record at the completion pointer
  input  logic                  record_exists,
  input  logic                  record_closed,
  input  logic [TAG_BITS:0]     record_end,
  input  completion_t           record,
  output logic                  record_pass,

  // Used writer
  output logic                  done_valid,
  input  logic                  done_ready,
  output completion_t           done,

  output logic                  active
);

  function automatic logic [TAG_BITS:0] tag_after(input logic [TAG_BITS:0] pointer);
    if (pointer[TAG_BITS-1:0] == TAG_BITS'(PAYLOAD_TAGS - 1)) begin
      tag_after = {!pointer[TAG_BITS], {TAG_BITS{1'b0}}};
    end else begin
      tag_after = {pointer[TAG_BITS], pointer[TAG_BITS-1:0] + 1'b1};
    end
  endfunction

  // Pieces are passed in allocation order as they land completely. A record's end tag is
  // written at the edge that allocates its last piece, so a closed record never sees a later
  // packet's piece before its end.
  logic at_end;
  logic piece_pass;
  logic error_seen;

  assign at_end      = record_closed && check_pointer == record_end;
  assign piece_pass  = record_exists && !at_end && check_pointer != tag_head && check_full;
  assign record_pass = record_exists && at_end && (!done_valid || done_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_pointer <= '0;
      error_seen    <= 1'b0;
    end else if (piece_pass) begin
      check_pointer <= tag_after(check_pointer);
      error_seen    <= error_seen || check_error;
    end else if (record_pass) begin
      error_seen <= 1'b0;
    end
  end

  // Completion register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid <= 1'b0;
    end else if (record_pass) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_pass) begin
      done.queue        <= record.queue;
      done.id           <= record.id;
      done.ring_entries <= record.ring_entries;
      done.error        <= record.error || error_seen;
    end
  end

  assign active = done_valid;

endmodule
