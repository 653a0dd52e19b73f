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
  output logic [QUEUES-1:0]     complete,
  output logic                  clock_enable
);

  localparam int ENTRY_BITS = $bits(window_entry_t);
  localparam int BANKS      = 2;

  // ===========================================================================
  // Head and count per queue
  // ===========================================================================

  logic [2:0] head        [QUEUES];
  logic [2:0] tail        [QUEUES];
  logic [3:0] entry_count [QUEUES];

  logic [QUEUES-1:0] filled;

  for (genvar q = 0; q < QUEUES; q++) begin : g_filled
    assign filled[q] = entry_count[q] != 4'd0;
  end

  logic [2:0] pop_slot;
  logic       pop_fire;
  logic [2:0] write_slot;
  logic       write_take;

  assign pop_slot  = head[pop_queue];
  assign pop_ready = filled[pop_queue];
  assign pop_fire  = pop_valid && pop_ready;

  // An accepted write counts at once, even while it waits in the hold register. The tail is kept
  // apart from head and count so that the write address needs no add.
  assign write_slot = tail[wr_queue];
  assign write_take = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic popped;
      logic written;
      popped  = pop_valid && pop_queue == QUEUE_BITS'(q) && filled[q];
      written = write_take && wr_queue == QUEUE_BITS'(q);
      if (core_reset || queue_stop[q]) begin
        head[q]        <= '0;
        tail[q]        <= '0;
        entry_count[q] <= '0;
      end else begin
        if (popped) begin
          head[q] <= head[q] + 3'd1;
        end
        if (written) begin
          tail[q] <= tail[q] + 3'd1;
        end
        if (written && !popped) begin
          entry_count[q] <= entry_count[q] + 4'd1;
        end else if (popped && !written) begin
          entry_count[q] <= entry_count[q] - 4'd1;
        end
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_count
    assign count[q*4 +: 4] = entry_count[q];
  end

  // Entries that end a packet, one bit per slot, so that the scheduler opens a packet only once
  // the window holds all of it (or is full with a longer chain)
  logic [WINDOW_DEPTH-1:0] packet_end [QUEUES];
  logic                    write_ends;

  assign write_ends = wr_data.last || wr_data.kind == ENTRY_ERROR;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset || queue_stop[q]) begin
        packet_end[q] <= '0;
      end else begin
        if (pop_valid && pop_queue == QUEUE_BITS'(q) && filled[q]) begin
          packet_end[q][head[q]] <= 1'b0;
        end
        if (write_take && wr_queue == QUEUE_BITS'(q)) begin
          packet_end[q][tail[q]] <= write_ends;
        end
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_complete
    assign complete[q] = |packet_end[q];
  end

  // ===========================================================================
  // Write hold register
  // ===========================================================================

  // A pop wins its bank. A write that meets a pop on its bank waits here for a cycle, and the
  // input takes no new write meanwhile, so wr_ready comes straight from a register.
  logic                  hold_valid;
  logic [QUEUE_BITS-1:0] hold_queue;
  logic [2:0]            hold_slot;
  window_entry_t         hold_data;

  logic                  store_valid;
  logic [QUEUE_BITS-1:0] store_queue;
  logic [2:0]            store_slot;
  window_entry_t         store_data;
  logic                  store_blocked;
  logic                  store_fire;
  logic                  hold_popped;

  assign wr_ready = !hold_valid;

  assign store_valid = hold_valid || write_take;
  assign store_queue = hold_valid ? hold_queue : wr_queue;
  assign store_slot  = hold_valid ? hold_slot : write_slot;
  assign store_data  = hold_valid ? hold_data : wr_data;

  // A held entry popped before it reached its macro is read from the register instead. A held entry
  // of a queue that stops is still written, which is harmless: no new write is taken before it.
  assign hold_popped   = hold_valid && pop_fire && pop_queue == hold_queue && pop_slot == hold_slot;
  assign store_blocked = pop_fire && pop_slot[0] == store_slot[0];
  assign store_fire    = store_valid && !store_blocked;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= store_valid && store_blocked && !hold_popped;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      hold_queue <= wr_queue;
      hold_slot  <= write_slot;
      hold_data  <= wr_data;
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  // Row = {queue, slot[2:1]}, bank = slot[0]; an entry is padded to 128 bits over two macros
  logic [127:0] write_word;
  logic [127:0] read_word [BANKS];

  assign write_word = 128'(store_data);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic       pop_here;
    logic       write_here;
    logic       enable;
    logic [7:0] address;

    assign pop_here   = pop_fire && pop_slot[0] == 1'(b);
    assign write_here = store_fire && store_slot[0] == 1'(b);
    assign enable     = pop_here || write_here;
    assign address    = pop_here ? {pop_queue, pop_slot[2:1]} : {store_queue, store_slot[2:1]};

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
  logic pop_from_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pop_data_valid <= 1'b0;
    end else begin
      pop_data_valid <= pop_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fire) begin
      pop_bank      <= pop_slot[0];
      pop_from_hold <= hold_popped;
    end
  end

  // The hold register keeps its data for the cycle after a pop from it, since no write is taken while it is full
  assign pop_data = pop_from_hold ? hold_data : window_entry_t'(read_word[pop_bank][ENTRY_BITS-1:0]);

  // A pop request opens the gate whether or not it is taken, which keeps the bank decode off the
  // gate's enable path
  assign clock_enable = wr_valid || hold_valid || pop_valid || pop_data_valid || (|queue_stop);

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The prefetcher reserves room before it reads, so a write never meets a full queue
  assert property (@(posedge clk) disable iff (core_reset) write_take |-> entry_count[wr_queue] != 4'(WINDOW_DEPTH));

endmodule
