// =============================================================================
// txg_frag_sched_intake.sv    Queue pick, descriptor intake, piece allocation
// =============================================================================

module txg_frag_sched_intake
  import txg_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  // Window store
  input  logic [QUEUES-1:0]       queue_enable,
  input  logic [QUEUES*WINDOW_COUNT_BITS-1:0] window_count,
  input  logic [QUEUES-1:0]       window_complete,
  output logic                    window_pop_valid,
  output logic [QUEUE_BITS-1:0]   window_pop_queue,
  input  logic                    window_pop_ready,
  input  logic                    window_pop_ends,
  input  logic                    window_pop_data_valid,
  input  window_entry_t           window_pop_data,

  // Packet records
  input  logic                    record_space,
  output logic                    open_valid,
  output logic [QUEUE_BITS-1:0]   open_queue,
  output logic                    close_valid,
  output logic [15:0]             close_id,
  output logic [15:0]             close_ring_entries,
  output logic                    close_error,
  output logic                    end_valid,
  output logic [TAG_BITS:0]       end_tag,

  // Tags and slots
  output logic                    alloc_valid,
  output logic [TAG_BITS-1:0]     alloc_tag,
  output piece_t                  alloc_piece,
  output logic [6:0]              alloc_beats,
  output logic                    tags_held,
  output logic [TAG_BITS:0]       tag_written,
  input  logic                    tag_release,
  input  logic                    slot_release_valid,
  input  logic [8:0]              slot_release_count,

  // Payload reads
  output logic                    pay_ar_valid,
  input  logic                    pay_ar_ready,
  output logic [TAG_BITS-1:0]     pay_ar_tag,
  output logic [63:0]             pay_ar_addr,
  output logic [7:0]              pay_ar_len,

  // Open packet and guest errors
  output logic                    sched_open_valid,
  output logic [QUEUE_BITS-1:0]   sched_open_queue,
  output logic                    error_guest_valid,
  output logic [QUEUE_BITS-1:0]   error_guest_queue,

  output logic                    active
);

  function automatic logic [TAG_BITS:0] tag_after(input logic [TAG_BITS:0] pointer);
    if (pointer[TAG_BITS-1:0] == TAG_BITS'(PAYLOAD_TAGS - 1)) begin
      tag_after = {!pointer[TAG_BITS], {TAG_BITS{1'b0}}};
    end else begin
      tag_after = {pointer[TAG_BITS], pointer[TAG_BITS-1:0] + 1'b1};
    end
  endfunction

  function automatic logic [QUEUE_BITS-1:0] lowest_set(input logic [QUEUES-1:0] bits);
    lowest_set = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (bits[q]) begin
        lowest_set = QUEUE_BITS'(q);
      end
    end
  endfunction

  // ===========================================================================
  // Queue pick
  // ===========================================================================

  logic [QUEUES-1:0]     openable;
  logic [QUEUES-1:0]     eligible;
  logic [QUEUES-1:0]     closing;
  logic [QUEUES-1:0]     stopping;
  logic [QUEUES-1:0]     candidate;
  logic [QUEUES-1:0]     candidate_upper;
  logic [QUEUE_BITS-1:0] rr_pointer;
  logic                  pick_valid;
  logic [QUEUE_BITS-1:0] pick_queue;

  // A window that holds a whole packet, or is full with a longer chain
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      openable[q] = window_complete[q] ||
                    window_count[WINDOW_COUNT_BITS*q +: WINDOW_COUNT_BITS] == WINDOW_COUNT_BITS'(WINDOW_DEPTH);
      eligible[q] = openable[q] && queue_enable[q];
    end
  end

  assign candidate       = eligible & ~stopping;
  assign candidate_upper = candidate & ({QUEUES{1'b1}} << rr_pointer);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
      pick_queue <= '0;
    end else begin
      pick_valid <= |candidate;
      pick_queue <= |candidate_upper ? lowest_set(candidate_upper) : lowest_set(candidate);
    end
  end

  // ===========================================================================
  // Open packet and window pops
  // ===========================================================================

  // A packet is open from its pick until the pop of its packet end, and its entries queue up behind
  // the take. The next packet opens a cycle after that pop, which keeps the packet-end lookup off
  // the open enables. The pick is a cycle old, so the queue is checked again before it is opened.
  localparam int ENTRIES = 3;

  logic                  open_check;
  logic                  in_open;
  logic                  open_now;
  logic                  pop_fire;
  logic                  pop_close;
  logic                  pop_more;
  logic [QUEUE_BITS-1:0] queue_open;
  logic [1:0]            queued;
  logic [2:0]            queued_next;
  logic                  entry_take;
  logic                  entry_ends;

  logic                  freed_recent;
  logic [QUEUE_BITS-1:0] freed_queue;

  // A packet end that arrived sound in the cycle before frees its queue ahead of the closing bit
  assign open_check = pick_valid && eligible[pick_queue] && !stopping[pick_queue] &&
                      !(closing[pick_queue] && !(freed_recent && freed_queue == pick_queue));

  assign pop_fire  = window_pop_valid && window_pop_ready;
  assign pop_close = pop_fire && window_pop_ends;
  assign open_now  = !in_open && open_check && record_space;
  assign pop_more  = open_now || (in_open && !pop_close);

  // Entries held or on their way, so that every popped entry finds room
  assign queued_next = 3'(queued) + 3'(window_pop_data_valid) - 3'(entry_take) + 3'(pop_fire);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_open          <= 1'b0;
      queue_open       <= '0;
      rr_pointer       <= '0;
      window_pop_valid <= 1'b0;
    end else begin
      if (open_now) begin
        in_open    <= 1'b1;
        queue_open <= pick_queue;
        rr_pointer <= pick_queue + 1'b1;
      end else if (pop_close) begin
        in_open <= 1'b0;
      end

      window_pop_valid <= pop_more && queued_next < 3'(ENTRIES);
    end
  end

  assign window_pop_queue = queue_open;
  assign sched_open_valid = in_open;
  assign sched_open_queue = queue_open;

  // ===========================================================================
  // Window entry
  // ===========================================================================

  // Pop data comes straight from the window macros and is captured at once, into the first free
  // place of a short queue whose head is the entry being taken
  window_entry_t         entry;
  logic [QUEUE_BITS-1:0] entry_queue;
  logic                  entry_valid;
  logic                  entry_data;
  logic                  entry_ring;
  logic                  entry_bad_write;
  logic                  frag_valid;
  logic                  frag_done;
  logic                  close_now;

  logic                  entry_freed;
  logic                  arrival_sound;

  window_entry_t         spare       [1:ENTRIES-1];
  logic [QUEUE_BITS-1:0] spare_queue [1:ENTRIES-1];
  logic                  spare_freed [1:ENTRIES-1];
  logic [QUEUE_BITS-1:0] pop_queue_delayed;

  assign entry_valid     = queued != 2'd0;
  assign entry_ring      = entry.kind == ENTRY_RING || entry.kind == ENTRY_INDIRECT;
  assign entry_data      = (entry.kind == ENTRY_RING || entry.kind == ENTRY_TABLE) && entry.len != 32'd0;
  assign entry_bad_write = (entry.kind == ENTRY_RING || entry.kind == ENTRY_TABLE) && entry.write;
  assign entry_ends      = entry.last || entry.kind == ENTRY_ERROR;
  assign entry_take      = entry_valid && (!(entry_data || entry_ends) || !frag_valid || frag_done);
  assign close_now       = entry_take && entry_ends;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queued <= '0;
    end else begin
      queued <= 2'(3'(queued) + 3'(window_pop_data_valid) - 3'(entry_take));
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fire) begin
      pop_queue_delayed <= queue_open;
    end
  end

  // Place k takes place k + 1 on a take, or the arriving entry if it is the first one behind
  always_ff @(posedge clk) begin
    logic [1:0] fill;
    fill = entry_take ? queued - 2'd1 : queued;
    if (entry_take) begin
      entry       <= spare[1];
      entry_queue <= spare_queue[1];
      entry_freed <= spare_freed[1];
      for (int k = 1; k < ENTRIES - 1; k++) begin
        spare[k]       <= spare[k+1];
        spare_queue[k] <= spare_queue[k+1];
        spare_freed[k] <= spare_freed[k+1];
      end
    end
    if (window_pop_data_valid) begin
      if (fill == 2'd0) begin
        entry       <= window_pop_data;
        entry_queue <= pop_queue_delayed;
        entry_freed <= arrival_sound;
      end
      for (int k = 1; k < ENTRIES; k++) begin
        if (fill == 2'(k)) begin
          spare[k]       <= window_pop_data;
          spare_queue[k] <= pop_queue_delayed;
          spare_freed[k] <= arrival_sound;
        end
      end
    end
  end

  // Packet totals
  logic [15:0] packet_id;
  logic [15:0] packet_ring_entries;
  logic        packet_error;
  logic [3:0]  packet_bytes;
  logic [15:0] next_id;
  logic [15:0] next_ring_entries;
  logic        next_error;
  logic [3:0]  next_bytes;
  logic        entry_short;
  logic [3:0]  entry_bytes;
  logic [4:0]  bytes_sum;

  // Packet bytes are counted up to the header's 12; a packet that closes below it is a guest error
  assign next_id           = entry_ring ? entry.id : packet_id;
  assign next_ring_entries = packet_ring_entries + 16'(entry_ring);
  assign next_error        = packet_error || entry_bad_write || entry.kind == ENTRY_ERROR;
  assign entry_bytes       = entry.len >= 32'd12 ? 4'd12 : entry.len[3:0];
  assign bytes_sum         = 5'(packet_bytes) + 5'(entry_bytes);
  assign next_bytes        = !entry_data ? packet_bytes : (bytes_sum >= 5'd12 ? 4'd12 : bytes_sum[3:0]);
  assign entry_short       = entry_take && entry.last && entry.kind != ENTRY_ERROR && next_bytes != 4'd12;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_id           <= '0;
      packet_ring_entries <= '0;
      packet_error        <= 1'b0;
      packet_bytes        <= '0;
    end else if (close_now) begin
      packet_id           <= '0;
      packet_ring_entries <= '0;
      packet_error        <= 1'b0;
      packet_bytes        <= '0;
    end else if (entry_take) begin
      packet_id           <= next_id;
      packet_ring_entries <= next_ring_entries;
      packet_error        <= next_error;
      packet_bytes        <= next_bytes;
    end
  end

  // Record updates and the guest error pulse
  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_valid        <= 1'b0;
      close_valid       <= 1'b0;
      error_guest_valid <= 1'b0;
    end else begin
      open_valid        <= open_now;
      close_valid       <= close_now;
      error_guest_valid <= (entry_take && entry_bad_write) || entry_short;
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      open_queue <= pick_queue;
    end
    if (close_now) begin
      close_id           <= next_id;
      close_ring_entries <= next_ring_entries;
      close_error        <= next_error || entry_short;
    end
    if ((entry_take && entry_bad_write) || entry_short) begin
      error_guest_queue <= entry_queue;
    end
  end

  // ===========================================================================
  // Queue holds
  // ===========================================================================

  // A queue is not opened again until its packet end is known to pass the length and WRITE checks,
  // or has been taken, and this also covers the cycle in which the popped slot still reads as a packet
  // end. After a guest error found here it stays closed until its ENABLE has fallen through port A.
  // The error hold is set by the take itself, in the edge that ends the closing hold, and a closing
  // queue stays in the pick, so it can open in the cycle after the take.
  logic [QUEUES-1:0] stopping_next;
  logic              stopping_any;
  logic              guest_error;

  assign guest_error = (entry_take && entry_bad_write) || entry_short;

  // Arrival check
  logic       arrival_kind;
  logic       arrival_enough;
  logic [3:0] arrival_need;
  logic       arrival_write;

  // The checks are also made on the pop data as it arrives, in pop order, so that a packet end that
  // will pass them frees its queue a cycle after its arrival, as early as the pop alone allowed. The
  // bytes still needed for the header are kept instead of a sum, to keep the macro output path short.
  // An entry freed here does not free its queue again at its take, when a later packet of the queue
  // may be closing.
  assign arrival_kind   = window_pop_data.kind == ENTRY_RING || window_pop_data.kind == ENTRY_TABLE;
  assign arrival_enough = |window_pop_data.len[31:4] || window_pop_data.len[3:0] >= arrival_need;
  assign arrival_sound  = window_pop_data_valid && window_pop_data.last && arrival_kind && !window_pop_data.write &&
                          !arrival_write && arrival_enough;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrival_need  <= 4'd12;
      arrival_write <= 1'b0;
      freed_recent  <= 1'b0;
    end else begin
      if (window_pop_data_valid) begin
        if (window_pop_data.last || window_pop_data.kind == ENTRY_ERROR) begin
          arrival_need  <= 4'd12;
          arrival_write <= 1'b0;
        end else if (arrival_kind) begin
          arrival_need  <= arrival_enough ? 4'd0 : arrival_need - window_pop_data.len[3:0];
          arrival_write <= arrival_write || window_pop_data.write;
        end
      end
      freed_recent <= arrival_sound;
    end
  end

  always_ff @(posedge clk) begin
    freed_queue <= pop_queue_delayed;
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      stopping_next[q] = (guest_error && entry_queue == QUEUE_BITS'(q)) || (stopping[q] && queue_enable[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      closing      <= '0;
      stopping     <= '0;
      stopping_any <= 1'b0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        if (pop_close && queue_open == QUEUE_BITS'(q)) begin
          closing[q] <= 1'b1;
        end else if ((close_now && !entry_freed && entry_queue == QUEUE_BITS'(q)) ||
                     (freed_recent && freed_queue == QUEUE_BITS'(q))) begin
          closing[q] <= 1'b0;
        end
      end
      stopping     <= stopping_next;
      stopping_any <= guest_error || |(stopping & queue_enable);
    end
  end

  // ===========================================================================
  // Fragment cutter
  // ===========================================================================

  // A fragment, or a marker that carries only the packet end
  logic [63:0] frag_address;
  logic [31:0] frag_remaining;
  logic [12:0] frag_room;
  logic        frag_has_data;
  logic        frag_ends;
  logic        frag_last;
  logic        frag_emit;
  logic        piece_valid;
  logic        allocate;

  logic [12:0] cut_length;
  logic [12:0] cut_slot_end;
  logic [12:0] cut_beat_end;
  logic [8:0]  cut_slots;
  logic [6:0]  cut_beats;

  // Pieces end at the fragment end or at the next 4 KB boundary
  assign frag_last    = frag_remaining <= 32'(frag_room);
  assign cut_slot_end = 13'(frag_address[3:0]) + frag_remaining[12:0] + 13'd15;
  assign cut_beat_end = 13'(frag_address[5:0]) + frag_remaining[12:0] + 13'd63;
  assign cut_length   = frag_last ? frag_remaining[12:0] : frag_room;
  assign cut_slots    = frag_last ? 9'(cut_slot_end >> 4) : 9'd256 - 9'(frag_address[11:4]);
  assign cut_beats    = frag_last ? 7'(cut_beat_end >> 6) : 7'd64 - 7'(frag_address[11:6]);
  assign frag_emit    = frag_valid && (!piece_valid || allocate);
  assign frag_done    = frag_emit && (frag_last || !frag_has_data);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frag_valid <= 1'b0;
    end else if (entry_take && (entry_data || entry_ends)) begin
      frag_valid <= 1'b1;
    end else if (frag_done) begin
      frag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take && (entry_data || entry_ends)) begin
      frag_address   <= entry.addr;
      frag_remaining <= entry_data ? entry.len : 32'd0;
      frag_room      <= 13'd4096 - 13'(entry.addr[11:0]);
      frag_has_data  <= entry_data;
      frag_ends      <= entry_ends;
    end else if (frag_emit) begin
      frag_address   <= {frag_address[63:12] + 1'b1, 12'd0};
      frag_remaining <= frag_remaining - 32'(frag_room);
      frag_room      <= 13'd4096;
    end
  end

  // ===========================================================================
  // Piece allocation
  // ===========================================================================

  logic [63:0] piece_address;
  logic [12:0] piece_length;
  logic [8:0]  piece_slots;
  logic [6:0]  piece_beats;
  logic        piece_has_data;
  logic        piece_ends;
  logic        allocate_data;
  logic [7:0]  tags_free;
  logic [7:0]  tags_free_next;
  logic [TAG_BITS:0] tag_head;
  logic [11:0] slots_free;
  logic [SLOT_BITS-1:0] slot_head;
  logic [1:0]  skid_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      piece_valid <= 1'b0;
    end else if (frag_emit) begin
      piece_valid <= 1'b1;
    end else if (allocate) begin
      piece_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frag_emit) begin
      piece_address  <= frag_address;
      piece_length   <= cut_length;
      piece_slots    <= cut_slots;
      piece_beats    <= cut_beats;
      piece_has_data <= frag_has_data;
      piece_ends     <= frag_ends && (frag_last || !frag_has_data);
    end
  end

  // A piece needs a tag, its slots, and room for its read behind the allocation register
  logic resources;

  // The unit's clock gate reads whether any tag is held from a register of its own
  assign tags_free_next = tags_free - 8'(allocate_data) + 8'(tag_release);

  assign resources     = tags_free != 8'd0 && slots_free >= 12'(piece_slots) &&
                         3'(skid_count) + 3'(alloc_valid) <= 3'd1;
  assign allocate      = piece_valid && (!piece_has_data || resources);
  assign allocate_data = allocate && piece_has_data;

  // The tag table is written from a register, at the edge that loads the read request, so
  // the piece record is in place before the read is offered
  logic [63:0] alloc_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_valid <= 1'b0;
      tag_written <= '0;
    end else begin
      alloc_valid <= allocate_data;
      tag_written <= tag_head;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_data) begin
      alloc_tag              <= tag_head[TAG_BITS-1:0];
      alloc_piece.first_slot <= slot_head;
      alloc_piece.addr_low   <= piece_address[5:0];
      alloc_piece.len        <= piece_length;
      alloc_beats            <= piece_beats;
      alloc_address          <= piece_address;
    end
  end

  // The packet closes at the edge that writes its last piece into the tag table
  always_ff @(posedge clk) begin
    if (core_reset) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= allocate && piece_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && piece_ends) begin
      end_tag <= allocate_data ? tag_after(tag_head) : tag_head;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_head   <= '0;
      slot_head  <= '0;
      tags_free  <= 8'(PAYLOAD_TAGS);
      tags_held  <= 1'b0;
      slots_free <= 12'(SLOTS);
    end else begin
      if (allocate_data) begin
        tag_head  <= tag_after(tag_head);
        slot_head <= slot_head + SLOT_BITS'(piece_slots);
      end
      tags_free  <= tags_free_next;
      tags_held  <= tags_free_next != 8'(PAYLOAD_TAGS);
      slots_free <= slots_free - (allocate_data ? 12'(piece_slots) : 12'd0)
                  + (slot_release_valid ? 12'(slot_release_count) : 12'd0);
    end
  end

  // ===========================================================================
  // Payload read requests
  // ===========================================================================

  // Two skid entries keep allocation off the ready path. A request from the allocation register
  // always finds room, since a piece is allocated only while the skid entries and the allocation
  // register together hold at most one request.
  logic [TAG_BITS-1:0] skid_tag  [2];
  logic [63:0]         skid_addr [2];
  logic [7:0]          skid_len  [2];
  logic                ar_free;
  logic                skid_shift;
  logic                skid_push;
  logic [1:0]          skid_place;

  assign ar_free    = !pay_ar_valid || pay_ar_ready;
  assign skid_shift = ar_free && skid_count != 2'd0;
  assign skid_push  = alloc_valid && (!ar_free || skid_count != 2'd0);
  assign skid_place = skid_count - 2'(skid_shift);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pay_ar_valid <= 1'b0;
      skid_count   <= '0;
    end else begin
      if (ar_free) begin
        pay_ar_valid <= skid_count != 2'd0 || alloc_valid;
      end
      skid_count <= skid_place + 2'(skid_push);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free) begin
      if (skid_count != 2'd0) begin
        pay_ar_tag  <= skid_tag[0];
        pay_ar_addr <= skid_addr[0];
        pay_ar_len  <= skid_len[0];
      end else begin
        pay_ar_tag  <= alloc_tag;
        pay_ar_addr <= alloc_address;
        pay_ar_len  <= 8'(alloc_beats) - 8'd1;
      end
    end
    if (skid_shift) begin
      skid_tag[0]  <= skid_tag[1];
      skid_addr[0] <= skid_addr[1];
      skid_len[0]  <= skid_len[1];
    end
    if (skid_push) begin
      skid_tag[skid_place[0]]  <= alloc_tag;
      skid_addr[skid_place[0]] <= alloc_address;
      skid_len[skid_place[0]]  <= 8'(alloc_beats) - 8'd1;
    end
  end

  // ===========================================================================
  // Activity
  // ===========================================================================

  // Later stages hold a packet record or a tag, which keep the clock on by themselves. A queue that
  // becomes ready wakes the unit through a register at the top, off the gate's enable path. A held
  // guest error keeps the clock on until ENABLE falls, or the hold could outlast the drain.
  assign active = pick_valid || in_open || entry_valid || stopping_any;

endmodule
