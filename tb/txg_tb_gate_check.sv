// =============================================================================
// txg_tb_gate_check.sv    Clock gates closed on an idle block
// =============================================================================

// The bench proper keeps out of the design, so this file binds into it and is compiled only for the
// gate check, never listed with the bench files.

package txg_tb_gate_pkg;

  // Set once the block has been idle long enough for every clock gate to have closed, and counted up
  // at the start of each such stretch
  bit idle    = 0;
  int stretch = 0;

endpackage

// -----------------------------------------------------------------------------
// Idle watch at the ports
// -----------------------------------------------------------------------------

module txg_tb_gate_watch
  import txg_bench_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       hresetn,
  input logic       db_valid,
  input logic       arvalid,
  input logic       rvalid,
  input logic       awvalid,
  input logic       wvalid,
  input logic       bvalid,
  input logic       tvalid,
  input logic       hsel,
  input logic [1:0] htrans,
  input logic       hreadyout
);

  // Clocks a unit may run on after the block has gone quiet at its ports
  localparam int SETTLE_CLOCKS = 16;

  int quiet = 0;

  function automatic bit busy();
    if (!rst_n || !hresetn || db_valid || arvalid || rvalid || awvalid || wvalid || bvalid || tvalid) begin
      return 1;
    end
    if ((hsel && htrans[1]) || !hreadyout) begin
      return 1;
    end
    if (payload_reads_open > 0 || doorbells.size() > 0 || bench::outstanding_all() > 0) begin
      return 1;
    end
    for (int q = 0; q < txg_pkg::QUEUES; q++) begin
      if (descriptor_reads_open[q] > 0 || writes_open[q] > 0 || queue_mode[q] == QUEUE_FAULT
          || queue_mode[q] == QUEUE_DRAIN) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    quiet = busy() ? 0 : quiet + 1;
    if (quiet == SETTLE_CLOCKS) begin
      txg_tb_gate_pkg::stretch++;
    end
    txg_tb_gate_pkg::idle = quiet >= SETTLE_CLOCKS;
  end

  // The check reads this line to know that the gates were watched, and over how many stretches
  final begin
    $display("GATE CHECK %0d idle stretches", txg_tb_gate_pkg::stretch);
  end

endmodule

// -----------------------------------------------------------------------------
// Check on each clock gate
// -----------------------------------------------------------------------------

module txg_tb_gate_check
  import txg_bench_pkg::*;
(
  input logic gated_clk
);

  int reported = 0;

  // One failure for each idle stretch in which the gate opens
  always @(posedge gated_clk) begin
    if (txg_tb_gate_pkg::idle && reported != txg_tb_gate_pkg::stretch) begin
      reported = txg_tb_gate_pkg::stretch;
      bench::fail($sformatf("%m: clock gate open on an idle block"));
    end
  end

endmodule

bind txg_tb txg_tb_gate_watch u_gate_watch (
  .clk       (clk),
  .rst_n     (rst_n),
  .hresetn   (hresetn),
  .db_valid  (db_valid),
  .arvalid   (m_axi_rd_arvalid),
  .rvalid    (m_axi_rd_rvalid),
  .awvalid   (m_axi_wr_awvalid),
  .wvalid    (m_axi_wr_wvalid),
  .bvalid    (m_axi_wr_bvalid),
  .tvalid    (m_axis_tvalid),
  .hsel      (s_ahb_hsel),
  .htrans    (s_ahb_htrans),
  .hreadyout (s_ahb_hreadyout)
);

bind txg_clock_gate txg_tb_gate_check u_idle_check (.gated_clk(gated_clk));
