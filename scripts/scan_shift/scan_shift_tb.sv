// =============================================================================
// scan_shift_tb.sv    Shift of every scan chain in the routed netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  MAX_CYCLES  = 1 << 16;
  localparam real HALF_PERIOD = 2.5;

  logic              clk      = 1'b0;
  logic              hclk     = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  int                clk_cycles;
  int                hclk_cycles;
  int                position;

  // ---------------------------------------------------------------------------
  // Netlist in shift
  // ---------------------------------------------------------------------------

  // Both resets are held high and scan_en at 1. Every other input is 0.
  txg dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .hclk             (hclk),
    .hresetn          (1'b1),
    .db_valid         (1'b0),
    .db_ready         (),
    .db_data          (32'd0),
    .m_axi_rd_arvalid (),
    .m_axi_rd_arready (1'b0),
    .m_axi_rd_arid    (),
    .m_axi_rd_araddr  (),
    .m_axi_rd_arlen   (),
    .m_axi_rd_arcache (),
    .m_axi_rd_arprot  (),
    .m_axi_rd_rvalid  (1'b0),
    .m_axi_rd_rready  (),
    .m_axi_rd_rid     (8'd0),
    .m_axi_rd_rdata   (512'd0),
    .m_axi_rd_rresp   (2'd0),
    .m_axi_rd_rlast   (1'b0),
    .m_axi_wr_awvalid (),
    .m_axi_wr_awready (1'b0),
    .m_axi_wr_awaddr  (),
    .m_axi_wr_awcache (),
    .m_axi_wr_awprot  (),
    .m_axi_wr_wvalid  (),
    .m_axi_wr_wready  (1'b0),
    .m_axi_wr_wdata   (),
    .m_axi_wr_bvalid  (1'b0),
    .m_axi_wr_bready  (),
    .m_axi_wr_bresp   (2'd0),
    .m_axis_tvalid    (),
    .m_axis_tready    (1'b0),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (),
    .m_axis_tuser     (),
    .s_ahb_hsel       (1'b0),
    .s_ahb_haddr      (11'd0),
    .s_ahb_htrans     (2'd0),
    .s_ahb_hwrite     (1'b0),
    .s_ahb_hsize      (3'd0),
    .s_ahb_hwdata     (32'd0),
    .s_ahb_hready     (1'b1),
    .s_ahb_hreadyout  (),
    .s_ahb_hresp      (),
    .s_ahb_hrdata     (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // One clock runs while the other stays low, so a flop on the wrong clock
  // holds its chain still. scan_out is read after each falling edge.
  task automatic shift(input string clock, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[position++];
      #(HALF_PERIOD);
      if (clock == "clk") clk = 1'b1; else hclk = 1'b1;
      #(HALF_PERIOD);
      if (clock == "clk") clk = 1'b0; else hclk = 1'b0;
      #(HALF_PERIOD / 10);
      $display("scan %s %0d %b", clock, cycle, scan_out);
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "scan: no +stimulus=FILE");
    if (!$value$plusargs("clk_cycles=%d", clk_cycles)) $fatal(1, "scan: no +clk_cycles=N");
    if (!$value$plusargs("hclk_cycles=%d", hclk_cycles)) $fatal(1, "scan: no +hclk_cycles=N");
    if (clk_cycles + hclk_cycles > MAX_CYCLES) $fatal(1, "scan: more than %0d cycles", MAX_CYCLES);
    $readmemb(stimulus_file, stimulus, 0, clk_cycles + hclk_cycles - 1);

    position = 0;
    shift("clk", clk_cycles);
    shift("hclk", hclk_cycles);
    $display("scan done %0d %0d", clk_cycles, hclk_cycles);
    $finish;
  end

endmodule
