// =============================================================================
// txg_cfg_regs_guest_first.sv    A guest error meets an access to CONTROL
// =============================================================================

module txg_cfg_regs_guest_first
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  req,
  input  logic                  req_write,
  input  logic [HADDR_BITS-1:2] req_addr,
  input  logic [31:0]           req_wdata,
  input  queue_config_t         ctx_rd_data,
  input  logic [QUEUES-1:0]     queue_enable,
  input  logic [QUEUES-1:0]     busy_prefetch,
  input  logic [QUEUES-1:0]     busy_sched,
  input  logic [QUEUES-1:0]     busy_used,
  input  logic                  error_doorbell,
  input  logic                  error_axi_read,
  input  logic                  error_axi_write,
  input  logic                  error_prefetch_valid,
  input  logic [QUEUE_BITS-1:0] error_prefetch_queue,
  input  logic                  error_sched_valid,
  input  logic [QUEUE_BITS-1:0] error_sched_queue
);

  logic                  ack;
  logic                  ack_error;
  logic [31:0]           ack_rdata;
  logic                  ctx_wr_en;
  logic [QUEUE_BITS-1:0] ctx_wr_queue;
  logic [2:0]            ctx_wr_mask;
  queue_config_t         ctx_wr_data;
  logic [QUEUE_BITS-1:0] ctx_rd_queue;
  logic [QUEUES-1:0]     queue_stop;
  logic [3:0]            cfg_arcache;
  logic [2:0]            cfg_arprot;
  logic [3:0]            cfg_awcache;
  logic [2:0]            cfg_awprot;
  logic [7:0]            cfg_batch_count;
  logic [15:0]           cfg_batch_timeout;
  logic                  clock_enable;

  txg_cfg_regs u_cfg_regs (.*);

  // A read of CONTROL answers from the row read in the clock before its acknowledge. A guest error
  // that reaches the registers in that clock must already show in the answer.
  logic started      = 1'b0;
  logic meets_before = 1'b0;

  always @(posedge clk) begin
    if (!started) begin
      assume (core_reset);
    end
    started <= 1'b1;
    meets_before <= !core_reset && req && !req_write && req_addr[10] && req_addr[3:2] == 2'd3
                 && {1'b0, req_addr[9:4]} < 7'(QUEUES) && error_prefetch_valid
                 && error_prefetch_queue == ctx_rd_queue && ctx_rd_queue == QUEUE_BITS'(req_addr[9:4]);
    if (started && !core_reset && ack && meets_before) begin
      assert (ack_rdata[2] && !ack_rdata[0]);
    end
  end

endmodule
