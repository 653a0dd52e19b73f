// =============================================================================
// txg_frag_sched_tags.sv    Tag table and landed beat counts
// =============================================================================

module txg_frag_sched_tags
  import txg_pkg::*;
(
  input  logic                              clk,

  // Allocation
  input  logic                              alloc_valid,
  input  logic [TAG_BITS-1:0]               alloc_tag,
  input  piece_t                            alloc_piece,
  input  logic [6:0]                        alloc_beats,

  // Landed beats
  input  logic                              landed_valid,
  input  logic [TAG_BITS-1:0]               landed_tag,
  input  logic [1:0]                        landed_beats,
  input  logic                              landed_error,

  // Piece records for the payload buffer
  output logic [PAYLOAD_TAGS*PIECE_BITS-1:0] tag_piece,

  // Read-out loader
  input  logic [TAG_BITS-1:0]               load_tag,
  output piece_t                            load_piece,
  output logic [6:0]                        load_remaining,
  output logic                              load_error,

  // Completion walker
  input  logic [TAG_BITS-1:0]               check_tag,
  output logic                              check_full,
  output logic                              check_error
);

  // Beats still to land and the error flag of each tag
  piece_t     piece     [PAYLOAD_TAGS];
  logic [6:0] remaining [PAYLOAD_TAGS];
  logic [PAYLOAD_TAGS-1:0] full;
  logic [PAYLOAD_TAGS-1:0] error;

  // A tag lands only after its read was issued, so allocation and landing never meet on one tag
  for (genvar t = 0; t < PAYLOAD_TAGS; t++) begin : g_tag
    always_ff @(posedge clk) begin
      if (alloc_valid && alloc_tag == TAG_BITS'(t)) begin
        piece[t] <= alloc_piece;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid && alloc_tag == TAG_BITS'(t)) begin
        remaining[t] <= alloc_beats;
        error[t]     <= 1'b0;
      end else if (landed_valid && landed_tag == TAG_BITS'(t)) begin
        remaining[t] <= remaining[t] - 7'(landed_beats);
        error[t]     <= error[t] || landed_error;
      end
    end

    assign full[t]                               = remaining[t] == 7'd0;
    assign tag_piece[t*PIECE_BITS +: PIECE_BITS] = piece[t];
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  // Decoded selects and an AND-OR tree keep the pointer's fan-out off the mux select path
  logic [PAYLOAD_TAGS-1:0] load_select;
  logic [PAYLOAD_TAGS-1:0] check_select;

  always_comb begin
    for (int t = 0; t < PAYLOAD_TAGS; t++) begin
      load_select[t]  = load_tag == TAG_BITS'(t);
      check_select[t] = check_tag == TAG_BITS'(t);
    end
  end

  always_comb begin
    load_piece     = '0;
    load_remaining = '0;
    load_error     = 1'b0;
    for (int t = 0; t < PAYLOAD_TAGS; t++) begin
      load_piece     = load_piece | (piece[t] & {PIECE_BITS{load_select[t]}});
      load_remaining = load_remaining | (remaining[t] & {7{load_select[t]}});
      load_error     = load_error | (error[t] && load_select[t]);
    end
  end

  assign check_full  = |(full & check_select);
  assign check_error = |(error & check_select);

endmodule
