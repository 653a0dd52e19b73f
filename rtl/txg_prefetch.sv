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

  input  logic [QUEUES*WINDOW_COUNT_BITS-1:0]   window_count,
  input  logic [QUEUES-1:0]                     window_complete,
  output logic                                  window_wr_valid,
  input  logic                                  window_wr_ready,
  output logic                                  window_wr_pair,
  output logic [QUEUE_BITS-1:0]                 window_wr_queue,
  output window_entry_t                         window_wr_first,
  output window_entry_t                         window_wr_second,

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
  input  logic                                  sched_records_full,

  output logic [QUEUES-1:0]                     queue_idle,
  output logic [QUEUES-1:0]                     busy,
  output logic                                  error_guest_valid,
  output logic [QUEUE_BITS-1:0]                 error_guest_queue,
  output logic                                  error_axi_read,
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

  // A read in flight. The final lane counts over both beats, so its top bit marks a two-beat read.
  typedef struct packed {
    logic       epoch;
    logic [1:0] lane;
    logic [2:0] final_lane;
    logic       to_published;
    logic       to_ring_end;
  } read_record_t;

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_READ,
    ISSUE_SUM,
    ISSUE_CALC,
    ISSUE_DECIDE
  } issue_state_t;

  localparam int LANES         = 4;
  localparam int BACKOFF_BITS  = 6;
  localparam int RECORD_BITS   = $bits(read_record_t);
  localparam int FLIGHT_BITS   = $clog2(READS_PER_QUEUE + 1);
  localparam int OCCUPIED_BITS = WINDOW_COUNT_BITS + 1;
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

  fetch_state_t                 row                [QUEUES];
  logic [15:0]                  published_position [QUEUES];
  logic [WINDOW_COUNT_BITS-1:0] entries            [QUEUES];

  for (genvar q = 0; q < QUEUES; q++) begin : g_view
    assign row[q]                = fetch_state_t'(ctx_rows[q*PREFETCH_STATE_BITS +: PREFETCH_STATE_BITS]);
    assign published_position[q] = published[q*16 +: 16];
    assign entries[q]            = window_count[q*WINDOW_COUNT_BITS +: WINDOW_COUNT_BITS];
  end

  // The window counts a write at once but sets its packet-end bits a cycle later, so a packet end
  // written in the last cycle counts here until its bit is set
  logic                  end_written;
  logic [QUEUE_BITS-1:0] end_written_queue;
  logic [QUEUES-1:0]     holds_packet;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_written <= 1'b0;
    end else begin
      end_written <= window_wr_valid && window_wr_ready &&
                     (window_wr_first.last || window_wr_first.kind == ENTRY_ERROR ||
                      (window_wr_pair && (window_wr_second.last || window_wr_second.kind == ENTRY_ERROR)));
    end
  end

  always_ff @(posedge clk) begin
    end_written_queue <= window_wr_queue;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_holds
    assign holds_packet[q] = window_complete[q] || (end_written && end_written_queue == QUEUE_BITS'(q));
  end

  // ===========================================================================
  // Per-queue state
  // ===========================================================================

  // Reads in flight, answered in issue order since they share the queue's ID
  logic [FLIGHT_BITS-1:0]                 reads_out      [QUEUES];
  logic [READS_PER_QUEUE*RECORD_BITS-1:0] flight         [QUEUES];
  read_record_t                           flight_head    [QUEUES];
  logic [QUEUES-1:0]                      in_flight;
  logic [QUEUES-1:0]                      flight_second;
  logic [QUEUES-1:0]                      run_ended;
  logic [WINDOW_COUNT_BITS-1:0]           reserved       [QUEUES];
  logic [15:0]                            issue_position [QUEUES];

  for (genvar q = 0; q < QUEUES; q++) begin : g_flight_view
    assign flight_head[q] = read_record_t'(flight[q][RECORD_BITS-1:0]);
    assign in_flight[q]   = reads_out[q] != '0;
  end

  // Back-off after an unavailable chain head
  logic [QUEUES-1:0]       held;
  logic [QUEUES-1:0]       backoff_pending;
  logic [BACKOFF_BITS-1:0] held_stamp [QUEUES];
  logic [BACKOFF_BITS-1:0] backoff_timer;

  // Highest window occupancy at which the queue's next read can fit
  logic [WINDOW_SLOT_BITS-1:0] count_limit [QUEUES];

  // ===========================================================================
  // Eligibility
  // ===========================================================================

  issue_state_t          issue_state;
  logic [QUEUE_BITS-1:0] issue_queue;

  logic                  r3_valid;
  logic [QUEUE_BITS-1:0] r3_queue;

  logic [15:0]              next_position [QUEUES];
  logic [OCCUPIED_BITS-1:0] occupied      [QUEUES];
  logic [QUEUES-1:0]        at_published;
  logic [QUEUES-1:0]        has_work;
  logic [QUEUES-1:0]        unfinished;
  logic [QUEUES-1:0]        open_here;
  logic [QUEUES-1:0]        open_unfetched;
  logic [QUEUES-1:0]        active;
  logic [QUEUES-1:0]        has_room;
  logic [QUEUES-1:0]        can_read;
  logic [QUEUES-1:0]        in_issue;
  logic [QUEUES-1:0]        eligible;
  logic [QUEUES-1:0]        idle_now;
  logic [QUEUES-1:0]        waits_for_reads;

  // A ring read starts where the reads in flight end, or at the committed fetch position when none is
  // in flight. Entries reserved by reads in flight count as taken. A draining queue reads on for the
  // open packet only while its window holds no packet end. Once it holds one, the open packet's last
  // descriptor is in the window, and an open chain in the row belongs to a packet behind it.
  for (genvar q = 0; q < QUEUES; q++) begin : g_eligible
    assign next_position[q] = in_flight[q] ? issue_position[q] : {row[q].wrap, row[q].offset};
    assign occupied[q]      = OCCUPIED_BITS'(entries[q]) + OCCUPIED_BITS'(reserved[q]);

    assign at_published[q]   = {row[q].wrap, row[q].offset} == published_position[q];
    assign has_work[q]       = row[q].in_table || next_position[q] != published_position[q];
    assign unfinished[q]     = (row[q].chain_open || row[q].in_table) && !row[q].error;
    assign open_here[q]      = sched_open_valid && sched_open_queue == QUEUE_BITS'(q);
    assign open_unfetched[q] = open_here[q] && unfinished[q] && !holds_packet[q];
    assign active[q]         = queue_enable[q] || open_unfetched[q];
    assign has_room[q]       = occupied[q] <= OCCUPIED_BITS'(count_limit[q]) ||
                               (!holds_packet[q] && occupied[q] < OCCUPIED_BITS'(WINDOW_DEPTH));
    assign can_read[q]       = reads_out[q] != FLIGHT_BITS'(READS_PER_QUEUE) && !run_ended[q] &&
                               !(row[q].in_table && in_flight[q]);
    assign in_issue[q]       = (issue_state != ISSUE_IDLE && issue_queue == QUEUE_BITS'(q)) ||
                               (desc_ar_valid && desc_ar_queue == QUEUE_BITS'(q));
    assign eligible[q]       = active[q] && has_work[q] && has_room[q] && can_read[q] && !held[q] &&
                               !row[q].error && !in_issue[q];

    assign idle_now[q]     = entries[q] == '0 && !in_flight[q] && !(r3_valid && r3_queue == QUEUE_BITS'(q)) &&
                             at_published[q] && !row[q].in_table;

    // Nothing but a response can let the queue read again
    assign waits_for_reads[q] = in_flight[q] && (!can_read[q] || !has_work[q]);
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
  logic                  r1_load;
  logic [QUEUE_BITS-1:0] r1_load_queue;

  logic          issue_epoch;
  logic          issue_in_table;
  logic [63:4]   issue_table_addr;
  logic [15:0]   issue_remaining;
  logic          issue_wrap;
  logic [14:0]   issue_offset;
  logic [63:4]   issue_base;
  logic [15:0]   issue_size;
  logic [15:0]   issue_published;
  logic          issue_void;
  logic          issue_void_now;

  logic [20:4]   sum_ring_low;
  logic [15:0]   sum_to_end;
  logic [15:0]   sum_to_published;
  logic          sum_published_ahead;

  logic          calc_carry;
  logic [63:20]  calc_addr_high;
  logic [19:4]   calc_addr_low;
  logic [1:0]    calc_lane;
  logic [3:0]    calc_to_end;
  logic [3:0]    calc_to_published;
  logic [3:0]    calc_read_count;
  logic          calc_table;
  logic [3:0]    calc_room;
  logic [1:0]    calc_past_beat;
  logic          calc_records_full;
  logic          calc_partial;
  logic          calc_still;

  logic [3:0]    decide_count;
  logic          decide_still;
  logic          decide_fits;
  logic          decide_load;

  logic          r3_first;
  logic          r3_run_end;
  logic          ctx_wr_pending;

  // The issue path owns the context read for its read cycle, and the response pipeline waits.
  // The configuration comes through port B and the row from the flat rows, each with a select
  // register of its own, because a read of both behind one select does not fit the cycle.
  logic [QUEUE_BITS-1:0] row_select;
  logic [QUEUE_BITS-1:0] select_next;

  always_comb begin
    if (pick) begin
      select_next = picked;
    end else if (r1_load) begin
      select_next = r1_load_queue;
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

  // A read planned against reads in flight is void once one of them ends the run early
  assign issue_void_now = issue_void || (r3_first && r3_run_end && r3_queue == issue_queue);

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
          issue_state <= ISSUE_SUM;
        end
        ISSUE_SUM: begin
          issue_state <= ISSUE_CALC;
        end
        ISSUE_CALC: begin
          issue_state <= ISSUE_DECIDE;
        end
        ISSUE_DECIDE: begin
          if (!(decide_still && decide_fits) || decide_load) begin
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
      issue_base       <= ctx_rd_config.base;
      issue_size       <= ctx_rd_config.size;
      issue_published  <= published_position[issue_queue];
      if (in_flight[issue_queue]) begin
        {issue_wrap, issue_offset} <= issue_position[issue_queue];
      end else begin
        {issue_wrap, issue_offset} <= {port_row.wrap, port_row.offset};
      end
    end
  end

  // Eligibility sees a hold a cycle after it starts, and the run that started it is over in that same
  // cycle, so a queue picked in either cycle is void here.
  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_READ) begin
      issue_void <= run_ended[issue_queue] || held[issue_queue] ||
                    (r3_first && r3_run_end && r3_queue == issue_queue);
    end else begin
      issue_void <= issue_void_now;
    end
  end

  // Sums of the next read. The ring address is added in two steps: the low 16 bits here and the
  // carry into the rest when the request is registered. A published offset of 0 in the next lap is
  // the ring end, so the read that ends there also ends at the published position.
  logic published_same_lap;
  logic published_at_end;

  assign published_same_lap = issue_published[15] == issue_wrap;
  assign published_at_end   = !published_same_lap && issue_published[14:0] == 15'd0;

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_SUM) begin
      sum_ring_low        <= {1'b0, issue_base[19:4]} + 17'(issue_offset);
      sum_to_end          <= issue_size - {1'b0, issue_offset};
      sum_to_published    <= (published_same_lap ? {1'b0, issue_published[14:0]} : issue_size) -
                             {1'b0, issue_offset};
      sum_published_ahead <= (published_same_lap && issue_published[14:0] > issue_offset) || published_at_end;
    end
  end

  // Limits of the next read, clipped to NO_LIMIT above eight entries
  logic [19:4]              next_low;
  logic                     page_end;
  logic [3:0]               beat_room;
  logic [3:0]               to_end_limit;
  logic [3:0]               to_published_limit;
  logic [3:0]               remaining_limit;
  logic [3:0]               ring_limit;
  logic [3:0]               read_limit;
  logic [OCCUPIED_BITS-1:0] issue_occupied;
  logic [OCCUPIED_BITS-1:0] issue_free;
  logic [3:0]               issue_room;

  assign next_low           = issue_in_table ? issue_table_addr[19:4] : sum_ring_low[19:4];
  assign page_end           = &next_low[11:6];
  assign beat_room          = (page_end ? 4'd4 : 4'd8) - {2'b00, next_low[5:4]};
  assign to_end_limit       = sum_to_end > 16'd8 ? NO_LIMIT : sum_to_end[3:0];
  assign to_published_limit = !sum_published_ahead || sum_to_published > 16'd8 ? NO_LIMIT : sum_to_published[3:0];
  assign remaining_limit    = issue_remaining > 16'd8 ? NO_LIMIT : issue_remaining[3:0];
  assign ring_limit         = to_end_limit < to_published_limit ? to_end_limit : to_published_limit;
  assign read_limit         = issue_in_table ? remaining_limit : ring_limit;

  assign issue_occupied = occupied[issue_queue];
  assign issue_free     = OCCUPIED_BITS'(WINDOW_DEPTH) - issue_occupied;
  assign issue_room     = issue_occupied >= OCCUPIED_BITS'(WINDOW_DEPTH) ? 4'd0 :
                          issue_free > OCCUPIED_BITS'(8) ? NO_LIMIT : issue_free[3:0];

  // A read stays within two beats and one 4 KB page, and within the published range and the ring.
  // The window room and the recheck of the queue are taken here too: the room can only grow before
  // the request, since no other read of the queue is issued meanwhile, and a queue disabled a cycle
  // later still gets a read that its drain waits for.
  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_CALC) begin
      calc_carry        <= !issue_in_table && sum_ring_low[20];
      calc_addr_high    <= issue_in_table ? issue_table_addr[63:20] : issue_base[63:20];
      calc_addr_low     <= next_low;
      calc_lane         <= next_low[5:4];
      calc_to_end       <= to_end_limit;
      calc_to_published <= to_published_limit;
      calc_read_count   <= read_limit < beat_room ? read_limit : beat_room;
      calc_table        <= issue_in_table;
      calc_room         <= issue_room;
      calc_past_beat    <= next_low[5:4] - issue_occupied[1:0];
      calc_records_full <= sched_records_full;
      calc_partial      <= !holds_packet[issue_queue];
      calc_still        <= (queue_enable[issue_queue] || open_unfetched[issue_queue]) && has_work[issue_queue];
    end
  end

  // A window that holds no whole packet takes what fits, since the scheduler waits for the rest of
  // the chain; otherwise a read waits until all of it fits, so that a busy queue brings a full read
  // per round trip. While the scheduler has no free packet record, descriptors do not limit the
  // stream, and what fits is cut back to the last beat boundary, so that the queue's next read
  // starts on one and fetches no beat a second time.
  logic [3:0] room_to_beat;

  assign room_to_beat = calc_records_full && calc_room > 4'(calc_past_beat) ? calc_room - 4'(calc_past_beat) : calc_room;
  assign decide_count = calc_partial && calc_room < calc_read_count ? room_to_beat : calc_read_count;
  assign decide_fits  = decide_count <= calc_room && decide_count != 4'd0;
  assign decide_still = calc_still && !issue_void_now;

  // The request waits in its own register for the AR handshake, so that the next queue's read can
  // be planned meanwhile. A decided read waits while the register is full.
  assign decide_load = issue_state == ISSUE_DECIDE && decide_still && decide_fits && !desc_ar_valid;

  // ===========================================================================
  // Read request
  // ===========================================================================

  logic         send_fire;
  logic         send_void;
  logic         send_void_now;
  logic         send_table;
  logic         send_epoch;
  logic [1:0]   send_lane;
  logic [2:0]   send_final;
  logic [3:0]   send_count;
  logic         send_to_published;
  logic         send_to_ring_end;
  logic         send_wrap;
  logic [14:0]  send_offset;
  logic [15:0]  send_next;
  read_record_t send_record;

  assign send_fire     = desc_ar_valid && desc_ar_ready;
  assign send_void_now = send_void || (r3_first && r3_run_end && r3_queue == desc_ar_queue);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_ar_valid <= 1'b0;
    end else if (decide_load) begin
      desc_ar_valid <= 1'b1;
    end else if (desc_ar_ready) begin
      desc_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      desc_ar_queue     <= issue_queue;
      desc_ar_addr      <= {calc_addr_high + 44'(calc_carry), calc_addr_low, 4'h0};
      desc_ar_len       <= 4'(calc_lane) + decide_count > 4'd4 ? 8'd1 : 8'd0;
      send_table        <= calc_table;
      send_epoch        <= issue_epoch;
      send_lane         <= calc_lane;
      send_final        <= 3'(4'(calc_lane) + decide_count - 4'd1);
      send_count        <= decide_count;
      send_to_published <= !calc_table && decide_count == calc_to_published;
      send_to_ring_end  <= !calc_table && decide_count == calc_to_end;
      send_wrap         <= issue_wrap;
      send_offset       <= issue_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      send_void <= issue_void_now;
    end else begin
      send_void <= send_void_now;
    end
  end

  // Position after the read, which never crosses the ring end
  assign send_next = send_to_ring_end ? {!send_wrap, 15'd0} : {send_wrap, send_offset + 15'(send_count)};

  assign send_record.epoch        = send_epoch;
  assign send_record.lane         = send_lane;
  assign send_record.final_lane   = send_final;
  assign send_record.to_published = send_to_published;
  assign send_record.to_ring_end  = send_to_ring_end;

  // ===========================================================================
  // Response pipeline, input registers
  // ===========================================================================

  logic                  r0_valid;
  logic [QUEUE_BITS-1:0] r0_queue;
  logic [511:0]          r0_data;
  logic                  r0_last;
  logic                  r0_error;

  logic                  r1_last;
  logic                  r1_error;
  logic [511:0]          r1_data;
  logic                  r1_free;
  logic                  r1_advance;
  logic                  r1_row_busy;

  logic                  r2_valid;
  logic [QUEUE_BITS-1:0] r2_queue;
  logic                  r2_apply;

  logic                  r3_done;

  // Two beat registers take a two-beat read at the R channel's rate, so that a descriptor burst
  // never holds the shared channel while the window writes it. The ready comes from a flop.
  assign desc_r_ready  = !r0_valid;
  assign r1_free       = !r1_valid || r1_advance;
  assign r1_load       = r1_free && (r0_valid || desc_r_valid);
  assign r1_load_queue = r0_valid ? r0_queue : desc_r_queue;

  // The flag check reads the row and the read records of its queue, so a beat waits while an older
  // beat of the same queue has yet to write them back. A beat enters the flag check only when it is
  // empty, which keeps the window handshake off the input registers; two clocks a beat still match
  // the window's rate.
  assign r2_apply    = r2_valid && (!r3_valid || r3_done);
  assign r1_advance  = r1_valid && !r2_valid && !r1_row_busy && issue_state != ISSUE_READ;

  // The queue compare is made a cycle ahead: while the flag check holds a beat, the input register
  // does not advance, so its queue in the next cycle is known.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      r1_row_busy <= 1'b0;
    end else begin
      r1_row_busy <= r2_apply && r2_queue == (r1_valid ? r1_queue : r1_load_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else if (r1_free) begin
      r0_valid <= 1'b0;
      r1_valid <= r0_valid || desc_r_valid;
    end else if (desc_r_valid && !r0_valid) begin
      r0_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_free && r0_valid) begin
      r1_queue <= r0_queue;
      r1_data  <= r0_data;
      r1_last  <= r0_last;
      r1_error <= r0_error;
    end else if (r1_free && desc_r_valid) begin
      r1_queue <= desc_r_queue;
      r1_data  <= desc_r_data;
      r1_last  <= desc_r_last;
      r1_error <= desc_r_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!r1_free && desc_r_valid && !r0_valid) begin
      r0_queue <= desc_r_queue;
      r0_data  <= desc_r_data;
      r0_last  <= desc_r_last;
      r0_error <= desc_r_error;
    end
  end

  // ===========================================================================
  // Response pipeline, flag check
  // ===========================================================================

  fetch_state_t     check_row;
  read_record_t     check_record;
  logic             check_known;
  logic             check_second;
  logic [LANES-1:0] check_upto;
  logic [LANES-1:0] check_mask;
  logic             check_stale;
  descriptor_t      check_descriptor [LANES];
  lane_t            check_lane       [LANES];

  assign check_row    = port_row;
  assign check_record = flight_head[r1_queue];
  assign check_known  = in_flight[r1_queue];
  assign check_second = flight_second[r1_queue];
  assign check_stale  = !check_known || check_row.epoch != check_record.epoch;

  // Lanes of this beat that lie inside the read
  assign check_upto = 4'b1111 >> (2'd3 - check_record.final_lane[1:0]);
  assign check_mask = check_second ? check_upto :
                      (4'b1111 << check_record.lane) & (check_record.final_lane[2] ? 4'b1111 : check_upto);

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
  logic             r2_known;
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
    end else if (r2_apply) begin
      r2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_advance) begin
      r2_queue        <= r1_queue;
      r2_last         <= r1_last;
      r2_error        <= r1_error;
      r2_stale        <= check_stale;
      r2_discard      <= run_ended[r1_queue];
      r2_known        <= check_known;
      r2_mask         <= check_mask;
      r2_first_lane   <= check_second ? 2'd0 : check_record.lane;
      r2_final_here   <= check_second || !check_record.final_lane[2];
      r2_final_lane   <= check_record.final_lane[1:0];
      r2_to_published <= check_record.to_published;
      r2_to_ring_end  <= check_record.to_ring_end;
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

  // A stale response, or a beat behind one that ended the run, is dropped without a trace, even
  // with an error response. Its entries are read again, and an error then counts.
  assign beat_ignored = r2_stale || r2_discard;
  assign beat_failed  = !beat_ignored && r2_error && !r2_row.error;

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
  logic [15:0]      r3_id   [LANES];
  logic [31:0]      r3_len  [LANES];
  logic [63:0]      r3_addr [LANES];
  logic [LANES-1:0] r3_mask;
  logic [LANES-1:0] r3_lowest;
  logic [LANES-1:0] r3_second;
  logic [LANES-1:0] r3_rest;
  logic [LANES-1:0] r3_mask_next;
  logic [2:0]       r3_release;
  logic             r3_known;
  logic             r3_read_done;
  logic             r3_backoff;
  logic             r3_more;
  window_entry_t    r3_entry [LANES];

  // A lane that ends its read early ends the queue's run of reads, so that the reads behind it are
  // discarded. The run end, the read records and the row all change in the first cycle of this
  // stage, so the issue path always sees them agree.

  always_ff @(posedge clk) begin
    if (r2_apply) begin
      r3_queue     <= r2_queue;
      r3_row       <= update_row;
      r3_last      <= update_last;
      r3_release   <= r2_known ? lane_count : 3'd0;
      r3_known     <= r2_known;
      r3_more      <= !r2_last;
      r3_read_done <= r2_last && r2_known;
      r3_backoff   <= backoff;
      r3_run_end   <= !beat_ignored && stops;
      for (int i = 0; i < LANES; i++) begin
        r3_kind[i] <= update_kind[i];
        r3_id[i]   <= r2_lane[i].id;
        r3_len[i]  <= r2_lane[i].len;
        r3_addr[i] <= r2_lane[i].addr;
      end
    end
  end

  // The entries of a beat are consecutive lanes, written two a cycle
  assign r3_lowest    = r3_mask & ~(r3_mask << 1) & ~(r3_mask << 2) & ~(r3_mask << 3);
  assign r3_second    = r3_mask & (r3_lowest << 1);
  assign r3_rest      = r3_mask & ~r3_lowest & ~r3_second;
  assign r3_mask_next = window_wr_ready ? r3_rest : r3_mask;
  assign r3_done      = r3_valid && (r3_mask == '0 || (window_wr_ready && r3_rest == '0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r3_valid       <= 1'b0;
      r3_first       <= 1'b0;
      ctx_wr_pending <= 1'b0;
      r3_mask        <= '0;
    end else if (r2_apply) begin
      r3_valid       <= 1'b1;
      r3_first       <= 1'b1;
      ctx_wr_pending <= !beat_ignored || beat_failed;
      r3_mask        <= update_mask;
    end else begin
      r3_valid       <= r3_valid && !r3_done;
      r3_first       <= 1'b0;
      ctx_wr_pending <= 1'b0;
      r3_mask        <= r3_mask_next;
    end
  end

  // Entries are built from the lanes that the window still has to take. A table entry carries no
  // ID, since the packet takes the ID of its INDIRECT entry.
  for (genvar i = 0; i < LANES; i++) begin : g_entry
    always_comb begin
      r3_entry[i]      = '0;
      r3_entry[i].kind = r3_kind[i];
      r3_entry[i].last = r3_last[i];
      if (r3_kind[i] != ENTRY_ERROR) begin
        r3_entry[i].len  = r3_len[i];
        r3_entry[i].addr = r3_addr[i];
      end
      if (r3_kind[i] == ENTRY_RING || r3_kind[i] == ENTRY_INDIRECT) begin
        r3_entry[i].id = r3_id[i];
      end
    end
  end

  always_comb begin
    window_wr_first  = '0;
    window_wr_second = '0;
    for (int i = 0; i < LANES; i++) begin
      if (r3_lowest[i]) begin
        window_wr_first = window_wr_first | r3_entry[i];
      end
      if (r3_second[i]) begin
        window_wr_second = window_wr_second | r3_entry[i];
      end
    end
  end

  assign window_wr_valid = r3_valid && (|r3_mask);
  assign window_wr_pair  = |r3_second;
  assign window_wr_queue = r3_queue;

  assign ctx_wr_en    = ctx_wr_pending;
  assign ctx_wr_queue = r3_queue;
  assign ctx_wr_data  = r3_row;

  // Guest error pulses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_guest_valid <= 1'b0;
      error_axi_read    <= 1'b0;
    end else begin
      error_guest_valid <= r2_apply && guest_error;
      error_axi_read    <= r2_apply && beat_failed;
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

  logic [QUEUES-1:0] send_here;
  logic [QUEUES-1:0] done_here;
  logic [QUEUES-1:0] release_here;
  logic [QUEUES-1:0] run_over;

  // A read leaves the table with its last beat, in the cycle that writes the row back, so that the
  // row and the reads in flight always agree. Its reserved entries are released beat by beat, once
  // the window has counted the beat's entries.
  for (genvar q = 0; q < QUEUES; q++) begin : g_flight_events
    assign send_here[q]    = send_fire && desc_ar_queue == QUEUE_BITS'(q);
    assign done_here[q]    = r3_first && r3_read_done && r3_queue == QUEUE_BITS'(q);
    assign release_here[q] = r3_done && r3_queue == QUEUE_BITS'(q);
    assign run_over[q]     = done_here[q] && !send_here[q] && reads_out[q] == FLIGHT_BITS'(1);
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        reads_out[q] <= '0;
      end else if (send_here[q] && !done_here[q]) begin
        reads_out[q] <= reads_out[q] + FLIGHT_BITS'(1);
      end else if (done_here[q] && !send_here[q]) begin
        reads_out[q] <= reads_out[q] - FLIGHT_BITS'(1);
      end
    end
  end

  // Records shift towards the head as reads leave
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [READS_PER_QUEUE*RECORD_BITS-1:0] moved;
      logic [FLIGHT_BITS-1:0]                 tail;
      moved = done_here[q] ? flight[q] >> RECORD_BITS : flight[q];
      tail  = reads_out[q] - FLIGHT_BITS'(done_here[q]);
      for (int k = 0; k < READS_PER_QUEUE; k++) begin
        if (send_here[q] && tail == FLIGHT_BITS'(k)) begin
          moved[k*RECORD_BITS +: RECORD_BITS] = send_record;
        end
      end
      if (send_here[q] || done_here[q]) begin
        flight[q] <= moved;
      end
    end
  end

  // Beats of one read arrive in order, so the first beat leaves a mark for the second
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        flight_second[q] <= 1'b0;
      end else if (r3_first && r3_known && r3_queue == QUEUE_BITS'(q)) begin
        flight_second[q] <= r3_more;
      end
    end
  end

  // An ended run lasts until the queue has no read in flight, including a void read sent after the end
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset || run_over[q]) begin
        run_ended[q] <= 1'b0;
      end else if ((r3_first && r3_run_end && r3_queue == QUEUE_BITS'(q)) ||
                   (send_here[q] && send_void_now)) begin
        run_ended[q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        reserved[q] <= '0;
      end else if (send_here[q] || release_here[q]) begin
        reserved[q] <= reserved[q] + (send_here[q] ? WINDOW_COUNT_BITS'(send_count) : '0)
                                   - (release_here[q] ? WINDOW_COUNT_BITS'(r3_release) : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (send_here[q] && !send_table) begin
        issue_position[q] <= send_next;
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

  // The hold starts once the reads discarded behind the unavailable head have returned
  logic [QUEUES-1:0] backoff_here;
  logic [QUEUES-1:0] held_start;

  for (genvar q = 0; q < QUEUES; q++) begin : g_backoff
    assign backoff_here[q] = r3_first && r3_backoff && r3_queue == QUEUE_BITS'(q);
    assign held_start[q]   = run_over[q] && (backoff_pending[q] || backoff_here[q]);
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset || held_start[q]) begin
        backoff_pending[q] <= 1'b0;
      end else if (backoff_here[q]) begin
        backoff_pending[q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        held[q] <= 1'b0;
      end else if (held_start[q]) begin
        held[q] <= 1'b1;
      end else if (backoff_timer == held_stamp[q]) begin
        held[q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (held_start[q]) begin
        held_stamp[q] <= backoff_timer;
      end
    end
  end

  // A read that does not fit waits until the window has drained to the occupancy it needs
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        count_limit[q] <= WINDOW_SLOT_BITS'(WINDOW_DEPTH - 1);
      end else if (send_here[q]) begin
        count_limit[q] <= WINDOW_SLOT_BITS'(WINDOW_DEPTH - 1);
      end else if (issue_state == ISSUE_DECIDE && !decide_fits && issue_queue == QUEUE_BITS'(q)) begin
        count_limit[q] <= WINDOW_SLOT_BITS'(WINDOW_COUNT_BITS'(WINDOW_DEPTH) - WINDOW_COUNT_BITS'(decide_count));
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
                     (r0_valid && r0_queue == QUEUE_BITS'(q)) ||
                     (r1_valid && r1_queue == QUEUE_BITS'(q)) ||
                     (r2_valid && r2_queue == QUEUE_BITS'(q)) ||
                     (r3_valid && r3_queue == QUEUE_BITS'(q)) ||
                     (!queue_enable[q] && open_unfetched[q]);
  end

  // The root gate sees the clock ahead of the flops, so its enable comes from registers and one
  // shallow wake-up. Besides the unit's own work, it stays on while a queue that could read is not
  // reported idle: an eligible queue, a queue in back-off or waiting for room, and a window that has
  // yet to empty are none of them idle. A queue that only waits for its reads in flight leaves the
  // clock to its responses. That term is registered, so the clock also runs for one cycle after any
  // work, for the register to catch up. A doorbell for an enabled queue wakes the unit from outside.
  logic working;
  logic settling;
  logic pending;

  assign working = issue_state != ISSUE_IDLE || desc_ar_valid || desc_r_valid || r0_valid || r1_valid ||
                   r2_valid || r3_valid || take_valid || error_guest_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settling <= 1'b0;
      pending  <= 1'b0;
    end else begin
      settling <= working;
      pending  <= |(~idle_now & (queue_enable | unfinished) & ~waits_for_reads);
    end
  end

  assign clock_enable = working || settling || pending || (|(wake & queue_enable));

  // ===========================================================================
  // Checks
  // ===========================================================================

  // A read is issued only with a record free, and a beat releases no more than its read reserved
  assert property (@(posedge clk) disable iff (core_reset)
                   send_fire |-> reads_out[desc_ar_queue] != FLIGHT_BITS'(READS_PER_QUEUE));
  assert property (@(posedge clk) disable iff (core_reset)
                   r3_done |-> reserved[r3_queue] >= WINDOW_COUNT_BITS'(r3_release));

endmodule
