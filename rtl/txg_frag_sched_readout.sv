// =============================================================================
// txg_frag_sched_readout.sv    Payload buffer read commands in packet order
// =============================================================================

module txg_frag_sched_readout
  import txg_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  // Pieces
  input  logic [TAG_BITS:0]       tag_head,
  output logic [TAG_BITS-1:0]     load_tag,
  input  piece_t                  load_piece,
  input  logic [6:0]              load_remaining,
  input  logic                    load_error,
  input  logic                    landed_valid,
  input  logic [TAG_BITS-1:0]     landed_tag,
  input  logic [1:0]              landed_beats,
  input  logic                    landed_error,

  // Packet record at the read-out pointer
  input  logic                    record_exists,
  input  logic                    record_closed,
  input  logic [TAG_BITS:0]       record_end,
  input  logic [QUEUE_BITS-1:0]   record_queue,
  input  logic                    record_error,
  output logic                    record_pass,
  output logic [TAG_BITS:0]       done_tag,
  output logic                    slot_release_valid,
  output logic [8:0]              slot_release_count,

  // Payload buffer reads
  output logic                    read_valid,
  input  logic                    read_ready,
  output read_command_t           read_command,
  input  logic                    fifo_credit,

  output logic                    active
);

  function automatic logic [TAG_BITS:0] tag_after(input logic [TAG_BITS:0] pointer);
    if (pointer[TAG_BITS-1:0] == TAG_BITS'(PAYLOAD_TAGS - 1)) begin
      tag_after = {!pointer[TAG_BITS], {TAG_BITS{1'b0}}};
    end else begin
      tag_after = {pointer[TAG_BITS], pointer[TAG_BITS-1:0] + 1'b1};
    end
  endfunction

  // Positions inside a piece count bytes from its 64-byte aligned host start, so the piece
  // runs from addr_low to its end and beat k of its read covers 64k to 64k + 63.

  logic m_ready;
  logic n_ready;
  logic h_take;

  // ===========================================================================
  // Load: tag table read
  // ===========================================================================

  logic [TAG_BITS:0]   load_pointer;
  logic                load_now;
  logic                l_valid;
  logic [TAG_BITS:0]   l_tag;
  piece_t              l_piece;
  logic [6:0]          l_remaining;
  logic                l_error;
  logic [6:0]          l_landed;
  logic                l_landed_error;
  logic                load_hit;
  logic                l_hit;

  // Beats landing while a piece is in flight here are counted on the side
  assign load_tag = load_pointer[TAG_BITS-1:0];
  assign load_now = load_pointer != tag_head && (!l_valid || m_ready);
  assign load_hit = landed_valid && landed_tag == load_pointer[TAG_BITS-1:0];
  assign l_hit    = landed_valid && landed_tag == l_tag[TAG_BITS-1:0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_pointer <= '0;
      l_valid      <= 1'b0;
    end else if (load_now) begin
      load_pointer <= tag_after(load_pointer);
      l_valid      <= 1'b1;
    end else if (m_ready) begin
      l_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      l_tag          <= load_pointer;
      l_piece        <= load_piece;
      l_remaining    <= load_remaining;
      l_error        <= load_error;
      l_landed       <= load_hit ? 7'(landed_beats) : 7'd0;
      l_landed_error <= load_hit && landed_error;
    end else if (l_hit) begin
      l_landed       <= l_landed + 7'(landed_beats);
      l_landed_error <= l_landed_error || landed_error;
    end
  end

  // ===========================================================================
  // Piece geometry
  // ===========================================================================

  logic                 m_valid;
  logic [TAG_BITS:0]    m_tag;
  logic [5:0]           m_address_low;
  logic [12:0]          m_end;
  logic [6:0]           m_beats;
  logic [SLOT_BITS-1:0] m_base_slot;
  logic [8:0]           m_slots;
  logic [6:0]           m_remaining;
  logic                 m_error;
  logic                 m_hit;
  logic [12:0]          l_end;
  logic [12:0]          l_slot_end;

  assign m_ready    = !m_valid || n_ready;
  assign m_hit      = landed_valid && landed_tag == m_tag[TAG_BITS-1:0];
  assign l_end      = 13'(l_piece.addr_low) + l_piece.len;
  assign l_slot_end = 13'(l_piece.addr_low[3:0]) + l_piece.len + 13'd15;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_valid <= 1'b0;
    end else if (m_ready) begin
      m_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l_valid && m_ready) begin
      m_tag         <= l_tag;
      m_address_low <= l_piece.addr_low;
      m_end         <= l_end;
      m_beats       <= l_end[12:6] + 7'(l_end[5:0] != 6'd0);
      m_base_slot   <= l_piece.first_slot - SLOT_BITS'(l_piece.addr_low[5:4]);
      m_slots       <= 9'(l_slot_end >> 4);
      m_remaining   <= l_remaining - l_landed - (l_hit ? 7'(landed_beats) : 7'd0);
      m_error       <= l_error || l_landed_error || (l_hit && landed_error);
    end else if (m_hit) begin
      m_remaining <= m_remaining - 7'(landed_beats);
      m_error     <= m_error || landed_error;
    end
  end

  // ===========================================================================
  // Landed count
  // ===========================================================================

  logic                 n_valid;
  logic [TAG_BITS-1:0]  n_tag;
  logic [TAG_BITS:0]    n_next_tag;
  logic [5:0]           n_address_low;
  logic [12:0]          n_end;
  logic [SLOT_BITS-1:0] n_base_slot;
  logic [8:0]           n_slots;
  logic [6:0]           n_landed;
  logic [6:0]           n_remaining;
  logic                 n_error;
  logic                 n_hit;

  assign n_ready = !n_valid || h_take;
  assign n_hit   = landed_valid && landed_tag == n_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      n_valid <= 1'b0;
    end else if (n_ready) begin
      n_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid && n_ready) begin
      n_tag         <= m_tag[TAG_BITS-1:0];
      n_next_tag    <= tag_after(m_tag);
      n_address_low <= m_address_low;
      n_end         <= m_end;
      n_base_slot   <= m_base_slot;
      n_slots       <= m_slots;
      n_landed      <= m_beats - m_remaining + (m_hit ? 7'(landed_beats) : 7'd0);
      n_remaining   <= m_remaining - (m_hit ? 7'(landed_beats) : 7'd0);
      n_error       <= m_error || (m_hit && landed_error);
    end else if (n_hit) begin
      n_landed    <= n_landed + 7'(landed_beats);
      n_remaining <= n_remaining - 7'(landed_beats);
      n_error     <= n_error || landed_error;
    end
  end

  // ===========================================================================
  // Piece being read
  // ===========================================================================

  logic                 h_valid;
  logic [TAG_BITS-1:0]  h_tag;
  logic [TAG_BITS:0]    h_next_tag;
  logic [SLOT_BITS-1:0] h_base_slot;
  logic [8:0]           h_slots;
  logic [12:0]          h_end;
  logic [12:0]          h_pos;
  logic [12:0]          h_beat_end;
  logic [12:0]          h_landed_end;
  logic [6:0]           h_landed;
  logic [6:0]           h_remaining;
  logic                 h_full;
  logic                 h_error;
  logic                 h_last;
  logic                 h_more;
  logic                 h_hit;

  // Packet state across pieces; room is what is left of the header or of the beat
  logic [6:0]           room;
  logic                 header;
  logic                 first_pending;
  logic                 error_acc;
  logic                 fresh;
  logic                 short_pending;

  logic [6:0]           take_landed;
  logic [6:0]           take_remaining;
  logic [6:0]           hit_landed;
  logic [6:0]           hit_remaining;

  assign h_hit          = landed_valid && landed_tag == h_tag;
  assign take_landed    = n_landed + (n_hit ? 7'(landed_beats) : 7'd0);
  assign take_remaining = n_remaining - (n_hit ? 7'(landed_beats) : 7'd0);
  assign hit_landed     = h_landed + 7'(landed_beats);
  assign hit_remaining  = h_remaining - 7'(landed_beats);

  // Command decision
  logic       beat_limited;
  logic       has_data;
  logic       piece_end;
  logic [6:0] count;
  logic       emit;
  logic       credit_ok;
  logic       command_free;
  logic       issue_piece;
  logic       issue_short;
  logic       piece_done;
  logic       short_next;
  logic       zero_piece;
  logic [3:0] credits;
  logic       record_pass_q;
  logic [QUEUE_BITS-1:0] packet_queue;
  logic       packet_error;

  assign beat_limited = h_beat_end <= h_landed_end;
  assign has_data     = beat_limited || h_landed_end > h_pos;
  assign piece_end    = beat_limited ? h_beat_end == h_end : h_full;
  assign count        = beat_limited ? room : 7'(h_landed_end - h_pos);
  assign emit         = header ? beat_limited && piece_end && h_last : beat_limited || (piece_end && h_last);
  assign credit_ok    = credits != 4'd0;
  assign command_free = !read_valid || read_ready;

  // The last bytes of a piece wait until the scheduler knows what follows them, so that a
  // full beat is emitted with the right last flag and no command of count 0 is needed for it.
  assign issue_piece = h_valid && !record_pass_q && has_data && (!piece_end || h_last || h_more)
                    && (!emit || credit_ok) && command_free;
  assign issue_short = short_pending && !record_pass_q && credit_ok && command_free;
  assign piece_done  = issue_piece && piece_end;
  assign short_next  = piece_done && h_last && header && !beat_limited;
  assign record_pass = (piece_done && h_last && !short_next) || issue_short;

  // A packet whose record closes with no piece is shorter than the header. The record is read
  // through a register, a cycle late; the first piece of the next packet reaches N several
  // cycles after this record closes, so a late closed flag never lets N into this packet.
  logic              record_ok;
  logic              snapshot_exists;
  logic              snapshot_closed;
  logic [TAG_BITS:0] snapshot_end;

  // The next piece of the open packet is taken in the cycle that issues the last read of the
  // current one, so that pieces follow each other with no idle cycle. h_last is clear, so the
  // piece after the current one belongs to this packet (h_more), and N holds it if valid.
  logic              refill;
  logic [6:0]        end_gap;
  logic [6:0]        room_after_piece;
  logic [TAG_BITS:0] taken_tag;

  assign refill           = piece_done && !h_last;
  assign end_gap          = 7'(h_beat_end - h_end);
  assign room_after_piece = end_gap == 7'd0 ? 7'd64 : end_gap;

  assign record_ok  = !record_pass_q && snapshot_exists;
  assign zero_piece = fresh && record_ok && snapshot_closed && snapshot_end == done_tag;
  assign h_take     = (!h_valid || refill) && !short_pending && !zero_piece && record_ok && n_valid;
  assign taken_tag  = h_valid ? tag_after(done_tag) : done_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      h_valid       <= 1'b0;
      short_pending <= 1'b0;
      fresh         <= 1'b1;
      done_tag      <= '0;
    end else begin
      if (h_take) begin
        h_valid <= 1'b1;
      end else if (piece_done) begin
        h_valid <= 1'b0;
      end

      if (short_next || (!h_valid && !short_pending && zero_piece)) begin
        short_pending <= 1'b1;
      end else if (issue_short) begin
        short_pending <= 1'b0;
      end

      if (record_pass) begin
        fresh <= 1'b1;
      end else if (h_take) begin
        fresh <= 1'b0;
      end

      if (piece_done) begin
        done_tag <= tag_after(done_tag);
      end
    end
  end

  // Piece fields and the read position
  always_ff @(posedge clk) begin
    if (h_take) begin
      h_tag        <= n_tag;
      h_next_tag   <= n_next_tag;
      h_base_slot  <= n_base_slot;
      h_slots      <= n_slots;
      h_end        <= n_end;
      h_pos        <= 13'(n_address_low);
      h_beat_end   <= 13'(n_address_low) + 13'(h_valid ? room_after_piece : room);
      h_landed     <= take_landed;
      h_remaining  <= take_remaining;
      h_full       <= take_remaining == 7'd0;
      h_landed_end <= take_remaining == 7'd0 ? n_end : {take_landed, 6'd0};
      h_error      <= n_error || (n_hit && landed_error);
    end else begin
      if (issue_piece) begin
        h_pos      <= beat_limited ? h_beat_end : h_landed_end;
        h_beat_end <= beat_limited ? h_beat_end + 13'd64 : h_beat_end;
      end
      if (h_hit) begin
        h_landed     <= hit_landed;
        h_remaining  <= hit_remaining;
        h_full       <= hit_remaining == 7'd0;
        h_landed_end <= hit_remaining == 7'd0 ? h_end : {hit_landed, 6'd0};
        h_error      <= h_error || landed_error;
      end
    end
  end

  // What follows the piece, from the record; both facts only ever turn true for a piece
  logic [TAG_BITS:0] follow_tag;

  assign follow_tag = h_take ? n_next_tag : h_next_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      h_last        <= 1'b0;
      h_more        <= 1'b0;
      record_pass_q <= 1'b0;
    end else begin
      h_last        <= record_closed && follow_tag == record_end;
      h_more        <= record_closed ? follow_tag != record_end : follow_tag != tag_head;
      record_pass_q <= record_pass;
    end
  end

  always_ff @(posedge clk) begin
    snapshot_closed <= record_closed;
    snapshot_end    <= record_end;
    packet_queue    <= record_queue;
    packet_error    <= record_error;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_exists <= 1'b0;
    end else begin
      snapshot_exists <= record_exists;
    end
  end

  // A piece is taken only into its own packet
  always_ff @(posedge clk) begin
    if (!core_reset && h_take && record_closed) begin
      assert (taken_tag != record_end);
    end
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      room          <= 7'd12;
      header        <= 1'b1;
      first_pending <= 1'b1;
      error_acc     <= 1'b0;
    end else if (record_pass) begin
      room          <= 7'd12;
      header        <= 1'b1;
      first_pending <= 1'b1;
      error_acc     <= 1'b0;
    end else if (issue_piece) begin
      room          <= beat_limited ? 7'd64 : 7'(h_beat_end - h_landed_end);
      header        <= header && !beat_limited;
      first_pending <= first_pending && !emit;
      error_acc     <= error_acc || (piece_end && h_error);
    end
  end

  // ===========================================================================
  // Command register and output credits
  // ===========================================================================

  read_command_t command;

  always_comb begin
    command           = '0;
    command.queue     = packet_queue;
    command.to_header = 1'b1;
    command.emit      = 1'b1;
    command.first     = 1'b1;
    command.last      = 1'b1;
    command.error     = 1'b1;
    command.lane      = 6'(7'd12 - room);
    if (!short_pending) begin
      command.slot      = h_base_slot + SLOT_BITS'(h_pos[12:4]);
      command.offset    = h_pos[3:0];
      command.count     = count;
      command.lane      = header ? 6'(7'd12 - room) : 6'(7'd64 - room);
      command.to_header = header;
      command.emit      = emit;
      command.first     = emit && first_pending;
      command.last      = emit && piece_end && h_last;
      command.error     = emit && piece_end && h_last && (packet_error || error_acc || h_error);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else if (issue_piece || issue_short) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_piece || issue_short) begin
      read_command <= command;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= 4'(OUTPUT_FIFO_DEPTH);
    end else begin
      credits <= credits - 4'((issue_piece && emit) || issue_short) + 4'(fifo_credit);
    end
  end

  // A piece's slots are freed when the command that ends it is taken by the buffer, whose macro
  // pins then hold the read. Freed at the cut, they could be written again by a later piece while
  // that read still waits behind granted writes.
  logic       command_releases;
  logic [8:0] command_slots;
  logic       command_taken;

  assign command_taken = read_valid && read_ready && command_releases;

  always_ff @(posedge clk) begin
    if (issue_piece || issue_short) begin
      command_releases <= piece_done;
      command_slots    <= h_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_release_valid <= 1'b0;
    end else begin
      slot_release_valid <= command_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      slot_release_count <= command_slots;
    end
  end

  // Pieces in flight keep the clock on through their tags and records
  assign active = read_valid || slot_release_valid || record_pass_q;

endmodule
