// =============================================================================
// txg.sv    Transmit gather engine, top level
// =============================================================================

module txg
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  // ---------------------------------------------------------------------------
  // Doorbell
  // ---------------------------------------------------------------------------

  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [31:0]           db_data,

  // ---------------------------------------------------------------------------
  // AXI4 read master
  // ---------------------------------------------------------------------------

  output logic                  m_axi_rd_arvalid,
  input  logic                  m_axi_rd_arready,
  output logic [7:0]            m_axi_rd_arid,
  output logic [63:0]           m_axi_rd_araddr,
  output logic [7:0]            m_axi_rd_arlen,
  output logic [3:0]            m_axi_rd_arcache,
  output logic [2:0]            m_axi_rd_arprot,
  input  logic                  m_axi_rd_rvalid,
  output logic                  m_axi_rd_rready,
  input  logic [7:0]            m_axi_rd_rid,
  input  logic [511:0]          m_axi_rd_rdata,
  input  logic [1:0]            m_axi_rd_rresp,
  input  logic                  m_axi_rd_rlast,

  // ---------------------------------------------------------------------------
  // AXI4 write master
  // ---------------------------------------------------------------------------

  output logic                  m_axi_wr_awvalid,
  input  logic                  m_axi_wr_awready,
  output logic [63:0]           m_axi_wr_awaddr,
  output logic [3:0]            m_axi_wr_awcache,
  output logic [2:0]            m_axi_wr_awprot,
  output logic                  m_axi_wr_wvalid,
  input  logic                  m_axi_wr_wready,
  output logic [127:0]          m_axi_wr_wdata,
  input  logic                  m_axi_wr_bvalid,
  output logic                  m_axi_wr_bready,
  input  logic [1:0]            m_axi_wr_bresp,

  // ---------------------------------------------------------------------------
  // AXI4-Stream master
  // ---------------------------------------------------------------------------

  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [511:0]          m_axis_tdata,
  output logic [63:0]           m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic [TUSER_BITS-1:0] m_axis_tuser,

  // ---------------------------------------------------------------------------
  // AHB-Lite slave
  // ---------------------------------------------------------------------------

  input  logic                  s_ahb_hsel,
  input  logic [HADDR_BITS-1:0] s_ahb_haddr,
  input  logic [1:0]            s_ahb_htrans,
  input  logic                  s_ahb_hwrite,
  input  logic [2:0]            s_ahb_hsize,
  input  logic [31:0]           s_ahb_hwdata,
  input  logic                  s_ahb_hready,
  output logic                  s_ahb_hreadyout,
  output logic                  s_ahb_hresp,
  output logic [31:0]           s_ahb_hrdata,

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Logic is reset from a registered copy; the port enables drop with the raw input, a cycle earlier,
  // and rise a cycle after the logic leaves reset. Each core interface has its own copy of the port
  // enable, placed near its pins on the west, north and east edges.
  logic core_reset;
  logic doorbell_ports_on;
  logic read_ports_on;
  logic write_ports_on;
  logic stream_ports_on;
  logic fabric_reset;
  logic fabric_ports_on;

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    doorbell_ports_on <= rst_n && !core_reset;
    read_ports_on     <= rst_n && !core_reset;
    write_ports_on    <= rst_n && !core_reset;
    stream_ports_on   <= rst_n && !core_reset;
  end

  always_ff @(posedge hclk) begin
    fabric_reset <= !hresetn;
  end

  always_ff @(posedge hclk) begin
    fabric_ports_on <= hresetn && !fabric_reset;
  end

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // ===========================================================================
  // Root clock gates
  // ===========================================================================

  logic rd_master_clock_enable;
  logic prefetch_clock_enable;
  logic window_clock_enable;
  logic frag_sched_clock_enable;
  logic pbuf_clock_enable;
  logic aligner_clock_enable;
  logic used_clock_enable;
  logic ctx_file_clock_enable;
  logic cfg_regs_clock_enable;
  logic doorbell_clock_enable;

  logic rd_master_clk;
  logic prefetch_clk;
  logic window_clk;
  logic frag_sched_clk;
  logic pbuf_clk;
  logic aligner_clk;
  logic used_clk;
  logic ctx_file_clk;
  logic cfg_regs_clk;
  logic doorbell_clk;

  txg_clock_gate u_cg_rd_master  (.clk(clk), .enable(rd_master_clock_enable  || core_reset), .test_enable(scan_en), .gated_clk(rd_master_clk));
  txg_clock_gate u_cg_prefetch   (.clk(clk), .enable(prefetch_clock_enable   || core_reset), .test_enable(scan_en), .gated_clk(prefetch_clk));
  txg_clock_gate u_cg_window     (.clk(clk), .enable(window_clock_enable     || core_reset), .test_enable(scan_en), .gated_clk(window_clk));
  txg_clock_gate u_cg_frag_sched (.clk(clk), .enable(frag_sched_clock_enable || core_reset), .test_enable(scan_en), .gated_clk(frag_sched_clk));
  txg_clock_gate u_cg_pbuf       (.clk(clk), .enable(pbuf_clock_enable       || core_reset), .test_enable(scan_en), .gated_clk(pbuf_clk));
  txg_clock_gate u_cg_aligner    (.clk(clk), .enable(aligner_clock_enable    || core_reset), .test_enable(scan_en), .gated_clk(aligner_clk));
  txg_clock_gate u_cg_used       (.clk(clk), .enable(used_clock_enable       || core_reset), .test_enable(scan_en), .gated_clk(used_clk));
  txg_clock_gate u_cg_ctx_file   (.clk(clk), .enable(ctx_file_clock_enable   || core_reset), .test_enable(scan_en), .gated_clk(ctx_file_clk));
  txg_clock_gate u_cg_cfg_regs   (.clk(clk), .enable(cfg_regs_clock_enable   || core_reset), .test_enable(scan_en), .gated_clk(cfg_regs_clk));
  txg_clock_gate u_cg_doorbell   (.clk(clk), .enable(doorbell_clock_enable   || core_reset), .test_enable(scan_en), .gated_clk(doorbell_clk));

  // ===========================================================================
  // Inter-unit signals
  // ===========================================================================

  // Configuration
  logic [3:0]              cfg_arcache;
  logic [2:0]              cfg_arprot;
  logic [3:0]              cfg_awcache;
  logic [2:0]              cfg_awprot;
  logic [7:0]              cfg_batch_count;
  logic [15:0]             cfg_batch_timeout;

  // Queue state
  logic [QUEUES-1:0]       queue_enable;
  logic [QUEUES-1:0]       queue_stop;
  logic [QUEUES-1:0]       queue_idle;
  logic [QUEUES-1:0]       busy_prefetch;
  logic [QUEUES-1:0]       busy_sched;
  logic [QUEUES-1:0]       busy_used;

  // Context file, port A
  logic                    ctxa_wr_en;
  logic [QUEUE_BITS-1:0]   ctxa_wr_queue;
  logic [2:0]              ctxa_wr_mask;
  queue_config_t           ctxa_wr_data;
  logic [QUEUE_BITS-1:0]   ctxa_rd_queue;
  queue_config_t           ctxa_rd_data;

  // Context file, port B
  logic                    ctxb_wr_en;
  logic [QUEUE_BITS-1:0]   ctxb_wr_queue;
  logic [PREFETCH_STATE_BITS-1:0] ctxb_wr_data;
  logic [QUEUE_BITS-1:0]   ctxb_rd_queue;
  queue_config_t           ctxb_rd_config;
  logic [PREFETCH_STATE_BITS-1:0] ctxb_rd_data;
  logic [QUEUES*PREFETCH_STATE_BITS-1:0] ctx_prefetch_rows;

  // Context file, port C
  logic                    ctxc_wr_en;
  logic [QUEUE_BITS-1:0]   ctxc_wr_queue;
  logic [USED_STATE_BITS-1:0] ctxc_wr_data;
  logic [QUEUE_BITS-1:0]   ctxc_rd_queue;
  queue_config_t           ctxc_rd_config;
  logic [USED_STATE_BITS-1:0] ctxc_rd_data;

  // Window store
  logic                    window_pop_valid;
  logic [QUEUE_BITS-1:0]   window_pop_queue;
  logic                    window_pop_ready;
  logic                    window_pop_ends;
  logic                    window_pop_data_valid;
  window_entry_t           window_pop_data;
  logic [QUEUES*WINDOW_COUNT_BITS-1:0] window_count;
  logic [QUEUES-1:0]       window_complete;
  logic                    window_wake;

  // Window store writes
  logic                    window_wr_valid;
  logic                    window_wr_ready;
  logic                    window_wr_pair;
  logic [QUEUE_BITS-1:0]   window_wr_queue;
  window_entry_t           window_wr_first;
  window_entry_t           window_wr_second;

  // Descriptor reads
  logic                    desc_ar_valid;
  logic                    desc_ar_ready;
  logic [QUEUE_BITS-1:0]   desc_ar_queue;
  logic [63:0]             desc_ar_addr;
  logic [7:0]              desc_ar_len;
  logic                    desc_r_valid;
  logic                    desc_r_ready;
  logic [QUEUE_BITS-1:0]   desc_r_queue;
  logic [511:0]            desc_r_data;
  logic                    desc_r_last;
  logic                    desc_r_error;

  // Payload reads
  logic                    pay_ar_valid;
  logic                    pay_ar_ready;
  logic [TAG_BITS-1:0]     pay_ar_tag;
  logic [63:0]             pay_ar_addr;
  logic [7:0]              pay_ar_len;
  logic                    pay_r_valid;
  logic                    pay_r_ready;
  logic [TAG_BITS-1:0]     pay_r_tag;
  logic [511:0]            pay_r_data;
  logic                    pay_r_last;
  logic                    pay_r_error;

  // Payload buffer, internal to the payload side
  logic                    landed_valid;
  logic [TAG_BITS-1:0]     landed_tag;
  logic [1:0]              landed_beats;
  logic                    landed_error;
  logic [PAYLOAD_TAGS*PIECE_BITS-1:0] tag_piece;
  logic                    read_valid;
  logic                    read_ready;
  read_command_t           read_command;
  logic                    fifo_credit;
  logic [READ_SLOTS*128-1:0] pbuf_read_data;
  read_command_t           pbuf_read_command;
  logic                    pbuf_read_valid;

  // Packet completions
  logic                    done_valid;
  logic                    done_ready;
  completion_t             done;

  // Open packet of the fragment scheduler
  logic                    sched_open_valid;
  logic [QUEUE_BITS-1:0]   sched_open_queue;
  logic                    sched_records_full;

  // Errors
  logic                    error_doorbell;
  logic                    error_axi_read;
  logic                    error_axi_read_payload;
  logic                    error_axi_read_descriptor;
  logic                    error_axi_write;
  logic                    error_guest_valid_sched;
  logic [QUEUE_BITS-1:0]   error_guest_queue_sched;
  logic                    error_guest_valid_prefetch;
  logic [QUEUE_BITS-1:0]   error_guest_queue_prefetch;

  // Doorbell to prefetcher
  logic [QUEUES*16-1:0]    published;
  logic [QUEUES-1:0]       wake;
  logic                    take_valid;
  logic [QUEUE_BITS-1:0]   take_queue;

  // Configuration crossing
  logic                    cfg_req;
  logic                    cfg_req_write;
  logic [HADDR_BITS-1:2]   cfg_req_addr;
  logic [31:0]             cfg_req_wdata;
  logic                    cfg_ack;
  logic                    cfg_ack_error;
  logic [31:0]             cfg_ack_rdata;
  logic                    core_req;
  logic                    core_req_write;
  logic [HADDR_BITS-1:2]   core_req_addr;
  logic [31:0]             core_req_wdata;
  logic                    core_ack;
  logic                    core_ack_error;
  logic [31:0]             core_ack_rdata;
  logic                    core_in_reset_fabric;

  // ===========================================================================
  // Descriptor side
  // ===========================================================================

  txg_doorbell u_doorbell (
    .clk            (clk),
    .store_clk      (doorbell_clk),
    .core_reset     (core_reset),
    .core_ports_on  (doorbell_ports_on),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .published      (published),
    .wake           (wake),
    .take_valid     (take_valid),
    .take_queue     (take_queue),
    .queue_stop     (queue_stop),
    .error_doorbell (error_doorbell),
    .clock_enable   (doorbell_clock_enable)
  );

  txg_ctx_file u_ctx_file (
    .clk            (ctx_file_clk),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .queue_stop     (queue_stop),
    .a_wr_en        (ctxa_wr_en),
    .a_wr_queue     (ctxa_wr_queue),
    .a_wr_mask      (ctxa_wr_mask),
    .a_wr_data      (ctxa_wr_data),
    .a_rd_queue     (ctxa_rd_queue),
    .a_rd_data      (ctxa_rd_data),
    .b_wr_en        (ctxb_wr_en),
    .b_wr_queue     (ctxb_wr_queue),
    .b_wr_data      (ctxb_wr_data),
    .b_rd_queue     (ctxb_rd_queue),
    .b_rd_config    (ctxb_rd_config),
    .b_rd_data      (ctxb_rd_data),
    .c_wr_en        (ctxc_wr_en),
    .c_wr_queue     (ctxc_wr_queue),
    .c_wr_data      (ctxc_wr_data),
    .c_rd_queue     (ctxc_rd_queue),
    .c_rd_config    (ctxc_rd_config),
    .c_rd_data      (ctxc_rd_data),
    .queue_enable   (queue_enable),
    .prefetch_rows  (ctx_prefetch_rows),
    .clock_enable   (ctx_file_clock_enable)
  );

  txg_prefetch u_prefetch (
    .clk            (prefetch_clk),
    .core_reset     (core_reset),
    .queue_enable   (queue_enable),
    .published      (published),
    .wake           (wake),
    .take_valid     (take_valid),
    .take_queue     (take_queue),
    .ctx_wr_en      (ctxb_wr_en),
    .ctx_wr_queue   (ctxb_wr_queue),
    .ctx_wr_data    (ctxb_wr_data),
    .ctx_rd_queue   (ctxb_rd_queue),
    .ctx_rd_config  (ctxb_rd_config),
    .ctx_rd_data    (ctxb_rd_data),
    .ctx_rows       (ctx_prefetch_rows),
    .window_count   (window_count),
    .window_complete(window_complete),
    .window_wr_valid(window_wr_valid),
    .window_wr_ready(window_wr_ready),
    .window_wr_pair (window_wr_pair),
    .window_wr_queue(window_wr_queue),
    .window_wr_first(window_wr_first),
    .window_wr_second(window_wr_second),
    .desc_ar_valid  (desc_ar_valid),
    .desc_ar_ready  (desc_ar_ready),
    .desc_ar_queue  (desc_ar_queue),
    .desc_ar_addr   (desc_ar_addr),
    .desc_ar_len    (desc_ar_len),
    .desc_r_valid   (desc_r_valid),
    .desc_r_ready   (desc_r_ready),
    .desc_r_queue   (desc_r_queue),
    .desc_r_data    (desc_r_data),
    .desc_r_last    (desc_r_last),
    .desc_r_error   (desc_r_error),
    .sched_open_valid(sched_open_valid),
    .sched_open_queue(sched_open_queue),
    .sched_records_full(sched_records_full),
    .queue_idle     (queue_idle),
    .busy           (busy_prefetch),
    .error_guest_valid(error_guest_valid_prefetch),
    .error_guest_queue(error_guest_queue_prefetch),
    .error_axi_read (error_axi_read_descriptor),
    .clock_enable   (prefetch_clock_enable)
  );

  txg_window u_window (
    .clk            (window_clk),
    .core_reset     (core_reset),
    .queue_stop     (queue_stop),
    .wr_valid       (window_wr_valid),
    .wr_ready       (window_wr_ready),
    .wr_pair        (window_wr_pair),
    .wr_queue       (window_wr_queue),
    .wr_first       (window_wr_first),
    .wr_second      (window_wr_second),
    .pop_valid      (window_pop_valid),
    .pop_queue      (window_pop_queue),
    .pop_ready      (window_pop_ready),
    .pop_ends       (window_pop_ends),
    .pop_data_valid (window_pop_data_valid),
    .pop_data       (window_pop_data),
    .count          (window_count),
    .complete       (window_complete),
    .clock_enable   (window_clock_enable)
  );

  // A window that the scheduler can open wakes it. The register runs on the free clock, because the
  // scheduler's own registers stop with its clock.
  logic [QUEUES-1:0] window_openable;
  logic [QUEUES-1:0] window_full;

  for (genvar q = 0; q < QUEUES; q++) begin : g_openable
    assign window_full[q]     = window_count[q*WINDOW_COUNT_BITS +: WINDOW_COUNT_BITS] == WINDOW_COUNT_BITS'(WINDOW_DEPTH);
    assign window_openable[q] = (window_complete[q] || window_full[q]) && queue_enable[q];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_wake <= 1'b0;
    end else begin
      window_wake <= |window_openable;
    end
  end

  // ===========================================================================
  // Host side
  // ===========================================================================

  txg_rd_master u_rd_master (
    .clk            (rd_master_clk),
    .core_reset     (core_reset),
    .core_ports_on  (read_ports_on),
    .cfg_arcache    (cfg_arcache),
    .cfg_arprot     (cfg_arprot),
    .desc_ar_valid  (desc_ar_valid),
    .desc_ar_ready  (desc_ar_ready),
    .desc_ar_queue  (desc_ar_queue),
    .desc_ar_addr   (desc_ar_addr),
    .desc_ar_len    (desc_ar_len),
    .desc_r_valid   (desc_r_valid),
    .desc_r_ready   (desc_r_ready),
    .desc_r_queue   (desc_r_queue),
    .desc_r_data    (desc_r_data),
    .desc_r_last    (desc_r_last),
    .desc_r_error   (desc_r_error),
    .pay_ar_valid   (pay_ar_valid),
    .pay_ar_ready   (pay_ar_ready),
    .pay_ar_tag     (pay_ar_tag),
    .pay_ar_addr    (pay_ar_addr),
    .pay_ar_len     (pay_ar_len),
    .pay_r_valid    (pay_r_valid),
    .pay_r_ready    (pay_r_ready),
    .pay_r_tag      (pay_r_tag),
    .pay_r_data     (pay_r_data),
    .pay_r_last     (pay_r_last),
    .pay_r_error    (pay_r_error),
    .m_axi_rd_arvalid(m_axi_rd_arvalid),
    .m_axi_rd_arready(m_axi_rd_arready),
    .m_axi_rd_arid  (m_axi_rd_arid),
    .m_axi_rd_araddr(m_axi_rd_araddr),
    .m_axi_rd_arlen (m_axi_rd_arlen),
    .m_axi_rd_arcache(m_axi_rd_arcache),
    .m_axi_rd_arprot(m_axi_rd_arprot),
    .m_axi_rd_rvalid(m_axi_rd_rvalid),
    .m_axi_rd_rready(m_axi_rd_rready),
    .m_axi_rd_rid   (m_axi_rd_rid),
    .m_axi_rd_rdata (m_axi_rd_rdata),
    .m_axi_rd_rresp (m_axi_rd_rresp),
    .m_axi_rd_rlast (m_axi_rd_rlast),
    .error_axi_read (error_axi_read_payload),
    .clock_enable   (rd_master_clock_enable)
  );

  txg_used u_used (
    .clk            (used_clk),
    .core_reset     (core_reset),
    .core_ports_on  (write_ports_on),
    .cfg_awcache    (cfg_awcache),
    .cfg_awprot     (cfg_awprot),
    .cfg_batch_count(cfg_batch_count),
    .cfg_batch_timeout(cfg_batch_timeout),
    .queue_idle     (queue_idle),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done           (done),
    .ctx_wr_en      (ctxc_wr_en),
    .ctx_wr_queue   (ctxc_wr_queue),
    .ctx_wr_data    (ctxc_wr_data),
    .ctx_rd_queue   (ctxc_rd_queue),
    .ctx_rd_config  (ctxc_rd_config),
    .ctx_rd_data    (ctxc_rd_data),
    .m_axi_wr_awvalid(m_axi_wr_awvalid),
    .m_axi_wr_awready(m_axi_wr_awready),
    .m_axi_wr_awaddr(m_axi_wr_awaddr),
    .m_axi_wr_awcache(m_axi_wr_awcache),
    .m_axi_wr_awprot(m_axi_wr_awprot),
    .m_axi_wr_wvalid(m_axi_wr_wvalid),
    .m_axi_wr_wready(m_axi_wr_wready),
    .m_axi_wr_wdata (m_axi_wr_wdata),
    .m_axi_wr_bvalid(m_axi_wr_bvalid),
    .m_axi_wr_bready(m_axi_wr_bready),
    .m_axi_wr_bresp (m_axi_wr_bresp),
    .busy           (busy_used),
    .error_axi_write(error_axi_write),
    .clock_enable   (used_clock_enable)
  );

  // ===========================================================================
  // Payload side
  // ===========================================================================

  txg_frag_sched u_frag_sched (
    .clk            (frag_sched_clk),
    .core_reset     (core_reset),
    .queue_enable   (queue_enable),
    .window_count   (window_count),
    .window_complete(window_complete),
    .window_wake    (window_wake),
    .window_pop_valid(window_pop_valid),
    .window_pop_queue(window_pop_queue),
    .window_pop_ready(window_pop_ready),
    .window_pop_ends(window_pop_ends),
    .window_pop_data_valid(window_pop_data_valid),
    .window_pop_data(window_pop_data),
    .pay_ar_valid   (pay_ar_valid),
    .pay_ar_ready   (pay_ar_ready),
    .pay_ar_tag     (pay_ar_tag),
    .pay_ar_addr    (pay_ar_addr),
    .pay_ar_len     (pay_ar_len),
    .landed_valid   (landed_valid),
    .landed_tag     (landed_tag),
    .landed_beats   (landed_beats),
    .landed_error   (landed_error),
    .tag_piece      (tag_piece),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_command   (read_command),
    .fifo_credit    (fifo_credit),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done           (done),
    .sched_open_valid(sched_open_valid),
    .sched_open_queue(sched_open_queue),
    .sched_records_full(sched_records_full),
    .busy           (busy_sched),
    .error_guest_valid(error_guest_valid_sched),
    .error_guest_queue(error_guest_queue_sched),
    .clock_enable   (frag_sched_clock_enable)
  );

  txg_pbuf u_pbuf (
    .clk            (pbuf_clk),
    .core_reset     (core_reset),
    .pay_r_valid    (pay_r_valid),
    .pay_r_ready    (pay_r_ready),
    .pay_r_tag      (pay_r_tag),
    .pay_r_data     (pay_r_data),
    .pay_r_last     (pay_r_last),
    .pay_r_error    (pay_r_error),
    .tag_piece      (tag_piece),
    .landed_valid   (landed_valid),
    .landed_tag     (landed_tag),
    .landed_beats   (landed_beats),
    .landed_error   (landed_error),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_command   (read_command),
    .out_valid      (pbuf_read_valid),
    .out_command    (pbuf_read_command),
    .out_data       (pbuf_read_data),
    .clock_enable   (pbuf_clock_enable)
  );

  txg_aligner u_aligner (
    .clk            (aligner_clk),
    .core_reset     (core_reset),
    .core_ports_on  (stream_ports_on),
    .in_valid       (pbuf_read_valid),
    .in_command     (pbuf_read_command),
    .in_data        (pbuf_read_data),
    .fifo_credit    (fifo_credit),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .clock_enable   (aligner_clock_enable)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================

  txg_ahb u_ahb (
    .hclk           (hclk),
    .fabric_reset   (fabric_reset),
    .fabric_ports_on(fabric_ports_on),
    .core_in_reset  (core_in_reset_fabric),
    .s_ahb_hsel     (s_ahb_hsel),
    .s_ahb_haddr    (s_ahb_haddr),
    .s_ahb_htrans   (s_ahb_htrans),
    .s_ahb_hwrite   (s_ahb_hwrite),
    .s_ahb_hsize    (s_ahb_hsize),
    .s_ahb_hwdata   (s_ahb_hwdata),
    .s_ahb_hready   (s_ahb_hready),
    .s_ahb_hreadyout(s_ahb_hreadyout),
    .s_ahb_hresp    (s_ahb_hresp),
    .s_ahb_hrdata   (s_ahb_hrdata),
    .cfg_req        (cfg_req),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_ack_error  (cfg_ack_error),
    .cfg_ack_rdata  (cfg_ack_rdata)
  );

  txg_cfg_cdc u_cfg_cdc (
    .hclk           (hclk),
    .fabric_reset   (fabric_reset),
    .clk            (clk),
    .core_reset     (core_reset),
    .cfg_req        (cfg_req),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_ack_error  (cfg_ack_error),
    .cfg_ack_rdata  (cfg_ack_rdata),
    .core_in_reset_fabric(core_in_reset_fabric),
    .core_req       (core_req),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_ack       (core_ack),
    .core_ack_error (core_ack_error),
    .core_ack_rdata (core_ack_rdata)
  );

  // Descriptor read errors come from the prefetcher, which drops those of discarded beats
  assign error_axi_read = error_axi_read_payload || error_axi_read_descriptor;

  txg_cfg_regs u_cfg_regs (
    .clk            (cfg_regs_clk),
    .core_reset     (core_reset),
    .req            (core_req),
    .req_write      (core_req_write),
    .req_addr       (core_req_addr),
    .req_wdata      (core_req_wdata),
    .ack            (core_ack),
    .ack_error      (core_ack_error),
    .ack_rdata      (core_ack_rdata),
    .ctx_wr_en      (ctxa_wr_en),
    .ctx_wr_queue   (ctxa_wr_queue),
    .ctx_wr_mask    (ctxa_wr_mask),
    .ctx_wr_data    (ctxa_wr_data),
    .ctx_rd_queue   (ctxa_rd_queue),
    .ctx_rd_data    (ctxa_rd_data),
    .queue_enable   (queue_enable),
    .busy_prefetch  (busy_prefetch),
    .busy_sched     (busy_sched),
    .busy_used      (busy_used),
    .queue_stop     (queue_stop),
    .error_doorbell (error_doorbell),
    .error_axi_read (error_axi_read),
    .error_axi_write(error_axi_write),
    .error_prefetch_valid(error_guest_valid_prefetch),
    .error_prefetch_queue(error_guest_queue_prefetch),
    .error_sched_valid(error_guest_valid_sched),
    .error_sched_queue(error_guest_queue_sched),
    .cfg_arcache    (cfg_arcache),
    .cfg_arprot     (cfg_arprot),
    .cfg_awcache    (cfg_awcache),
    .cfg_awprot     (cfg_awprot),
    .cfg_batch_count(cfg_batch_count),
    .cfg_batch_timeout(cfg_batch_timeout),
    .clock_enable   (cfg_regs_clock_enable)
  );

endmodule
