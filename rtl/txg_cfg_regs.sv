// =============================================================================
// txg_cfg_regs.sv    Core configuration registers and queue states
// =============================================================================

module txg_cfg_regs
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,

  // ---------------------------------------------------------------------------
  // Access from the crossing
  // ---------------------------------------------------------------------------

  input  logic                  req,
  input  logic                  req_write,
  input  logic [HADDR_BITS-1:2] req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic                  ack_error,
  output logic [31:0]           ack_rdata,

  // ---------------------------------------------------------------------------
  // Context file, port A
  // ---------------------------------------------------------------------------

  output logic                  ctx_wr_en,
  output logic [QUEUE_BITS-1:0] ctx_wr_queue,
  output logic [2:0]            ctx_wr_mask,
  output queue_config_t         ctx_wr_data,
  output logic [QUEUE_BITS-1:0] ctx_rd_queue,
  input  queue_config_t         ctx_rd_data,

  // ---------------------------------------------------------------------------
  // Queue states
  // ---------------------------------------------------------------------------

  input  logic [QUEUES-1:0]     queue_enable,
  input  logic [QUEUES-1:0]     busy_prefetch,
  input  logic [QUEUES-1:0]     busy_sched,
  input  logic [QUEUES-1:0]     busy_used,
  output logic [QUEUES-1:0]     queue_stop,

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  input  logic                  error_doorbell,
  input  logic                  error_axi_read,
  input  logic                  error_axi_write,
  input  logic                  error_prefetch_valid,
  input  logic [QUEUE_BITS-1:0] error_prefetch_queue,
  input  logic                  error_sched_valid,
  input  logic [QUEUE_BITS-1:0] error_sched_queue,

  // ---------------------------------------------------------------------------
  // Global settings
  // ---------------------------------------------------------------------------

  output logic [3:0]            cfg_arcache,
  output logic [2:0]            cfg_arprot,
  output logic [3:0]            cfg_awcache,
  output logic [2:0]            cfg_awprot,
  output logic [7:0]            cfg_batch_count,
  output logic [15:0]           cfg_batch_timeout,

  output logic                  clock_enable
);

  // Word indices of the global registers
  localparam logic [7:0] WORD_AXI_ATTR = 8'h04;
  localparam logic [7:0] WORD_BATCH    = 8'h05;
  localparam logic [7:0] WORD_ERROR    = 8'h06;

  // Registers of a queue, by address bits 3:2
  localparam logic [1:0] QUEUE_BASE_LOW  = 2'd0;
  localparam logic [1:0] QUEUE_BASE_HIGH = 2'd1;
  localparam logic [1:0] QUEUE_SIZE      = 2'd2;
  localparam logic [1:0] QUEUE_CONTROL   = 2'd3;

  // Port A write mask bits
  localparam int MASK_BASE   = 0;
  localparam int MASK_SIZE   = 1;
  localparam int MASK_ENABLE = 2;

  // ERROR register bits
  localparam int ERROR_DOORBELL   = 0;
  localparam int ERROR_AXI_READ   = 1;
  localparam int ERROR_AXI_WRITE  = 2;
  localparam int ERROR_GUEST      = 3;

  localparam logic [31:0] RING_SIZE_LIMIT = 32'd32768;

  logic [QUEUES-1:0] stopped;
  logic [QUEUES-1:0] guest_error;
  logic [3:0]        error_status;

  // ===========================================================================
  // Access
  // ===========================================================================

  // An access reads the context row in the cycle after the request and answers in the next.
  // The acknowledge lasts one cycle, in which the crossing still holds the request.
  logic access;
  logic start;

  assign start = req && !access && !ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access <= 1'b0;
      ack    <= 1'b0;
    end else begin
      access <= start;
      ack    <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ctx_rd_queue <= QUEUE_BITS'(req_addr[9:4]);
    end
  end

  // ---------------------------------------------------------------------------
  // Decode and result
  // ---------------------------------------------------------------------------

  logic        queue_area;
  logic [7:0]  word;
  logic [1:0]  queue_register;
  logic        queue_in_range;
  logic        queue_stopped;
  logic        queue_guest_error;
  logic        queue_enabled;
  logic        size_legal;
  logic        result_error;
  logic [31:0] result_rdata;
  logic        write_axi_attr;
  logic        write_batch;
  logic        write_error;
  logic        port_request;
  logic [2:0]  port_request_mask;
  queue_config_t port_request_data;

  assign queue_area        = req_addr[10];
  assign word              = req_addr[9:2];
  assign queue_register    = req_addr[3:2];
  assign queue_in_range    = {1'b0, req_addr[9:4]} < 7'(QUEUES);
  assign queue_stopped     = stopped[ctx_rd_queue];

  // A guest error that reaches the queue by the access cycle is applied first, so the access meets a
  // draining queue even before the enable is cleared in the row
  assign queue_guest_error = guest_error[ctx_rd_queue]
                          || (error_prefetch_valid && error_prefetch_queue == ctx_rd_queue)
                          || (error_sched_valid && error_sched_queue == ctx_rd_queue);
  assign queue_enabled     = ctx_rd_data.enable && !queue_guest_error;
  assign size_legal        = req_wdata != 32'd0 && req_wdata <= RING_SIZE_LIMIT;

  always_comb begin
    result_error      = 1'b0;
    result_rdata      = '0;
    write_axi_attr    = 1'b0;
    write_batch       = 1'b0;
    write_error       = 1'b0;
    port_request      = 1'b0;
    port_request_mask = '0;
    port_request_data = ctx_rd_data;

    if (!queue_area) begin
      case (word)
        WORD_AXI_ATTR: begin
          result_rdata   = {17'd0, cfg_awprot, cfg_awcache, 1'b0, cfg_arprot, cfg_arcache};
          write_axi_attr = req_write;
        end
        WORD_BATCH: begin
          result_rdata = {cfg_batch_timeout, 8'd0, cfg_batch_count};
          write_batch  = req_write;
        end
        WORD_ERROR: begin
          result_rdata = {28'd0, error_status};
          write_error  = req_write;
        end
        default: begin
          result_error = 1'b1;
        end
      endcase
    end else if (!queue_in_range) begin
      result_error = 1'b1;
    end else begin
      case (queue_register)
        QUEUE_BASE_LOW: begin
          result_rdata                = {ctx_rd_data.base[31:4], 4'd0};
          port_request_data.base      = {ctx_rd_data.base[63:32], req_wdata[31:4]};
          port_request_mask[MASK_BASE] = 1'b1;
          port_request                = req_write && queue_stopped;
          result_error                = req_write && !queue_stopped;
        end
        QUEUE_BASE_HIGH: begin
          result_rdata                = ctx_rd_data.base[63:32];
          port_request_data.base      = {req_wdata, ctx_rd_data.base[31:4]};
          port_request_mask[MASK_BASE] = 1'b1;
          port_request                = req_write && queue_stopped;
          result_error                = req_write && !queue_stopped;
        end
        QUEUE_SIZE: begin
          result_rdata                = {16'd0, ctx_rd_data.size};
          port_request_data.size      = req_wdata[15:0];
          port_request_mask[MASK_SIZE] = 1'b1;
          port_request                = req_write && queue_stopped && size_legal;
          result_error                = req_write && !(queue_stopped && size_legal);
        end
        QUEUE_CONTROL: begin
          // Starting a draining queue is refused, and writing the present enable changes nothing
          result_rdata                   = {29'd0, queue_guest_error, queue_stopped, queue_enabled};
          port_request_data.enable       = req_wdata[0];
          port_request_mask[MASK_ENABLE] = 1'b1;
          port_request                   = req_write && req_wdata[0] != queue_enabled
                                        && (queue_stopped || !req_wdata[0]);
          result_error                   = req_write && req_wdata[0] && !queue_enabled && !queue_stopped;
        end
      endcase
    end

    if (req_write) begin
      result_rdata = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_error <= result_error;
      ack_rdata <= result_rdata;
    end
  end

  // ===========================================================================
  // Global registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_arcache <= 4'h3;
      cfg_arprot  <= 3'h2;
      cfg_awcache <= 4'h3;
      cfg_awprot  <= 3'h2;
    end else if (access && write_axi_attr) begin
      cfg_arcache <= req_wdata[3:0];
      cfg_arprot  <= req_wdata[6:4];
      cfg_awcache <= req_wdata[11:8];
      cfg_awprot  <= req_wdata[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_batch_count   <= 8'd8;
      cfg_batch_timeout <= 16'h0100;
    end else if (access && write_batch) begin
      cfg_batch_count   <= req_wdata[7:0];
      cfg_batch_timeout <= req_wdata[31:16];
    end
  end

  // Error status. A new error wins over a clearing write in the same cycle.
  logic [3:0] error_set;
  logic [3:0] error_clear;

  assign error_set[ERROR_DOORBELL]  = error_doorbell;
  assign error_set[ERROR_AXI_READ]  = error_axi_read;
  assign error_set[ERROR_AXI_WRITE] = error_axi_write;
  assign error_set[ERROR_GUEST]     = error_prefetch_valid || error_sched_valid;
  assign error_clear                = (access && write_error) ? req_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_set;
    end
  end

  // ===========================================================================
  // Port A writes
  // ===========================================================================

  // Guest errors clear the enable of their queue when no access holds the port. The enable stays
  // pending until the write lands, so a queue may be written twice, which is harmless.
  logic [QUEUES-1:0]     guest_pending;
  logic                  guest_write;
  logic [QUEUE_BITS-1:0] guest_queue;

  assign guest_pending = guest_error & queue_enable;
  assign guest_write   = |guest_pending && !start && !access;

  always_comb begin
    guest_queue = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (guest_pending[q]) begin
        guest_queue = QUEUE_BITS'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctx_wr_en <= 1'b0;
    end else begin
      ctx_wr_en <= (access && port_request) || guest_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access && port_request) begin
      ctx_wr_queue <= ctx_rd_queue;
      ctx_wr_mask  <= port_request_mask;
      ctx_wr_data  <= port_request_data;
    end else if (guest_write) begin
      ctx_wr_queue        <= guest_queue;
      ctx_wr_mask         <= 3'(1 << MASK_ENABLE);
      ctx_wr_data         <= '0;
    end
  end

  // ===========================================================================
  // Queue states
  // ===========================================================================

  logic [QUEUES-1:0] draining;
  logic [QUEUES-1:0] idle_now;
  logic [QUEUES-1:0] idle_before;
  logic [QUEUES-1:0] stop_now;
  logic [QUEUES-1:0] started;
  logic [QUEUES-1:0] guest_set;

  assign draining = ~queue_enable & ~stopped;

  // The busy vectors come from other units, so they are registered and must be low twice in a row.
  // Both samples are cleared while a queue is not draining, so no stale sample survives an enable.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_now    <= '0;
      idle_before <= '0;
    end else begin
      idle_now    <= draining & ~(busy_prefetch | busy_sched | busy_used);
      idle_before <= draining & idle_now;
    end
  end

  assign stop_now = draining & idle_now & idle_before;

  // A queue leaves the stopped state when the write of its enable lands in the context file
  always_comb begin
    started   = '0;
    guest_set = '0;
    if (ctx_wr_en && ctx_wr_mask[MASK_ENABLE] && ctx_wr_data.enable) begin
      started[ctx_wr_queue] = 1'b1;
    end
    if (error_prefetch_valid) begin
      guest_set[error_prefetch_queue] = 1'b1;
    end
    if (error_sched_valid) begin
      guest_set[error_sched_queue] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stopped     <= '1;
      guest_error <= '0;
      queue_stop  <= '0;
    end else begin
      stopped     <= (stopped & ~started) | stop_now;
      guest_error <= (guest_error & ~started) | guest_set;
      queue_stop  <= stop_now;
    end
  end

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  assign clock_enable = req
                     || access
                     || ack
                     || ctx_wr_en
                     || (|guest_pending)
                     || (|draining)
                     || (|queue_stop)
                     || error_doorbell
                     || error_axi_read
                     || error_axi_write
                     || error_prefetch_valid
                     || error_sched_valid;

endmodule
