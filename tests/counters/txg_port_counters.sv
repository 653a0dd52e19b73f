// =============================================================================
// txg_port_counters.sv    Counters of the payload buffer port and the R channel
// =============================================================================
//
// Bound into the block under the bench of the specification, unchanged. It
// counts over each measuring window of the bench (while txg_bench_pkg::turnaround_on is
// set, the middle three fifths of a small-packet or latency measurement) and
// prints one COUNTERS line at the end of each window:
//
//   clocks     clocks in the window
//   packets    packets that left on the stream (tlast taken)
//   r_beats    R channel beats taken, and of them desc_beats for descriptors
//   r_stall    clocks with a beat offered and not taken (RREADY low)
//   r_idle     clocks with no beat offered
//   pay_stall  clocks with a payload beat offered to the buffer and not taken
//   desc_stall clocks with a descriptor beat offered to the window path and not taken
//   win_stall  clocks with a window write offered and not taken
//   reads      payload buffer reads issued (macro accesses, count > 0)
//   writes     payload buffer writes issued
//   shared     clocks in which a read and a write were issued together
//   port       clocks in which the port issued a read or a write or both
//   read_wait  clocks with a read command offered and not taken
//   write_wait clocks with a placed beat that was not written
//   ar_pay     payload reads issued on AR, ar_wait clocks with an AR offered and not taken
//   pops       window entries popped by the scheduler
//   out_beats  stream beats taken, out_stall clocks with a beat offered and not taken
//   h_idle     clocks in which the read-out holds no piece (waits for the scheduler)
//   h_wait     clocks in which it holds a piece with nothing landed to read
//   no_credit  clocks in which it holds a piece and has no output credit
//
// Port cycles a packet is port / packets; R-channel busy is r_beats / clocks.

