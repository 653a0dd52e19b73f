// =============================================================================
// txg_window.sv    Descriptor window store, 512 entries over the queues
// =============================================================================

module txg_window
  import txg_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic [QUEUES-1:0]                   queue_stop,

  input  logic                                wr_valid,
  output logic                                wr_ready,
  input  logic                                wr_pair,
  input  logic [QUEUE_BITS-1:0]               wr_queue,
  input  window_entry_t                       wr_first,
  input  window_entry_t                       wr_second,

  input  logic                                pop_valid,
  input  logic [QUEUE_BITS-1:0]               pop_queue,
  output logic                                pop_ready,
  output logic                                pop_ends,
  output logic                                pop_data_valid,
  output window_entry_t                       pop_data,

  output logic [QUEUES*WINDOW_COUNT_BITS-1:0] count,
  output logic [QUEUES-1:0]                   complete,
  output logic                                clock_enable
);

  localparam int ENTRY_BITS       = $bits(window_entry_t);
  localparam int BANKS            = 2;
  localparam int QUEUE_INDEX_BITS = $clog2(QUEUES);
  localparam int BANK_ROW_BITS    = WINDOW_SLOT_BITS - 1;

  // ===========================================================================
  // Head and count per queue
  // ===========================================================================

  logic [WINDOW_SLOT_BITS-1:0]  head        [QUEUES];
  logic [WINDOW_SLOT_BITS-1:0]  tail        [QUEUES];
  logic [WINDOW_COUNT_BITS-1:0] entry_count [QUEUES];
  logic [QUEUES-1:0]            filled;

  logic [WINDOW_SLOT_BITS-1:0] pop_slot;
  logic                        pop_bank;
  logic                        pop_fire;
  logic [WINDOW_SLOT_BITS-1:0] write_slot;
  logic                        write_take;
  logic [1:0]                  write_count;

  assign pop_slot  = head[pop_queue];
  assign pop_bank  = pop_slot[0];
  assign pop_ready = filled[pop_queue];
  assign pop_fire  = pop_valid && pop_ready;

  // An accepted write counts at once, even while it waits in the hold register. The tail is kept
  // apart from head and count so that the write address needs no add.
  assign write_slot  = tail[wr_queue];
  assign write_take  = wr_valid && wr_ready;
  assign write_count = wr_pair ? 2'd2 : 2'd1;

  // The filled bit is kept in a flop, so that the pop path sees no count compare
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
        filled[q]      <= 1'b0;
      end else begin
        if (popped) begin
          head[q] <= head[q] + WINDOW_SLOT_BITS'(1);
        end
        if (written) begin
          tail[q] <= tail[q] + WINDOW_SLOT_BITS'(write_count);
        end
        if (written || popped) begin
          entry_count[q] <= entry_count[q] + (written ? WINDOW_COUNT_BITS'(write_count) : '0)
                                           - WINDOW_COUNT_BITS'(popped);
        end
        filled[q] <= written || entry_count[q] > WINDOW_COUNT_BITS'(1) ||
                     (entry_count[q] == WINDOW_COUNT_BITS'(1) && !popped);
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_count
    assign count[q*WINDOW_COUNT_BITS +: WINDOW_COUNT_BITS] = entry_count[q];
  end

  // Entries that end a packet, one bit per slot, so that the scheduler opens a packet only once
  // the window holds all of it (or is full with a longer chain)
  logic [WINDOW_DEPTH-1:0]     packet_end [QUEUES];
  logic [QUEUE_BITS-1:0]       read_queue;
  logic [WINDOW_SLOT_BITS-1:0] read_slot;
  logic                        ends_valid;
  logic [QUEUE_BITS-1:0]       ends_queue;
  logic [WINDOW_SLOT_BITS-1:0] ends_slot;
  logic                        ends_pair;
  logic                        ends_first;
  logic                        ends_second;

  // The bits are set a cycle after the write is taken and cleared a cycle after the pop, both from
  // registers, which keeps the write handshake and the pop path off the 512 flops. The scheduler
  // opens no packet of a queue in the two cycles after it pops that queue's packet end, so it never
  // acts on a bit that is yet to clear.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ends_valid <= 1'b0;
    end else begin
      ends_valid <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      ends_queue  <= wr_queue;
      ends_slot   <= write_slot;
      ends_pair   <= wr_pair;
      ends_first  <= wr_first.last || wr_first.kind == ENTRY_ERROR;
      ends_second <= wr_second.last || wr_second.kind == ENTRY_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset || queue_stop[q]) begin
        packet_end[q] <= '0;
      end else begin
        if (ends_valid && ends_queue == QUEUE_BITS'(q)) begin
          packet_end[q][ends_slot] <= ends_first;
          if (ends_pair) begin
            packet_end[q][ends_slot + WINDOW_SLOT_BITS'(1)] <= ends_second;
          end
        end
        if (pop_data_valid && read_queue == QUEUE_BITS'(q)) begin
          packet_end[q][read_slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_complete
    assign complete[q] = |packet_end[q];
  end

  // Packet end of the popped slot, so that the scheduler stops popping at the packet's last entry.
  // A bit written in the previous cycle is taken from the ends register.
  logic [WINDOW_DEPTH-1:0] pop_queue_ends;
  logic                    ends_here_first;
  logic                    ends_here_second;

  assign pop_queue_ends   = packet_end[pop_queue];
  assign ends_here_first  = ends_valid && ends_queue == pop_queue && ends_slot == pop_slot;
  assign ends_here_second = ends_valid && ends_queue == pop_queue && ends_pair &&
                            ends_slot + WINDOW_SLOT_BITS'(1) == pop_slot;
  assign pop_ends = ends_here_first  ? ends_first :
                    ends_here_second ? ends_second : pop_queue_ends[pop_slot];

  // ===========================================================================
  // Write hold register
  // ===========================================================================

  // Consecutive slots lie in different banks, so a pair of entries takes one row in each bank.
  // Bank 1 always takes the row of the tail; bank 0 takes the next row when the tail is odd.
  logic [BANKS-1:0]         in_valid;
  logic [BANK_ROW_BITS-1:0] in_row  [BANKS];
  window_entry_t            in_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_in
    assign in_valid[b] = write_take && (write_slot[0] == 1'(b) || wr_pair);
    assign in_data[b]  = write_slot[0] == 1'(b) ? wr_first : wr_second;
    if (b == 0) begin : g_even
      assign in_row[b] = write_slot[WINDOW_SLOT_BITS-1:1] + BANK_ROW_BITS'(write_slot[0]);
    end else begin : g_odd
      assign in_row[b] = write_slot[WINDOW_SLOT_BITS-1:1];
    end
  end

  // A pop wins its bank. The entry on the other bank is written only if it is the earlier of the
  // pair or alone, so entries reach the macros in order. Blocked entries wait here for a cycle, and
  // the input takes no new write meanwhile, so wr_ready comes straight from a register.
  logic [BANKS-1:0]         hold_valid;
  logic [BANKS-1:0]         hold_select;
  logic                     hold_any;
  logic [QUEUE_BITS-1:0]    hold_queue;
  logic                     hold_first;
  logic [BANK_ROW_BITS-1:0] hold_row  [BANKS];
  window_entry_t            hold_data [BANKS];

  logic [BANKS-1:0]         store_valid;
  logic [QUEUE_BITS-1:0]    store_queue;
  logic                     store_first;
  logic [BANK_ROW_BITS-1:0] store_row  [BANKS];
  window_entry_t            store_data [BANKS];
  logic [BANKS-1:0]         store_blocked;
  logic [BANKS-1:0]         hold_popped;

  assign hold_any = |hold_valid;
  assign wr_ready = !hold_any;

  assign store_queue = hold_any ? hold_queue : wr_queue;
  assign store_first = hold_any ? hold_first : write_slot[0];

  // Row and data select on a copy of the bank's own hold bit, which is all they need, so that the
  // wide select does not load the enable path
  for (genvar b = 0; b < BANKS; b++) begin : g_store
    assign store_valid[b]   = hold_any ? hold_valid[b] : in_valid[b];
    assign store_row[b]     = hold_select[b] ? hold_row[b] : in_row[b];
    assign store_data[b]    = hold_select[b] ? hold_data[b] : in_data[b];
    assign store_blocked[b] = pop_fire && (pop_bank == 1'(b) || (store_valid[1-b] && store_first != 1'(b)));

    // A held entry popped before it reached its macro is read from the register instead. A held
    // entry of a queue that stops is still written, which is harmless: no new write is taken before it.
    assign hold_popped[b] = hold_valid[b] && pop_fire && pop_bank == 1'(b) && pop_queue == hold_queue &&
                            pop_slot[WINDOW_SLOT_BITS-1:1] == hold_row[b];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid  <= '0;
      hold_select <= '0;
    end else begin
      hold_valid  <= store_valid & store_blocked & ~hold_popped;
      hold_select <= store_valid & store_blocked & ~hold_popped;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      hold_queue <= wr_queue;
      hold_first <= write_slot[0];
      for (int b = 0; b < BANKS; b++) begin
        hold_row[b]  <= in_row[b];
        hold_data[b] <= in_data[b];
      end
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  // Row = {queue, slot bits above the bank bit}, bank = slot bit 0; an entry is padded to 128 bits
  // over two macros
  logic [127:0] read_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic         pop_here;
    logic         write_here;
    logic         enable;
    logic [7:0]   address;
    logic [127:0] write_word;

    assign pop_here   = pop_fire && pop_bank == 1'(b);
    assign write_here = store_valid[b] && !store_blocked[b];
    assign enable     = pop_here || write_here;
    assign address    = pop_here ? 8'({pop_queue[QUEUE_INDEX_BITS-1:0], pop_slot[WINDOW_SLOT_BITS-1:1]})
                                 : 8'({store_queue[QUEUE_INDEX_BITS-1:0], store_row[b]});
    assign write_word = 128'(store_data[b]);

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

  logic read_bank;
  logic read_from_hold;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pop_data_valid <= 1'b0;
    end else begin
      pop_data_valid <= pop_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fire) begin
      read_queue     <= pop_queue;
      read_slot      <= pop_slot;
      read_bank      <= pop_bank;
      read_from_hold <= |hold_popped;
    end
  end

  // The hold register keeps its data for the cycle after a pop from it, since no write is taken while it is full
  assign pop_data = read_from_hold ? hold_data[read_bank] : window_entry_t'(read_word[read_bank][ENTRY_BITS-1:0]);

  // A pop request opens the gate whether or not it is taken, which keeps the bank decode off the
  // gate's enable path
  assign clock_enable = wr_valid || hold_any || ends_valid || pop_valid || pop_data_valid || (|queue_stop);

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The prefetcher reserves room before it reads, so a write never meets a full queue
  assert property (@(posedge clk) disable iff (core_reset)
                   write_take |-> entry_count[wr_queue] + WINDOW_COUNT_BITS'(write_count) <=
                                  WINDOW_COUNT_BITS'(WINDOW_DEPTH));

endmodule
