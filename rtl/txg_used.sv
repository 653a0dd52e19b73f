// =============================================================================
// txg_used.sv    Used element batching and AXI4 write master
// =============================================================================

module txg_used
  import txg_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       core_ports_on,
  input  logic [3:0]                 cfg_awcache,
  input  logic [2:0]                 cfg_awprot,
  input  logic [7:0]                 cfg_batch_count,
  input  logic [15:0]                cfg_batch_timeout,
  input  logic [QUEUES-1:0]          queue_idle,

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  input  logic                       done_valid,
  output logic                       done_ready,
  input  completion_t                done,

  // ---------------------------------------------------------------------------
  // Context file, port C
  // ---------------------------------------------------------------------------

  output logic                       ctx_wr_en,
  output logic [QUEUE_BITS-1:0]      ctx_wr_queue,
  output logic [USED_STATE_BITS-1:0] ctx_wr_data,
  output logic [QUEUE_BITS-1:0]      ctx_rd_queue,
  input  queue_config_t              ctx_rd_config,
  input  logic [USED_STATE_BITS-1:0] ctx_rd_data,

  // ---------------------------------------------------------------------------
  // AXI4 write master
  // ---------------------------------------------------------------------------

  output logic                       m_axi_wr_awvalid,
  input  logic                       m_axi_wr_awready,
  output logic [63:0]                m_axi_wr_awaddr,
  output logic [3:0]                 m_axi_wr_awcache,
  output logic [2:0]                 m_axi_wr_awprot,
  output logic                       m_axi_wr_wvalid,
  input  logic                       m_axi_wr_wready,
  output logic [127:0]               m_axi_wr_wdata,
  input  logic                       m_axi_wr_bvalid,
  output logic                       m_axi_wr_bready,
  input  logic [1:0]                 m_axi_wr_bresp,

  output logic [QUEUES-1:0]          busy,
  output logic                       error_axi_write,
  output logic                       clock_enable
);

  localparam int WRITES      = 16;
  localparam int WRITE_BITS  = 4;
  localparam int TIME_BITS   = 17;

  // Row of a queue in the context file. Without an open batch, end_position equals position and
  // count is zero. A batch spans at most a whole ring, so it crosses the ring end at most once.
  typedef struct packed {
    logic [14:0]          position;
    logic                 wrap;
    logic [14:0]          end_position;
    logic                 end_wrap;
    logic [7:0]           count;
    logic [15:0]          last_id;
    logic [TIME_BITS-1:0] deadline;
  } used_row_t;

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Zero counts and time-outs act as one
  logic [7:0]  count_less_one;
  logic [15:0] timeout;

  always_ff @(posedge clk) begin
    count_less_one <= (cfg_batch_count == 8'd0) ? 8'd0 : cfg_batch_count - 8'd1;
    timeout        <= (cfg_batch_timeout == 16'd0) ? 16'd1 : cfg_batch_timeout;
  end

  // Time advances in every clock that the unit sees, and the clock runs while a batch is open
  logic [TIME_BITS-1:0] now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // ===========================================================================
  // Open batches and the check pick
  // ===========================================================================

  logic [QUEUES-1:0]     open;
  logic [QUEUES-1:0]     check_vector;
  logic [QUEUES-1:0]     check_above;
  logic                  check_found;
  logic [QUEUE_BITS-1:0] check_pick;
  logic [QUEUE_BITS-1:0] check_pointer;
  logic                  check_valid;
  logic [QUEUE_BITS-1:0] check_queue;

  // An open batch is checked for its end in turn, and one whose queue is idle before any other.
  // The disable and the time-out are only seen in the row, so every open batch is visited.
  assign check_vector = (|(open & queue_idle)) ? (open & queue_idle) : open;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      check_above[q] = check_vector[q] && QUEUE_BITS'(q) >= check_pointer;
    end
  end

  always_comb begin
    check_found = 1'b0;
    check_pick  = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (check_vector[q]) begin
        check_found = 1'b1;
        check_pick  = QUEUE_BITS'(q);
      end
    end
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (check_above[q]) begin
        check_pick = QUEUE_BITS'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= check_found;
    end
  end

  always_ff @(posedge clk) begin
    check_queue <= check_pick;
  end

  // ===========================================================================
  // Row operations
  // ===========================================================================

  // An operation is a completion or a check. It takes three stages: issue with the row address,
  // row read, then update and write back. A new one issues every second cycle at most, so the
  // row read of the next one can only miss the write of the one before, which is forwarded.
  logic                   write_room;
  logic                   issue_ok;
  logic                   prefer_check;
  logic                   issue_done;
  logic                   issue_check;

  logic                   read_valid;
  logic                   read_complete;
  logic [15:0]            read_id;
  logic [15:0]            read_entries;
  logic                   read_error;

  logic                   update_valid;
  logic                   update_complete;
  logic [QUEUE_BITS-1:0]  update_queue;
  logic [15:0]            update_id;
  logic [15:0]            update_entries;
  logic                   update_error;
  logic                   update_open;
  logic                   update_idle;
  used_row_t              update_row;
  queue_config_t          update_config;
  logic                   update_fire;
  logic                   update_end;

  assign issue_ok    = !read_valid && (!update_valid || write_room);
  assign done_ready  = issue_ok && !(check_valid && prefer_check);
  assign issue_done  = done_valid && done_ready;
  assign issue_check = issue_ok && check_valid && (!done_valid || prefer_check);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefer_check <= 1'b0;
    end else if (issue_done) begin
      prefer_check <= 1'b1;
    end else if (issue_check) begin
      prefer_check <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      check_pointer <= '0;
    end else if (issue_check) begin
      check_pointer <= check_queue + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_done || issue_check;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_done) begin
      read_complete <= 1'b1;
      ctx_rd_queue  <= done.queue;
      read_id       <= done.id;
      read_entries  <= done.ring_entries;
      read_error    <= done.error;
    end else if (issue_check) begin
      read_complete <= 1'b0;
      ctx_rd_queue  <= check_queue;
      read_id       <= '0;
      read_entries  <= '0;
      read_error    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Row read
  // ---------------------------------------------------------------------------

  used_row_t read_row;

  assign read_row = (ctx_wr_en && ctx_wr_queue == ctx_rd_queue) ? used_row_t'(ctx_wr_data)
                                                                : used_row_t'(ctx_rd_data);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_valid <= 1'b0;
    end else if (read_valid) begin
      update_valid <= 1'b1;
    end else if (update_fire) begin
      update_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_complete <= read_complete;
      update_queue    <= ctx_rd_queue;
      update_id       <= read_id;
      update_entries  <= read_entries;
      update_error    <= read_error;
      update_open     <= open[ctx_rd_queue];
      update_idle     <= queue_idle[ctx_rd_queue];
      update_row      <= read_row;
      update_config   <= ctx_rd_config;
    end
  end

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  logic [14:0]          end_sum;
  logic [15:0]          end_over;
  logic                 end_crosses;
  logic [14:0]          end_next;
  logic                 count_reached;
  logic [TIME_BITS-1:0] age;
  logic                 timed_out;
  logic [15:0]          batch_id;
  logic [TIME_BITS-1:0] batch_deadline;
  used_row_t            row_next;

  // Ring end of the batch
  // The crossing is the sign of one three-operand sum, so that a single carry chain decides it. The
  // sum stays within 16 bits because a packet never holds more ring entries than the ring.
  assign end_sum     = update_row.end_position + update_entries[14:0];
  assign end_over    = {1'b0, update_row.end_position} + update_entries - update_config.size;
  assign end_crosses = !end_over[15];
  assign end_next    = end_crosses ? end_over[14:0] : end_sum;

  assign count_reached = update_complete ? update_row.count >= count_less_one
                                         : update_row.count > count_less_one;

  assign age       = now - update_row.deadline;
  assign timed_out = update_open && !age[TIME_BITS-1];

  // A packet with its error flag closes its batch at once, so that the drain after a guest error
  // does not wait for the next check of the queue
  assign update_end = (update_complete || update_open)
                   && (count_reached || timed_out || !update_config.enable || update_idle || update_error);

  assign batch_id       = update_complete ? update_id : update_row.last_id;
  assign batch_deadline = update_open ? update_row.deadline : now + TIME_BITS'(timeout);

  always_comb begin
    row_next              = update_row;
    row_next.end_position = end_next;
    row_next.end_wrap     = update_row.end_wrap ^ end_crosses;
    row_next.count        = update_row.count + 8'd1;
    row_next.last_id      = batch_id;
    row_next.deadline     = batch_deadline;
    if (update_end) begin
      row_next.position = end_next;
      row_next.wrap     = update_row.wrap ^ update_row.end_wrap ^ end_crosses;
      row_next.end_wrap = 1'b0;
      row_next.count    = 8'd0;
    end
  end

  assign update_fire = update_valid && (!update_end || write_room);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctx_wr_en <= 1'b0;
    end else begin
      ctx_wr_en <= update_fire && (update_end || update_complete);
    end
  end

  always_ff @(posedge clk) begin
    if (update_fire) begin
      ctx_wr_queue <= update_queue;
      ctx_wr_data  <= row_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        open[q] <= 1'b0;
      end else if (update_fire && update_queue == QUEUE_BITS'(q)) begin
        open[q] <= (update_complete || update_open) && !update_end;
      end
    end
  end

  // ===========================================================================
  // Used element writes
  // ===========================================================================

  logic                  address_valid;
  logic                  data_valid;
  logic [59:0]           element_address;
  logic                  element_wrap;
  logic [15:0]           element_id;
  logic                  launch;
  logic                  response_valid;
  logic                  response_error;

  logic [QUEUE_BITS-1:0] write_queue [WRITES];
  logic [WRITES-1:0]     write_held;
  logic [WRITE_BITS-1:0] write_head;
  logic [WRITE_BITS-1:0] write_tail;
  logic [QUEUES-1:0]     write_pending;

  assign write_room = !address_valid && !data_valid && !write_held[write_tail];
  assign launch     = update_fire && update_end;

  // ---------------------------------------------------------------------------
  // AW and W registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
    end else begin
      address_valid <= launch || (address_valid && !(m_axi_wr_awvalid && m_axi_wr_awready));
      data_valid    <= launch || (data_valid && !(m_axi_wr_wvalid && m_axi_wr_wready));
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      element_address  <= update_config.base + 60'(update_row.position);
      element_wrap     <= update_row.wrap;
      element_id       <= batch_id;
      m_axi_wr_awcache <= cfg_awcache;
      m_axi_wr_awprot  <= cfg_awprot;
    end
  end

  assign m_axi_wr_awvalid = address_valid && core_ports_on;
  assign m_axi_wr_awaddr  = {element_address, 4'd0};
  assign m_axi_wr_wvalid  = data_valid && core_ports_on;
  assign m_axi_wr_wdata   = {element_wrap, 7'd0, element_wrap, 7'd0, element_id, 96'd0};
  assign m_axi_wr_bready  = core_ports_on;

  // ---------------------------------------------------------------------------
  // Outstanding writes
  // ---------------------------------------------------------------------------

  // Responses come back in order, so the queues of the writes form a FIFO. A queue stays pending
  // until the response of its youngest write, which no other held entry matches.
  logic [QUEUE_BITS-1:0] head_queue;
  logic                  head_repeated;
  logic                  release_valid;
  logic [QUEUE_BITS-1:0] release_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= m_axi_wr_bvalid && m_axi_wr_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_error <= m_axi_wr_bresp != 2'b00;
  end

  assign error_axi_write = response_valid && response_error;

  assign head_queue = write_queue[write_head];

  always_comb begin
    head_repeated = 1'b0;
    for (int i = 0; i < WRITES; i++) begin
      if (write_held[i] && WRITE_BITS'(i) != write_head && write_queue[i] == head_queue) begin
        head_repeated = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_held <= '0;
      write_head <= '0;
      write_tail <= '0;
    end else begin
      if (launch) begin
        write_held[write_tail] <= 1'b1;
        write_tail             <= write_tail + 1'b1;
      end
      if (response_valid) begin
        write_held[write_head] <= 1'b0;
        write_head             <= write_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      write_queue[write_tail] <= update_queue;
    end
  end

  // The release of a queue is decided in one cycle and applied in the next, to keep the FIFO search
  // apart from the decode. A write of the same queue launched meanwhile cancels it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= response_valid && !head_repeated && !(launch && update_queue == head_queue);
    end
  end

  always_ff @(posedge clk) begin
    release_queue <= head_queue;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        write_pending[q] <= 1'b0;
      end else if (launch && update_queue == QUEUE_BITS'(q)) begin
        write_pending[q] <= 1'b1;
      end else if (release_valid && release_queue == QUEUE_BITS'(q)) begin
        write_pending[q] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Busy and clock gate
  // ===========================================================================

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      busy[q] = open[q]
             || write_pending[q]
             || (done_valid && done.queue == QUEUE_BITS'(q))
             || (read_valid && ctx_rd_queue == QUEUE_BITS'(q))
             || (update_valid && update_queue == QUEUE_BITS'(q));
    end
  end

  assign clock_enable = done_valid
                     || read_valid
                     || update_valid
                     || (|open)
                     || address_valid
                     || data_valid
                     || (|write_held)
                     || response_valid
                     || release_valid;

endmodule
