// =============================================================================
// txg_intake_error_queue.sv    Guest error names the queue of its entry
// =============================================================================

module txg_intake_error_queue
  import txg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic [QUEUES-1:0]                    queue_enable,
  input  logic [QUEUES*WINDOW_COUNT_BITS-1:0]  window_count,
  input  logic [QUEUES-1:0]                    window_complete,
  input  logic                                 window_pop_ready,
  input  logic                                 window_pop_ends,
  input  logic                                 window_pop_data_valid,
  input  window_entry_t                        window_pop_data,
  input  logic                                 record_space,
  input  logic                                 tag_release,
  input  logic                                 slot_release_valid,
  input  logic [8:0]                           slot_release_count,
  input  logic                                 pay_ar_ready
);

  logic                  window_pop_valid;
  logic [QUEUE_BITS-1:0] window_pop_queue;
  logic                  open_valid;
  logic [QUEUE_BITS-1:0] open_queue;
  logic                  close_valid;
  logic [15:0]           close_id;
  logic [15:0]           close_ring_entries;
  logic                  close_error;
  logic                  end_valid;
  logic [TAG_BITS:0]     end_tag;
  logic                  alloc_valid;
  logic [TAG_BITS-1:0]   alloc_tag;
  piece_t                alloc_piece;
  logic [6:0]            alloc_beats;
  logic                  tags_held;
  logic [TAG_BITS:0]     tag_written;
  logic                  pay_ar_valid;
  logic [TAG_BITS-1:0]   pay_ar_tag;
  logic [63:0]           pay_ar_addr;
  logic [7:0]            pay_ar_len;
  logic                  sched_open_valid;
  logic [QUEUE_BITS-1:0] sched_open_queue;
  logic                  error_guest_valid;
  logic [QUEUE_BITS-1:0] error_guest_queue;
  logic                  active;

  txg_frag_sched_intake u_intake (.*);

  logic started = 1'b0;

  always @(posedge clk) begin
    if (!started) begin
      assume (core_reset);
    end
    started <= 1'b1;
  end

endmodule

// -----------------------------------------------------------------------------
// Entry order model
// -----------------------------------------------------------------------------

// Bound into the intake, because which entry is taken is seen only inside it. The model keeps the
// queue of every popped entry in pop order, and the error pulse must name the queue of the entry
// taken in the clock before it.
module txg_intake_error_queue_model
  import txg_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  window_pop_valid,
  input  logic                  window_pop_ready,
  input  logic [QUEUE_BITS-1:0] window_pop_queue,
  input  logic                  window_pop_data_valid,
  input  logic                  entry_take,
  input  logic                  error_guest_valid,
  input  logic [QUEUE_BITS-1:0] error_guest_queue
);

  logic                  started      = 1'b0;
  logic                  pop_before   = 1'b0;
  logic [QUEUE_BITS-1:0] queue_before = '0;
  logic [QUEUE_BITS-1:0] popped [4];
  logic [1:0]            head         = '0;
  logic [1:0]            tail         = '0;
  logic [QUEUE_BITS-1:0] taken_queue  = '0;

  // The window answers a pop in the next clock, and only a pop
  always_comb begin
    assume (window_pop_data_valid == pop_before);
  end

  always @(posedge clk) begin
    started <= 1'b1;
    if (core_reset) begin
      pop_before <= 1'b0;
      head       <= '0;
      tail       <= '0;
    end else begin
      pop_before   <= window_pop_valid && window_pop_ready;
      queue_before <= window_pop_queue;
      if (window_pop_data_valid) begin
        popped[tail] <= queue_before;
        tail <= tail + 2'd1;
      end
      if (entry_take) begin
        taken_queue <= popped[head];
        head <= head + 2'd1;
      end
    end
    if (started && !core_reset && error_guest_valid) begin
      assert (error_guest_queue == taken_queue);
    end
  end

endmodule

bind txg_frag_sched_intake txg_intake_error_queue_model u_error_queue_model (.*);
