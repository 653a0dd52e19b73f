// =============================================================================
// txg_doorbell.sv    Doorbell intake and published ring positions
// =============================================================================

module txg_doorbell
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  store_clk,
  input  logic                  core_reset,
  input  logic                  core_ports_on,

  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [31:0]           db_data,

  output logic [QUEUES*16-1:0]  published,
  output logic [QUEUES-1:0]     wake,
  input  logic                  take_valid,
  input  logic [QUEUE_BITS-1:0] take_queue,
  input  logic [QUEUES-1:0]     queue_stop,

  output logic                  error_doorbell,
  output logic                  clock_enable
);

  // Offset 0 with wrap 1 equals a fresh fetch position, so nothing is published
  localparam logic [15:0] PUBLISHED_RESET = 16'h8000;

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic        held_valid;
  logic [31:0] held_data;

  assign db_ready = core_ports_on;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= db_valid && db_ready;
    end
  end

  // Loaded every cycle, so the late doorbell valid does not steer the data
  always_ff @(posedge clk) begin
    held_data <= db_data;
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic [15:0]           held_queue;
  logic [15:0]           held_position;
  logic                  held_in_range;
  logic                  store_valid;
  logic [QUEUE_BITS-1:0] store_queue;

  assign held_queue    = held_data[15:0];
  assign held_position = held_data[31:16];
  assign held_in_range = held_queue < 16'(QUEUES);
  assign store_valid   = held_valid && held_in_range;
  assign store_queue   = held_queue[QUEUE_BITS-1:0];

  assign error_doorbell = held_valid && !held_in_range;

  // ===========================================================================
  // Published positions and wake bits
  // ===========================================================================

  // A doorbell stored in a cycle wins over a stop and over a take of its queue
  always_ff @(posedge store_clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        published[q*16 +: 16] <= PUBLISHED_RESET;
        wake[q]               <= 1'b0;
      end else if (store_valid && store_queue == QUEUE_BITS'(q)) begin
        published[q*16 +: 16] <= held_position;
        wake[q]               <= 1'b1;
      end else if (queue_stop[q]) begin
        published[q*16 +: 16] <= PUBLISHED_RESET;
        wake[q]               <= 1'b0;
      end else if (take_valid && take_queue == QUEUE_BITS'(q)) begin
        wake[q]               <= 1'b0;
      end
    end
  end

  assign clock_enable = held_valid || take_valid || (|queue_stop);

endmodule
