// =============================================================================
// txg_pbuf.sv    Payload buffer, write rotation and read port
// =============================================================================

module txg_pbuf
  import txg_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  input  logic                               pay_r_valid,
  output logic                               pay_r_ready,
  input  logic [TAG_BITS-1:0]                pay_r_tag,
  input  logic [511:0]                       pay_r_data,
  input  logic                               pay_r_last,
  input  logic                               pay_r_error,
  input  logic [PAYLOAD_TAGS*PIECE_BITS-1:0] tag_piece,

  output logic                               landed_valid,
  output logic [TAG_BITS-1:0]                landed_tag,
  output logic [1:0]                         landed_beats,
  output logic                               landed_error,

  input  logic                               read_valid,
  output logic                               read_ready,
  input  read_command_t                      read_command,

  output logic                               out_valid,
  output read_command_t                      out_command,
  output logic [READ_SLOTS*128-1:0]          out_data,

  output logic                               clock_enable
);

  localparam int HOLDS = 4;

  // Where a held beat goes in the buffer, looked up from its piece
  typedef struct packed {
    logic [5:0]           index;
    logic [SLOT_BITS-1:0] first_slot;
    logic [1:0]           head;
    logic [1:0]           tail;
  } placement_t;

  // ===========================================================================
  // Beat intake
  // ===========================================================================

  // Beats wait in four hold registers in arrival order and never move. A beat is captured as it
  // arrives and placed from its piece in the next cycle, since the read master sits across the
  // die. The hold loads whenever ready, so that the handshake itself drives one flop.
  logic [HOLDS-1:0]      hold_valid;
  logic [HOLDS-1:0]      hold_placed;
  logic [TAG_BITS-1:0]   hold_tag [HOLDS];
  logic [HOLDS-1:0]      hold_last;
  logic [HOLDS-1:0]      hold_error;
  logic [HOLDS-1:0]      hold_joins;
  logic [511:0]          hold_data [HOLDS];
  placement_t            hold_place [HOLDS];
  logic [HOLDS-1:0]      capture;
  logic                  beat_take;

  logic                  write_first;
  logic                  joins;
  logic [TAG_BITS-1:0]   previous_tag;
  logic                  previous_open;

  assign read_ready  = !core_reset && !write_first;
  assign pay_r_ready = !core_reset && hold_valid != '1;
  assign beat_take   = pay_r_valid && pay_r_ready;

  // A beat joins the beat captured before it when both carry one tag and that burst goes on.
  // Two such beats in consecutive holds can be written together.
  assign joins = previous_open && pay_r_tag == previous_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      previous_open <= 1'b0;
    end else if (beat_take) begin
      previous_open <= !pay_r_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      previous_tag <= pay_r_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLDS; h++) begin
      if (pay_r_ready && capture[h]) begin
        hold_tag[h]   <= pay_r_tag;
        hold_last[h]  <= pay_r_last;
        hold_error[h] <= pay_r_error;
        hold_joins[h] <= joins;
        hold_data[h]  <= pay_r_data;
      end
    end
  end

  // Lookup of the beat captured at the last edge, its tag kept decoded
  logic                    lookup_valid;
  logic [PAYLOAD_TAGS-1:0] lookup_select;
  logic                    lookup_last;
  logic [HOLDS-1:0]        lookup_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pay_r_ready) begin
      for (int t = 0; t < PAYLOAD_TAGS; t++) begin
        lookup_select[t] <= pay_r_tag == TAG_BITS'(t);
      end
      lookup_last <= pay_r_last;
      lookup_hold <= capture;
    end
  end

  piece_t                  lookup_piece;
  logic [5:0]              lookup_index;
  logic [5:0]              beat_count [PAYLOAD_TAGS];
  placement_t              placement;

  always_comb begin
    lookup_piece = '0;
    lookup_index = '0;
    for (int t = 0; t < PAYLOAD_TAGS; t++) begin
      lookup_piece = lookup_piece | ({PIECE_BITS{lookup_select[t]}} & tag_piece[t*PIECE_BITS +: PIECE_BITS]);
      lookup_index = lookup_index | ({6{lookup_select[t]}} & beat_count[t]);
    end
  end

  // Beat counters, back to zero after the last beat of a burst
  always_ff @(posedge clk) begin
    for (int t = 0; t < PAYLOAD_TAGS; t++) begin
      if (core_reset) begin
        beat_count[t] <= '0;
      end else if (lookup_valid && lookup_select[t]) begin
        beat_count[t] <= lookup_last ? 6'd0 : lookup_index + 6'd1;
      end
    end
  end

  // Head and tail are the first and last chunks of the piece within a beat
  assign placement.index      = lookup_index;
  assign placement.first_slot = lookup_piece.first_slot;
  assign placement.head       = lookup_piece.addr_low[5:4];
  assign placement.tail       = 2'((lookup_piece.addr_low + lookup_piece.len[5:0] - 6'd1) >> 4);

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLDS; h++) begin
      if (lookup_valid && lookup_hold[h]) begin
        hold_place[h] <= placement;
      end
    end
  end

  // ===========================================================================
  // Pairing and write formation
  // ===========================================================================

  // The oldest placed beat is written, together with the next one when that is its successor.
  // Nothing that depends on the read command steers the hold registers. oldest_data is a copy of
  // oldest for the wide data selects, which keeps their load off the slot arithmetic.
  //
  // A read takes its columns ahead of a write unless write_first is set. That flop is set for a
  // placed beat when the holds are full or its successor waits beside it, which keeps the R
  // channel moving and the beats in pairs. The output FIFO covers the delayed read. A write is
  // issued in the same cycle as a read when none of its columns is one of the read's, since each
  // column has its own row, chip enable and write enable at the macro pins.
  logic [HOLDS-1:0]      oldest;
  logic [HOLDS-1:0]      oldest_data;
  logic [HOLDS-1:0]      second;
  logic [HOLDS-1:0]      second_data;
  logic                  first_valid;
  logic [TAG_BITS-1:0]   first_tag;
  logic                  first_last;
  logic                  first_error;
  placement_t            first_place;
  logic [511:0]          first_data;
  logic                  partner_last;
  logic                  partner_error;
  logic [511:0]          partner_data;
  logic                  pair;
  logic                  read_go;
  logic                  write_go;
  logic                  write_blocked;
  logic [HOLDS-1:0]      written;
  logic [HOLDS-1:0]      write_set;
  logic [HOLDS-1:0]      placed_in;
  logic [HOLDS-1:0]      partner_in;
  logic [HOLDS-1:0]      moved_kept;
  logic [HOLDS-1:0]      moved_oldest;
  logic [HOLDS-1:0]      moved_second;
  logic                  stay_first;
  logic                  moved_first;

  assign second      = {oldest[HOLDS-2:0], oldest[HOLDS-1]};
  assign second_data = {oldest_data[HOLDS-2:0], oldest_data[HOLDS-1]};

  always_comb begin
    first_tag     = '0;
    first_data    = '0;
    partner_data  = '0;
    for (int h = 0; h < HOLDS; h++) begin
      first_tag    = first_tag | ({TAG_BITS{oldest[h]}} & hold_tag[h]);
      first_data   = first_data | ({512{oldest_data[h]}} & hold_data[h]);
      partner_data = partner_data | ({512{second_data[h]}} & hold_data[h]);
    end
  end

  assign first_valid   = |(oldest & hold_valid & hold_placed);
  assign first_last    = |(oldest & hold_last);
  assign first_error   = |(oldest & hold_error);
  assign partner_last  = |(second & hold_last);
  assign partner_error = |(second & hold_error);
  assign pair          = |(second & hold_valid & hold_joins);
  assign write_go      = first_valid && !write_blocked;
  assign write_set     = pair ? oldest | second : oldest;
  assign written       = write_go ? write_set : '0;

  // Next port choice, formed for both outcomes of this one and selected by write_go last, since
  // write_go waits for the read command. A beat captured at this edge can only be a partner. Its
  // slot is taken from ~hold_valid rather than pay_r_ready, which keeps that wide load enable out.
  assign placed_in    = hold_placed | (lookup_valid ? lookup_hold : '0);
  assign partner_in   = (hold_valid & hold_joins) | (pay_r_valid && joins ? capture & ~hold_valid : '0);
  assign moved_kept   = hold_valid & ~write_set;
  assign moved_oldest = pair ? {second[HOLDS-2:0], second[HOLDS-1]} : second;
  assign moved_second = {moved_oldest[HOLDS-2:0], moved_oldest[HOLDS-1]};

  assign stay_first   = |(oldest & hold_valid & placed_in) && (hold_valid == '1 || |(second & partner_in));
  assign moved_first  = |(moved_oldest & moved_kept & placed_in) && |(moved_second & partner_in & ~write_set);

  // The oldest beat's placement has a register of its own, loaded as that beat is placed or becomes
  // the oldest, so that the slot arithmetic of a write starts at flops and not behind the hold select
  placement_t            moved_place;
  logic                  stay_placed;
  logic                  moved_placed;

  always_comb begin
    moved_place = '0;
    for (int h = 0; h < HOLDS; h++) begin
      moved_place = moved_place | ({$bits(placement_t){moved_oldest[h]}} & hold_place[h]);
    end
  end

  assign stay_placed  = lookup_valid && |(lookup_hold & oldest);
  assign moved_placed = lookup_valid && |(lookup_hold & moved_oldest);

  always_ff @(posedge clk) begin
    if (write_go) begin
      first_place <= moved_placed ? placement : moved_place;
    end else if (stay_placed) begin
      first_place <= placement;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid  <= '0;
      hold_placed <= '0;
      capture     <= HOLDS'(1);
      oldest      <= HOLDS'(1);
      oldest_data <= HOLDS'(1);
      write_first <= 1'b0;
    end else begin
      hold_valid  <= (hold_valid & ~written) | (beat_take ? capture : '0);
      hold_placed <= placed_in & ~written;
      if (beat_take) begin
        capture <= {capture[HOLDS-2:0], capture[HOLDS-1]};
      end
      if (write_go) begin
        oldest      <= moved_oldest;
        oldest_data <= pair ? {second_data[HOLDS-2:0], second_data[HOLDS-1]} : second_data;
      end
      write_first <= write_go ? moved_first : stay_first;
    end
  end

  // Slot of chunk 0 of the first beat, and the slot one row on. The second sum is formed in
  // parallel rather than as an increment of the first to keep the row select short.
  logic [SLOT_BITS-1:0] write_slot;
  logic [7:0]           write_row_next;
  logic [2:0]           write_rotate;
  logic [COLUMNS-1:0]   write_wrap;
  logic [7:0]           chunk_enable;
  logic [127:0]         pair_chunk [8];

  assign write_slot     = first_place.first_slot + SLOT_BITS'({first_place.index, 2'b00}) - SLOT_BITS'(first_place.head);
  assign write_row_next = 8'((first_place.first_slot + SLOT_BITS'({first_place.index, 2'b00}) + SLOT_BITS'(8) - SLOT_BITS'(first_place.head)) >> 3);
  assign write_rotate   = write_slot[2:0];
  assign write_wrap     = 8'((9'd1 << write_rotate) - 9'd1);

  // Chunk enables: nothing before the piece's first byte, nothing after its last
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      chunk_enable[j]     = (first_place.index != '0 || 2'(j) >= first_place.head) && (!first_last || 2'(j) <= first_place.tail);
      chunk_enable[4 + j] = pair && (!partner_last || 2'(j) <= first_place.tail);
      pair_chunk[j]       = first_data[128*j +: 128];
      pair_chunk[4 + j]   = partner_data[128*j +: 128];
    end
  end

  // Landed report, with the write at the macro pins
  always_ff @(posedge clk) begin
    if (core_reset) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      landed_tag   <= first_tag;
      landed_beats <= pair ? 2'd2 : 2'd1;
      landed_error <= first_error || (pair && partner_error);
    end
  end

  // ===========================================================================
  // Read issue
  // ===========================================================================

  logic                 read_take;
  logic [2:0]           read_column;
  logic [2:0]           read_last_slot;
  logic [COLUMNS-1:0]   read_wrap;

  assign read_take      = read_valid && read_ready;
  assign read_go        = read_take && read_command.count != '0;
  assign read_column    = read_command.slot[2:0];
  assign read_last_slot = 3'((7'(read_command.offset) + read_command.count - 7'd1) >> 4);

  // Columns below the window's first column hold its slots of the next row
  assign read_wrap      = 8'((9'd1 << read_column) - 9'd1);

  // Columns of the read and of the oldest write, and whether they meet
  logic [COLUMNS-1:0]   read_columns;
  logic [COLUMNS-1:0]   write_columns;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_meet
    assign read_columns[c]  = 3'(3'(c) - read_column) <= read_last_slot;
    assign write_columns[c] = chunk_enable[3'(3'(c) - write_rotate)];
  end

  assign write_blocked = read_go && |(read_columns & write_columns);

  // Command at the macro pins, then during the access
  logic                 issue_valid;
  logic                 issue_access;
  read_command_t        issue_command;
  logic                 access_valid;
  read_command_t        access_command;
  logic [COLUMNS-1:0]   access_select [READ_SLOTS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      issue_valid  <= read_take;
      access_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      issue_command <= read_command;
      issue_access  <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      access_command <= issue_command;
    end
  end

  // Column select of each window slot, one-hot ahead of the access cycle
  always_ff @(posedge clk) begin
    if (issue_valid && issue_access) begin
      for (int k = 0; k < READ_SLOTS; k++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          access_select[k][c] <= 3'(c) == issue_command.slot[2:0] + 3'(k);
        end
      end
    end
  end

  // ===========================================================================
  // Columns
  // ===========================================================================

  logic [COLUMNS-1:0]   memory_enable;
  logic [127:0]         memory_read_data [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    logic         read_enable;
    logic [7:0]   read_row;
    logic [2:0]   write_chunk;
    logic         write_enable;
    logic [7:0]   write_row;

    // Read: whether this column holds a slot of the read, and its row
    assign read_enable = read_go && read_columns[c];
    assign read_row    = read_wrap[c] ? read_command.slot[10:3] + 8'd1 : read_command.slot[10:3];

    // Write: chunk rotated onto this column and its row
    assign write_chunk  = 3'(c) - write_rotate;
    assign write_enable = write_columns[c];
    assign write_row    = write_wrap[c] ? write_row_next : write_slot[10:3];

    // Macro pins: a read of this column, else a write of it. A write is issued only where it
    // meets none of the read's columns, so a column never takes both.
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        enable <= 1'b0;
      end else begin
        enable <= read_enable || (write_go && write_enable);
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        write   <= 1'b0;
        address <= read_row;
      end else if (first_valid) begin
        write   <= 1'b1;
        address <= write_row;
      end
    end

    // Write data follows the oldest placed beat, whether or not a read takes the port
    always_ff @(posedge clk) begin
      if (first_valid) begin
        write_data <= pair_chunk[write_chunk];
      end
    end

    assign memory_enable[c] = enable;

    txg_sram_256x64 u_sram_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[63:0]),
      .read_data  (memory_read_data[c][63:0])
    );

    txg_sram_256x64 u_sram_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[127:64]),
      .read_data  (memory_read_data[c][127:64])
    );

  end

  // ===========================================================================
  // Access and column select
  // ===========================================================================

  // Nothing but the select and the register may sit in this cycle: it holds the macro access.
  logic [127:0] window_slot [READ_SLOTS];

  always_comb begin
    for (int k = 0; k < READ_SLOTS; k++) begin
      window_slot[k] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        window_slot[k] = window_slot[k] | ({128{access_select[k][c]}} & memory_read_data[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      out_command <= access_command;
    end
  end

  // Loaded in every clock of the unit, because an enable would put a mux into the access cycle.
  // The aligner reads it only in the cycle after an access.
  always_ff @(posedge clk) begin
    for (int k = 0; k < READ_SLOTS; k++) begin
      out_data[128*k +: 128] <= window_slot[k];
    end
  end

  // ===========================================================================
  // Clock enable
  // ===========================================================================

  assign clock_enable = pay_r_valid || lookup_valid || hold_valid != '0 || landed_valid ||
                        read_valid || issue_valid || access_valid || out_valid || (|memory_enable);

  // ===========================================================================
  // Checks
  // ===========================================================================

  // A read and a write issued together never share a column
  always_ff @(posedge clk) begin
    if (!core_reset && read_go && write_go) begin
      assert ((read_columns & write_columns) == '0);
    end
  end

  // The burst's last beat must be the piece's last beat, since the tail enables rest on it
  logic [6:0] piece_last_beat;

  assign piece_last_beat = 7'((13'(lookup_piece.addr_low) + lookup_piece.len - 13'd1) >> 6);

  always_ff @(posedge clk) begin
    if (!core_reset && lookup_valid) begin
      assert (lookup_last == (piece_last_beat == 7'(lookup_index)));
    end
  end

endmodule
