// =============================================================================
// txg_ctx_file.sv    Three-ported queue context file
// =============================================================================

module txg_ctx_file
  import txg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  core_reset,
  input  logic [QUEUES-1:0]                     queue_stop,

  // Port A, configuration
  input  logic                                  a_wr_en,
  input  logic [QUEUE_BITS-1:0]                 a_wr_queue,
  input  logic [2:0]                            a_wr_mask,
  input  queue_config_t                         a_wr_data,
  input  logic [QUEUE_BITS-1:0]                 a_rd_queue,
  output queue_config_t                         a_rd_data,

  // Port B, prefetcher
  input  logic                                  b_wr_en,
  input  logic [QUEUE_BITS-1:0]                 b_wr_queue,
  input  logic [PREFETCH_STATE_BITS-1:0]        b_wr_data,
  input  logic [QUEUE_BITS-1:0]                 b_rd_queue,
  output queue_config_t                         b_rd_config,
  output logic [PREFETCH_STATE_BITS-1:0]        b_rd_data,

  // Port C, used writer
  input  logic                                  c_wr_en,
  input  logic [QUEUE_BITS-1:0]                 c_wr_queue,
  input  logic [USED_STATE_BITS-1:0]            c_wr_data,
  input  logic [QUEUE_BITS-1:0]                 c_rd_queue,
  output queue_config_t                         c_rd_config,
  output logic [USED_STATE_BITS-1:0]            c_rd_data,

  output logic [QUEUES-1:0]                     queue_enable,
  output logic [QUEUES*PREFETCH_STATE_BITS-1:0] prefetch_rows,
  output logic                                  clock_enable
);

  // Write mask bits of port A
  localparam int MASK_BASE   = 0;
  localparam int MASK_SIZE   = 1;
  localparam int MASK_ENABLE = 2;

  localparam queue_config_t CONFIG_RESET = '{enable: 1'b0, size: 16'd1, base: '0};

  // The top bit of the prefetcher group is its stop epoch. A stop toggles it instead of clearing
  // it, so that the prefetcher can recognise a response to a read issued before the stop.
  localparam int EPOCH_BIT = PREFETCH_STATE_BITS - 1;

  queue_config_t                  config_value   [QUEUES];
  logic [PREFETCH_STATE_BITS-1:0] prefetch_value [QUEUES];
  logic [USED_STATE_BITS-1:0]     used_value     [QUEUES];

  // ===========================================================================
  // Rows
  // ===========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_row

    logic                           a_hit;
    logic                           b_hit;
    logic                           c_hit;
    logic                           row_clk;
    queue_config_t                  row_config;
    logic [PREFETCH_STATE_BITS-1:0] row_prefetch;
    logic [USED_STATE_BITS-1:0]     row_used;

    assign a_hit = a_wr_en && a_wr_queue == QUEUE_BITS'(q);
    assign b_hit = b_wr_en && b_wr_queue == QUEUE_BITS'(q);
    assign c_hit = c_wr_en && c_wr_queue == QUEUE_BITS'(q);

    txg_clock_gate u_cg_row (
      .clk         (clk),
      .enable      (a_hit || b_hit || c_hit || queue_stop[q] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Configuration group
    always_ff @(posedge row_clk) begin
      if (core_reset) begin
        row_config <= CONFIG_RESET;
      end else if (a_hit) begin
        if (a_wr_mask[MASK_ENABLE]) begin
          row_config.enable <= a_wr_data.enable;
        end
        if (a_wr_mask[MASK_SIZE]) begin
          row_config.size <= a_wr_data.size;
        end
        if (a_wr_mask[MASK_BASE]) begin
          row_config.base <= a_wr_data.base;
        end
      end
    end

    // Prefetcher group, a stop wins over a write
    always_ff @(posedge row_clk) begin
      if (core_reset) begin
        row_prefetch <= PREFETCH_STATE_RESET;
      end else if (queue_stop[q]) begin
        row_prefetch            <= PREFETCH_STATE_RESET;
        row_prefetch[EPOCH_BIT] <= !row_prefetch[EPOCH_BIT];
      end else if (b_hit) begin
        row_prefetch <= b_wr_data;
      end
    end

    // Used writer group, a stop wins over a write
    always_ff @(posedge row_clk) begin
      if (core_reset || queue_stop[q]) begin
        row_used <= USED_STATE_RESET;
      end else if (c_hit) begin
        row_used <= c_wr_data;
      end
    end

    assign config_value[q]   = row_config;
    assign prefetch_value[q] = row_prefetch;
    assign used_value[q]     = row_used;

    assign queue_enable[q]                                         = row_config.enable;
    assign prefetch_rows[q*PREFETCH_STATE_BITS +: PREFETCH_STATE_BITS] = row_prefetch;

  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  assign a_rd_data   = config_value[a_rd_queue];

  assign b_rd_config = config_value[b_rd_queue];
  assign b_rd_data   = prefetch_value[b_rd_queue];

  assign c_rd_config = config_value[c_rd_queue];
  assign c_rd_data   = used_value[c_rd_queue];

  assign clock_enable = a_wr_en || b_wr_en || c_wr_en || (|queue_stop);

endmodule
