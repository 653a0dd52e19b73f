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

  // Fields that place a held beat
  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic                 last;
    logic                 error;
    logic [5:0]           index;
    logic [SLOT_BITS-1:0] first_slot;
    logic [1:0]           head;
    logic [1:0]           tail;
  } held_beat_t;

  // ===========================================================================
  // Beat intake
  // ===========================================================================

  // The beat is registered as it arrives and looked up in the next cycle, since the read master
  // sits across the die. The data register loads whenever ready, so that the handshake drives one
  // flop, and the tag is also kept decoded to shorten the lookup.
  logic                    in_valid;
  logic [TAG_BITS-1:0]     in_tag;
  logic [PAYLOAD_TAGS-1:0] in_select;
  logic                    in_last;
  logic                    in_error;
  logic [511:0]            in_data;
  logic [1:0]              held_valid;
  logic                    older;
  logic                    older_data;

  assign read_ready  = !core_reset;
  assign pay_r_ready = !core_reset && !(held_valid[0] && held_valid[1]) && !(in_valid && held_valid != 2'b00);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pay_r_valid && pay_r_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pay_r_ready) begin
      for (int t = 0; t < PAYLOAD_TAGS; t++) begin
        in_select[t] <= pay_r_tag == TAG_BITS'(t);
      end
      in_tag   <= pay_r_tag;
      in_last  <= pay_r_last;
      in_error <= pay_r_error;
      in_data  <= pay_r_data;
    end
  end

  // Piece and beat count of the registered beat
  piece_t                  in_piece;
  logic [5:0]              in_index;
  logic [5:0]              beat_count [PAYLOAD_TAGS];
  held_beat_t              arriving;

  always_comb begin
    in_piece = '0;
    in_index = '0;
    for (int t = 0; t < PAYLOAD_TAGS; t++) begin
      in_piece = in_piece | ({PIECE_BITS{in_select[t]}} & tag_piece[t*PIECE_BITS +: PIECE_BITS]);
      in_index = in_index | ({6{in_select[t]}} & beat_count[t]);
    end
  end

  // Beat counters, back to zero after the last beat of a burst
  always_ff @(posedge clk) begin
    for (int t = 0; t < PAYLOAD_TAGS; t++) begin
      if (core_reset) begin
        beat_count[t] <= '0;
      end else if (in_valid && in_select[t]) begin
        beat_count[t] <= in_last ? 6'd0 : in_index + 6'd1;
      end
    end
  end

  // Head and tail are the first and last chunks of the piece within a beat
  assign arriving.tag        = in_tag;
  assign arriving.last       = in_last;
  assign arriving.error      = in_error;
  assign arriving.index      = in_index;
  assign arriving.first_slot = in_piece.first_slot;
  assign arriving.head       = in_piece.addr_low[5:4];
  assign arriving.tail       = 2'((in_piece.addr_low + in_piece.len[5:0] - 6'd1) >> 4);

  // ===========================================================================
  // Pairing and write formation
  // ===========================================================================

  // Two held beats in arrival order, the first at older. Every registered beat moves in the next
  // cycle, since the ready rule leaves room for it; one written as a partner moves in invalid.
  // Nothing that depends on the read command steers the data registers. older_data is a copy of
  // older for the wide data selects, which keeps their load off the slot arithmetic.
  held_beat_t            held [2];
  logic [511:0]          held_data [2];
  held_beat_t            first_beat;
  logic                  arrive_position;
  logic                  partner_held;
  logic                  partner_valid;
  logic [TAG_BITS-1:0]   partner_tag;
  logic                  partner_last;
  logic                  partner_error;
  logic [511:0]          partner_data;
  logic                  pair;
  logic                  read_go;
  logic                  write_go;
  logic                  partner_taken;

  assign arrive_position = held_valid[older] ? !older : older;
  assign first_beat      = held[older];
  assign partner_held    = held_valid[!older];
  assign partner_valid   = partner_held || in_valid;
  assign partner_tag     = partner_held ? held[!older].tag : in_tag;
  assign partner_last    = partner_held ? held[!older].last : in_last;
  assign partner_error   = partner_held ? held[!older].error : in_error;
  assign partner_data    = held_valid[!older_data] ? held_data[!older_data] : in_data;
  assign pair            = partner_valid && partner_tag == first_beat.tag && !first_beat.last;
  assign write_go        = held_valid[older] && !read_go;
  assign partner_taken   = write_go && pair;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 2'b00;
      older      <= 1'b0;
      older_data <= 1'b0;
    end else begin
      for (int position = 0; position < 2; position++) begin
        if (1'(position) == older) begin
          held_valid[position] <= (held_valid[position] && !write_go) || (in_valid && arrive_position == 1'(position));
        end else begin
          held_valid[position] <= (held_valid[position] && !(partner_taken && partner_held)) ||
                                  (in_valid && arrive_position == 1'(position) && !(partner_taken && !partner_held));
        end
      end
      if (write_go) begin
        older      <= !older;
        older_data <= !older_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 2; position++) begin
      if (in_valid && arrive_position == 1'(position)) begin
        held[position]      <= arriving;
        held_data[position] <= in_data;
      end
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

  assign write_slot     = first_beat.first_slot + SLOT_BITS'({first_beat.index, 2'b00}) - SLOT_BITS'(first_beat.head);
  assign write_row_next = 8'((first_beat.first_slot + SLOT_BITS'({first_beat.index, 2'b00}) + SLOT_BITS'(8) - SLOT_BITS'(first_beat.head)) >> 3);
  assign write_rotate   = write_slot[2:0];
  assign write_wrap     = 8'((9'd1 << write_rotate) - 9'd1);

  // Chunk enables: nothing before the piece's first byte, nothing after its last
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      chunk_enable[j]     = (first_beat.index != '0 || 2'(j) >= first_beat.head) && (!first_beat.last || 2'(j) <= first_beat.tail);
      chunk_enable[4 + j] = pair && (!partner_last || 2'(j) <= first_beat.tail);
      pair_chunk[j]       = held_data[older_data][128*j +: 128];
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
      landed_tag   <= first_beat.tag;
      landed_beats <= pair ? 2'd2 : 2'd1;
      landed_error <= first_beat.error || (pair && partner_error);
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

    logic [2:0]   read_slot;
    logic         read_enable;
    logic [7:0]   read_row;
    logic [2:0]   write_chunk;
    logic         write_enable;
    logic [7:0]   write_row;

    // Read: window slot held by this column and its row
    assign read_slot   = 3'(c) - read_column;
    assign read_enable = read_slot <= read_last_slot;
    assign read_row    = read_wrap[c] ? read_command.slot[10:3] + 8'd1 : read_command.slot[10:3];

    // Write: chunk rotated onto this column and its row
    assign write_chunk  = 3'(c) - write_rotate;
    assign write_enable = chunk_enable[write_chunk];
    assign write_row    = write_wrap[c] ? write_row_next : write_slot[10:3];

    // Macro pins, a read before a write
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        enable <= 1'b0;
      end else if (read_go) begin
        enable <= read_enable;
      end else if (write_go) begin
        enable <= write_enable;
      end else begin
        enable <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (read_go) begin
        write   <= 1'b0;
        address <= read_row;
      end else if (held_valid[older]) begin
        write   <= 1'b1;
        address <= write_row;
      end
    end

    // Write data follows the first held beat, whether or not a read takes the port
    always_ff @(posedge clk) begin
      if (held_valid[older]) begin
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

  assign clock_enable = pay_r_valid || in_valid || held_valid != 2'b00 || landed_valid ||
                        read_valid || issue_valid || access_valid || out_valid || (|memory_enable);

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The burst's last beat must be the piece's last beat, since the tail enables rest on it
  logic [6:0] piece_last_beat;

  assign piece_last_beat = 7'((13'(in_piece.addr_low) + in_piece.len - 13'd1) >> 6);

  always_ff @(posedge clk) begin
    if (!core_reset && in_valid) begin
      assert (in_last == (piece_last_beat == 7'(in_index)));
    end
  end

endmodule
