// =============================================================================
// txg_aligner.sv    Rotate and merge, header strip, output FIFO
// =============================================================================

module txg_aligner
  import txg_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      core_ports_on,

  input  logic                      in_valid,
  input  read_command_t             in_command,
  input  logic [READ_SLOTS*128-1:0] in_data,
  output logic                      fifo_credit,

  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,
  output logic [511:0]              m_axis_tdata,
  output logic [63:0]               m_axis_tkeep,
  output logic                      m_axis_tlast,
  output logic [TUSER_BITS-1:0]     m_axis_tuser,

  output logic                      clock_enable
);

  localparam int HEADER_BYTES = 12;
  localparam int STORE_DEPTH  = OUTPUT_FIFO_DEPTH - 1;
  localparam int STORE_BITS   = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS   = $clog2(STORE_DEPTH + 1);

  // A beat on its way to the stream, with its keep as a lane count
  typedef struct packed {
    logic [511:0]            data;
    logic [6:0]              keep_end;
    logic                    last;
    logic [TUSER_BITS-1:0]   user;
  } stream_beat_t;

  // ===========================================================================
  // Rotate and merge
  // ===========================================================================

  // Lane L takes window byte L + offset - lane. The rotate runs over 128 bytes so that its amount
  // is a plain 7-bit difference; bytes 80 to 127 are zero and never merged.
  logic [6:0]    rotate_amount;
  logic [1023:0] rotate_level [8];
  logic [511:0]  rotated;
  logic [6:0]    lane_end;
  logic [63:0]   lane_mask;

  assign rotate_amount   = 7'(in_command.offset) - 7'(in_command.lane);
  assign rotate_level[0] = 1024'(in_data);

  for (genvar b = 0; b < 7; b++) begin : g_rotate
    assign rotate_level[b + 1] = rotate_amount[b] ? {rotate_level[b][8*(2**b)-1:0], rotate_level[b][1023:8*(2**b)]} : rotate_level[b];
  end

  assign rotated  = rotate_level[7][511:0];
  assign lane_end = 7'(in_command.lane) + in_command.count;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      lane_mask[lane] = 6'(lane) >= in_command.lane && 7'(lane) < lane_end;
    end
  end

  // Beat and header registers, cleared once their contents have gone to the FIFO
  logic [511:0]  beat;
  logic [95:0]   header;
  logic          pack_valid;
  logic          pack_first;
  logic          pack_last;
  logic          pack_error;
  logic [QUEUE_BITS-1:0] pack_queue;
  logic [6:0]    pack_keep_end;
  logic [6:0]    beat_fill;
  logic [6:0]    held_fill;
  logic [6:0]    keep_end;
  logic          beat_merge;
  logic          header_merge;
  logic          header_clear;

  assign beat_merge   = in_valid && !in_command.to_header;
  assign header_merge = in_valid && in_command.to_header;
  assign header_clear = pack_valid && pack_first;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 64; lane++) begin
      if (core_reset) begin
        beat[8*lane +: 8] <= '0;
      end else if (beat_merge && lane_mask[lane]) begin
        beat[8*lane +: 8] <= rotated[8*lane +: 8];
      end else if (pack_valid) begin
        beat[8*lane +: 8] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < HEADER_BYTES; lane++) begin
      if (core_reset) begin
        header[8*lane +: 8] <= '0;
      end else if (header_merge && lane_mask[lane]) begin
        header[8*lane +: 8] <= rotated[8*lane +: 8];
      end else if (header_clear) begin
        header[8*lane +: 8] <= '0;
      end
    end
  end

  // ===========================================================================
  // Strip and pack
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= in_valid && in_command.emit;
    end
  end

  // Lanes held in the beat. An emit without bytes takes its keep from here rather than from its
  // lane, which cannot express a full beat.
  assign held_fill = pack_valid ? 7'd0 : beat_fill;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_fill <= '0;
    end else if (beat_merge && in_command.count != '0) begin
      beat_fill <= lane_end;
    end else if (pack_valid) begin
      beat_fill <= '0;
    end
  end

  // A header command that emits leaves an empty beat (a packet of 12 bytes or fewer)
  always_comb begin
    if (in_command.to_header) begin
      keep_end = 7'd0;
    end else if (in_command.count == '0) begin
      keep_end = held_fill;
    end else begin
      keep_end = lane_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_command.emit) begin
      pack_first    <= in_command.first;
      pack_last     <= in_command.last;
      pack_error    <= in_command.error;
      pack_queue    <= in_command.queue;
      pack_keep_end <= keep_end;
    end
  end

  stream_beat_t packed_beat;

  assign packed_beat.data     = beat;
  assign packed_beat.keep_end = pack_keep_end;
  assign packed_beat.last     = pack_last;
  assign packed_beat.user     = {pack_last && pack_error, pack_queue, pack_first ? header : 96'd0};

  // ===========================================================================
  // Output FIFO
  // ===========================================================================

  // The head register drives the stream; the store behind it holds the rest of the credits.
  stream_beat_t            store [STORE_DEPTH];
  logic [STORE_BITS-1:0]   store_read;
  logic [STORE_BITS-1:0]   store_write;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    head_valid;
  logic                    stream_pop;
  logic                    head_free;
  logic                    from_store;
  logic                    to_head;
  logic                    to_store;
  stream_beat_t            stored_beat;
  stream_beat_t            head_source;

  assign stream_pop  = head_valid && core_ports_on && m_axis_tready;
  assign head_free   = !head_valid || stream_pop;
  assign from_store  = head_free && store_count != '0;
  assign to_head     = head_free && store_count == '0 && pack_valid;
  assign to_store    = pack_valid && !to_head;
  // The source follows the store alone, so that the stream's ready reaches only the load enables
  assign head_source = store_count != '0 ? stored_beat : packed_beat;

  always_comb begin
    stored_beat = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      stored_beat = stored_beat | ({$bits(stream_beat_t){store_read == STORE_BITS'(entry)}} & store[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid  <= 1'b0;
      store_read  <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      head_valid <= !head_free || from_store || pack_valid;
      if (from_store) begin
        store_read <= store_read == STORE_BITS'(STORE_DEPTH - 1) ? '0 : store_read + 1'b1;
      end
      if (to_store) begin
        store_write <= store_write == STORE_BITS'(STORE_DEPTH - 1) ? '0 : store_write + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (to_store && store_write == STORE_BITS'(entry)) begin
        store[entry] <= packed_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (from_store || pack_valid)) begin
      m_axis_tdata <= head_source.data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (head_free && (from_store || pack_valid)) begin
      for (int lane = 0; lane < 64; lane++) begin
        m_axis_tkeep[lane] <= 7'(lane) < head_source.keep_end;
      end
      m_axis_tlast <= head_source.last;
      m_axis_tuser <= head_source.user;
    end
  end

  assign m_axis_tvalid = head_valid && core_ports_on;

  // One credit back per beat taken by the stream
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_credit <= 1'b0;
    end else begin
      fifo_credit <= stream_pop;
    end
  end

  // ===========================================================================
  // Clock enable
  // ===========================================================================

  assign clock_enable = in_valid || pack_valid || head_valid || fifo_credit;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The slot of a command was spent on the buffer read
  logic unused_slot;

  assign unused_slot = ^in_command.slot;

  // Credits bound the beats in flight, so the store never overflows
  always_ff @(posedge clk) begin
    if (!core_reset && to_store && !from_store) begin
      assert (store_count != COUNT_BITS'(STORE_DEPTH));
    end
  end

endmodule
