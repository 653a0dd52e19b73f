// =============================================================================
// txg_window.sv    Descriptor window store, eight entries per queue
// =============================================================================

module txg_window
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [QUEUES-1:0]     queue_stop,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [QUEUE_BITS-1:0] wr_queue,
  input  window_entry_t         wr_data,

  input  logic                  pop_valid,
  input  logic [QUEUE_BITS-1:0] pop_queue,
  output logic                  pop_ready,
  output logic                  pop_data_valid,
  output window_entry_t         pop_data,

  output logic [QUEUES*4-1:0]   count,
  output logic                  clock_enable
);

  localparam int ENTRY_BITS = $bits(window_entry_t);
  localparam int BANKS      = 2;

  // ===========================================================================
  // Head and count per queue
  // ===========================================================================

  logic [2:0] head        [QUEUES];
  logic [3:0] entry_count [QUEUES];

  logic [2:0] pop_slot;
  logic [2:0] write_slot;
  logic       pop_fire;
  logic       write_fire;

  assign pop_slot   = head[pop_queue];
  assign write_slot = head[wr_queue] + entry_count[wr_queue][2:0];

  assign pop_ready = entry_count[pop_queue] != 4'd0;
  assign pop_fire  = pop_valid && pop_ready;

  // A pop wins its bank, so a write to the same bank waits a cycle
  assign wr_ready   = !(pop_fire && pop_slot[0] == write_slot[0]);
  assign write_fire = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset || queue_stop[q]) begin
        head[q]        <= '0;
        entry_count[q] <= '0;
      end else begin
        if (pop_fire && pop_queue == QUEUE_BITS'(q)) begin
          head[q] <= head[q] + 3'd1;
        end
        if (write_fire && wr_queue == QUEUE_BITS'(q) && !(pop_fire && pop_queue == QUEUE_BITS'(q))) begin
          entry_count[q] <= entry_count[q] + 4'd1;
        end else if (pop_fire && pop_queue == QUEUE_BITS'(q) && !(write_fire && wr_queue == QUEUE_BITS'(q))) begin
          entry_count[q] <= entry_count[q] - 4'd1;
        end
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_count
    assign count[q*4 +: 4] = entry_count[q];
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  // Row = {queue, slot[2:1]}, bank = slot[0]; an entry is padded to 128 bits over two macros
  logic [127:0] write_word;
  logic [127:0] read_word [BANKS];

  assign write_word = 128'(wr_data);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic       pop_here;
    logic       write_here;
    logic       enable;
    logic [7:0] address;

    assign pop_here   = pop_fire && pop_slot[0] == 1'(b);
    assign write_here = write_fire && write_slot[0] == 1'(b);
    assign enable     = pop_here || write_here;
    assign address    = pop_here ? {pop_queue, pop_slot[2:1]} : {wr_queue, write_slot[2:1]};

    txg_sram_256x64 u_sram_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (write_word[63:0]),
      .read_data  (read_word[b][63:0])
    );

    txg_sram_256x64 u_sram_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (write_word[127:64]),
      .read_data  (read_word[b][127:64])
    );

  end

  // ===========================================================================
  // Pop data
  // ===========================================================================

  logic pop_bank;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pop_data_valid <= 1'b0;
    end else begin
      pop_data_valid <= pop_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fire) begin
      pop_bank <= pop_slot[0];
    end
  end

  assign pop_data = window_entry_t'(read_word[pop_bank][ENTRY_BITS-1:0]);

  assign clock_enable = wr_valid || pop_fire || pop_data_valid || (|queue_stop);

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The prefetcher reserves room before it reads, so a write never meets a full queue
  assert property (@(posedge clk) disable iff (core_reset) write_fire |-> entry_count[wr_queue] != 4'(WINDOW_DEPTH));

endmodule
