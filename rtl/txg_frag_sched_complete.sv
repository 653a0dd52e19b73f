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

  // Pieces are passed in allocation order as they land completely. The record is read through a
  // register, a cycle late. Its end tag is written at the edge that writes its last piece, and
  // the next packet's first piece is written two cycles later at the earliest, so a late closed
  // flag never lets the walker past the end.
  logic              snapshot_exists;
  logic              snapshot_closed;
  logic [TAG_BITS:0] snapshot_end;
  completion_t       snapshot;
  logic              record_pass_q;
  logic              record_ok;
  logic              at_end;
  logic              piece_pass;
  logic              error_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_exists <= 1'b0;
      record_pass_q   <= 1'b0;
    end else begin
      snapshot_exists <= record_exists;
      record_pass_q   <= record_pass;
    end
  end

  always_ff @(posedge clk) begin
    snapshot_closed <= record_closed;
    snapshot_end    <= record_end;
    snapshot        <= record;
  end

  assign record_ok   = snapshot_exists && !record_pass_q;
  assign at_end      = snapshot_closed && check_pointer == snapshot_end;
  assign piece_pass  = record_ok && !at_end && check_pointer != tag_head && check_full;
  assign record_pass = record_ok && at_end && (!done_valid || done_ready);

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

  always_ff @(posedge clk) begin
    if (!core_reset && piece_pass && record_closed) begin
      assert (check_pointer != record_end);
    end
  end

  // Completion register. A packet ended by a guest error is sent with its error flag but never
  // returned as used: its chain is broken, and the queue drains and stops behind it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid <= 1'b0;
    end else if (record_pass && !snapshot.error) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_pass) begin
      done.queue        <= snapshot.queue;
      done.id           <= snapshot.id;
      done.ring_entries <= snapshot.ring_entries;
      done.error        <= snapshot.error || error_seen;
    end
  end

  assign active = done_valid || record_pass_q;

endmodule
