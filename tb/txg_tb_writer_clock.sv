// =============================================================================
// txg_tb_writer_clock.sv    Clocks in which the used writer may run
// =============================================================================

module txg_tb_writer_clock
  import txg_bench_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic awvalid,
  input logic awready,
  input logic wvalid,
  input logic wready,
  input logic bvalid,
  input logic bready
);

  // The used writer waits while its AW or W register is full past the clock of its handshake, and
  // while all of its writes are outstanding. A write is outstanding from its AW until the second
  // clock after its B, when the used writer frees its entry.
  bit aw_waited      = 0;
  bit w_waited       = 0;
  bit aw_open        = 0;
  bit b_seen         = 0;
  bit b_seen_before  = 0;
  int outstanding    = 0;

  always @(posedge clk) begin
    bit held;
    if (!rst_n) begin
      aw_waited = 0;
      w_waited = 0;
      aw_open = 0;
      b_seen = 0;
      b_seen_before = 0;
      outstanding = 0;
      walk_bound = 0;
    end else begin
      if (awvalid && !aw_open) begin
        outstanding++;
      end
      aw_open = awvalid && !awready;
      if (b_seen_before) begin
        outstanding--;
      end
      b_seen_before = b_seen;
      b_seen = bvalid && bready;

      held = aw_waited || w_waited || outstanding >= MAX_WRITES;
      aw_waited = awvalid && !awready;
      w_waited = wvalid && !wready;
      if (!held) begin
        writer_clock++;
      end
    end
    writer_clock_at[cycle % WRITER_HISTORY] = writer_clock;
  end

endmodule