module txg_port_counters (
  input logic clk,
  input logic window,
  input logic tlast_taken,
  input logic r_valid,
  input logic r_ready,
  input logic desc_valid,
  input logic desc_ready,
  input logic pay_valid,
  input logic pay_ready,
  input logic win_valid,
  input logic win_ready,
  input logic read_valid,
  input logic read_ready,
  input logic read_go,
  input logic write_go,
  input logic write_pending,
  input logic ar_valid,
  input logic ar_ready,
  input logic pay_ar_valid,
  input logic pay_ar_ready,
  input logic pop_valid,
  input logic pop_ready,
  input logic out_valid,
  input logic out_ready,
  input logic h_valid,
  input logic has_data,
  input logic credit_ok
);

  longint unsigned clocks, packets, r_beats, desc_beats, r_stall, r_idle, pay_stall, desc_stall, win_stall;
  longint unsigned reads, writes, shared, port, read_wait, write_wait;
  longint unsigned ar_pay, ar_wait, pops, out_beats, out_stall, h_idle, h_wait, no_credit;
  bit              was_open;
  int              windows;

  function automatic string ratio(longint unsigned a, longint unsigned b);
    return b == 0 ? "n/a" : $sformatf("%0.4f", real'(a) / real'(b));
  endfunction

  always @(posedge clk) begin
    if (window) begin
      if (!was_open) begin
        {clocks, packets, r_beats, desc_beats, r_stall, r_idle, pay_stall, desc_stall, win_stall} = '0;
        {reads, writes, shared, port, read_wait, write_wait} = '0;
        {ar_pay, ar_wait, pops, out_beats, out_stall, h_idle, h_wait, no_credit} = '0;
      end
      clocks     += 1;
      packets    += longint'(tlast_taken === 1'b1);
      r_beats    += longint'(r_valid === 1'b1 && r_ready === 1'b1);
      desc_beats += longint'(desc_valid === 1'b1 && desc_ready === 1'b1);
      r_stall    += longint'(r_valid === 1'b1 && r_ready !== 1'b1);
      r_idle     += longint'(r_valid !== 1'b1);
      pay_stall  += longint'(pay_valid === 1'b1 && pay_ready !== 1'b1);
      desc_stall += longint'(desc_valid === 1'b1 && desc_ready !== 1'b1);
      win_stall  += longint'(win_valid === 1'b1 && win_ready !== 1'b1);
      reads      += longint'(read_go === 1'b1);
      writes     += longint'(write_go === 1'b1);
      shared     += longint'(read_go === 1'b1 && write_go === 1'b1);
      port       += longint'(read_go === 1'b1 || write_go === 1'b1);
      read_wait  += longint'(read_valid === 1'b1 && read_ready !== 1'b1);
      write_wait += longint'(write_pending === 1'b1 && write_go !== 1'b1);
      ar_pay     += longint'(pay_ar_valid === 1'b1 && pay_ar_ready === 1'b1);
      ar_wait    += longint'(ar_valid === 1'b1 && ar_ready !== 1'b1);
      pops       += longint'(pop_valid === 1'b1 && pop_ready === 1'b1);
      out_beats  += longint'(out_valid === 1'b1 && out_ready === 1'b1);
      out_stall  += longint'(out_valid === 1'b1 && out_ready !== 1'b1);
      h_idle     += longint'(h_valid !== 1'b1);
      h_wait     += longint'(h_valid === 1'b1 && has_data !== 1'b1);
      no_credit  += longint'(h_valid === 1'b1 && credit_ok !== 1'b1);
    end else if (was_open) begin
      windows += 1;
      $display("COUNTERS window=%0d clocks=%0d packets=%0d r_beats=%0d desc_beats=%0d r_stall=%0d r_idle=%0d pay_stall=%0d desc_stall=%0d win_stall=%0d reads=%0d writes=%0d shared=%0d port=%0d read_wait=%0d write_wait=%0d",
               windows, clocks, packets, r_beats, desc_beats, r_stall, r_idle, pay_stall, desc_stall, win_stall,
               reads, writes, shared, port, read_wait, write_wait);
      $display("COUNTERS window=%0d ar_pay=%0d ar_wait=%0d pops=%0d out_beats=%0d out_stall=%0d h_idle=%0d h_wait=%0d no_credit=%0d",
               windows, ar_pay, ar_wait, pops, out_beats, out_stall, h_idle, h_wait, no_credit);
      $display("COUNTERS window=%0d clocks_per_packet=%s port_cycles_per_packet=%s r_beats_per_packet=%s r_busy=%s port_busy=%s",
               windows, ratio(clocks, packets), ratio(port, packets), ratio(r_beats, packets), ratio(r_beats, clocks),
               ratio(port, clocks));
    end
    was_open = window;
  end

endmodule

bind txg txg_port_counters u_port_counters (
  .clk           (clk),
  .window        (txg_bench_pkg::turnaround_on),
  .tlast_taken   (m_axis_tvalid && m_axis_tready && m_axis_tlast),
  .r_valid       (m_axi_rd_rvalid),
  .r_ready       (m_axi_rd_rready),
  .desc_valid    (desc_r_valid),
  .desc_ready    (desc_r_ready),
  .pay_valid     (u_pbuf.pay_r_valid),
  .pay_ready     (u_pbuf.pay_r_ready),
  .win_valid     (u_window.wr_valid),
  .win_ready     (u_window.wr_ready),
  .read_valid    (u_pbuf.read_valid),
  .read_ready    (u_pbuf.read_ready),
  .read_go       (u_pbuf.read_go),
  .write_go      (u_pbuf.write_go),
  .write_pending (u_pbuf.first_valid),
  .ar_valid      (m_axi_rd_arvalid),
  .ar_ready      (m_axi_rd_arready),
  .pay_ar_valid  (pay_ar_valid),
  .pay_ar_ready  (pay_ar_ready),
  .pop_valid     (window_pop_valid),
  .pop_ready     (window_pop_ready),
  .out_valid     (m_axis_tvalid),
  .out_ready     (m_axis_tready),
  .h_valid       (u_frag_sched.u_readout.h_valid),
  .has_data      (u_frag_sched.u_readout.has_data),
  .credit_ok     (u_frag_sched.u_readout.credit_ok)
);
