// =============================================================================
// txg_frag_sched.sv    Fragment scheduler
// =============================================================================

module txg_frag_sched
  import txg_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,

  // Window store
  input  logic [QUEUES-1:0]                  queue_enable,
  input  logic [QUEUES*WINDOW_COUNT_BITS-1:0] window_count,
  input  logic [QUEUES-1:0]                  window_complete,
  input  logic                               window_wake,
  output logic                               window_pop_valid,
  output logic [QUEUE_BITS-1:0]              window_pop_queue,
  input  logic                               window_pop_ready,
  input  logic                               window_pop_ends,
  input  logic                               window_pop_data_valid,
  input  window_entry_t                      window_pop_data,

  // Payload reads
  output logic                               pay_ar_valid,
  input  logic                               pay_ar_ready,
  output logic [TAG_BITS-1:0]                pay_ar_tag,
  output logic [63:0]                        pay_ar_addr,
  output logic [7:0]                         pay_ar_len,

  // Payload buffer
  input  logic                               landed_valid,
  input  logic [TAG_BITS-1:0]                landed_tag,
  input  logic [1:0]                         landed_beats,
  input  logic                               landed_error,
  output logic [PAYLOAD_TAGS*PIECE_BITS-1:0] tag_piece,
  output logic                               read_valid,
  input  logic                               read_ready,
  output read_command_t                      read_command,
  input  logic                               fifo_credit,

  // Used writer
  output logic                               done_valid,
  input  logic                               done_ready,
  output completion_t                        done,

  // Queue state
  output logic                               sched_open_valid,
  output logic [QUEUE_BITS-1:0]              sched_open_queue,
  output logic                               sched_records_full,
  output logic [QUEUES-1:0]                  busy,
  output logic                               error_guest_valid,
  output logic [QUEUE_BITS-1:0]              error_guest_queue,

  output logic                               clock_enable
);

  function automatic logic [TAG_BITS:0] tag_after(input logic [TAG_BITS:0] pointer);
    if (pointer[TAG_BITS-1:0] == TAG_BITS'(PAYLOAD_TAGS - 1)) begin
      tag_after = {!pointer[TAG_BITS], {TAG_BITS{1'b0}}};
    end else begin
      tag_after = {pointer[TAG_BITS], pointer[TAG_BITS-1:0] + 1'b1};
    end
  endfunction

  // ===========================================================================
  // Connections
  // ===========================================================================

  // Records
  logic                  record_space;
  logic                  open_valid;
  logic [QUEUE_BITS-1:0] open_queue;
  logic                  close_valid;
  logic [15:0]           close_id;
  logic [15:0]           close_ring_entries;
  logic                  close_error;
  logic                  end_valid;
  logic [TAG_BITS:0]     end_tag;

  // Tags and slots
  logic                  alloc_valid;
  logic [TAG_BITS-1:0]   alloc_tag;
  piece_t                alloc_piece;
  logic [6:0]            alloc_beats;
  logic                  tags_held;
  logic [TAG_BITS:0]     tag_written;
  logic                  tag_release;
  logic                  slot_release_valid;
  logic [8:0]            slot_release_count;

  // Read-out
  logic [TAG_BITS-1:0]   load_tag;
  piece_t                load_piece;
  logic [6:0]            load_remaining;
  logic                  load_error;
  logic                  readout_exists;
  logic                  readout_closed;
  logic [TAG_BITS:0]     readout_end;
  logic [QUEUE_BITS-1:0] readout_queue;
  logic                  readout_error;
  logic                  readout_pass;
  logic [TAG_BITS:0]     readout_tag;

  // Completion
  logic [TAG_BITS:0]     check_pointer;
  logic                  check_full;
  logic                  check_error;
  logic                  complete_exists;
  logic                  complete_closed;
  logic [TAG_BITS:0]     complete_end;
  completion_t           complete_record;
  logic                  complete_pass;

  // Activity
  logic                  intake_active;
  logic                  readout_active;
  logic                  complete_active;
  logic                  packets_active;

  // ===========================================================================
  // Units
  // ===========================================================================

  txg_frag_sched_intake u_intake (
    .clk                  (clk),
    .core_reset           (core_reset),
    .queue_enable         (queue_enable),
    .window_count         (window_count),
    .window_complete      (window_complete),
    .window_pop_valid     (window_pop_valid),
    .window_pop_queue     (window_pop_queue),
    .window_pop_ready     (window_pop_ready),
    .window_pop_ends      (window_pop_ends),
    .window_pop_data_valid(window_pop_data_valid),
    .window_pop_data      (window_pop_data),
    .record_space         (record_space),
    .open_valid           (open_valid),
    .open_queue           (open_queue),
    .close_valid          (close_valid),
    .close_id             (close_id),
    .close_ring_entries   (close_ring_entries),
    .close_error          (close_error),
    .end_valid            (end_valid),
    .end_tag              (end_tag),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_piece          (alloc_piece),
    .alloc_beats          (alloc_beats),
    .tags_held            (tags_held),
    .tag_written          (tag_written),
    .tag_release          (tag_release),
    .slot_release_valid   (slot_release_valid),
    .slot_release_count   (slot_release_count),
    .pay_ar_valid         (pay_ar_valid),
    .pay_ar_ready         (pay_ar_ready),
    .pay_ar_tag           (pay_ar_tag),
    .pay_ar_addr          (pay_ar_addr),
    .pay_ar_len           (pay_ar_len),
    .sched_open_valid     (sched_open_valid),
    .sched_open_queue     (sched_open_queue),
    .error_guest_valid    (error_guest_valid),
    .error_guest_queue    (error_guest_queue),
    .active               (intake_active)
  );

  txg_frag_sched_tags u_tags (
    .clk                  (clk),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_piece          (alloc_piece),
    .alloc_beats          (alloc_beats),
    .landed_valid         (landed_valid),
    .landed_tag           (landed_tag),
    .landed_beats         (landed_beats),
    .landed_error         (landed_error),
    .tag_piece            (tag_piece),
    .load_tag             (load_tag),
    .load_piece           (load_piece),
    .load_remaining       (load_remaining),
    .load_error           (load_error),
    .check_tag            (check_pointer[TAG_BITS-1:0]),
    .check_full           (check_full),
    .check_error          (check_error)
  );

  txg_frag_sched_packets u_packets (
    .clk                  (clk),
    .core_reset           (core_reset),
    .open_valid           (open_valid),
    .open_queue           (open_queue),
    .close_valid          (close_valid),
    .close_id             (close_id),
    .close_ring_entries   (close_ring_entries),
    .close_error          (close_error),
    .end_valid            (end_valid),
    .end_tag              (end_tag),
    .sched_open_valid     (sched_open_valid),
    .sched_open_queue     (sched_open_queue),
    .record_space         (record_space),
    .read_valid           (read_valid),
    .read_queue           (read_command.queue),
    .done_valid           (done_valid),
    .done_queue           (done.queue),
    .readout_exists       (readout_exists),
    .readout_closed       (readout_closed),
    .readout_end          (readout_end),
    .readout_queue        (readout_queue),
    .readout_error        (readout_error),
    .readout_pass         (readout_pass),
    .complete_exists      (complete_exists),
    .complete_closed      (complete_closed),
    .complete_end         (complete_end),
    .complete_record      (complete_record),
    .complete_pass        (complete_pass),
    .busy                 (busy),
    .active               (packets_active)
  );

  txg_frag_sched_readout u_readout (
    .clk                  (clk),
    .core_reset           (core_reset),
    .tag_head             (tag_written),
    .load_tag             (load_tag),
    .load_piece           (load_piece),
    .load_remaining       (load_remaining),
    .load_error           (load_error),
    .landed_valid         (landed_valid),
    .landed_tag           (landed_tag),
    .landed_beats         (landed_beats),
    .landed_error         (landed_error),
    .record_exists        (readout_exists),
    .record_closed        (readout_closed),
    .record_end           (readout_end),
    .record_queue         (readout_queue),
    .record_error         (readout_error),
    .record_pass          (readout_pass),
    .done_tag             (readout_tag),
    .slot_release_valid   (slot_release_valid),
    .slot_release_count   (slot_release_count),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_command         (read_command),
    .fifo_credit          (fifo_credit),
    .active               (readout_active)
  );

  txg_frag_sched_complete u_complete (
    .clk                  (clk),
    .core_reset           (core_reset),
    .tag_head             (tag_written),
    .check_pointer        (check_pointer),
    .check_full           (check_full),
    .check_error          (check_error),
    .record_exists        (complete_exists),
    .record_closed        (complete_closed),
    .record_end           (complete_end),
    .record               (complete_record),
    .record_pass          (complete_pass),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done                 (done),
    .active               (complete_active)
  );

  // Every packet record in use, for the prefetcher's read sizes
  assign sched_records_full = !record_space;

  // ===========================================================================
  // Tag release
  // ===========================================================================

  // A tag returns once both the read-out and the completion walker have passed its piece
  logic [TAG_BITS:0] release_tag;

  assign tag_release = release_tag != readout_tag && release_tag != check_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_tag <= '0;
    end else if (tag_release) begin
      release_tag <= tag_after(release_tag);
    end
  end

  // ===========================================================================
  // Clock enable
  // ===========================================================================

  // Records and tags in flight cover every stage between the intake and the read-out
  assign clock_enable = intake_active || packets_active || tags_held || readout_active || complete_active
                     || fifo_credit || window_wake;

endmodule
