// =============================================================================
// txg_tb_port_check.sv    Reset, handshake and unknown-value checks at the ports
// =============================================================================

module txg_tb_port_check
  import txg_bench_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           hclk,
  input  logic                           hresetn,

  input  logic                           db_valid,
  input  logic                           db_ready,

  input  logic                           arvalid,
  input  logic                           arready,
  input  logic [7:0]                     arid,
  input  logic [63:0]                    araddr,
  input  logic [7:0]                     arlen,
  input  logic [3:0]                     arcache,
  input  logic [2:0]                     arprot,
  input  logic                           rvalid,
  input  logic                           rready,

  input  logic                           awvalid,
  input  logic                           awready,
  input  logic [63:0]                    awaddr,
  input  logic [3:0]                     awcache,
  input  logic [2:0]                     awprot,
  input  logic                           wvalid,
  input  logic                           wready,
  input  logic [127:0]                   wdata,
  input  logic                           bvalid,
  input  logic                           bready,

  input  logic                           tvalid,
  input  logic                           tready,
  input  logic [511:0]                   tdata,
  input  logic [63:0]                    tkeep,
  input  logic                           tlast,
  input  logic [txg_pkg::TUSER_BITS-1:0] tuser,

  input  logic                           hreadyout,
  input  logic                           hresp
);

  // ===========================================================================
  // Core ports
  // ===========================================================================

  // Model of the registered reset and the port enable: the enable falls at the first edge that
  // samples rst_n low and rises one edge after the logic leaves reset.
  logic         core_reset_model = 1;
  logic         core_on_model    = 0;
  int           core_low_edges   = 0;
  bit           core_armed       = 0;
  bit           previous_on      = 0;

  logic         previous_arvalid = 0;
  logic         previous_arready = 0;
  logic [86:0]  previous_ar      = '0;
  logic         previous_awvalid = 0;
  logic         previous_awready = 0;
  logic [70:0]  previous_aw      = '0;
  logic         previous_wvalid  = 0;
  logic         previous_wready  = 0;
  logic [127:0] previous_w       = '0;
  logic         previous_tvalid  = 0;
  logic         previous_tready  = 0;
  logic [679:0] previous_t       = '0;

  always @(posedge clk) begin
    logic [86:0]  ar;
    logic [70:0]  aw;
    logic [679:0] t;
    logic [6:0]   outputs;

    ar = {arid, araddr, arlen, arcache, arprot};
    aw = {awaddr, awcache, awprot};
    t = {tdata, tkeep, tlast, tuser};
    outputs = {db_ready, arvalid, rready, awvalid, wvalid, bready, tvalid};

    if (core_armed) begin
      if ($isunknown(outputs)) begin
        bench::fail($sformatf("unknown value on a core handshake output (%b)", outputs));
      end
      if (!core_on_model) begin
        if (outputs != '0) begin
          bench::fail($sformatf("core handshake output high while the logic samples reset (ready/valid %b)", outputs));
        end
      end else if (!db_ready) begin
        bench::fail("db_ready low while the core is out of reset");
      end
      if (arvalid && $isunknown(ar)) bench::fail("unknown AR payload");
      if (awvalid && $isunknown(aw)) bench::fail("unknown AW payload");
      if (wvalid && $isunknown(wdata)) bench::fail("unknown W payload");
      if (tvalid && $isunknown({tkeep, tlast, tuser})) bench::fail("unknown stream sideband");

      // Valid stays up with a stable payload until ready, except across a reset
      if (core_on_model && previous_on) begin
        if (previous_arvalid && !previous_arready && (!arvalid || ar != previous_ar)) begin
          bench::fail("AR changed or dropped before ARREADY");
        end
        if (previous_awvalid && !previous_awready && (!awvalid || aw != previous_aw)) begin
          bench::fail("AW changed or dropped before AWREADY");
        end
        if (previous_wvalid && !previous_wready && (!wvalid || wdata != previous_w)) begin
          bench::fail("W changed or dropped before WREADY");
        end
        if (previous_tvalid && !previous_tready && (!tvalid || t != previous_t)) begin
          bench::fail("stream beat changed or dropped before TREADY");
        end
      end
    end

    previous_on = core_on_model;
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_ar = ar;
    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_aw = aw;
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_w = wdata;
    previous_tvalid = tvalid;
    previous_tready = tready;
    previous_t = t;

    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 2) core_armed = 1;
    end
    core_on_model <= rst_n && !core_reset_model;
    core_reset_model <= !rst_n;
  end

  // ===========================================================================
  // Fabric port
  // ===========================================================================

  logic fabric_reset_model = 1;
  logic fabric_on_model    = 0;
  int   fabric_low_edges   = 0;
  bit   fabric_armed       = 0;

  always @(posedge hclk) begin
    if (fabric_armed) begin
      if ($isunknown({hreadyout, hresp})) begin
        bench::fail("unknown value on HREADYOUT or HRESP");
      end
      if (!fabric_on_model && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        bench::fail("AHB slave not idle with HREADYOUT high while the fabric logic samples reset");
      end
    end
    if (!hresetn) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 2) fabric_armed = 1;
    end
    fabric_on_model <= hresetn && !fabric_reset_model;
    fabric_reset_model <= !hresetn;
  end

endmodule
