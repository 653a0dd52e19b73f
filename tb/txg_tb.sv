// =============================================================================
// txg_tb.sv    Self-checking top-level testbench of txg
// =============================================================================

module txg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import txg_pkg::QUEUES;
  import txg_pkg::TUSER_BITS;
  import txg_pkg::HADDR_BITS;
  import txg_bench_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Minimum reset lengths, txg Specification, section 7.4
  localparam int  CORE_RESET_CLOCKS        = 11;
  localparam int  FABRIC_RESET_CLOCKS      = 4;

  // Write-side stages W of the read latency at the ports (R register, skid buffer, buffer write and
  // issue decision), txg Specification, section 13.3
  localparam int  WRITE_SIDE_STAGES        = 7;

  // Output FIFO depth in beats, txg Specification, section 1.1
  localparam int  OUTPUT_FIFO_BEATS        = 8;

  localparam int  THROUGHPUT_LATENCY_MIN   = 256;
  localparam int  THROUGHPUT_LATENCY_MAX   = 319;
  localparam int  THROUGHPUT_WRITE_LATENCY = 64;

  // Seeds of run workload's Linux layout, each in a phase of its own
  localparam int  LINUX_SEEDS              = 5;

  // Cost of a packet behind an INDIRECT ring entry to its queue at the shortest latency, txg
  // Specification, section 12.3
  localparam real INDIRECT_QUEUE_CLOCKS    = 550.0;
  localparam int  INDIRECT_LATENCY         = 256;
  localparam real INDIRECT_MARGIN          = 1.1;


  // Register map
  localparam int  REG_ID                   = 'h000;
  localparam int  REG_STATUS               = 'h004;
  localparam int  REG_QUEUES               = 'h008;
  localparam int  REG_AXI_ATTR             = 'h010;
  localparam int  REG_BATCH                = 'h014;
  localparam int  REG_ERROR                = 'h018;
  localparam int  REG_QUEUE_BASE           = 'h400;

  localparam logic [31:0] ID_VALUE         = 32'h5458_4701;
  localparam logic [31:0] AXI_ATTR_RESET   = 32'h0000_2323;
  localparam logic [31:0] AXI_ATTR_MASK    = 32'h0000_7f7f;
  localparam logic [31:0] BATCH_RESET      = 32'h0100_0008;

  localparam int  ERROR_DOORBELL           = 0;
  localparam int  ERROR_AXI_READ           = 1;
  localparam int  ERROR_AXI_WRITE          = 2;
  localparam int  ERROR_GUEST              = 3;

  function automatic int ring_base_lo(int queue);
    return REG_QUEUE_BASE + 16 * queue;
  endfunction

  function automatic int ring_base_hi(int queue);
    return REG_QUEUE_BASE + 16 * queue + 4;
  endfunction

  function automatic int ring_size_register(int queue);
    return REG_QUEUE_BASE + 16 * queue + 8;
  endfunction

  function automatic int control(int queue);
    return REG_QUEUE_BASE + 16 * queue + 12;
  endfunction

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  core_period_ns = 0.689;
  int   core_high_ps   = 345;
  int   core_low_ps    = 344;
  logic clk            = 0;
  logic hclk           = 0;
  logic rst_n          = 0;
  logic hresetn        = 0;
  int   core_epoch     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.689;
    end
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) clk = 1;
      #(core_high_ps * 1ps) clk = 0;
    end
  end

  // The fabric clock starts at a random phase to the core clock
  initial begin
    #($urandom_range(100, 2400) * 1ps);
    forever begin
      #(1250ps) hclk = 1;
      #(1250ps) hclk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                  db_valid = 0;
  logic                  db_ready;
  logic [31:0]           db_data  = '0;

  logic                  m_axi_rd_arvalid;
  logic                  m_axi_rd_arready;
  logic [7:0]            m_axi_rd_arid;
  logic [63:0]           m_axi_rd_araddr;
  logic [7:0]            m_axi_rd_arlen;
  logic [3:0]            m_axi_rd_arcache;
  logic [2:0]            m_axi_rd_arprot;
  logic                  m_axi_rd_rvalid;
  logic                  m_axi_rd_rready;
  logic [7:0]            m_axi_rd_rid;
  logic [511:0]          m_axi_rd_rdata;
  logic [1:0]            m_axi_rd_rresp;
  logic                  m_axi_rd_rlast;

  logic                  m_axi_wr_awvalid;
  logic                  m_axi_wr_awready;
  logic [63:0]           m_axi_wr_awaddr;
  logic [3:0]            m_axi_wr_awcache;
  logic [2:0]            m_axi_wr_awprot;
  logic                  m_axi_wr_wvalid;
  logic                  m_axi_wr_wready;
  logic [127:0]          m_axi_wr_wdata;
  logic                  m_axi_wr_bvalid;
  logic                  m_axi_wr_bready;
  logic [1:0]            m_axi_wr_bresp;

  logic                  m_axis_tvalid;
  logic                  m_axis_tready;
  logic [511:0]          m_axis_tdata;
  logic [63:0]           m_axis_tkeep;
  logic                  m_axis_tlast;
  logic [TUSER_BITS-1:0] m_axis_tuser;

  logic                  s_ahb_hsel;
  logic [HADDR_BITS-1:0] s_ahb_haddr;
  logic [1:0]            s_ahb_htrans;
  logic                  s_ahb_hwrite;
  logic [2:0]            s_ahb_hsize;
  logic [31:0]           s_ahb_hwdata;
  logic                  s_ahb_hready;
  logic                  s_ahb_hreadyout;
  logic                  s_ahb_hresp;
  logic [31:0]           s_ahb_hrdata;

  logic [15:0]           scan_out;

  // The bench is the only AHB slave on its bus
  assign s_ahb_hready = s_ahb_hreadyout;

  txg dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .db_valid         (db_valid),
    .db_ready         (db_ready),
    .db_data          (db_data),
    .m_axi_rd_arvalid (m_axi_rd_arvalid),
    .m_axi_rd_arready (m_axi_rd_arready),
    .m_axi_rd_arid    (m_axi_rd_arid),
    .m_axi_rd_araddr  (m_axi_rd_araddr),
    .m_axi_rd_arlen   (m_axi_rd_arlen),
    .m_axi_rd_arcache (m_axi_rd_arcache),
    .m_axi_rd_arprot  (m_axi_rd_arprot),
    .m_axi_rd_rvalid  (m_axi_rd_rvalid),
    .m_axi_rd_rready  (m_axi_rd_rready),
    .m_axi_rd_rid     (m_axi_rd_rid),
    .m_axi_rd_rdata   (m_axi_rd_rdata),
    .m_axi_rd_rresp   (m_axi_rd_rresp),
    .m_axi_rd_rlast   (m_axi_rd_rlast),
    .m_axi_wr_awvalid (m_axi_wr_awvalid),
    .m_axi_wr_awready (m_axi_wr_awready),
    .m_axi_wr_awaddr  (m_axi_wr_awaddr),
    .m_axi_wr_awcache (m_axi_wr_awcache),
    .m_axi_wr_awprot  (m_axi_wr_awprot),
    .m_axi_wr_wvalid  (m_axi_wr_wvalid),
    .m_axi_wr_wready  (m_axi_wr_wready),
    .m_axi_wr_wdata   (m_axi_wr_wdata),
    .m_axi_wr_bvalid  (m_axi_wr_bvalid),
    .m_axi_wr_bready  (m_axi_wr_bready),
    .m_axi_wr_bresp   (m_axi_wr_bresp),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .s_ahb_hsel       (s_ahb_hsel),
    .s_ahb_haddr      (s_ahb_haddr),
    .s_ahb_htrans     (s_ahb_htrans),
    .s_ahb_hwrite     (s_ahb_hwrite),
    .s_ahb_hsize      (s_ahb_hsize),
    .s_ahb_hwdata     (s_ahb_hwdata),
    .s_ahb_hready     (s_ahb_hready),
    .s_ahb_hreadyout  (s_ahb_hreadyout),
    .s_ahb_hresp      (s_ahb_hresp),
    .s_ahb_hrdata     (s_ahb_hrdata),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Host, stream peer and port checks
  // ===========================================================================

  txg_tb_read_slave u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_rd_arvalid),
    .arready (m_axi_rd_arready),
    .arid    (m_axi_rd_arid),
    .araddr  (m_axi_rd_araddr),
    .arlen   (m_axi_rd_arlen),
    .arcache (m_axi_rd_arcache),
    .arprot  (m_axi_rd_arprot),
    .rvalid  (m_axi_rd_rvalid),
    .rready  (m_axi_rd_rready),
    .rid     (m_axi_rd_rid),
    .rdata   (m_axi_rd_rdata),
    .rresp   (m_axi_rd_rresp),
    .rlast   (m_axi_rd_rlast)
  );

  txg_tb_write_slave u_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_wr_awvalid),
    .awready (m_axi_wr_awready),
    .awaddr  (m_axi_wr_awaddr),
    .awcache (m_axi_wr_awcache),
    .awprot  (m_axi_wr_awprot),
    .wvalid  (m_axi_wr_wvalid),
    .wready  (m_axi_wr_wready),
    .wdata   (m_axi_wr_wdata),
    .bvalid  (m_axi_wr_bvalid),
    .bready  (m_axi_wr_bready),
    .bresp   (m_axi_wr_bresp)
  );

  txg_tb_stream_sink u_stream (
    .clk     (clk),
    .rst_n   (rst_n),
    .tvalid  (m_axis_tvalid),
    .tready  (m_axis_tready),
    .tdata   (m_axis_tdata),
    .tkeep   (m_axis_tkeep),
    .tlast   (m_axis_tlast),
    .tuser   (m_axis_tuser)
  );

  txg_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (s_ahb_hsel),
    .haddr     (s_ahb_haddr),
    .htrans    (s_ahb_htrans),
    .hwrite    (s_ahb_hwrite),
    .hsize     (s_ahb_hsize),
    .hwdata    (s_ahb_hwdata),
    .hreadyout (s_ahb_hreadyout),
    .hresp     (s_ahb_hresp),
    .hrdata    (s_ahb_hrdata)
  );

  txg_tb_port_check u_ports (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .db_valid  (db_valid),
    .db_ready  (db_ready),
    .arvalid   (m_axi_rd_arvalid),
    .arready   (m_axi_rd_arready),
    .arid      (m_axi_rd_arid),
    .araddr    (m_axi_rd_araddr),
    .arlen     (m_axi_rd_arlen),
    .arcache   (m_axi_rd_arcache),
    .arprot    (m_axi_rd_arprot),
    .rvalid    (m_axi_rd_rvalid),
    .rready    (m_axi_rd_rready),
    .awvalid   (m_axi_wr_awvalid),
    .awready   (m_axi_wr_awready),
    .awaddr    (m_axi_wr_awaddr),
    .awcache   (m_axi_wr_awcache),
    .awprot    (m_axi_wr_awprot),
    .wvalid    (m_axi_wr_wvalid),
    .wready    (m_axi_wr_wready),
    .wdata     (m_axi_wr_wdata),
    .bvalid    (m_axi_wr_bvalid),
    .bready    (m_axi_wr_bready),
    .tvalid    (m_axis_tvalid),
    .tready    (m_axis_tready),
    .tdata     (m_axis_tdata),
    .tkeep     (m_axis_tkeep),
    .tlast     (m_axis_tlast),
    .tuser     (m_axis_tuser),
    .hreadyout (s_ahb_hreadyout),
    .hresp     (s_ahb_hresp)
  );

  txg_tb_writer_clock u_writer_clock (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_wr_awvalid),
    .awready (m_axi_wr_awready),
    .wvalid  (m_axi_wr_wvalid),
    .wready  (m_axi_wr_wready),
    .bvalid  (m_axi_wr_bvalid),
    .bready  (m_axi_wr_bready)
  );

  // Stream and read timing for the latency figure
  longint unsigned payload_r_cycle  = 0;
  longint unsigned tvalid_cycle     = 0;
  bit              tvalid_seen      = 0;

  always @(posedge clk) begin
    if (rst_n && m_axi_rd_rvalid && m_axi_rd_rready && m_axi_rd_rid >= DESCRIPTOR_IDS) begin
      payload_r_cycle <= cycle;
    end
    if (rst_n && m_axis_tvalid && !tvalid_seen) begin
      tvalid_seen <= 1;
      tvalid_cycle <= cycle;
    end
  end

  // ===========================================================================
  // Doorbells
  // ===========================================================================

  doorbell_t       doorbell_current;
  bit              doorbell_stale = 0;

  always @(posedge clk) begin
    bit busy;
    int queue;
    if (!rst_n) begin
      doorbells.delete();
      if (peer_hold_in_reset) begin
        doorbell_stale = 1;
      end else begin
        db_valid <= 0;
      end
    end else if (doorbell_stale) begin
      doorbell_stale = 0;
      db_valid <= 0;
    end else begin
      busy = db_valid;
      if (db_valid && db_ready) begin
        busy = 0;
        queue = int'(doorbell_current.value[15:0]);
        if (queue < QUEUES && doorbell_current.generation == ring_generation[queue]) begin
          published_count[queue] = doorbell_current.count;
          doorbell_taken[queue] = cycle;
          foreach (to_use[queue][i]) begin
            if (chains[to_use[queue][i]].rung == NEVER
                && chains[to_use[queue][i]].first_entry + chains[to_use[queue][i]].entries <= doorbell_current.count) begin
              chains[to_use[queue][i]].rung = cycle;
            end
          end
        end
      end
      if (!busy) begin
        if (doorbells.size() > 0 && $urandom_range(0, 99) < doorbell_percent) begin
          doorbell_current = doorbells.pop_front();
          db_valid <= 1;
          db_data <= doorbell_current.value;
        end else begin
          db_valid <= 0;
        end
      end
    end
  end

  function automatic bit doorbell_waiting(int queue);
    foreach (doorbells[i]) begin
      if (int'(doorbells[i].value[15:0]) == queue) begin
        return 1;
      end
    end
    return db_valid && int'(db_data[15:0]) == queue;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  // A reset changes 1 ps after the edge before the first one that is to sample it, as a flop would
  // drive it. Changed at that edge itself, it races the design's own sampling in a netlist simulation.
  task automatic core_reset(int clocks);
    rst_n <= #1ps 0;
    @(posedge clk);
    core_epoch++;
    stop_traffic();
    @(posedge clk);
    bench::forget_queues();
    bench::history_reset();
    repeat (clocks - 2) @(posedge clk);
    rst_n <= #1ps 1;
    @(posedge clk);
  endtask

  task automatic fabric_reset(int clocks);
    hresetn <= #1ps 0;
    repeat (clocks) @(posedge hclk);
    hresetn <= #1ps 1;
    @(posedge hclk);
  endtask

  // Both resets at their own minimum, from the same moment
  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CLOCKS);
      fabric_reset(FABRIC_RESET_CLOCKS);
    join
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  task automatic ahb_access(input bit write, input int address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output int response);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    ahb_requests.push_back(request);
    while (!ahb_response.exists(request.id)) @(posedge hclk);
    response = ahb_response[request.id];
    rdata = ahb_rdata[request.id];
    ahb_response.delete(request.id);
    ahb_rdata.delete(request.id);
  endtask

  // Register write; AXI_ATTR and BATCH keep a history for the checks on AR, AW and batches
  task automatic reg_write_response(int address, logic [31:0] value, output int response);
    logic [31:0] unused;
    int          which;
    which = address == REG_AXI_ATTR ? 0 : address == REG_BATCH ? 1 : -1;
    if (which >= 0) begin
      bench::history_start(which, value);
    end
    ahb_access(1, address, 3'd2, value, unused, response);
    if (which >= 0) begin
      if (response == AHB_OKAY) begin
        bench::history_finish(which);
      end else if (response == AHB_ERROR) begin
        bench::history_cancel(which);
      end
    end
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    int response;
    reg_write_response(address, value, response);
    if (response != AHB_OKAY) begin
      bench::fail($sformatf("AHB write of %08h at 0x%03h answered %0d", value, address, response));
    end
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    int response;
    ahb_access(0, address, 3'd2, '0, value, response);
    if (response != AHB_OKAY) begin
      bench::fail($sformatf("AHB read at 0x%03h answered %0d", address, response));
    end
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      bench::fail($sformatf("register 0x%03h reads %08h, expected %08h", address, value, expected & mask));
    end
  endtask

  // An access that the slave must refuse with ERROR and no effect
  task automatic reg_refused(bit write, int address, logic [2:0] size, logic [31:0] value);
    logic [31:0] unused;
    int          response;
    ahb_access(write, address, size, value, unused, response);
    if (response != AHB_ERROR) begin
      bench::fail($sformatf("AHB %s at 0x%03h size %0d answered %0d, expected ERROR", write ? "write" : "read",
                     address, size, response));
    end
  endtask

  // ===========================================================================
  // Queues
  // ===========================================================================

  task automatic program_queue(int queue, int size, longint unsigned align, longint unsigned offset);
    longint unsigned base;
    base = bench::new_ring(queue, size, align, offset);
    reg_write(ring_base_lo(queue), base[31:0]);
    reg_write(ring_base_hi(queue), base[63:32]);
    reg_write(ring_size_register(queue), size);
  endtask

  task automatic enable_queue(int queue);
    queue_mode[queue] = QUEUE_RUNNING;
    disable_cycle[queue] = NEVER;
    reg_write(control(queue), 32'h1);
  endtask

  task automatic start_queue(int queue, int size);
    program_queue(queue, size, 4096, 16 * $urandom_range(0, 255));
    enable_queue(queue);
  endtask

  // Polls CONTROL until STOPPED, then waits for sent chains to leave the stream
  task automatic wait_stopped(int queue, bit guest_error);
    logic [31:0] value;
    int          polls;
    int          waited;
    polls = 0;
    forever begin
      reg_read(control(queue), value);
      if (value[1]) break;
      if (++polls > 600) begin
        bench::fail($sformatf("queue %0d never reached STOPPED", queue));
        break;
      end
    end
    if (value[0]) begin
      bench::fail($sformatf("queue %0d STOPPED with ENABLE still set", queue));
    end
    if (value[2] != guest_error) begin
      bench::fail($sformatf("queue %0d GUEST_ERROR is %0d, expected %0d", queue, value[2], guest_error));
    end
    if (descriptor_reads_open[queue] > 0) begin
      bench::fail($sformatf("queue %0d STOPPED with %0d descriptor reads in flight", queue,
                            descriptor_reads_open[queue]));
    end
    if (writes_open[queue] > 0) begin
      bench::fail($sformatf("queue %0d STOPPED with %0d used element writes still waiting for their B response",
                            queue, writes_open[queue]));
    end
    waited = 0;
    while (waited < 4000 && (bench::used_unsent(queue) || (stream_open && stream_queue == queue))) begin
      @(posedge clk);
      waited++;
    end
    bench::queue_stopped(queue);
  endtask

  task automatic disable_queue(int queue);
    queue_mode[queue] = QUEUE_DRAIN;
    reg_write(control(queue), 32'h0);
    disable_cycle[queue] = cycle;
    wait_stopped(queue, 0);
  endtask

  // A stopped queue gets a new ring; the published position is set back to the fresh one first
  task automatic restart_queue(int queue, int size, int offset = -1);
    int waited;
    waited = 0;
    while (doorbell_waiting(queue) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    program_queue(queue, size, 4096, offset < 0 ? 16 * $urandom_range(0, 255) : offset);
    bench::ring(queue);
    enable_queue(queue);
  endtask

  // Peak of a queue's descriptor reads in flight over a case
  function automatic void watch_reads(int queue);
    descriptor_reads_peak[queue] = descriptor_reads_open[queue];
  endfunction

  // A case built for several reads in flight must have had them, as far as the build allows
  function automatic void expect_reads_in_flight(int queue, int wanted, string name);
    int least;
    least = wanted < READS_PER_QUEUE ? wanted : READS_PER_QUEUE;
    $display("  %s: up to %0d descriptor reads of queue %0d in flight", name, descriptor_reads_peak[queue], queue);
    if (descriptor_reads_peak[queue] < least) begin
      bench::fail($sformatf("%s: at most %0d descriptor reads of queue %0d in flight, %0d wanted", name,
                            descriptor_reads_peak[queue], queue, least));
    end
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================

  // Chains of one profile per queue, each published and rung as soon as the ring has room
  int       traffic_left    [QUEUES];
  profile_t traffic_profile [QUEUES];
  int       traffic_gap     [QUEUES];
  int       traffic_wait    [QUEUES];
  bit       traffic_ready   [QUEUES];
  layout_t  traffic_layout  [QUEUES];
  int       traffic_running = 0;

  function automatic void traffic(int queue, int packets, profile_t profile, int gap);
    if (traffic_left[queue] == 0 && packets > 0) begin
      traffic_running++;
    end
    traffic_left[queue] += packets;
    traffic_profile[queue] = profile;
    traffic_gap[queue] = gap;
  endfunction

  function automatic void stop_traffic();
    for (int q = 0; q < QUEUES; q++) begin
      traffic_left[q] = 0;
      traffic_ready[q] = 0;
    end
    traffic_running = 0;
  endfunction

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      traffic_left[q] = 0;
      traffic_wait[q] = 0;
      traffic_ready[q] = 0;
    end
  end

  always @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (traffic_left[q] > 0) begin
        if (!traffic_ready[q]) begin
          traffic_layout[q] = bench::choose_layout(traffic_profile[q]);
          traffic_ready[q] = 1;
        end
        if (traffic_wait[q] > 0) begin
          traffic_wait[q]--;
        end else if (rst_n && queue_mode[q] == QUEUE_RUNNING
                     && bench::free_entries(q) >= bench::layout_entries(traffic_layout[q])) begin
          void'(bench::publish(q, traffic_layout[q]));
          bench::ring(q);
          traffic_ready[q] = 0;
          traffic_wait[q] = traffic_gap[q];
          traffic_left[q]--;
          if (traffic_left[q] == 0) begin
            traffic_running--;
          end
        end
      end
    end
  end

  // Queues hit by a descriptor read error stop with GUEST_ERROR and start again on a new ring
  bit recovery_on = 0;

  task automatic recovery(int size);
    int epoch;
    epoch = core_epoch;
    while (recovery_on && core_epoch == epoch) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (queue_mode[q] == QUEUE_FAULT && core_epoch == epoch) begin
          guest_faults++;
          wait_stopped(q, 1);
          restart_queue(q, size);
        end
      end
      @(posedge clk);
    end
  endtask

  // Every chain published is sent and used
  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (traffic_running > 0 || bench::outstanding_all() > 0 || doorbells.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        bench::fail($sformatf("%0d chains still outstanding after %0d clocks", bench::outstanding_all(), limit));
        bench::dump_queues();
        break;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // Ends a stall of the stream that had a backlog behind it. The output FIFO is full by then, so its
  // beats must leave back to back once TREADY stays high.
  task automatic release_stream();
    int burst;
    int waited;
    if (!m_axis_tvalid) begin
      bench::fail("stream idle at the end of a stall with packets waiting");
    end
    tready_stall = 0;
    tready_percent = 100;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(m_axis_tvalid && m_axis_tready) && waited < 100);
    burst = 0;
    while (m_axis_tvalid && m_axis_tready && burst < OUTPUT_FIFO_BEATS) begin
      burst++;
      @(posedge clk);
    end
    if (burst < OUTPUT_FIFO_BEATS) begin
      bench::fail($sformatf("%0d beats back to back after a stall, the output FIFO holds %0d", burst,
                            OUTPUT_FIFO_BEATS));
    end
  endtask

  task automatic clear_errors(logic [31:0] expected, logic [31:0] mask);
    reg_expect(REG_ERROR, expected, mask);
    reg_write(REG_ERROR, 32'hf);
    reg_expect(REG_ERROR, 32'h0, 32'hf);
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================

  task automatic power_on();
    bench::bench_start();
    bench::history_reset();
    rst_n = 0;
    hresetn = 0;
    repeat (4 * CORE_RESET_CLOCKS) @(posedge clk);
    repeat (2 * FABRIC_RESET_CLOCKS) @(posedge hclk);
    hresetn <= #1ps 1;
    @(posedge hclk);
    rst_n <= #1ps 1;
    @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // Values at reset of the fabric and core registers
  task automatic check_reset_values(int queue);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_QUEUES, QUEUES, 32'h7f);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    reg_expect(REG_AXI_ATTR, AXI_ATTR_RESET, '1);
    reg_expect(REG_BATCH, BATCH_RESET, '1);
    reg_expect(REG_ERROR, 32'h0, '1);
    reg_expect(ring_base_lo(queue), 32'h0, '1);
    reg_expect(ring_base_hi(queue), 32'h0, '1);
    reg_expect(ring_size_register(queue), 32'h1, '1);
    reg_expect(control(queue), 32'h2, '1);
  endtask

  function automatic int plusarg(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  // Beats of one burst back to back, as the throughput budgets assume
  task automatic set_throughput_host();
    read_latency_min = THROUGHPUT_LATENCY_MIN;
    read_latency_max = THROUGHPUT_LATENCY_MAX;
    write_latency = THROUGHPUT_WRITE_LATENCY;
    read_interleave = 0;
  endtask

  // Seed given by +seed, from which run workload counts its own
  int base_seed = 0;

  function automatic string figure(real value);
    return $sformatf("%0.3f", value);
  endfunction

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    int              packets;
    int              total;
    int              seed;
    longint unsigned first;
    longint unsigned start_cycle;
    longint unsigned start_beats;
    realtime         start_time;
    real             rate;
    real             lowest;

    packets = plusarg("packets", 40);
    linux_percent = plusarg("linux_percent", 25);
    set_throughput_host();
    for (int q = 0; q < 8; q++) begin
      start_queue(q, 256);
    end
    total = 8 * packets;
    for (int q = 0; q < 8; q++) begin
      traffic(q, packets, PROFILE_LARGE, 0);
    end

    // Steady window from a fifth to four fifths of the packets
    while (!(stream_packets >= total / 5)) @(posedge clk);
    start_cycle = cycle;
    start_beats = stream_beats;
    start_time = $realtime;
    while (!(stream_packets >= 4 * total / 5)) @(posedge clk);
    rate = real'(stream_beats - start_beats) / real'(cycle - start_cycle);
    $display("FIGURE workload_start_ns %0.3f", start_time / 1ns);
    $display("FIGURE workload_end_ns %0.3f", $realtime / 1ns);
    $display("FIGURE large_beats_per_clock %s", figure(rate));
    if (rate < 0.4) begin
      bench::fail($sformatf("large packets at %0.3f beats a clock, below 0.4", rate));
    end
    wait_quiet(20000);

    // The Linux layout alone, the budget's worst large packet, at five seeds. Verilator keeps one
    // random state for every process, so the seed reaches the host and the driver as well.
    linux_percent = 100;
    lowest = 0.0;
    for (int phase = 1; phase <= LINUX_SEEDS; phase++) begin
      seed = base_seed + phase;
      void'($urandom(seed));
      first = stream_packets;
      for (int q = 0; q < 8; q++) begin
        traffic(q, packets, PROFILE_LARGE, 0);
      end
      while (!(stream_packets >= first + total / 5)) @(posedge clk);
      start_cycle = cycle;
      start_beats = stream_beats;
      while (!(stream_packets >= first + 4 * total / 5)) @(posedge clk);
      rate = real'(stream_beats - start_beats) / real'(cycle - start_cycle);
      $display("FIGURE linux_beats_per_clock_seed_%0d %s", seed, figure(rate));
      if (rate < 0.4) begin
        bench::fail($sformatf("Linux layout packets at %0.4f beats a clock at seed %0d, below 0.4", rate, seed));
      end
      if (phase == 1 || rate < lowest) begin
        lowest = rate;
      end
      wait_quiet(20000);
    end
    $display("FIGURE linux_beats_per_clock %s", figure(lowest));
  endtask

  // ===========================================================================
  // Run: small packets
  // ===========================================================================

  // Clocks per packet over the middle three fifths of a run of total packets, and the descriptor
  // turnaround over the same clocks
  task automatic measure_packets(int total, output real clocks_per_packet);
    longint unsigned start_cycle;
    longint unsigned start_packets;
    longint unsigned first;
    first = stream_packets;
    while (!(stream_packets >= first + total / 5)) @(posedge clk);
    start_cycle = cycle;
    start_packets = stream_packets;
    turnaround_worst = -1;
    turnaround_samples = 0;
    turnaround_on = 1;
    while (!(stream_packets >= first + 4 * total / 5)) @(posedge clk);
    turnaround_on = 0;
    clocks_per_packet = real'(cycle - start_cycle) / real'(stream_packets - start_packets);
  endtask

  // 64-byte packets of one layout on the first queues busy, against a bound in clocks a packet
  task automatic small_packets(string name, string layout, profile_t profile, int packets, int queues = 8,
                               real bound = 6.0);
    real clocks;
    for (int q = 0; q < queues; q++) begin
      traffic(q, packets, profile, 0);
    end
    measure_packets(queues * packets, clocks);
    $display("FIGURE %s %s", name, figure(clocks));
    if (clocks > bound) begin
      bench::fail($sformatf("64-byte packets %s every %0.4f clocks, above %0g", layout, clocks, bound));
    end
    wait_quiet(20000);
  endtask

  task automatic run_small();
    int packets;
    int each;

    packets = plusarg("packets", 100);
    set_throughput_host();
    for (int q = 0; q < 8; q++) begin
      start_queue(q, 256);
    end
    small_packets("small_clocks_per_packet", "in one fragment", PROFILE_SMALL, packets);
    small_packets("small_two_fragments_clocks_per_packet", "as a header and 64 bytes", PROFILE_SMALL_TWO_FRAGMENTS,
                  packets);
    small_packets("small_fragments_clocks_per_packet", "as 12, 32 and 32 bytes", PROFILE_SMALL_FRAGMENTS, packets);

    // 12, 32 and 32 bytes at the offsets that bound the R channel, on every queue. At 64 queues a queue
    // keeps at least 32 packets, so that none runs dry before the measured window ends. The host answers
    // the oldest ready burst first, so that the R channel and not the order of landing sets the figure.
    for (int q = 8; q < QUEUES; q++) begin
      start_queue(q, 256);
    end
    read_order = ORDER_OLDEST;
    each = packets * 8 / QUEUES > 32 ? packets * 8 / QUEUES : 32;
    small_packets("small_fragments_two_across_clocks_per_packet", "as 12, 32 and 32 bytes, two across a line",
                  PROFILE_SMALL_TWO_ACROSS, each, QUEUES, 6.0);
  endtask

  // ===========================================================================
  // Run: three fragments across
  // ===========================================================================

  // The layout of run small with all three fragments across a line brings six payload beats and three
  // quarters of a descriptor beat a packet, so the R channel alone takes 6.75 clocks, and one packet every
  // 6 clocks is out of reach. The run is judged against that floor.
  task automatic run_three_across();
    int packets;
    int each;

    packets = plusarg("packets", 100);
    set_throughput_host();
    for (int q = 0; q < QUEUES; q++) begin
      start_queue(q, 256);
    end
    read_order = ORDER_OLDEST;
    each = packets * 8 / QUEUES > 32 ? packets * 8 / QUEUES : 32;
    small_packets("small_fragments_three_across_clocks_per_packet", "as 12, 32 and 32 bytes, three across a line",
                  PROFILE_SMALL_THREE_ACROSS, each, QUEUES, 6.75);
  endtask

  // ===========================================================================
  // Run: latency
  // ===========================================================================

  task automatic run_latency();
    layout_t         layout;
    int              latency;
    int              worst;
    int              packets;
    real             clocks;
    real             bound;
    longint unsigned batches;

    read_latency_min = 24;
    read_latency_max = 24;
    start_queue(0, 16);
    worst = 0;

    // Idle block, one packet whose payload is one host beat
    for (int i = 0; i < 4; i++) begin
      layout = bench::split(12 + 8 * $urandom_range(1, 5), 1);
      layout.offsets[0] = 64 * $urandom_range(0, 60) + 16 * (i % 2);
      repeat (200) @(posedge clk);
      tvalid_seen = 0;
      void'(bench::publish(0, layout));
      bench::ring(0);
      while (!(tvalid_seen)) @(posedge clk);
      latency = int'(tvalid_cycle - payload_r_cycle) - WRITE_SIDE_STAGES;
      $display("  packet %0d: R handshake at clock %0d, first TVALID at clock %0d", i, payload_r_cycle, tvalid_cycle);
      if (latency > worst) begin
        worst = latency;
      end
      wait_quiet(5000);
    end
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 5) begin
      bench::fail($sformatf("payload read latency %0d clocks, above 5", worst));
    end

    // One busy queue against d (L + T) / WINDOW_DEPTH clocks per packet, d = 1, L the longest latency
    // and T the worst turnaround while the rate is measured
    packets = plusarg("packets", 12 * txg_pkg::WINDOW_DEPTH);
    // A page-aligned ring, as a driver allocates it, so that every ring read can bring eight entries
    set_throughput_host();
    program_queue(1, 256, 4096, 0);
    enable_queue(1);
    traffic(1, packets, PROFILE_SMALL, 0);
    measure_packets(packets, clocks);
    $display("  %0d descriptor reads waited for a response", turnaround_samples);
    if (turnaround_samples == 0) begin
      bench::fail("no descriptor read of the busy queue waited for a response, so no turnaround was measured");
    end
    $display("FIGURE descriptor_turnaround_clocks %0d", turnaround_worst);
    bound = real'(THROUGHPUT_LATENCY_MAX + turnaround_worst) / real'(txg_pkg::WINDOW_DEPTH);
    $display("FIGURE single_queue_clocks_per_packet %s", figure(clocks));
    $display("FIGURE single_queue_bound_clocks_per_packet %s", figure(bound));
    if (clocks > bound) begin
      bench::fail($sformatf("one queue sends a packet every %0.2f clocks, its bound is %0.2f", clocks, bound));
    end
    wait_quiet(20000);

    // Batches that only their time-out ends, on packets that complete one at a time
    read_latency_min = 40;
    read_latency_max = 40;
    reg_write(REG_BATCH, 32'h00b5_00ff);
    batches = timeout_batches;
    traffic(1, 24, PROFILE_SMALL, 30);
    wait_quiet(20000);
    if (timeout_batches - batches < 2) begin
      bench::fail($sformatf("%0d batches ended by their time-out, at least 2 expected", timeout_batches - batches));
    end
    reg_write(REG_BATCH, BATCH_RESET);

    // Doorbells around the start of a back-off, from before the last beat of the read that finds the
    // head unavailable to past the clocks in which the hold starts
    read_latency_min = 24;
    read_latency_max = 24;
    start_queue(2, 64);
    doorbells_seen.delete();
    for (int delay = 18; delay <= 54; delay++) begin
      doorbell_in_backoff(2, delay);
    end
    for (int offset = -6; offset <= 26; offset++) begin
      if (!doorbells_seen.exists(offset)) begin
        bench::fail($sformatf("no doorbell came %0d clocks after the last beat of a read that found a head unavailable",
                              offset));
      end
    end
  endtask

  // Offsets of the doorbells of doorbell_in_backoff from the last beat of the first read of the head
  bit doorbells_seen[int];

  // A single packet and behind it a head not yet available, under one doorbell. A second doorbell for
  // three more packets is rung a delay after the AR of the read that holds the head, counted from its
  // last beat's place in the burst, and the head is made available 100 clocks after that read returns.
  // Reads that start at the head are checked against the back-off at their AR.
  task automatic doorbell_in_backoff(int queue, int delay);
    int              chain;
    int              later;
    logic [127:0]    head;
    void'(bench::publish(queue, bench::split($urandom_range(12, 100), 1)));
    chain = bench::new_chain(queue);
    bench::add_buffer(chain, $urandom_range(12, 100), 4096, bench::random_offset());
    head = bench::write_direct(chain, 1);
    bench::commit_chain(chain);
    backoff_addr[queue] = bench::entry_addr(queue, chains[chain].first_entry);
    backoff_issued[queue] = NEVER;
    backoff_first[queue] = NEVER;
    backoff_returned[queue] = NEVER;
    bench::ring(queue);
    while (backoff_issued[queue] == NEVER) @(posedge clk);
    while (cycle < backoff_issued[queue] + backoff_beats[queue] - 1 + delay) @(posedge clk);

    later = bench::publish(queue, bench::split($urandom_range(12, 100), 1));
    void'(bench::publish(queue, bench::split($urandom_range(12, 100), 1)));
    void'(bench::publish(queue, bench::split($urandom_range(12, 100), 1)));
    bench::ring(queue);
    while (backoff_first[queue] == NEVER || chains[later].rung == NEVER) @(posedge clk);
    doorbells_seen[int'(longint'(chains[later].rung) - longint'(backoff_first[queue]))] = 1;
    while (cycle < backoff_first[queue] + 100) @(posedge clk);
    bench::write_16(backoff_addr[queue], head);
    wait_quiet(5000);
    backoff_addr[queue] = NEVER;
  endtask

  // ===========================================================================
  // Run: chains
  // ===========================================================================

  task automatic run_chains();
    int      table_sizes[6] = '{1, 3, 9, 17, 19, 32};
    layout_t layout;
    int      chain;
    int      waited;
    longint unsigned used;
    longint unsigned empty;

    read_latency_min = 16;
    read_latency_max = 64;
    for (int q = 0; q < 8; q++) begin
      start_queue(q, q == 0 ? 256 : q == 1 ? 16 : 64);
    end

    // Direct chains longer than a window of 8, and one longer than a window of 64
    void'(bench::publish(0, bench::chain_of(8, 0)));
    void'(bench::publish(0, bench::chain_of(9, 0)));
    bench::ring(0);
    void'(bench::publish(0, bench::chain_of(19, 0)));
    bench::ring(0);
    void'(bench::publish(0, bench::chain_of(20, 0)));
    void'(bench::publish(0, bench::chain_of(80, 0)));
    bench::ring(0);

    // Tables mixed with direct chains across the wrap of a ring of 16
    fork
      begin
        for (int i = 0; i < 18; i++) begin
          layout = i % 3 == 2 ? bench::chain_of($urandom_range(1, 5), 0) : bench::chain_of(table_sizes[i % 6], 1);
          while (!(bench::free_entries(1) >= bench::layout_entries(layout))) @(posedge clk);
          void'(bench::publish(1, layout));
          bench::ring(1);
        end
      end
    join_none

    // Eight indirect descriptors under one doorbell
    for (int i = 0; i < 8; i++) begin
      void'(bench::publish(2, bench::chain_of($urandom_range(2, 6), 1)));
    end
    bench::ring(2);

    // Guest errors, while the other queues go on
    for (int i = 0; i < 3; i++) begin
      void'(bench::publish(6, bench::chain_of(2, 0)));
      void'(bench::publish(7, bench::chain_of(2, 0)));
    end
    bench::ring(6);
    bench::ring(7);
    bench::publish_next_past(6);
    bench::publish_hole(7);
    traffic(4, 12, PROFILE_LARGE, 0);
    traffic(5, 12, PROFILE_LARGE, 0);
    wait_stopped(6, 1);
    wait_stopped(7, 1);
    reg_expect(REG_ERROR, 32'h1 << ERROR_GUEST, 32'h1 << ERROR_GUEST);

    // GUEST_ERROR of a stopped queue is cleared by its own enable only
    restart_queue(7, 64);
    reg_expect(control(6), 32'h6, '1);
    restart_queue(6, 64);
    traffic(6, 4, PROFILE_MIXED, 0);
    traffic(7, 4, PROFILE_MIXED, 0);
    wait_quiet(40000);
    clear_errors(32'h1 << ERROR_GUEST, 32'hf);

    // WRITE in a table, and WRITE on a ring entry in each lane of a beat, each with a chain behind it
    // that is never fetched
    bench::publish_write_flag(7, 1);
    void'(bench::publish(7, bench::chain_of(2, 0)));
    bench::ring(7);
    disable_queue(6);
    for (int lane = 0; lane < 4; lane++) begin
      // The second entry of a ring that starts at lane (lane + 3) mod 4 lies in this lane
      restart_queue(6, 64, 16 * ((lane + 3) % 4) + 64 * $urandom_range(0, 63));
      bench::publish_write_flag(6, 0);
      void'(bench::publish(6, bench::chain_of(2, 0)));
      bench::ring(6);
      wait_stopped(6, 1);
    end
    wait_stopped(7, 1);
    restart_queue(6, 64);
    reg_expect(control(7), 32'h6, '1);

    // A packet shorter than its header, and one with no bytes at all
    bench::publish_short(6, 5);
    wait_stopped(6, 1);
    restart_queue(6, 64);
    bench::publish_short(6, 0);
    wait_stopped(6, 1);
    restart_queue(6, 64);
    restart_queue(7, 64);
    clear_errors(32'h1 << ERROR_GUEST, 32'hf);

    // Zero-length descriptors at the head, inside and at the end of chains and tables
    layout = bench::split(12, 1);
    layout.lengths = '{0, 12, 0, 40, 0};
    layout.offsets = '{bench::random_offset(), bench::random_offset(), bench::random_offset(),
                       bench::random_offset(), bench::random_offset()};
    void'(bench::publish(6, layout));
    layout.indirect = 1;
    void'(bench::publish(6, layout));
    layout.lengths = '{0, 0, 76, 0, 0};
    void'(bench::publish(7, layout));
    layout.indirect = 0;
    void'(bench::publish(7, layout));
    layout.lengths = '{12, 0, 0, 0, 0};
    void'(bench::publish(7, layout));
    bench::ring(6);
    bench::ring(7);
    traffic(6, 10, PROFILE_MIXED, 0);
    wait_quiet(40000);

    // Indirect descriptors in the first ring read of several in flight and in a later one, so that
    // the reads behind each are discarded and read again after its table
    disable_queue(0);
    restart_queue(0, 64, 0);
    read_latency_min = 120;
    read_latency_max = 200;
    watch_reads(0);
    void'(bench::publish(0, bench::chain_of(1, 0)));
    void'(bench::publish(0, bench::chain_of(9, 1)));
    for (int i = 0; i < 30; i++) begin
      void'(bench::publish(0, i == 16 ? bench::chain_of(3, 1) : bench::chain_of($urandom_range(1, 2), 0)));
    end
    bench::ring(0);
    wait_quiet(20000);
    expect_reads_in_flight(0, 3, "indirect descriptor in the first read");
    read_latency_min = 16;
    read_latency_max = 64;

    // A 64 KB GSO packet while the stream is stalled and the buffer fills
    tready_stall = 1;
    traffic(4, 16, PROFILE_LARGE, 0);
    traffic(5, 16, PROFILE_LARGE, 0);
    repeat (1500) @(posedge clk);
    layout = bench::split(12, 1);
    layout.lengths = '{12, 54};
    layout.offsets = '{bench::random_offset(), bench::random_offset()};
    for (int i = 0; i < 16; i++) begin
      layout.lengths.push_back(4096 - $urandom_range(0, 8));
      layout.offsets.push_back(bench::random_offset());
    end
    void'(bench::publish(3, layout));
    bench::ring(3);
    repeat (600) @(posedge clk);
    release_stream();
    wait_quiet(60000);

    // A window one entry short of full with whole packets that the scheduler cannot pop, since it
    // stays on a 64 KB packet behind a stalled stream, then an indirect descriptor with a table length
    // of 0. Its read reserves the last slot, which the ERROR entry must take.
    disable_queue(2);
    restart_queue(2, 256);
    used = chains_used[2];
    empty = empty_errors[2];
    tready_stall = 1;
    layout.lengths = '{12, 54};
    layout.offsets = '{bench::random_offset(), bench::random_offset()};
    for (int i = 0; i < 16; i++) begin
      layout.lengths.push_back(4096 - $urandom_range(0, 8));
      layout.offsets.push_back(bench::random_offset());
    end
    void'(bench::publish(3, layout));
    bench::ring(3);
    repeat (400) @(posedge clk);
    for (int i = 0; i < txg_pkg::WINDOW_DEPTH - 1; i++) begin
      void'(bench::publish(2, bench::split($urandom_range(12, 64), 1)));
    end
    bench::ring(2);
    waited = 0;
    while (!(doorbells.size() == 0 && descriptor_reads_open[2] == 0 && ring_frontier[2] == published_count[2])
           && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      bench::fail("queue 2 did not fetch its packets behind the stalled stream");
    end
    if (to_send[3].size() == 0) begin
      bench::fail("the 64 KB packet of queue 3 left before the stream was released");
    end
    bench::publish_empty_table(2);
    repeat (400) @(posedge clk);
    release_stream();
    wait_stopped(2, 1);
    $display("  queue 2 stopped after a table length of 0 in a full window, %0d packets returned, %0d empty error packets",
             chains_used[2] - used, empty_errors[2] - empty);
    wait_quiet(60000);
    clear_errors(32'h1 << ERROR_GUEST, 32'hf);
    restart_queue(2, 64);
    traffic(2, 6, PROFILE_MIXED, 0);
    wait_quiet(20000);

    // Packets shorter than their header with two packets behind them under the same doorbell, every
    // other one behind a whole packet, while another queue runs
    read_latency_min = 1;
    read_latency_max = 20;
    disable_queue(6);
    traffic(4, 20, PROFILE_MIXED, 0);
    for (int i = 0; i < 7; i++) begin
      int lengths[$];
      case (i)
        0:       lengths = '{11};
        1:       lengths = '{0};
        2:       lengths = '{1};
        3:       lengths = '{8};
        4:       lengths = '{5, 3};
        5:       lengths = '{8, 0};
        default: lengths = '{0, 0};
      endcase
      restart_queue(6, 64);
      if (i % 2 == 1) begin
        void'(bench::publish(6, bench::split(40, 1)));
      end
      bench::publish_short_ahead(6, lengths, 2);
      wait_stopped(6, 1);
      clear_errors(32'h1 << ERROR_GUEST, 32'hf);
    end
    wait_quiet(20000);

    // The same on every queue in turn, each sending whole packets again once it is enabled on a new ring
    for (int q = 0; q < QUEUES; q++) begin
      int lengths[$];
      case (q % 3)
        0:       lengths = '{11};
        1:       lengths = '{5, 3};
        default: lengths = '{0};
      endcase
      if (queue_mode[q] != QUEUE_RUNNING) begin
        restart_queue(q, 64);
      end
      if (q % 2 == 1) begin
        void'(bench::publish(q, bench::split(40, 1)));
      end
      bench::publish_short_ahead(q, lengths, 2);
      wait_stopped(q, 1);
      clear_errors(32'h1 << ERROR_GUEST, 32'hf);
      restart_queue(q, 64);
      traffic(q, 3, PROFILE_MIXED, 0);
      wait_quiet(20000);
    end
  endtask

  // ===========================================================================
  // Run: fragments
  // ===========================================================================

  task automatic run_fragments();
    int              packets;
    longint unsigned started;
    int              quiet;
    packets = plusarg("packets", 40);
    read_latency_min = 24;
    read_latency_max = 24;
    read_order = ORDER_YOUNGEST;
    rvalid_percent = 50;
    tready_percent = 60;
    payload_error_percent = 5;
    for (int q = 0; q < 4; q++) begin
      start_queue(q, 64);
    end
    for (int q = 0; q < 4; q++) begin
      traffic(q, packets, PROFILE_FRAGMENTS, 0);
    end
    wait_quiet(40000);

    // Read errors on pieces that land whole while the stream is stalled, long before they are read out
    payload_error_percent = 10;
    tready_stall = 1;
    for (int q = 0; q < 4; q++) begin
      traffic(q, packets / 4, PROFILE_FRAGMENTS, 0);
    end
    repeat (800) @(posedge clk);
    tready_stall = 0;
    payload_error_percent = 0;
    wait_quiet(20000);

    // A read error on every tag, one piece a packet, each landing long before it is read out. A stall
    // lasts until no payload read has been open for 100 clocks, when the buffer or the packet records
    // are full, so it takes about half the tags, and three of them take the tags around.
    payload_error_percent = 100;
    for (int round = 0; round < 3; round++) begin
      tready_stall = 1;
      for (int q = 0; q < 4; q++) begin
        traffic(q, 30, PROFILE_SMALL, 0);
      end
      started = cycle;
      quiet = 0;
      while (quiet < 100 && cycle < started + 8000) begin
        @(posedge clk);
        quiet = payload_reads_open == 0 ? quiet + 1 : 0;
      end
      tready_stall = 0;
      wait_quiet(20000);
    end
    payload_error_percent = 0;
    clear_errors(32'h1 << ERROR_AXI_READ, 32'h1 << ERROR_AXI_READ);
  endtask

  // ===========================================================================
  // Run: ring
  // ===========================================================================

  task automatic run_ring();
    int           reads;
    int           counted;
    logic [127:0] head;
    int           chain;
    layout_t      layout;
    int           late_chain [QUEUES];
    logic [127:0] late_head  [QUEUES];
    int           late_reads [QUEUES];
    int           waited;
    int           late_seen  [QUEUES];
    longint unsigned late_last [QUEUES];
    longint unsigned last_read;
    int           judged;

    read_latency_min = 20;
    read_latency_max = 60;
    start_queue(0, 64);
    start_queue(1, 256);
    start_queue(2, 24);
    start_queue(3, 64);
    program_queue(4, 512, 4096, 0);
    enable_queue(4);
    start_queue(5, 7);
    start_queue(6, 32);

    // One doorbell for 20 entries on an idle queue
    for (int i = 0; i < 20; i++) begin
      void'(bench::publish(0, bench::split($urandom_range(60, 200), 1)));
    end
    bench::ring(0);

    // A whole ring of 256 under one doorbell, which wraps the offset to 0 with wrap 0
    for (int i = 0; i < 256; i++) begin
      void'(bench::publish(1, bench::split($urandom_range(12, 140), 1)));
    end
    bench::ring(1);

    // 520 entries on a ring of 512 whose reads meet a 4 KB boundary
    fork
      begin
        for (int i = 0; i < 520; i++) begin
          while (!(bench::free_entries(4) >= 1)) @(posedge clk);
          void'(bench::publish(4, bench::split($urandom_range(12, 90), 1)));
          if (i % 300 == 299 || i == 519) begin
            bench::ring(4);
          end
        end
      end
    join_none

    // A range across the ring end under one doorbell
    for (int i = 0; i < 16; i++) begin
      void'(bench::publish(2, bench::split(80, 1)));
      bench::ring(2);
    end
    while (!(used_count[2] == 16)) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      void'(bench::publish(2, bench::chain_of($urandom_range(1, 3), 0)));
    end
    bench::ring(2);

    // A doorbell in every cycle, one entry each
    for (int i = 0; i < 48; i++) begin
      void'(bench::publish(3, bench::split($urandom_range(12, 100), 1)));
      bench::ring(3);
      @(posedge clk);
    end

    // An odd ring size, wrapping often
    traffic(5, 30, PROFILE_MIXED, 0);

    // A head made available long after its doorbell, so the queue retries
    chain = bench::new_chain(6);
    bench::add_buffer(chain, 300, 4096, bench::random_offset());
    bench::add_buffer(chain, 50, 4096, bench::random_offset());
    head = bench::write_direct(chain, 1);
    bench::commit_chain(chain);
    bench::ring(6);
    reads = descriptor_reads[6];
    repeat (300) @(posedge clk);
    if (descriptor_reads[6] - reads > 300 / 64 + 1) begin
      bench::fail($sformatf("queue 6 read an unavailable head %0d times in 300 clocks, with a back-off of 64",
                            descriptor_reads[6] - reads));
    end
    bench::write_16(bench::entry_addr(6, chains[chain].first_entry), head);
    wait_quiet(60000);

    // Every queue backs off from an unavailable head, at a short latency that would show each retry
    read_latency_min = 8;
    read_latency_max = 8;
    start_queue(7, 16);
    for (int q = 0; q < QUEUES; q++) begin
      late_chain[q] = bench::new_chain(q);
      bench::add_buffer(late_chain[q], $urandom_range(12, 200), 4096, bench::random_offset());
      late_head[q] = bench::write_direct(late_chain[q], 1);
      bench::commit_chain(late_chain[q]);
      bench::ring(q);
    end
    while (doorbells.size() > 0 || db_valid) @(posedge clk);
    for (int q = 0; q < QUEUES; q++) begin
      late_reads[q] = descriptor_reads[q];
      late_seen[q] = descriptor_reads[q];
      late_last[q] = 0;
    end
    repeat (300) begin
      @(posedge clk);
      for (int q = 0; q < QUEUES; q++) begin
        if (descriptor_reads[q] != late_seen[q]) begin
          if (late_last[q] != 0 && cycle - late_last[q] < 64) begin
            bench::fail($sformatf("queue %0d read an unavailable head again %0d clocks after the last read, with a back-off of 64",
                                  q, cycle - late_last[q]));
          end
          late_last[q] = cycle;
          late_seen[q] = descriptor_reads[q];
        end
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (descriptor_reads[q] - late_reads[q] > 300 / 64 + 1) begin
        bench::fail($sformatf("queue %0d read an unavailable head %0d times in 300 clocks, with a back-off of 64", q,
                              descriptor_reads[q] - late_reads[q]));
      end
      bench::write_16(bench::entry_addr(q, chains[late_chain[q]].first_entry), late_head[q]);
    end
    wait_quiet(20000);

    // A lone queue backs off from an unavailable head with no other descriptor beat behind it. Its
    // reads of the head are a back-off apart, and it reads the head again within a back-off once the
    // head is available.
    chain = bench::new_chain(6);
    bench::add_buffer(chain, $urandom_range(12, 200), 4096, bench::random_offset());
    head = bench::write_direct(chain, 1);
    bench::commit_chain(chain);
    bench::ring(6);
    reads = descriptor_reads[6];
    last_read = 0;
    repeat (400) begin
      @(posedge clk);
      if (descriptor_reads[6] != reads) begin
        if (last_read != 0 && cycle - last_read < 64) begin
          bench::fail($sformatf("queue 6 read an unavailable head again %0d clocks after the last read, with a back-off of 64",
                                cycle - last_read));
        end
        last_read = cycle;
        reads = descriptor_reads[6];
      end
    end
    bench::write_16(bench::entry_addr(6, chains[chain].first_entry), head);
    waited = 0;
    while (descriptor_reads[6] == reads && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (descriptor_reads[6] == reads) begin
      bench::fail("queue 6 did not read its head again within 200 clocks of it becoming available, with a back-off of 64");
    end
    wait_quiet(20000);

    // Doorbells of a few entries each while earlier reads are in flight, so that reads end at the
    // published offset inside a beat and the next one starts there
    read_latency_min = 150;
    read_latency_max = 250;
    watch_reads(1);
    counted = reads_to_published[1];
    for (int i = 0; i < 16; i++) begin
      repeat ($urandom_range(1, 4)) begin
        layout = bench::chain_of($urandom_range(1, 2), 0);
        while (!(bench::free_entries(1) >= bench::layout_entries(layout))) @(posedge clk);
        void'(bench::publish(1, layout));
      end
      bench::ring(1);
      repeat ($urandom_range(8, 30)) @(posedge clk);
    end
    wait_quiet(20000);
    expect_reads_in_flight(1, 2, "published offset inside a later read");
    if (READS_PER_QUEUE > 1 && reads_to_published[1] == counted) begin
      bench::fail("no ring read behind another in flight ended at the published offset inside a beat");
    end

    // A range across the ring end under one doorbell, read by several reads in flight
    wrap_across(6, 32 - 5, 20);
    wrap_across(7, 16 - 3, 14);

    // Ring reads of single-descriptor packets judged for their length, the second read's response let
    // through at each delay after the first one's, so that one of them lands as the window drains
    read_latency_min = 20;
    read_latency_max = 20;
    read_order = ORDER_OLDEST;
    read_interleave = 0;
    disable_queue(4);
    program_queue(4, 512, 4096, 0);
    enable_queue(4);
    bench::ring(4);
    length_watch[4] = 1;
    judged = length_judged;
    for (int delay = 16; delay <= 48; delay++) begin
      response_at_drain(4, delay);
    end
    $display("  %0d ring reads of queue 4 judged for their length", length_judged - judged);
    if (length_judged - judged < 33) begin
      bench::fail($sformatf("only %0d ring reads of queue 4 could be judged for their length, one a delay wanted",
                            length_judged - judged));
    end
    length_watch[4] = 0;
    read_order = ORDER_RANDOM;
    read_interleave = 1;

    // NEXT on the ring's last entry when the published offset is the ring end
    read_latency_min = 1;
    read_latency_max = 20;
    disable_queue(5);
    next_at_ring_end(5, 8, 3);
    next_at_ring_end(5, 7, 1);
    next_at_ring_end(5, 13, 4);
    next_through_ring(4, 1);
  endtask

  // A ring of single packets that ends in a chain with NEXT on its last entry, all under one doorbell
  // that publishes up to the ring end. Later the driver fills entry 0 of the next lap and rings again,
  // and by then the queue must have stopped with its guest error, fetching nothing more.
  task automatic next_at_ring_end(int queue, int size, int chain_entries);
    int chain;
    restart_queue(queue, size);
    traffic(3, 10, PROFILE_SMALL, 0);
    for (int i = 0; i < size - chain_entries; i++) begin
      void'(bench::publish(queue, bench::split(20, 1)));
    end
    void'(bench::publish_next_open(queue, chain_entries));
    repeat (1500) @(posedge clk);
    chain = bench::publish(queue, bench::split(40, 1));
    chains[chain].barred = 1;
    bench::ring(queue);
    wait_stopped(queue, 1);
    clear_errors(32'h1 << ERROR_GUEST, 32'hf);
    wait_quiet(20000);
  endtask

  // One chain over a whole ring longer than the window, with NEXT on every entry and published up to
  // the ring end. A single packet of another queue must still leave. If it does not, the block is
  // taken out of the hang by a core reset.
  task automatic next_through_ring(int queue, int other);
    int              chain;
    longint unsigned started;
    disable_queue(queue);
    restart_queue(queue, txg_pkg::WINDOW_DEPTH + 4);
    void'(bench::publish_next_open(queue, txg_pkg::WINDOW_DEPTH + 4));
    repeat (3000) @(posedge clk);
    chain = bench::publish(other, bench::split(60, 1));
    bench::ring(other);
    started = cycle;
    while (chains.exists(chain) && !chains[chain].sent && cycle < started + 6000) @(posedge clk);
    if (chains.exists(chain) && !chains[chain].sent) begin
      bench::fail($sformatf("queue %0d packet not sent %0d clocks after its doorbell, behind a chain of queue %0d over its whole ring",
                            other, cycle - started, queue));
      core_reset(CORE_RESET_CLOCKS);
      wait_core_ready();
      return;
    end
    wait_stopped(queue, 1);
    clear_errors(32'h1 << ERROR_GUEST, 32'hf);
    wait_quiet(20000);
  endtask

  // Eighty single-descriptor packets of one beat under one doorbell on a ring at a 4 KB boundary, so
  // that every read brings eight, while the R channel is held. The queue's reads then reserve the whole
  // window. The first read's two beats are let through and its eight packets drain from the window,
  // one pop every few clocks, and a delay after the first read the second one's two beats follow. The
  // rest is then let through.
  task automatic response_at_drain(int queue, int delay);
    layout_t layout;
    @(negedge clk);
    rvalid_percent = 0;
    for (int i = 0; i < 80; i++) begin
      layout = bench::split($urandom_range(60, 64), 1);
      layout.offsets[0] = 64 * $urandom_range(0, 62);
      void'(bench::publish(queue, layout));
    end
    bench::ring(queue);
    while (descriptor_reads_open[queue] < READS_PER_QUEUE) @(posedge clk);
    repeat (30) @(posedge clk);

    // The host samples its valid percentage at the rising edge, so it is changed at falling edges and
    // held for exactly two beats
    @(negedge clk);
    rvalid_percent = 100;
    repeat (2) @(negedge clk);
    rvalid_percent = 0;
    repeat (delay - 2) @(negedge clk);
    rvalid_percent = 100;
    repeat (2) @(negedge clk);
    rvalid_percent = 0;
    repeat (40) @(posedge clk);
    rvalid_percent = 100;
    wait_quiet(20000);
  endtask

  // Moves a queue to a ring position, then publishes entries from there across the ring end
  task automatic wrap_across(int queue, int position, int entries);
    int counted;
    while (bench::position_of(queue, driver_count[queue]) != position) begin
      while (!(bench::free_entries(queue) >= 1)) @(posedge clk);
      void'(bench::publish(queue, bench::split($urandom_range(12, 100), 1)));
      bench::ring(queue);
    end
    wait_quiet(20000);
    watch_reads(queue);
    counted = reads_after_wrap[queue];
    for (int i = 0; i < entries; i++) begin
      void'(bench::publish(queue, bench::split($urandom_range(12, 100), 1)));
    end
    bench::ring(queue);
    wait_quiet(20000);
    expect_reads_in_flight(queue, 2, $sformatf("ring wrap on a ring of %0d", ring_size[queue]));
    if (READS_PER_QUEUE > 1 && reads_after_wrap[queue] == counted) begin
      bench::fail($sformatf("no read of queue %0d from ring position 0 was issued behind another in flight", queue));
    end
  endtask

  // ===========================================================================
  // Run: drain
  // ===========================================================================

  task automatic run_drain();
    longint unsigned started;
    int          sweeps;
    int          step;
    logic [31:0] value;
    int          response;

    // Disable with descriptor reads, payload reads and a batch outstanding at the longest latency
    read_latency_min = THROUGHPUT_LATENCY_MAX;
    read_latency_max = THROUGHPUT_LATENCY_MAX;
    reg_write(REG_BATCH, 32'h0400_0008);
    start_queue(0, 64);
    traffic(0, 60, PROFILE_MIXED, 0);
    // Descriptor and payload reads and an open batch all outstanding
    while (!(chains_used[0] >= 8 && bench::used_unsent(0) == 0 && to_use[0].size() > 8
             && descriptor_reads_open[0] > 0 && payload_reads_open > 0)) @(posedge clk);
    queue_mode[0] = QUEUE_DRAIN;
    reg_write_response(control(0), 32'h0, response);
    disable_cycle[0] = cycle;
    if (response != AHB_OKAY) begin
      bench::fail("disable of queue 0 refused");
    end

    // Enabling a draining queue is refused, disabling it again is a no-op
    reg_refused(1, control(0), 3'd2, 32'h1);
    reg_write(control(0), 32'h0);
    wait_stopped(0, 0);
    restart_queue(0, 48);
    wait_quiet(40000);

    // A disable at each point of a 12-descriptor chain
    read_latency_min = 16;
    read_latency_max = 24;
    reg_write(REG_BATCH, BATCH_RESET);
    sweeps = plusarg("sweeps", 24);
    step = plusarg("step", 9);
    start_queue(1, 32);
    for (int i = 0; i < sweeps; i++) begin
      void'(bench::publish(1, bench::chain_of(12, 0)));
      void'(bench::publish(1, bench::chain_of(12, 0)));
      bench::ring(1);
      repeat (step * i) @(posedge clk);
      disable_queue(1);
      restart_queue(1, 32);
    end
    void'(bench::publish(1, bench::chain_of(12, 0)));
    bench::ring(1);
    wait_quiet(20000);

    // A doorbell rung while the queue is stopped is acted on at enable, and another queue's enable
    // leaves it stored
    program_queue(2, 32, 4096, 16 * $urandom_range(0, 255));
    queue_mode[2] = QUEUE_RUNNING;
    for (int i = 0; i < 5; i++) begin
      void'(bench::publish(2, bench::chain_of($urandom_range(1, 3), 0)));
    end
    bench::ring(2);
    disable_queue(1);
    restart_queue(1, 32);
    repeat (100) @(posedge clk);
    reg_expect(control(2), 32'h2, '1);
    reg_write(control(2), 32'h1);
    wait_quiet(20000);

    // Every queue through enable, drain, refused enable and stop, at the longest latency
    read_latency_min = THROUGHPUT_LATENCY_MAX;
    read_latency_max = THROUGHPUT_LATENCY_MAX;
    for (int q = 3; q < QUEUES; q++) begin
      start_queue(q, 16);
      for (int i = 0; i < 4; i++) begin
        void'(bench::publish(q, bench::chain_of($urandom_range(1, 3), 0)));
      end
      bench::ring(q);
      while (descriptor_reads[q] == 0) @(posedge clk);
      queue_mode[q] = QUEUE_DRAIN;
      reg_write(control(q), 32'h0);
      disable_cycle[q] = cycle;
      reg_refused(1, control(q), 3'd2, 32'h1);
      reg_refused(1, ring_size_register(q), 3'd2, 32'h8);
      reg_write(control(q), 32'h0);

      // A doorbell stored during the drain is erased by the stop
      if (q == 3) begin
        void'(bench::publish(q, bench::chain_of(2, 0)));
        bench::ring(q);
      end
      wait_stopped(q, 0);
      reg_write(control(q), 32'h0);
      reg_expect(control(q), 32'h2, '1);
    end

    // So the new ring of queue 3, enabled with no doorbell, must not be read
    program_queue(3, 16, 4096, 0);
    enable_queue(3);
    repeat (600) @(posedge clk);
    void'(bench::publish(3, bench::chain_of(2, 0)));
    bench::ring(3);
    wait_quiet(20000);

    // A batch ends as soon as its queue has nothing more available
    read_latency_min = 16;
    read_latency_max = 24;
    reg_write(REG_BATCH, 32'hffff_00ff);
    for (int i = 0; i < 3; i++) begin
      void'(bench::publish(3, bench::chain_of($urandom_range(1, 3), 0)));
    end
    bench::ring(3);
    started = cycle;
    while (bench::outstanding(3) > 0 && cycle < started + 3000) @(posedge clk);
    if (bench::outstanding(3) > 0) begin
      bench::fail("a batch stayed open on a queue with nothing more available");
    end
    reg_write(REG_BATCH, BATCH_RESET);

    // Ring fields of an enabled queue are refused and keep their values
    reg_read(ring_base_lo(2), value);
    reg_refused(1, ring_base_lo(2), 3'd2, 32'h1234_5670);
    reg_refused(1, ring_base_hi(2), 3'd2, 32'h0000_0001);
    reg_refused(1, ring_size_register(2), 3'd2, 32'h0000_0010);
    reg_expect(ring_base_lo(2), value, '1);
    reg_expect(ring_size_register(2), 32, '1);
    reg_write(control(2), 32'h1);
    void'(bench::publish(2, bench::chain_of(2, 0)));
    bench::ring(2);
    wait_quiet(20000);

    // A disable with several ring reads of the queue in flight, at the longest latency
    read_latency_min = THROUGHPUT_LATENCY_MAX;
    read_latency_max = THROUGHPUT_LATENCY_MAX;
    restart_queue(5, 256, 0);
    watch_reads(5);
    for (int i = 0; i < 40; i++) begin
      void'(bench::publish(5, bench::split($urandom_range(12, 300), 1)));
    end
    bench::ring(5);
    started = cycle;
    while (descriptor_reads_open[5] < (READS_PER_QUEUE < 3 ? READS_PER_QUEUE : 3) && cycle < started + 2000) begin
      @(posedge clk);
    end
    expect_reads_in_flight(5, 3, "disable with reads in flight");
    disable_queue(5);
    restart_queue(5, 64);
    for (int i = 0; i < 4; i++) begin
      void'(bench::publish(5, bench::chain_of($urandom_range(1, 3), 0)));
    end
    bench::ring(5);
    wait_quiet(20000);

    // A drain while the scheduler holds a packet open whose last descriptor is in the window, with the
    // head of the next chain behind it
    drain_open_packet(7, 2);
    drain_open_packet(7, 1);
    drain_open_packet(7, 3);
  endtask

  // The window fills with packet P and the first entries of a chain C of four behind it, followed by
  // three single packets. P's first fragment is larger than the payload buffer, so P stays open behind
  // a stalled stream and the window stays full. Once the queue is disabled, P's last descriptor is
  // already in the window, so no ring read of the queue may follow.
  task automatic drain_open_packet(int queue, int chain_head);
    layout_t layout;
    int      packet;
    read_latency_min = $urandom_range(20, 60);
    read_latency_max = read_latency_min;
    program_queue(queue, 256, 4096, 0);
    enable_queue(queue);
    tready_stall = 1;
    layout = bench::split(12, 1);
    layout.lengths = '{$urandom_range(36864, 40960)};
    for (int i = 1; i < txg_pkg::WINDOW_DEPTH - chain_head; i++) begin
      layout.lengths.push_back($urandom_range(12, 100));
      layout.offsets.push_back(bench::random_offset());
    end
    packet = bench::publish(queue, layout);
    layout = bench::split(12, 1);
    layout.lengths = '{$urandom_range(12, 60), $urandom_range(12, 60), $urandom_range(12, 60), $urandom_range(12, 60)};
    layout.offsets = '{bench::random_offset(), bench::random_offset(), bench::random_offset(), bench::random_offset()};
    void'(bench::publish(queue, layout));
    for (int i = 0; i < 3; i++) begin
      void'(bench::publish(queue, bench::split($urandom_range(12, 100), 1)));
    end
    bench::ring(queue);
    while (!(chains[packet].started)) @(posedge clk);
    repeat (800) @(posedge clk);

    reads_closed[queue] = 1;
    queue_mode[queue] = QUEUE_DRAIN;
    reg_write(control(queue), 32'h0);
    disable_cycle[queue] = cycle;
    tready_stall = 0;
    wait_stopped(queue, 0);
    wait_quiet(20000);
  endtask

  // ===========================================================================
  // Run: configuration
  // ===========================================================================

  task automatic run_config();
    logic [31:0]     value;
    logic [31:0]     attributes;
    logic [31:0]     batch;
    int              rounds;
    longint unsigned started;

    read_latency_min = 16;
    read_latency_max = 48;
    for (int q = 0; q < 4; q++) begin
      start_queue(q, 64);
    end
    for (int q = 0; q < 4; q++) begin
      traffic(q, 40, PROFILE_MIXED, 2);
    end

    // Attributes and batch settings rewritten during traffic
    rounds = plusarg("rounds", 30);
    for (int i = 0; i < rounds; i++) begin
      attributes = $urandom & AXI_ATTR_MASK;
      batch = {16'($urandom_range(0, 300)), 8'h0, 8'($urandom_range(0, 6))};
      reg_write(REG_AXI_ATTR, attributes);
      reg_write(REG_BATCH, batch);
      if (i % 5 == 0) begin
        reg_expect(REG_AXI_ATTR, attributes, '1);
        reg_expect(REG_BATCH, batch, '1);
      end
      repeat ($urandom_range(0, 3)) @(posedge hclk);
    end
    wait_quiet(40000);

    // One element per packet against a slow write channel, so that each queue has several in flight
    write_latency = 150;
    awready_percent = 50;
    wready_percent = 50;
    reg_write(REG_BATCH, 32'h0100_0001);
    for (int q = 0; q < 4; q++) begin
      traffic(q, 15, PROFILE_MIXED, 0);
    end
    wait_quiet(40000);

    // Drains whose last writes are answered among those of other queues, on each queue in turn. Small
    // packets keep most of the 16 writes that can be outstanding in use.
    for (int q = 0; q < 4; q++) begin
      traffic(q, 100, PROFILE_SMALL, 0);
    end
    for (int i = 0; i < 8; i++) begin
      started = cycle;
      while (!(writes_open[i % 4] > 0 && writes_open[0] + writes_open[1] + writes_open[2] + writes_open[3]
               >= writes_open[i % 4] + 8) && cycle < started + 2000) begin
        @(posedge clk);
      end
      disable_queue(i % 4);
      restart_queue(i % 4, 64);
    end
    wait_quiet(40000);
    write_latency = 64;
    awready_percent = 100;
    wready_percent = 100;

    // Sizes, alignment, unmapped addresses and queues beyond the block
    reg_write(REG_BATCH, BATCH_RESET);
    reg_refused(1, REG_AXI_ATTR, 3'd0, 32'h0);
    reg_refused(0, REG_AXI_ATTR, 3'd1, 32'h0);
    reg_refused(0, REG_ID, 3'd0, 32'h0);
    reg_refused(1, REG_BATCH + 2, 3'd2, 32'h0);
    reg_refused(0, REG_ID + 1, 3'd2, 32'h0);
    reg_refused(0, 'h00c, 3'd2, 32'h0);
    reg_refused(1, 'h01c, 3'd2, 32'h0);
    reg_refused(0, 'h020, 3'd2, 32'h0);
    reg_refused(1, 'h3fc, 3'd2, 32'h0);
    if (QUEUES < 64) begin
      reg_refused(0, control(QUEUES), 3'd2, 32'h0);
      reg_refused(1, ring_base_lo(QUEUES), 3'd2, 32'h0);
    end
    reg_expect(REG_AXI_ATTR, attributes, '1);
    reg_expect(REG_BATCH, BATCH_RESET, '1);

    // Ring sizes outside 1 to 32768 on a stopped queue
    reg_refused(1, ring_size_register(QUEUES - 1), 3'd2, 32'h0);
    reg_refused(1, ring_size_register(QUEUES - 1), 3'd2, 32'h8001);
    reg_expect(ring_size_register(QUEUES - 1), 32'h1, '1);
    reg_write(ring_size_register(QUEUES - 1), 32'h8000);
    reg_expect(ring_size_register(QUEUES - 1), 32'h8000, '1);
    reg_write(ring_base_lo(QUEUES - 1), 32'hffff_fffc);
    reg_expect(ring_base_lo(QUEUES - 1), 32'hffff_fff0, '1);

    // A doorbell beyond the queues is dropped and flagged
    bench::ring_outside(QUEUES + 5);
    repeat (10) @(posedge clk);
    clear_errors(32'h1 << ERROR_DOORBELL, 32'hf);
    reg_write(REG_AXI_ATTR, AXI_ATTR_RESET);
    void'(bench::publish(0, bench::chain_of(2, 0)));
    bench::ring(0);
    wait_quiet(20000);
  endtask

  // ===========================================================================
  // Run: stress
  // ===========================================================================

  task automatic run_stress();
    int              packets;
    int              position;
    longint unsigned empty;
    longint unsigned base;
    longint unsigned used;
    logic [31:0]     expected;

    packets = plusarg("packets", 30);
    read_latency_min = 8;
    read_latency_max = 120;
    arready_percent = 60;
    rvalid_percent = 70;
    awready_percent = 50;
    wready_percent = 50;
    bvalid_percent = 60;
    tready_percent = 55;
    doorbell_percent = 80;
    write_latency = 20;
    for (int q = 0; q < 6; q++) begin
      start_queue(q, 32 << (q % 3));
    end
    payload_error_percent = 3;
    descriptor_error_percent = 2;
    write_error_percent = 5;
    recovery_on = 1;
    fork
      recovery(64);
    join_none
    for (int q = 0; q < 6; q++) begin
      traffic(q, packets, PROFILE_MIXED, 0);
    end
    while (!(traffic_running == 0)) @(posedge clk);
    payload_error_percent = 0;
    descriptor_error_percent = 0;
    write_error_percent = 0;
    wait_quiet(60000);
    recovery_on = 0;
    expected = 0;
    expected[ERROR_AXI_READ] = read_errors > 0;
    expected[ERROR_AXI_WRITE] = write_errors > 0;
    expected[ERROR_GUEST] = guest_faults > 0;
    $display("  %0d read errors, %0d write errors, %0d queues restarted", read_errors, write_errors, guest_faults);
    clear_errors(expected, 32'he);

    // An error response on the second of several ring reads in flight. The queue drains from the
    // error on, so only packets of the first read that started before are sent and returned.
    read_latency_min = 150;
    read_latency_max = 250;
    program_queue(6, 64, 4096, 0);
    enable_queue(6);
    watch_reads(6);
    base = bench::ring_base(6);
    used = chains_used[6];
    descriptor_error_read[6] = 2;
    descriptor_error_addr[6] = 0;
    for (int i = 0; i < 40; i++) begin
      void'(bench::publish(6, bench::split($urandom_range(12, 200), 1)));
    end
    bench::ring(6);
    wait_stopped(6, 1);
    expect_reads_in_flight(6, 3, "error response on the second read");
    if (descriptor_error_addr[6] < base) begin
      bench::fail("queue 6 stopped before its second descriptor read");
    end
    position = int'((descriptor_error_addr[6] - base) / 16);
    $display("  queue 6 returned %0d packets before the read error at ring position %0d", chains_used[6] - used,
             position);
    if (chains_used[6] - used > position) begin
      bench::fail($sformatf("queue 6 returned %0d packets, more than the %0d before the read error",
                            chains_used[6] - used, position));
    end
    clear_errors(32'h1 << ERROR_AXI_READ | 32'h1 << ERROR_GUEST, 32'he);
    restart_queue(6, 64);
    void'(bench::publish(6, bench::chain_of(2, 0)));
    bench::ring(6);
    wait_quiet(20000);

    // An error response on the second beat of a two-beat ring read of eight one-descriptor packets.
    // The guest error starts the drain at once, so of the four packets of the first beat only those
    // already started are sent and returned, and at most one empty packet carries the error flag.
    disable_queue(6);
    restart_queue(6, 64, 0);
    read_latency_min = 40;
    read_latency_max = 80;
    used = chains_used[6];
    empty = empty_errors[6];
    base = bench::ring_base(6);
    descriptor_error_read[6] = 1;
    descriptor_error_beat[6] = 1;
    descriptor_error_addr[6] = 0;
    for (int i = 0; i < 8; i++) begin
      void'(bench::publish(6, bench::split($urandom_range(12, 200), 1)));
    end
    bench::ring(6);
    wait_stopped(6, 1);
    $display("  queue 6 returned %0d of the 4 packets before an error on the second beat, %0d empty error packets",
             chains_used[6] - used, empty_errors[6] - empty);
    if (descriptor_error_addr[6] != base) begin
      bench::fail($sformatf("queue 6 took the error response on a read at 0x%0h, not at its ring base",
                            descriptor_error_addr[6]));
    end
    if (chains_used[6] - used > 4) begin
      bench::fail($sformatf("queue 6 returned %0d packets from the beat before its error response, at most 4",
                            chains_used[6] - used));
    end
    if (empty_errors[6] - empty > 1) begin
      bench::fail($sformatf("queue 6 sent %0d empty packets with the error flag after its error response, at most 1",
                            empty_errors[6] - empty));
    end
    clear_errors(32'h1 << ERROR_AXI_READ | 32'h1 << ERROR_GUEST, 32'he);

    // An error response on the second of several ring reads, which is discarded because the first
    // ends early at an indirect descriptor. The error sets no register bit, and the entries of the
    // second read are read again after the table.
    restart_queue(6, 64, 0);
    read_latency_min = 150;
    read_latency_max = 250;
    watch_reads(6);
    descriptor_error_read[6] = 2;
    descriptor_error_quiet[6] = 1;
    descriptor_error_addr[6] = 0;
    for (int i = 0; i < 24; i++) begin
      void'(bench::publish(6, i == 3 ? bench::chain_of(3, 1) : bench::split($urandom_range(12, 200), 1)));
    end
    bench::ring(6);
    wait_quiet(20000);
    expect_reads_in_flight(6, 2, "error response on a read behind an indirect descriptor");
    if (descriptor_error_addr[6] != bench::ring_base(6) + 128) begin
      bench::fail($sformatf("queue 6 took the error response on a read at ring offset 0x%0h, not on the read of entry 8",
                            descriptor_error_addr[6] - bench::ring_base(6)));
    end
    reg_expect(control(6), 32'h1, '1);
    reg_expect(REG_ERROR, 32'h0, 32'he);
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  int reset_queues = 2;

  task automatic start_traffic(int packets);
    for (int q = 0; q < reset_queues; q++) begin
      start_queue(q, 32);
    end
    for (int q = 0; q < reset_queues; q++) begin
      traffic(q, packets, PROFILE_MIXED, 0);
    end
  endtask

  // Waits for a handshake to be pending on one port, then resets the core after some clocks
  task automatic reset_in_handshake(int port, int offset);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      if (port == 0 && db_valid) break;
      if (port == 1 && m_axi_rd_arvalid && !m_axi_rd_arready) break;
      if (port == 2 && m_axi_rd_rvalid) break;
      if (port == 3 && m_axi_wr_awvalid && !m_axi_wr_awready) break;
      if (port == 4 && m_axi_wr_wvalid && !m_axi_wr_wready) break;
      if (port == 5 && m_axi_wr_bvalid) break;
      if (port == 6 && m_axis_tvalid && !m_axis_tready) break;

      // Traffic that ended before the handshake came is started again, so that the port sees one
      if (traffic_running == 0 && waited % 1000 == 999) begin
        for (int q = 0; q < reset_queues; q++) begin
          traffic(q, 6, PROFILE_MIXED, 0);
        end
      end
      if (++waited > 20000) begin
        bench::fail($sformatf("no handshake pending on port %0d for the reset", port));
        break;
      end
    end
    repeat (offset) @(posedge clk);
    core_reset(CORE_RESET_CLOCKS);
  endtask

  // STATUS.CORE_RESET falls once the fabric has seen the core leave reset
  task automatic wait_core_ready();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      if (++polls > 100) begin
        bench::fail("STATUS.CORE_RESET never fell");
        break;
      end
    end while (value[0]);
  endtask

  // After a core reset: a doorbell in the first cycle, then the queues start again
  task automatic after_core_reset(int packets);
    @(posedge clk);
    bench::ring_outside(QUEUES + 1);
    bench::history_reset();
    wait_core_ready();
    start_traffic(packets);
  endtask

  task automatic run_resets();
    logic [31:0] earlier[6];
    logic [31:0] value;
    int          response;
    int          rounds;

    read_latency_min = 16;
    read_latency_max = 48;
    rounds = plusarg("rounds", 3);
    start_traffic(12);

    // Core reset alone in mid-traffic, a doorbell in the first cycle after it
    repeat ($urandom_range(300, 700)) @(posedge clk);
    core_reset(CORE_RESET_CLOCKS);
    after_core_reset(12);
    wait_quiet(30000);
    clear_errors(32'h1 << ERROR_DOORBELL, 32'h1 << ERROR_DOORBELL);

    // Fabric reset alone in mid-traffic leaves the core as it was
    reg_write(REG_AXI_ATTR, 32'h0000_5a3b);
    reg_write(REG_BATCH, 32'h0040_0003);
    for (int q = 0; q < reset_queues; q++) begin
      traffic(q, 12, PROFILE_MIXED, 0);
    end
    repeat (200) @(posedge clk);
    reg_read(REG_AXI_ATTR, earlier[0]);
    reg_read(REG_BATCH, earlier[1]);
    reg_read(ring_base_lo(0), earlier[2]);
    reg_read(ring_base_hi(0), earlier[3]);
    reg_read(ring_size_register(0), earlier[4]);
    reg_read(control(0), earlier[5]);
    fork
      begin
        logic [31:0] ignored;
        ahb_access(0, REG_BATCH, 3'd2, '0, ignored, response);
      end
      begin
        repeat (3) @(posedge hclk);
        fabric_reset(FABRIC_RESET_CLOCKS);
      end
    join
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_AXI_ATTR, earlier[0], '1);
    reg_expect(REG_BATCH, earlier[1], '1);
    reg_expect(ring_base_lo(0), earlier[2], '1);
    reg_expect(ring_base_hi(0), earlier[3], '1);
    reg_expect(ring_size_register(0), earlier[4], '1);
    reg_expect(control(0), earlier[5], '1);
    wait_quiet(30000);

    // Core reset in each cycle of a handshake on every port, with peers holding their outputs
    peer_hold_in_reset = 1;
    arready_percent = 40;
    awready_percent = 40;
    wready_percent = 40;
    tready_percent = 40;
    rvalid_percent = 60;
    bvalid_percent = 60;
    for (int port = 0; port < 7; port++) begin
      for (int offset = 0; offset < rounds; offset++) begin
        if (port == 0) begin
          bench::ring_outside(QUEUES + 2);
        end
        reset_in_handshake(port, offset);
        after_core_reset(6);
        repeat (150) @(posedge clk);
      end
    end
    peer_hold_in_reset = 0;
    wait_quiet(30000);

    // Fabric reset in each cycle of an AHB transfer, then an access at the first edge allowed
    for (int offset = 0; offset < 12; offset++) begin
      value = $urandom & AXI_ATTR_MASK;
      reg_read(REG_AXI_ATTR, earlier[0]);
      fork
        begin
          logic [31:0] ignored;
          ahb_access(1, REG_AXI_ATTR, 3'd2, value, ignored, response);
        end
        begin
          repeat (offset) @(posedge hclk);
          fabric_reset(FABRIC_RESET_CLOCKS);
        end
      join
      reg_expect(REG_ID, ID_VALUE, '1);
      reg_read(REG_AXI_ATTR, earlier[1]);
      if (earlier[1] != earlier[0] && earlier[1] != value) begin
        bench::fail($sformatf("AXI_ATTR reads %08h after a fabric reset, written %08h over %08h", earlier[1],
                       value, earlier[0]));
      end
    end
    bench::history_reset();
    reg_write(REG_AXI_ATTR, AXI_ATTR_RESET);
    clear_errors(32'h1 << ERROR_DOORBELL, 32'h1 << ERROR_DOORBELL);
  endtask

  // ===========================================================================
  // Run: random resets
  // ===========================================================================

  task automatic run_random_reset();
    logic [31:0] value;
    logic [31:0] earlier;
    int          response;
    int          length;
    longint unsigned started;

    read_latency_min = 8;
    read_latency_max = 80;
    arready_percent = 70;
    tready_percent = 70;
    rvalid_percent = 80;

    // Both resets together from a random state
    for (int i = 0; i < plusarg("rounds", 3); i++) begin
      start_traffic(10);
      repeat ($urandom_range(100, 1200)) @(posedge clk);
      both_resets();
      repeat (2) @(posedge clk);
      wait_core_ready();
      check_reset_values(0);
    end
    start_traffic(6);
    wait_quiet(30000);

    // Length of a write through the crossing, in core clocks
    started = cycle;
    reg_write(REG_BATCH, 32'h0010_0004);
    length = int'(cycle - started);
    $display("  a write through the crossing takes %0d core clocks", length);

    // Core reset alone in each cycle of a crossing transfer
    for (int offset = 0; offset <= length + 2; offset++) begin
      fork
        begin
          logic [31:0] ignored;
          ahb_access(1, REG_BATCH, 3'd2, 32'h0020_0005, ignored, response);
        end
        begin
          repeat (offset) @(posedge clk);
          core_reset(CORE_RESET_CLOCKS);
        end
      join
      wait_core_ready();
      reg_read(REG_BATCH, value);
      if (value != BATCH_RESET && !(response == AHB_OKAY && value == 32'h0020_0005)) begin
        bench::fail($sformatf("BATCH reads %08h after a core reset in a write answered %0d", value, response));
      end
      reg_write(REG_BATCH, 32'h0010_0004);
      reg_expect(REG_BATCH, 32'h0010_0004, '1);
    end

    // Fabric reset alone in each cycle of a crossing transfer
    bench::history_reset();
    for (int offset = 0; offset <= length / 3 + 3; offset++) begin
      reg_read(REG_BATCH, earlier);
      fork
        begin
          logic [31:0] ignored;
          ahb_access(1, REG_BATCH, 3'd2, earlier ^ 32'h0001_0001, ignored, response);
        end
        begin
          repeat (offset) @(posedge hclk);
          fabric_reset(FABRIC_RESET_CLOCKS);
        end
      join
      reg_read(REG_BATCH, value);
      if (value != earlier && value != (earlier ^ 32'h0001_0001)) begin
        bench::fail($sformatf("BATCH reads %08h after a fabric reset in a write of %08h over %08h", value,
                       earlier ^ 32'h0001_0001, earlier));
      end
    end
    bench::history_reset();
    reg_write(REG_BATCH, BATCH_RESET);
    start_traffic(6);
    wait_quiet(30000);
  endtask

  // ===========================================================================
  // Run: idle
  // ===========================================================================

  task automatic run_idle();
    int clocks;
    clocks = plusarg("clocks", 2000);
    for (int q = 0; q < QUEUES; q++) begin
      queue_mode[q] = QUEUE_RUNNING;
      reg_write(control(q), 32'h1);
    end
    repeat (100) @(posedge clk);
    $display("FIGURE idle_start_ns %0.3f", $realtime / 1ns);
    repeat (clocks) @(posedge clk);
    $display("FIGURE idle_end_ns %0.3f", $realtime / 1ns);
    reg_expect(control(0), 32'h1, '1);
  endtask

  // ===========================================================================
  // Run: indirect
  // ===========================================================================

  // Clock of every packet's last beat, by queue
  bit              packet_ends_on = 0;
  longint unsigned packet_ends[QUEUES][$];

  always @(posedge clk) begin
    if (packet_ends_on && rst_n && m_axis_tvalid && m_axis_tready && m_axis_tlast
        && int'(m_axis_tuser[101:96]) < QUEUES) begin
      packet_ends[int'(m_axis_tuser[101:96])].push_back(cycle);
    end
  end

  task automatic run_indirect();
    int  packets;
    int  first;
    int  last;
    real clocks;
    real queue_clocks;
    real slowest;
    real fastest;
    real bound;
    real floor;

    packets = plusarg("packets", 20);
    set_throughput_host();
    for (int q = 0; q < 8; q++) begin
      start_queue(q, 256);
      packet_ends[q].delete();
    end
    packet_ends_on = 1;
    for (int q = 0; q < 8; q++) begin
      traffic(q, packets, PROFILE_INDIRECT, 0);
    end

    // All queues together
    measure_packets(8 * packets, clocks);
    wait_quiet(40000);
    packet_ends_on = 0;

    // Each queue over the middle of its own packets
    first = packets / 5;
    last = 4 * packets / 5;
    if (last <= first) begin
      bench::fail($sformatf("%0d packets a queue are too few to measure", packets));
      return;
    end
    slowest = 0.0;
    fastest = 0.0;
    for (int q = 0; q < 8; q++) begin
      if (packet_ends[q].size() != packets) begin
        bench::fail($sformatf("queue %0d sent %0d packets of %0d", q, packet_ends[q].size(), packets));
        return;
      end
      queue_clocks = real'(packet_ends[q][last] - packet_ends[q][first]) / real'(last - first);
      $display("  queue %0d: an indirect packet every %0.1f clocks", q, queue_clocks);
      if (q == 0 || queue_clocks > slowest) begin
        slowest = queue_clocks;
      end
      if (q == 0 || queue_clocks < fastest) begin
        fastest = queue_clocks;
      end
    end

    // The stated cost is two round trips and a few clocks, so it is scaled from its latency to the
    // longest one. The margin of 10% covers the rounding of the stated figure. The floor is the two
    // round trips at the shortest latency, which a queue can beat only if its table read is skipped
    // or the traffic is not indirect.
    bound = INDIRECT_QUEUE_CLOCKS * real'(THROUGHPUT_LATENCY_MAX) / real'(INDIRECT_LATENCY) * INDIRECT_MARGIN;
    floor = 2.0 * real'(THROUGHPUT_LATENCY_MIN);
    $display("FIGURE indirect_read_latency_min_cycles %0d", THROUGHPUT_LATENCY_MIN);
    $display("FIGURE indirect_read_latency_max_cycles %0d", THROUGHPUT_LATENCY_MAX);
    $display("FIGURE indirect_clocks_per_packet %s", figure(clocks));
    $display("FIGURE indirect_queue_clocks_per_packet %s", figure(slowest));
    $display("FIGURE indirect_bound_clocks_per_packet %s", figure(bound / 8.0));
    $display("FIGURE indirect_queue_bound_clocks_per_packet %s", figure(bound));
    if (clocks > bound / 8.0) begin
      bench::fail($sformatf("indirect packets on 8 queues every %0.2f clocks, above %0.2f", clocks, bound / 8.0));
    end
    if (slowest > bound) begin
      bench::fail($sformatf("a queue sends an indirect packet every %0.1f clocks, above %0.1f", slowest, bound));
    end
    if (clocks < floor / 8.0 || fastest < floor) begin
      bench::fail($sformatf("packets every %0.2f clocks, %0.1f on the fastest queue, below two round trips of %0d",
                            clocks, fastest, THROUGHPUT_LATENCY_MIN));
    end
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic verdict();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    end
    $finish;
  endtask

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      base_seed = seed;
    end
    power_on();
    check_reset_values(QUEUES - 1);
    case (test)
      "workload":     run_workload();
      "small":        run_small();
      "latency":      run_latency();
      "chains":       run_chains();
      "fragments":    run_fragments();
      "ring":         run_ring();
      "drain":        run_drain();
      "config":       run_config();
      "stress":       run_stress();
      "resets":       run_resets();
      "random_reset": run_random_reset();
      "idle":         run_idle();
      "indirect":     run_indirect();
      "three_across": run_three_across();
      default:        bench::fail({"no run named ", test});
    endcase
    $display("  %0d packets, %0d stream beats, %0d used elements in %0d clocks", stream_packets, stream_beats,
             used_writes, cycle);
    if (timeout_batches > 0) begin
      $display("  %0d batches judged against their time-out", timeout_batches);
    end
    if (batch_late_worst > -1000000) begin
      $display("  latest batch element %0d writer clocks past its time-out bound", batch_late_worst);
    end
    verdict();
  end

  // Watchdog
  initial begin
    longint unsigned limit;
    string           test;
    void'($value$plusargs("test=%s", test));
    limit = longint'(plusarg("max_clocks", test == "workload" ? 250000 : 100000));
    while (!(cycle >= limit)) @(posedge clk);
    bench::fail($sformatf("watchdog: the run did not end in %0d clocks", limit));
    bench::dump_queues();
    verdict();
  end

  // Too many failures end the run
  always @(posedge clk) begin
    if (errors >= 50) begin
      verdict();
    end
  end

endmodule
