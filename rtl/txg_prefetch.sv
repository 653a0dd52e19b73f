// =============================================================================
// txg_prefetch.sv    Descriptor prefetcher and response pipeline
// =============================================================================

module txg_prefetch
  import txg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,

  input  logic [QUEUES-1:0]                     queue_enable,
  input  logic [QUEUES*16-1:0]                  published,
  input  logic [QUEUES-1:0]                     wake,
  output logic                                  take_valid,
  output logic [QUEUE_BITS-1:0]                 take_queue,

  output logic                                  ctx_wr_en,
  output logic [QUEUE_BITS-1:0]                 ctx_wr_queue,
  output logic [PREFETCH_STATE_BITS-1:0]        ctx_wr_data,
  output logic [QUEUE_BITS-1:0]                 ctx_rd_queue,
  // Its enable bit is unused: queue_enable carries the same
  /* verilator lint_off UNUSEDSIGNAL */
  input  queue_config_t                         ctx_rd_config,
  /* verilator lint_on UNUSEDSIGNAL */
  // The row is read from ctx_rows instead, to split the load of the read select
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PREFETCH_STATE_BITS-1:0]        ctx_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [QUEUES*PREFETCH_STATE_BITS-1:0] ctx_rows,

  input  logic [QUEUES*4-1:0]                   window_count,
  input  logic [QUEUES-1:0]                     window_complete,
  output logic                                  window_wr_valid,
  input  logic                                  window_wr_ready,
  output logic [QUEUE_BITS-1:0]                 window_wr_queue,
  output window_entry_t                         window_wr_data,

  output logic                                  desc_ar_valid,
  input  logic                                  desc_ar_ready,
  output logic [QUEUE_BITS-1:0]                 desc_ar_queue,
  output logic [63:0]                           desc_ar_addr,
  output logic [7:0]                            desc_ar_len,
  input  logic                                  desc_r_valid,
  output logic                                  desc_r_ready,
  input  logic [QUEUE_BITS-1:0]                 desc_r_queue,
  input  logic [511:0]                          desc_r_data,
  input  logic                                  desc_r_last,
  input  logic                                  desc_r_error,

  input  logic                                  sched_open_valid,
  input  logic [QUEUE_BITS-1:0]                 sched_open_queue,

  output logic [QUEUES-1:0]                     queue_idle,
  output logic [QUEUES-1:0]                     busy,
  output logic                                  error_guest_valid,
  output logic [QUEUE_BITS-1:0]                 error_guest_queue,
  output logic                                  clock_enable
);

  // ===========================================================================
  // Records
  // ===========================================================================

  // Prefetcher group of a context row. The epoch must stay the top bit: the context file
  // toggles it on a stop.
  typedef struct packed {
    logic        epoch;
    logic        error;
    logic        chain_open;
    logic        in_table;
    logic [15:0] table_remaining;
    logic [63:4] table_addr;
    logic        wrap;
    logic [14:0] offset;
  } fetch_state_t;

  // One descriptor of a response beat, after the flag check
  typedef struct packed {
    logic        avail;
    logic        next;
    logic        write;
    logic        indirect;
    logic [15:0] id;
    logic [31:0] len;
    logic [63:0] addr;
  } lane_t;

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_READ,
    ISSUE_CALC,
    ISSUE_DECIDE,
    ISSUE_SEND
  } issue_state_t;

  localparam int LANES         = 4;
  localparam int BACKOFF_BITS  = 6;
  localparam logic [3:0] NO_LIMIT = 4'd9;

  // A chain may not be longer than the largest ring, so neither may a table
  localparam logic [31:0] TABLE_LEN_MAX = 32'd16 * 32'd32768;

  // Lowest set bit of a queue vector, by a prefix OR so that the depth grows with the log of the width
  function automatic logic [QUEUE_BITS-1:0] lowest_set(input logic [QUEUES-1:0] vector);
    logic [QUEUES-1:0]     below;
    logic [QUEUES-1:0]     onehot;
    logic [QUEUE_BITS-1:0] index;
    below = vector;
    for (int step = 1; step < QUEUES; step = step * 2) begin
      below = below | (below << step);
    end
    onehot = vector & ~(below << 1);
    index  = '0;
    for (int q = 0; q < QUEUES; q++) begin
      index = index | (onehot[q] ? QUEUE_BITS'(q) : '0);
    end
    return index;
  endfunction

  // ===========================================================================
  // Per-queue views
  // ===========================================================================

  fetch_state_t row                [QUEUES];
  logic [15:0]  published_position [QUEUES];
  logic [3:0]   entries            [QUEUES];

  for (genvar q = 0; q < QUEUES; q++) begin : g_view
    assign row[q]                = fetch_state_t'(ctx_rows[q*PREFETCH_STATE_BITS +: PREFETCH_STATE_BITS]);
    assign published_position[q] = published[q*16 +: 16];
    assign entries[q]            = window_count[q*4 +: 4];
  end

  // ===========================================================================
  // Per-queue state
  // ===========================================================================

  // Read in flight, one per queue
  logic [QUEUES-1:0] in_flight;
  logic [QUEUES-1:0] flight_epoch;
  logic [1:0]        flight_lane   [QUEUES];
  logic [2:0]        flight_final  [QUEUES];
  logic [QUEUES-1:0] flight_second;
  logic [QUEUES-1:0] flight_discard;
  logic [QUEUES-1:0] flight_to_published;
  logic [QUEUES-1:0] flight_to_ring_end;

  // Back-off after an unavailable chain head
  logic [QUEUES-1:0]       held;
  logic [BACKOFF_BITS-1:0] held_stamp [QUEUES];
  logic [BACKOFF_BITS-1:0] backoff_timer;

  // Highest window count at which the queue's next read can fit
  logic [2:0]        count_limit [QUEUES];

  // ===========================================================================
  // Eligibility
  // ===========================================================================

  issue_state_t          issue_state;
  logic [QUEUE_BITS-1:0] issue_queue;

  logic [QUEUES-1:0] at_published;
  logic [QUEUES-1:0] has_work;
  logic [QUEUES-1:0] unfinished;
  logic [QUEUES-1:0] open_here;
  logic [QUEUES-1:0] active;
  logic [QUEUES-1:0] has_room;
  logic [QUEUES-1:0] in_issue;
  logic [QUEUES-1:0] eligible;
  logic [QUEUES-1:0] idle_now;

  for (genvar q = 0; q < QUEUES; q++) begin : g_eligible
    assign at_published[q] = {row[q].wrap, row[q].offset} == published_position[q];
    assign has_work[q]     = row[q].in_table || !at_published[q];
    assign unfinished[q]   = (row[q].chain_open || row[q].in_table) && !row[q].error;
    assign open_here[q]    = sched_open_valid && sched_open_queue == QUEUE_BITS'(q);
    assign active[q]       = queue_enable[q] || (open_here[q] && unfinished[q]);
    assign has_room[q]     = entries[q] <= {1'b0, count_limit[q]} || (!window_complete[q] && entries[q] != 4'(WINDOW_DEPTH));
    assign in_issue[q]     = issue_state != ISSUE_IDLE && issue_queue == QUEUE_BITS'(q);
    assign eligible[q]     = active[q] && has_work[q] && has_room[q] && !in_flight[q] && !held[q] &&
                             !row[q].error && !in_issue[q];

    assign idle_now[q]     = entries[q] == 4'd0 && !in_flight[q] && at_published[q] && !row[q].in_table;
  end

  // Registered for the used writer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_idle <= '1;
    end else begin
      queue_idle <= idle_now;
    end
  end

  // ===========================================================================
  // Arbiter
  // ===========================================================================

  // Woken queues first, then any, each round robin from the queue after the last pick
  logic [QUEUES-1:0]     eligible_q;
  logic [QUEUES-1:0]     woken_q;
  logic [QUEUES-1:0]     above_q;
  logic                  pick;
  logic [QUEUE_BITS-1:0] picked;
  logic [QUEUE_BITS-1:0] next_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      eligible_q <= '0;
      woken_q    <= '0;
    end else begin
      eligible_q <= eligible;
      woken_q    <= eligible & wake;
    end
  end

  always_comb begin
    if (|(woken_q & above_q)) begin
      picked = lowest_set(woken_q & above_q);
    end else if (|woken_q) begin
      picked = lowest_set(woken_q);
    end else if (|(eligible_q & above_q)) begin
      picked = lowest_set(eligible_q & above_q);
    end else begin
      picked = lowest_set(eligible_q);
    end
  end

  assign pick       = issue_state == ISSUE_IDLE && (|eligible_q);
  assign next_start = issue_queue + QUEUE_BITS'(1);

  // The pointer moves in the cycle after the pick, from the registered queue, since the next pick
  // is several cycles away
  always_ff @(posedge clk) begin
    if (core_reset) begin
      above_q <= '1;
    end else if (issue_state == ISSUE_READ) begin
      for (int q = 0; q < QUEUES; q++) begin
        above_q[q] <= QUEUE_BITS'(q) >= next_start;
      end
    end
  end

  // A take also clears the wake bit of a woken queue that cannot be served now, so that a doorbell
  // which publishes nothing does not hold the clock on. Such a queue is woken again by its next
  // doorbell, its response, its room or the end of its back-off.
  logic [QUEUES-1:0] stale_wake_q;
  logic [QUEUES-1:0] take_mask;
  logic              clear_wake;

  for (genvar q = 0; q < QUEUES; q++) begin : g_take_mask
    assign take_mask[q] = take_valid && take_queue == QUEUE_BITS'(q);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stale_wake_q <= '0;
    end else begin
      stale_wake_q <= wake & queue_enable & ~eligible & ~take_mask;
    end
  end

  assign clear_wake = !pick && (|stale_wake_q);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= pick || clear_wake;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      take_queue <= picked;
    end else if (clear_wake) begin
      take_queue <= lowest_set(stale_wake_q);
    end
  end

  // ===========================================================================
  // Issue path
  // ===========================================================================

  logic                  r1_valid;
  logic [QUEUE_BITS-1:0] r1_queue;

  logic          issue_epoch;
  logic          issue_in_table;
  logic [63:4]   issue_table_addr;
  logic [15:0]   issue_remaining;
  logic          issue_wrap;
  logic [14:0]   issue_offset;
  logic [63:4]   issue_base;
  logic [15:0]   issue_size;
  logic [15:0]   issue_published;

  logic          calc_carry;
  logic [63:20]  calc_addr_high;
  logic [19:4]   calc_addr_low;
  logic [1:0]    calc_lane;
  logic [3:0]    calc_beat_room;
  logic [3:0]    calc_to_end;
  logic [3:0]    calc_to_published;
  logic [3:0]    calc_remaining;
  logic          calc_table;
  logic [3:0]    calc_entries;
  logic          calc_partial;
  logic          calc_still;

  logic [3:0]    decide_count;
  logic          decide_still;
  logic          decide_fits;

  // The issue path owns the context read for its one read cycle, and the response pipeline waits.
  // The configuration comes through port B and the row from the flat rows, each with a select
  // register of its own, because a read of both behind one select does not fit the cycle.
  logic [QUEUE_BITS-1:0] row_select;
  logic [QUEUE_BITS-1:0] select_next;

  always_comb begin
    if (pick) begin
      select_next = picked;
    end else if (desc_r_valid && desc_r_ready) begin
      select_next = desc_r_queue;
    end else if (issue_state == ISSUE_READ) begin
      select_next = r1_queue;
    end else begin
      select_next = row_select;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctx_rd_queue <= '0;
      row_select   <= '0;
    end else begin
      ctx_rd_queue <= select_next;
      row_select   <= select_next;
    end
  end

  // Address and limits of the next read
  logic [20:4] ring_low;
  logic [19:4] next_low;
  logic        page_end;
  logic [15:0] to_end;
  logic [14:0] to_published;
  logic        published_ahead;

  // The ring address is added in two steps: the low 16 bits here and the carry into the rest when
  // the request is registered
  assign ring_low        = {1'b0, issue_base[19:4]} + 17'(issue_offset);
  assign next_low        = issue_in_table ? issue_table_addr[19:4] : ring_low[19:4];
  assign page_end        = &next_low[11:6];
  assign to_end          = issue_size - {1'b0, issue_offset};
  assign to_published    = issue_published[14:0] - issue_offset;
  assign published_ahead = issue_published[15] == issue_wrap && issue_published[14:0] > issue_offset;

  // A read stays within two beats and one 4 KB page, and within the published range and the ring
  logic [3:0] ring_count;

  assign ring_count   = calc_to_end < calc_to_published ? calc_to_end : calc_to_published;
  // A window that holds no whole packet takes what fits, since the scheduler waits for the rest of
  // the chain; otherwise a read waits until all of it fits, so that a busy queue brings a full read
  // per round trip.
  logic [3:0] read_count;
  logic [3:0] window_room;

  assign read_count   = calc_table ? (calc_remaining < calc_beat_room ? calc_remaining : calc_beat_room)
                                   : (ring_count < calc_beat_room ? ring_count : calc_beat_room);
  assign window_room  = 4'(WINDOW_DEPTH) - calc_entries;
  assign decide_count = calc_partial && window_room < read_count ? window_room : read_count;
  assign decide_fits  = 5'(calc_entries) + 5'(decide_count) <= 5'(WINDOW_DEPTH) && decide_count != 4'd0;
  assign decide_still = calc_still;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_state <= ISSUE_IDLE;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (pick) begin
            issue_state <= ISSUE_READ;
          end
        end
        ISSUE_READ: begin
          issue_state <= ISSUE_CALC;
        end
        ISSUE_CALC: begin
          issue_state <= ISSUE_DECIDE;
        end
        ISSUE_DECIDE: begin
          if (decide_still && decide_fits) begin
            issue_state <= ISSUE_SEND;
          end else begin
            issue_state <= ISSUE_IDLE;
          end
        end
        ISSUE_SEND: begin
          if (desc_ar_ready) begin
            issue_state <= ISSUE_IDLE;
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      issue_queue <= picked;
    end
  end

  // Context read
  fetch_state_t port_row;

  assign port_row = row[row_select];

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_READ) begin
      issue_epoch      <= port_row.epoch;
      issue_in_table   <= port_row.in_table;
      issue_table_addr <= port_row.table_addr;
      issue_remaining  <= port_row.table_remaining;
      issue_wrap       <= port_row.wrap;
      issue_offset     <= port_row.offset;
      issue_base       <= ctx_rd_config.base;
      issue_size       <= ctx_rd_config.size;
      issue_published  <= published_position[issue_queue];
    end
  end

  // Limits, clipped to NO_LIMIT above eight entries. The window count and the recheck of the queue
  // are taken here too: the count can only fall before the decision, since no read of the queue is
  // in flight, and a queue disabled a cycle later still gets a read that its drain waits for.
  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_CALC) begin
      calc_carry        <= !issue_in_table && ring_low[20];
      calc_addr_high    <= issue_in_table ? issue_table_addr[63:20] : issue_base[63:20];
      calc_addr_low     <= next_low;
      calc_lane         <= next_low[5:4];
      calc_beat_room    <= (page_end ? 4'd4 : 4'd8) - {2'b00, next_low[5:4]};
      calc_to_end       <= to_end > 16'd8 ? NO_LIMIT : to_end[3:0];
      calc_to_published <= !published_ahead || to_published > 15'd8 ? NO_LIMIT : to_published[3:0];
      calc_remaining    <= issue_remaining > 16'd8 ? NO_LIMIT : issue_remaining[3:0];
      calc_table        <= issue_in_table;
      calc_entries      <= entries[issue_queue];
      calc_partial      <= !window_complete[issue_queue];
      calc_still        <= (queue_enable[issue_queue] ||
                            (sched_open_valid && sched_open_queue == issue_queue && unfinished[issue_queue])) &&
                           has_work[issue_queue];
    end
  end

  // Read request
  logic       send_to_published;
  logic       send_to_ring_end;
  logic [2:0] send_final;

  assign desc_ar_valid = issue_state == ISSUE_SEND;
  assign desc_ar_queue = issue_queue;

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_DECIDE) begin
      desc_ar_addr      <= {calc_addr_high + 44'(calc_carry), calc_addr_low, 4'h0};
      desc_ar_len       <= 4'(calc_lane) + decide_count > 4'd4 ? 8'd1 : 8'd0;
      send_final        <= 3'(4'(calc_lane) + decide_count - 4'd1);
      send_to_published <= !calc_table && decide_count == calc_to_published;
      send_to_ring_end  <= !calc_table && decide_count == calc_to_end;
    end
  end

  // ===========================================================================
  // Response pipeline, input register
  // ===========================================================================

  logic                  r1_last;
  logic                  r1_error;
  logic [511:0]          r1_data;
  logic                  r1_advance;

  logic                  r2_valid;
  logic [QUEUE_BITS-1:0] r2_queue;
  logic                  r2_apply;

  logic                  r3_valid;
  logic                  r3_done;
  logic                  r3_row_pending;

  // The flag check holds its beat until the last window write of the beat, and the row is written
  // before that, so a beat never reads a row that an older beat has yet to write.
  assign r2_apply     = r2_valid && !r3_valid;
  assign r1_advance   = r1_valid && !r2_valid && issue_state != ISSUE_READ;
  assign desc_r_ready = !r1_valid || r1_advance;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r1_valid <= 1'b0;
    end else if (desc_r_ready) begin
      r1_valid <= desc_r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_r_valid && desc_r_ready) begin
      r1_queue <= desc_r_queue;
      r1_data  <= desc_r_data;
      r1_last  <= desc_r_last;
      r1_error <= desc_r_error;
    end
  end

  // ===========================================================================
  // Response pipeline, flag check
  // ===========================================================================

  fetch_state_t     check_row;
  logic [2:0]       check_final_index;
  logic [LANES-1:0] check_upto;
  logic [LANES-1:0] check_mask;
  logic             check_stale;
  descriptor_t      check_descriptor [LANES];
  lane_t            check_lane       [LANES];

  assign check_row         = port_row;
  assign check_final_index = flight_final[r1_queue];
  assign check_stale       = !in_flight[r1_queue] || check_row.epoch != flight_epoch[r1_queue];

  // Lanes of this beat that lie inside the read
  assign check_upto = 4'b1111 >> (2'd3 - check_final_index[1:0]);
  assign check_mask = flight_second[r1_queue] ? check_upto :
                      (4'b1111 << flight_lane[r1_queue]) & (check_final_index[2] ? 4'b1111 : check_upto);

  for (genvar i = 0; i < LANES; i++) begin : g_check
    assign check_descriptor[i] = descriptor_t'(r1_data[128*i +: 128]);

    assign check_lane[i].avail    = check_descriptor[i].flags[FLAG_AVAIL] == check_row.wrap &&
                                    check_descriptor[i].flags[FLAG_USED] != check_row.wrap;
    assign check_lane[i].next     = check_descriptor[i].flags[FLAG_NEXT];
    assign check_lane[i].write    = check_descriptor[i].flags[FLAG_WRITE];
    assign check_lane[i].indirect = check_descriptor[i].flags[FLAG_INDIRECT];
    assign check_lane[i].id       = check_descriptor[i].id;
    assign check_lane[i].len      = check_descriptor[i].len;
    assign check_lane[i].addr     = check_descriptor[i].addr;
  end

  logic             r2_last;
  logic             r2_error;
  logic             r2_stale;
  logic             r2_discard;
  logic [LANES-1:0] r2_mask;
  logic [1:0]       r2_first_lane;
  logic             r2_final_here;
  logic [1:0]       r2_final_lane;
  logic             r2_to_published;
  logic             r2_to_ring_end;
  fetch_state_t     r2_row;
  lane_t            r2_lane [LANES];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r2_valid <= 1'b0;
    end else if (r1_advance) begin
      r2_valid <= 1'b1;
    end else if (r3_done) begin
      r2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_advance) begin
      r2_queue        <= r1_queue;
      window_wr_queue <= r1_queue;
      r2_last         <= r1_last;
      r2_error        <= r1_error;
      r2_stale        <= check_stale;
      r2_discard      <= flight_discard[r1_queue];
      r2_mask         <= check_mask;
      r2_first_lane   <= flight_second[r1_queue] ? 2'd0 : flight_lane[r1_queue];
      r2_final_here   <= flight_second[r1_queue] || !check_final_index[2];
      r2_final_lane   <= check_final_index[1:0];
      r2_to_published <= flight_to_published[r1_queue];
      r2_to_ring_end  <= flight_to_ring_end[r1_queue];
      r2_row          <= check_row;
      for (int i = 0; i < LANES; i++) begin
        r2_lane[i] <= check_lane[i];
      end
    end
  end

  // ===========================================================================
  // Response pipeline, position update
  // ===========================================================================

  logic             beat_ignored;
  logic             beat_failed;
  logic [LANES-1:0] chain_before;
  logic [LANES-1:0] is_final;
  logic [LANES-1:0] bad_indirect;
  logic [LANES-1:0] open_at_end;
  logic [LANES-1:0] ends_read;
  logic [LANES-1:0] reached;
  logic [LANES-1:0] take_ring;
  logic [LANES-1:0] take_indirect;
  logic [LANES-1:0] take_table;
  logic [LANES-1:0] write_error;
  logic [LANES-1:0] head_missing;
  logic [LANES-1:0] guest_fault;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] first_lane_mask;
  logic [2:0]       taken_count;
  logic             final_taken;
  logic             wraps;
  logic             backoff;
  logic             guest_error;
  logic             stops;
  entry_kind_t      update_kind [LANES];
  logic [LANES-1:0] update_last;
  logic [LANES-1:0] update_mask;
  fetch_state_t     update_row;

  // A stale response, or the rest of a read that has already ended, is dropped without a trace
  assign beat_ignored = r2_stale || r2_discard;
  assign beat_failed  = !beat_ignored && r2_error;

  for (genvar i = 0; i < LANES; i++) begin : g_update
    logic [1:0] lane_index;
    logic       table_last;

    assign lane_index         = 2'(i);
    assign first_lane_mask[i] = lane_index == r2_first_lane;

    // Chain state ahead of this lane: the row's for the first lane, else the NEXT flag of the lane before
    if (i == 0) begin : g_first
      assign chain_before[i] = r2_row.chain_open;
    end else begin : g_later
      assign chain_before[i] = first_lane_mask[i] ? r2_row.chain_open : r2_lane[i-1].next;
    end

    assign is_final[i]     = r2_final_here && r2_final_lane == lane_index;
    assign bad_indirect[i] = r2_lane[i].next || chain_before[i] || r2_lane[i].len == 32'd0 ||
                             r2_lane[i].len[3:0] != 4'd0 || r2_lane[i].len > TABLE_LEN_MAX ||
                             r2_lane[i].addr[3:0] != 4'd0;
    assign open_at_end[i]  = r2_lane[i].next && is_final[i] && r2_to_published;

    // Ring read: lanes up to and including the first one that ends the read. WRITE is ignored on an
    // indirect descriptor, as virtio requires of the device.
    assign ends_read[i]     = r2_row.in_table ? r2_lane[i].write :
                              !r2_lane[i].avail || r2_lane[i].indirect || r2_lane[i].write || open_at_end[i];
    assign take_ring[i]     = reached[i] && !r2_row.in_table && r2_lane[i].avail && !r2_lane[i].indirect &&
                              !r2_lane[i].write && !open_at_end[i];
    assign take_indirect[i] = reached[i] && !r2_row.in_table && r2_lane[i].avail && r2_lane[i].indirect &&
                              !bad_indirect[i];
    assign head_missing[i]  = reached[i] && !r2_row.in_table && !r2_lane[i].avail && !chain_before[i];

    // Table read: every lane of the read
    assign take_table[i] = reached[i] && r2_row.in_table && !r2_lane[i].write;
    assign table_last    = r2_row.table_remaining == 16'(i) - 16'(r2_first_lane) + 16'd1;

    // A guest error takes the lane's place in the window as an ERROR entry
    assign guest_fault[i] = reached[i] && !taken[i] && !head_missing[i];
    assign write_error[i] = guest_fault[i] || (beat_failed && first_lane_mask[i]);

    assign taken[i]       = take_ring[i] || take_indirect[i] || take_table[i];
    assign update_mask[i] = taken[i] || write_error[i];

    always_comb begin
      if (write_error[i]) begin
        update_kind[i] = ENTRY_ERROR;
        update_last[i] = 1'b1;
      end else if (r2_row.in_table) begin
        update_kind[i] = ENTRY_TABLE;
        update_last[i] = table_last;
      end else if (r2_lane[i].indirect) begin
        update_kind[i] = ENTRY_INDIRECT;
        update_last[i] = 1'b0;
      end else begin
        update_kind[i] = ENTRY_RING;
        update_last[i] = !r2_lane[i].next;
      end
    end
  end

  // Lanes in the read and not behind a lane that ended it
  always_comb begin
    reached = '0;
    stops   = beat_ignored || r2_error;
    for (int i = 0; i < LANES; i++) begin
      reached[i] = r2_mask[i] && !stops;
      stops      = stops || (r2_mask[i] && ends_read[i]);
    end
  end

  assign taken_count = 3'(taken[0]) + 3'(taken[1]) + 3'(taken[2]) + 3'(taken[3]);
  assign final_taken = |(taken & is_final);
  assign wraps       = final_taken && r2_to_ring_end && !r2_row.in_table;
  assign backoff     = |head_missing;
  assign guest_error = (|guest_fault) || beat_failed;

  // Offsets for each possible count, so that the sum is not behind the take logic
  logic [14:0] offset_plus [LANES+1];

  for (genvar k = 0; k <= LANES; k++) begin : g_offset
    assign offset_plus[k] = r2_row.offset + 15'(k);
  end

  logic [2:0] lane_count;

  assign lane_count = 3'(r2_mask[0]) + 3'(r2_mask[1]) + 3'(r2_mask[2]) + 3'(r2_mask[3]);

  // New row of the queue. A table read takes every lane of the read unless it fails, and a failed
  // read leaves only the error bit of any use, so the table advances by the lanes in the read.
  always_comb begin
    update_row = r2_row;
    if (r2_row.in_table) begin
      update_row.table_addr      = r2_row.table_addr + 60'(lane_count);
      update_row.table_remaining = r2_row.table_remaining - 16'(lane_count);
      update_row.in_table        = r2_row.table_remaining != 16'(lane_count);
    end else begin
      update_row.offset     = wraps ? 15'd0 : offset_plus[taken_count];
      update_row.wrap       = r2_row.wrap ^ wraps;
      for (int i = 0; i < LANES; i++) begin
        if (take_ring[i]) begin
          update_row.chain_open = r2_lane[i].next;
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (take_indirect[i]) begin
          update_row.in_table        = 1'b1;
          update_row.chain_open      = 1'b0;
          update_row.table_remaining = r2_lane[i].len[19:4];
          update_row.table_addr      = r2_lane[i].addr[63:4];
        end
      end
    end
    if (guest_error) begin
      update_row.error = 1'b1;
    end
  end

  // ===========================================================================
  // Response pipeline, window and context write
  // ===========================================================================

  fetch_state_t     r3_row;
  entry_kind_t      r3_kind [LANES];
  logic [LANES-1:0] r3_last;
  logic [LANES-1:0] r3_mask;
  logic [LANES-1:0] r3_lowest;
  logic [LANES-1:0] r3_mask_next;
  logic             r3_single;

  always_ff @(posedge clk) begin
    if (r2_apply) begin
      r3_row  <= update_row;
      r3_last <= update_last;
      for (int i = 0; i < LANES; i++) begin
        r3_kind[i] <= update_kind[i];
      end
    end
  end

  assign r3_lowest    = r3_mask & ~(r3_mask << 1) & ~(r3_mask << 2) & ~(r3_mask << 3);
  assign r3_single    = r3_mask == r3_lowest;
  assign r3_mask_next = window_wr_ready ? r3_mask & ~r3_lowest : r3_mask;
  assign r3_done      = r3_valid && r3_single && (r3_mask == '0 || window_wr_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r3_valid       <= 1'b0;
      r3_row_pending <= 1'b0;
      r3_mask        <= '0;
    end else if (r2_apply) begin
      r3_valid       <= 1'b1;
      r3_row_pending <= !beat_ignored;
      r3_mask        <= update_mask;
    end else begin
      r3_valid       <= r3_valid && !r3_done;
      r3_row_pending <= 1'b0;
      r3_mask        <= r3_mask_next;
    end
  end

  // Entries are built from the lanes that the flag check still holds. A table entry carries no ID,
  // since the packet takes the ID of its INDIRECT entry.
  always_comb begin
    window_wr_data = '0;
    for (int i = 0; i < LANES; i++) begin
      if (r3_lowest[i]) begin
        window_wr_data.kind = r3_kind[i];
        window_wr_data.last = r3_last[i];
        if (r3_kind[i] != ENTRY_ERROR) begin
          window_wr_data.len  = r2_lane[i].len;
          window_wr_data.addr = r2_lane[i].addr;
        end
        if (r3_kind[i] == ENTRY_RING || r3_kind[i] == ENTRY_INDIRECT) begin
          window_wr_data.id = r2_lane[i].id;
        end
      end
    end
  end

  assign window_wr_valid = r3_valid && (|r3_mask);


  assign ctx_wr_en    = r3_valid && r3_row_pending;
  assign ctx_wr_queue = r2_queue;
  assign ctx_wr_data  = r3_row;

  // Guest error pulse
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_guest_valid <= 1'b0;
    end else begin
      error_guest_valid <= r2_apply && guest_error;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_apply && guest_error) begin
      error_guest_queue <= r2_queue;
    end
  end

  // ===========================================================================
  // In-flight table
  // ===========================================================================

  logic send_fire;

  assign send_fire = desc_ar_valid && desc_ar_ready;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        in_flight[q] <= 1'b0;
      end else if (send_fire && issue_queue == QUEUE_BITS'(q)) begin
        in_flight[q] <= 1'b1;
      end else if (r3_done && r2_last && r2_queue == QUEUE_BITS'(q)) begin
        in_flight[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (send_fire && issue_queue == QUEUE_BITS'(q)) begin
        flight_epoch[q]        <= issue_epoch;
        flight_lane[q]         <= calc_lane;
        flight_final[q]        <= send_final;
        flight_to_published[q] <= send_to_published;
        flight_to_ring_end[q]  <= send_to_ring_end;
      end
    end
  end

  // Beats of one read arrive in order, so the first beat leaves a mark for the second
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        flight_second[q]  <= 1'b0;
        flight_discard[q] <= 1'b0;
      end else if (send_fire && issue_queue == QUEUE_BITS'(q)) begin
        flight_second[q]  <= 1'b0;
        flight_discard[q] <= 1'b0;
      end else if (r2_apply && !r2_last && r2_queue == QUEUE_BITS'(q)) begin
        flight_second[q]  <= 1'b1;
        flight_discard[q] <= stops;
      end
    end
  end

  // ===========================================================================
  // Back-off and room
  // ===========================================================================

  // Runs on every enabled clock; while a queue is held the clock stays on, so the hold is exactly 64 clocks
  always_ff @(posedge clk) begin
    if (core_reset) begin
      backoff_timer <= '0;
    end else begin
      backoff_timer <= backoff_timer + BACKOFF_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        held[q] <= 1'b0;
      end else if (r2_apply && backoff && r2_queue == QUEUE_BITS'(q)) begin
        held[q] <= 1'b1;
      end else if (backoff_timer == held_stamp[q]) begin
        held[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (r2_apply && backoff && r2_queue == QUEUE_BITS'(q)) begin
        held_stamp[q] <= backoff_timer;
      end
    end
  end

  // A read that does not fit waits until the window has drained to the count it needs
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        count_limit[q] <= 3'd7;
      end else if (send_fire && issue_queue == QUEUE_BITS'(q)) begin
        count_limit[q] <= 3'd7;
      end else if (issue_state == ISSUE_DECIDE && !decide_fits && issue_queue == QUEUE_BITS'(q)) begin
        count_limit[q] <= 3'(4'd8 - decide_count);
      end
    end
  end

  // ===========================================================================
  // Busy and clock enable
  // ===========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_busy
    assign busy[q] = in_flight[q] ||
                     in_issue[q] ||
                     (desc_r_valid && desc_r_queue == QUEUE_BITS'(q)) ||
                     (r1_valid && r1_queue == QUEUE_BITS'(q)) ||
                     (r2_valid && r2_queue == QUEUE_BITS'(q)) ||
                     (!queue_enable[q] && open_here[q] && unfinished[q]);
  end

  // The root gate sees the clock ahead of the flops, so its enable comes from registers and one
  // shallow wake-up. Besides the unit's own work, it stays on while a queue without a read in flight
  // is not reported idle: an eligible queue, a queue in back-off or waiting for room, and a window
  // that has yet to empty are none of them idle. That term is registered, so the clock also runs
  // for one cycle after any work, for the register to catch up. A doorbell for an enabled queue
  // wakes the unit from outside.
  logic working;
  logic settling;
  logic pending;

  assign working = issue_state != ISSUE_IDLE || desc_r_valid || r1_valid || r2_valid || take_valid || error_guest_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settling <= 1'b0;
      pending  <= 1'b0;
    end else begin
      settling <= working;
      pending  <= |(~idle_now & (queue_enable | unfinished) & ~in_flight);
    end
  end

  assign clock_enable = working || settling || pending || (|(wake & queue_enable));

endmodule
