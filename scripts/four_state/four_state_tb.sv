// =============================================================================
// four_state_tb.sv    Control outputs of the RTL after reset, idle
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  import txg_pkg::*;

  localparam int  CORE_RESET_EDGES   = 11;
  localparam int  FABRIC_RESET_EDGES = 4;
  localparam int  IDLE_CYCLES        = 400;
  localparam int  AHB_WAIT_LIMIT     = 64;

  // The core period is rounded up to 690 ps on the 1 ps grid
  localparam real CLK_HALF_PERIOD    = 0.345;
  localparam real HCLK_HALF_PERIOD   = 1.25;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  logic                  hsel      = 1'b0;
  logic [HADDR_BITS-1:0] haddr     = '0;
  logic [1:0]            htrans    = 2'b00;
  logic                  bus_owned = 1'b0;

  wire db_ready;
  wire m_axi_rd_arvalid;
  wire m_axi_rd_rready;
  wire m_axi_wr_awvalid;
  wire m_axi_wr_wvalid;
  wire m_axi_wr_bready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_ahb_hreadyout;
  wire s_ahb_hresp;
  wire [31:0] s_ahb_hrdata;

  always #(CLK_HALF_PERIOD) clk = !clk;

  // The fabric clock starts out of phase with the core clock
  initial begin
    #(0.9);
    forever #(HCLK_HALF_PERIOD) hclk = !hclk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Peers are idle and ready. HREADY follows HREADYOUT only during the
  // harness's own transfers, so that it is never unknown.
  txg dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .db_valid         (1'b0),
    .db_ready         (db_ready),
    .db_data          ('0),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (1'b1),
    .m_axi_rd_arid    (),
    .m_axi_rd_araddr  (),
    .m_axi_rd_arlen   (),
    .m_axi_rd_arcache (),
    .m_axi_rd_arprot  (),
    .m_axi_rd_rvalid  (1'b0),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_rd_rid     ('0),
    .m_axi_rd_rdata   ('0),
    .m_axi_rd_rresp   ('0),
    .m_axi_rd_rlast   (1'b0),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (1'b1),
    .m_axi_wr_awaddr  (),
    .m_axi_wr_awcache (),
    .m_axi_wr_awprot  (),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (1'b1),
    .m_axi_wr_wdata   (),
    .m_axi_wr_bvalid  (1'b0),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .m_axi_wr_bresp   ('0),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (),
    .s_ahb_hsel       (hsel),
    .s_ahb_haddr      (haddr),
    .s_ahb_htrans     (htrans),
    .s_ahb_hwrite     (1'b0),
    .s_ahb_hsize      (3'd2),
    .s_ahb_hwdata     ('0),
    .s_ahb_hready     (bus_owned ? s_ahb_hreadyout : 1'b1),
    .s_ahb_hreadyout  (s_ahb_hreadyout),
    .s_ahb_hresp      (s_ahb_hresp),
    .s_ahb_hrdata     (s_ahb_hrdata),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // ---------------------------------------------------------------------------
  // Edge count and samples
  // ---------------------------------------------------------------------------

  // Edge 0 of a clock is its first rising edge that samples the reset low.
  // Outputs are read after each falling edge, from the one after edge 1 on.
  int core_edge   = -1;
  int fabric_edge = -1;

  always @(posedge clk) if (core_edge >= 0 || rst_n === 1'b0) core_edge++;
  always @(posedge hclk) if (fabric_edge >= 0 || hresetn === 1'b0) fabric_edge++;

  always @(negedge clk) begin
    if (core_edge >= 1) begin
      $write("four_state clk %0d db_ready=%b m_axi_rd_arvalid=%b m_axi_rd_rready=%b", core_edge, db_ready,
             m_axi_rd_arvalid, m_axi_rd_rready);
      $write(" m_axi_wr_awvalid=%b m_axi_wr_wvalid=%b m_axi_wr_bready=%b", m_axi_wr_awvalid, m_axi_wr_wvalid,
             m_axi_wr_bready);
      $display(" m_axis_tvalid=%b m_axis_tlast=%b", m_axis_tvalid, m_axis_tlast);
    end
  end

  always @(negedge hclk) begin
    if (fabric_edge >= 1) begin
      $display("four_state hclk %0d s_ahb_hreadyout=%b s_ahb_hresp=%b", fabric_edge, s_ahb_hreadyout, s_ahb_hresp);
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  // The transfer is driven on falling edges. HRDATA and HRESP are read at the
  // falling edge before the rising edge that ends the data phase.
  task automatic ahb_read(input logic [HADDR_BITS-1:0] address);
    int waited = 0;
    @(negedge hclk);
    bus_owned = 1'b1;
    hsel      = 1'b1;
    haddr     = address;
    htrans    = 2'b10;
    while (s_ahb_hreadyout !== 1'b1 && waited++ < AHB_WAIT_LIMIT) @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    while (s_ahb_hreadyout !== 1'b1 && waited++ < AHB_WAIT_LIMIT) @(negedge hclk);
    if (waited >= AHB_WAIT_LIMIT) begin
      $display("four_state read %03h timeout", address);
    end else begin
      $display("four_state read %03h data=%h response=%b", address, s_ahb_hrdata, s_ahb_hresp);
    end
    @(posedge hclk);
    @(negedge hclk);
    bus_owned = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Each reset rises at the falling edge after its last low sample, so that
  // exactly the minimum number of edges sees it low
  initial begin
    wait (core_edge == CORE_RESET_EDGES - 1);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    wait (fabric_edge == FABRIC_RESET_EDGES - 1);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    wait (rst_n && hresetn);
    repeat (IDLE_CYCLES) @(posedge clk);
    ahb_read(11'h000);
    ahb_read(11'h004);
    ahb_read(11'h008);
    ahb_read(11'h010);
    ahb_read(11'h014);
    repeat (100) @(posedge clk);
    @(negedge clk);
    $display("four_state done %0d %0d", core_edge, fabric_edge);
    $finish;
  end

endmodule
