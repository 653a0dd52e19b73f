// =============================================================================
// txg_intake_open_enabled.sv    Packets open only on enabled queues
// =============================================================================

module txg_intake_open_enabled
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

  // The pick is a clock old when the packet opens, and the open pulse a clock later still, so the
  // enable that the open must have seen is the one of the clock before the pulse
  logic              started       = 1'b0;
  logic [QUEUES-1:0] enable_before = '0;

  always @(posedge clk) begin
    if (!started) begin
      assume (core_reset);
    end
    started <= 1'b1;
    enable_before <= queue_enable;
    if (started && !core_reset && open_valid) begin
      assert (enable_before[open_queue]);
    end
  end

endmodule
