// =============================================================================
// txg_bench_pkg.sv    Host memory, rings and scoreboard of the testbench
// =============================================================================

package txg_bench_pkg;

  import txg_pkg::QUEUES;
  import txg_pkg::TUSER_BITS;

  // ===========================================================================
  // Formats
  // ===========================================================================

  localparam logic [15:0] DESC_NEXT     = 16'h0001;
  localparam logic [15:0] DESC_WRITE    = 16'h0002;
  localparam logic [15:0] DESC_INDIRECT = 16'h0004;
  localparam logic [15:0] DESC_AVAIL    = 16'h0080;
  localparam logic [15:0] DESC_USED     = 16'h8000;

  localparam int HEADER_BYTES   = 12;
  localparam int DESCRIPTOR_IDS = 64;
  localparam int MAX_WRITES     = 16;

  // Descriptor reads a queue may have in flight under its one read ID
  localparam int READS_PER_QUEUE = txg_pkg::WINDOW_DEPTH / 8 > 1 ? txg_pkg::WINDOW_DEPTH / 8 : 1;

  // Clocks from the last beat of the read that ends fetching by a guest error to the last AR that a
  // decision taken before the fault was seen may still send
  localparam int FAULT_LAG      = 12;

  // Lag from a register write to the AR or AW that may still carry the old value
  localparam int ATTRIBUTE_LAG  = 64;
  localparam int COUNT_WINDOW   = 4096;

  // Clocks from a disable's AHB response to the last first payload read of a packet opened before it
  localparam int START_LAG      = 32;

  // Clocks from a doorbell handshake to its position being stored
  localparam int DOORBELL_LAG   = 4;

  // Back-off from an unavailable head, txg Specification, section 5.3
  localparam int BACKOFF_CLOCKS = 64;

  // Clocks before a ring read's ARVALID from which its published position is taken, with margin for the
  // wait of its request at the read master
  localparam int DOORBELL_QUIET = 64;

  // Batch time-out, txg Specification, section 6.3. A packet that has landed in order is in the buffer
  // LAND_STAGES clocks later, plus one clock for each buffer read still to come of the packets not yet
  // sent, since reads take the buffer before writes. Up to HELD_BEATS beats wait ahead of its last
  // beat at the buffer's input, each taking a write and at most one more read. The walker then passes
  // one piece a clock, and takes at most WALKER_CLOCKS for a packet or two more than its pieces, also
  // for the empty packet that a guest error can send. AWVALID of a batch's element rises at most
  // TIMEOUT + CHECK_CLOCKS + ELEMENT_STAGES clocks after the walker passed its first packet.
  localparam int LAND_STAGES    = 6;
  localparam int HELD_BEATS     = 5;
  localparam int WALKER_CLOCKS  = 4;
  localparam int CHECK_CLOCKS   = 4 * QUEUES;
  localparam int ELEMENT_STAGES = 9;

  // Writer clocks are kept for this many clocks back, longer than any wait from AWVALID to its element
  localparam int WRITER_HISTORY = 4096;

  localparam longint unsigned NEVER = 64'hffff_ffff_ffff_ffff;

  typedef enum int {
    REGION_RING,
    REGION_TABLE,
    REGION_BUFFER
  } region_kind_t;

  // A queue is strict while running, relaxed after an injected fault or a disable
  typedef enum int {
    QUEUE_OFF,
    QUEUE_RUNNING,
    QUEUE_DRAIN,
    QUEUE_FAULT,
    QUEUE_STOPPED
  } queue_mode_t;

  typedef struct {
    longint unsigned start;
    longint unsigned finish;
    logic [31:0]     value;
  } history_t;

  // ===========================================================================
  // Records
  // ===========================================================================

  // Regions and chains refer to each other by index; -1 is none
  typedef struct {
    region_kind_t    kind;
    longint unsigned addr;
    longint unsigned length;
    int              queue;
    bit              live;
    longint unsigned delivered;
    int              chain;
  } region_t;

  typedef struct {
    int              queue;
    int              id;
    longint unsigned first_entry;
    int              entries;
    bit              indirect;
    logic [7:0]      bytes[$];
    int              buffers[$];
    int              table_region;
    bit              expect_error;
    bit              fault;
    bit              barred;
    bit              sent;
    bit              used;
    bit              cut;
    longint unsigned landed;
    bit              started;
    longint unsigned completed;
    longint unsigned walked;
    longint unsigned rung;
    longint unsigned fetched;
  } chain_t;

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int              errors      = 0;
  string           first_error = "";
  longint unsigned cycle       = 0;

  // ===========================================================================
  // Host memory
  // ===========================================================================

  logic [511:0]    host_lines [longint unsigned];
  longint unsigned heap_next = 64'h0000_5a3c_0000_0000;

  // ===========================================================================
  // Regions
  // ===========================================================================

  // Regions are allocated at rising addresses, so the list stays sorted
  region_t         regions[$];
  chain_t          chains[int];
  int              chain_next = 0;

  // ===========================================================================
  // Host and peer settings
  // ===========================================================================

  typedef enum int {
    ORDER_RANDOM,
    ORDER_OLDEST,
    ORDER_YOUNGEST
  } read_order_t;

  int          read_latency_min         = 16;
  int          read_latency_max         = 40;
  read_order_t read_order               = ORDER_RANDOM;
  bit          read_interleave          = 1;
  int          arready_percent          = 100;
  int          rvalid_percent           = 100;
  int          payload_error_percent    = 0;
  bit          trace                    = 0;
  int          linux_percent            = 25;
  int          descriptor_error_percent = 0;
  int          write_latency            = 64;
  int          awready_percent          = 100;
  int          wready_percent           = 100;
  int          bvalid_percent           = 100;
  int          write_error_percent      = 0;
  int          tready_percent           = 100;
  bit          tready_stall             = 0;
  int          doorbell_percent         = 100;

  // Peers keep their outputs through a core reset, so that the ports alone must refuse them
  bit          peer_hold_in_reset       = 0;

  // ===========================================================================
  // Register accesses
  // ===========================================================================

  localparam int AHB_TIMEOUT = 2000;
  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  typedef struct {
    int          id;
    bit          write;
    int          address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t    ahb_requests[$];
  int              ahb_response[int];
  logic [31:0]     ahb_rdata[int];
  int              ahb_next_id = 0;

  // ===========================================================================
  // Queues as the driver sees them
  // ===========================================================================

  // Positions are kept as running entry counts; position = count mod size and the wrap counter
  // is 1 in even laps of the ring.
  queue_mode_t     queue_mode       [QUEUES];
  int              ring_region      [QUEUES];
  int              ring_generation  [QUEUES];
  int              ring_size        [QUEUES];
  longint unsigned driver_count     [QUEUES];
  longint unsigned published_count  [QUEUES];
  longint unsigned used_count       [QUEUES];
  int              id_next          [QUEUES];
  bit              queue_cut        [QUEUES];
  int              to_send          [QUEUES][$];
  int              to_use           [QUEUES][$];
  longint unsigned chains_published [QUEUES];
  longint unsigned chains_used      [QUEUES];

  history_t        attribute_history[$];
  history_t        count_history[$];

  // Packets in the order the scheduler started them, which is the order they complete in
  int              started_chains[$];
  longint unsigned completion_front = 0;

  // Clocks in which the write channel did not hold the used writer, counted by the testbench, and
  // the latest the walker can have passed the packet completed last, in those clocks
  longint unsigned writer_clock     = 0;
  longint unsigned writer_clock_at[WRITER_HISTORY];
  longint unsigned walk_bound       = 0;
  int              unsent_chains[$];
  longint          batch_late_worst = -1000000;

  int              descriptor_reads_open [QUEUES];
  longint unsigned descriptor_returned   [QUEUES];
  int              descriptor_reads      [QUEUES];
  int              writes_open           [QUEUES];

  // Descriptor whose guest error the prefetcher is to find, and the clock the read holding it (or an
  // error response) returned
  longint unsigned fault_addr            [QUEUES];
  longint unsigned fault_seen            [QUEUES];

  // Reads in flight at their peak, and ring reads issued behind another read of the queue that end
  // inside a beat at the published offset or start at position 0 after the ring end
  int              descriptor_reads_peak [QUEUES];
  int              reads_to_published    [QUEUES];
  int              reads_after_wrap      [QUEUES];

  // First ring entry past the latest ring read of each queue, as far as its beats reach
  longint unsigned ring_frontier         [QUEUES];

  // Ring entry that reads find unavailable, or NEVER. Reads that start at it keep the back-off from the
  // last beat of the latest read that covered it. The AR handshake, beats and last beat of the first
  // such read are kept for the test's timing.
  longint unsigned backoff_addr          [QUEUES];
  longint unsigned backoff_issued        [QUEUES];
  int              backoff_beats         [QUEUES];
  longint unsigned backoff_first         [QUEUES];
  longint unsigned backoff_returned      [QUEUES];

  // Ring reads of a watched queue whose packets are all single descriptors are judged for their length,
  // each from where the next read starts. At most WINDOW_DEPTH / 8 reads of a queue are in flight, of at
  // most eight entries each, so a read is decided beside at most WINDOW_DEPTH - 8 reserved entries. Its
  // room is below eight only while the window holds an entry, which is then a whole packet, and so it
  // must bring the least of the last four terms of txg Specification, section 5.2. The published term is
  // known where no doorbell of the queue came shortly before the read.
  bit              length_watch          [QUEUES];
  longint unsigned doorbell_taken        [QUEUES];
  int              length_position       [QUEUES];
  int              length_expected       [QUEUES];
  int              length_judged         = 0;

  // Queues that must issue no further descriptor read until they stop
  bit              reads_closed          [QUEUES];

  // Table region whose reads have begun and whose last entry has not yet returned, or -1
  int              table_open            [QUEUES];

  // Error response on the given descriptor read of a queue from now, counted from 1; 0 is none
  int              descriptor_error_read [QUEUES];
  longint unsigned descriptor_error_addr [QUEUES];

  // First beat of that read to carry the error response, and whether the read is one that the block
  // discards, so that its error is dropped and the queue keeps running
  int              descriptor_error_beat  [QUEUES];
  bit              descriptor_error_quiet [QUEUES];

  // Turnaround inside the block, from a descriptor read's last beat to the AR of its queue that had
  // to wait for it. With READS_PER_QUEUE reads in flight that is the AR that takes its slot, which is
  // also the one that takes its window entries when every read brings eight.
  bit              turnaround_on         = 0;
  int              turnaround_worst      = -1;
  int              turnaround_samples    = 0;

  // Read slots of each queue in the order they came free, each as the clock of the last beat that
  // freed it, or NEVER where no AR can have waited for it
  longint unsigned read_slots            [QUEUES][$];
  longint unsigned disable_cycle         [QUEUES];
  int              payload_reads_open    = 0;

  longint unsigned used_writes      = 0;
  longint unsigned timeout_batches  = 0;
  longint unsigned read_errors      = 0;
  longint unsigned write_errors     = 0;
  longint unsigned guest_faults     = 0;
  longint unsigned empty_errors     [QUEUES];

  // ===========================================================================
  // Chain building
  // ===========================================================================

  // ===========================================================================
  // Register history
  // ===========================================================================

  // ===========================================================================
  // Read requests
  // ===========================================================================

  // ===========================================================================
  // Used elements
  // ===========================================================================

  // ===========================================================================
  // Stream
  // ===========================================================================

  bit              stream_open    = 0;
  int              stream_queue   = 0;
  int              stream_beat    = 0;
  int              stream_chain   = -1;
  longint unsigned stream_beats   = 0;
  longint unsigned stream_packets = 0;

  // ===========================================================================
  // Queue stop
  // ===========================================================================

  // ===========================================================================
  // Driver records
  // ===========================================================================

  typedef enum int {
    PROFILE_LARGE,
    PROFILE_SMALL,
    PROFILE_SMALL_FRAGMENTS,
    PROFILE_SMALL_TWO_FRAGMENTS,
    PROFILE_MIXED,
    PROFILE_FRAGMENTS,
    PROFILE_SINGLE,
    PROFILE_INDIRECT,
    PROFILE_SMALL_TWO_ACROSS,
    PROFILE_SMALL_THREE_ACROSS
  } profile_t;

  typedef struct {
    int lengths[$];
    int offsets[$];
    bit indirect;
    int table_offset;
  } layout_t;

  typedef struct {
    logic [31:0]     value;
    longint unsigned count;
    int              generation;
  } doorbell_t;

  doorbell_t       doorbells[$];

  // ===========================================================================
  // Model
  // ===========================================================================

  // Static methods of a class are compiled once, where package functions would be copied
  // into every caller.
  class bench;

    static function automatic void fail(string message);
      errors++;
      if (errors == 1) begin
        first_error = message;
      end
      if (errors <= 20) begin
        $display("BENCH FAIL at cycle %0d: %s", cycle, message);
      end
    endfunction

    // Lines never written read as a fixed pattern, so stray bytes are visible
    static function automatic logic [511:0] unwritten_line(longint unsigned line);
      logic [511:0] value;
      logic [63:0]  mix;
      mix = line * 64'h9e37_79b9_7f4a_7c15;
      for (int i = 0; i < 8; i++) begin
        mix = mix ^ (mix >> 29);
        mix = mix * 64'hbf58_476d_1ce4_e5b9;
        value[64*i +: 64] = mix;
      end
      return value;
    endfunction

    static function automatic logic [511:0] read_line(longint unsigned addr);
      longint unsigned line;
      line = addr >> 6;
      if (host_lines.exists(line)) begin
        return host_lines[line];
      end
      return unwritten_line(line);
    endfunction

    static function automatic void write_byte(longint unsigned addr, logic [7:0] value);
      logic [511:0] line;
      line = read_line(addr);
      line[8*(addr & 63) +: 8] = value;
      host_lines[addr >> 6] = line;
    endfunction

    // Sixteen bytes at a 16-byte aligned address, as descriptors and used elements are
    static function automatic void write_16(longint unsigned addr, logic [127:0] value);
      logic [511:0] line;
      line = read_line(addr);
      line[128*((addr >> 4) & 3) +: 128] = value;
      host_lines[addr >> 6] = line;
    endfunction

    static function automatic logic [127:0] read_16(longint unsigned addr);
      logic [511:0] line;
      line = read_line(addr);
      return line[128*((addr >> 4) & 3) +: 128];
    endfunction

    static function automatic longint unsigned allocate(longint unsigned length, longint unsigned align,
                                                 longint unsigned offset);
      longint unsigned addr;
      addr = heap_next + 64 * longint'($urandom_range(0, 3));
      addr = (addr + align - 1) / align * align + offset;
      heap_next = addr + length + 64;
      return addr;
    endfunction

    static function automatic int add_region(region_kind_t kind, int queue, longint unsigned addr,
                                      longint unsigned length, int chain);
      region_t region;
      region.kind = kind;
      region.queue = queue;
      region.addr = addr;
      region.length = length;
      region.live = 1;
      region.delivered = 0;
      region.chain = chain;
      regions.push_back(region);
      return regions.size() - 1;
    endfunction

    static function automatic int find_region(longint unsigned addr);
      int low;
      int high;
      int middle;
      low = 0;
      high = regions.size() - 1;
      if (high < 0 || addr < regions[0].addr) begin
        return -1;
      end
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (regions[middle].addr <= addr) begin
          low = middle;
        end else begin
          high = middle - 1;
        end
      end
      if (addr < regions[low].addr + regions[low].length) begin
        return low;
      end
      return -1;
    endfunction

    // Queue whose live ring holds an address, or -1
    static function automatic int ring_queue(longint unsigned addr);
      int region;
      region = find_region(addr);
      if (region < 0 || regions[region].kind != REGION_RING || !regions[region].live) begin
        return -1;
      end
      return regions[region].queue;
    endfunction

    static function automatic bit wrap_of(int queue, longint unsigned count);
      return !((count / longint'(ring_size[queue])) & 1);
    endfunction

    static function automatic int position_of(int queue, longint unsigned count);
      return int'(count % longint'(ring_size[queue]));
    endfunction

    static function automatic logic [15:0] avail_flags(int queue, longint unsigned count);
      return wrap_of(queue, count) ? DESC_AVAIL : DESC_USED;
    endfunction

    static function automatic int free_entries(int queue);
      return ring_size[queue] - int'(driver_count[queue] - used_count[queue]);
    endfunction

    static function automatic logic [31:0] doorbell_value(int queue, longint unsigned count);
      return {wrap_of(queue, count), 15'(position_of(queue, count)), 16'(queue)};
    endfunction

    static function automatic longint unsigned ring_base(int queue);
      return regions[ring_region[queue]].addr;
    endfunction

    static function automatic void retire_chain(int chain);
      int buffers[$];
      if (!chains.exists(chain)) begin
        return;
      end
      buffers = chains[chain].buffers;
      foreach (buffers[i]) begin
        regions[buffers[i]].live = 0;
      end
      if (chains[chain].table_region >= 0) begin
        regions[chains[chain].table_region].live = 0;
      end
      chains.delete(chain);
    endfunction

    static function automatic void clear_chains(int queue);
      int seen[int];
      foreach (to_send[queue][i]) begin
        seen[to_send[queue][i]] = 1;
      end
      foreach (to_use[queue][i]) begin
        seen[to_use[queue][i]] = 1;
      end
      foreach (seen[chain]) begin
        retire_chain(chain);
      end
      to_send[queue].delete();
      to_use[queue].delete();
    endfunction

    static function automatic void forget_ring(int queue);
      clear_chains(queue);
      if (ring_region[queue] >= 0) begin
        regions[ring_region[queue]].live = 0;
      end
      ring_region[queue] = -1;
      ring_generation[queue]++;
      ring_size[queue] = 1;
      driver_count[queue] = 0;
      published_count[queue] = 0;
      used_count[queue] = 0;
      queue_cut[queue] = 0;
      fault_addr[queue] = NEVER;
      fault_seen[queue] = NEVER;
      ring_frontier[queue] = 0;
      table_open[queue] = -1;
      reads_closed[queue] = 0;
      backoff_addr[queue] = NEVER;
      length_watch[queue] = 0;
      length_position[queue] = -1;
      length_expected[queue] = 0;
      descriptor_error_read[queue] = 0;
      descriptor_error_beat[queue] = 0;
      descriptor_error_quiet[queue] = 0;
    endfunction

    // A new ring is zeroed, so no entry is available at wrap 1
    static function automatic longint unsigned new_ring(int queue, int size, longint unsigned align,
                                                 longint unsigned offset);
      longint unsigned base;
      forget_ring(queue);
      base = allocate(16 * size, align, offset);
      for (longint unsigned addr = base; addr < base + 16 * size; addr += 16) begin
        write_16(addr, '0);
      end
      ring_region[queue] = add_region(REGION_RING, queue, base, 16 * size, -1);
      ring_size[queue] = size;
      id_next[queue] = $urandom_range(0, size - 1);
      return base;
    endfunction

    static function automatic void forget_queues();
      started_chains.delete();
      for (int q = 0; q < QUEUES; q++) begin
        forget_ring(q);
        queue_mode[q] = QUEUE_OFF;
      end
    endfunction

    static function automatic void bench_start();
      for (int q = 0; q < QUEUES; q++) begin
        ring_region[q] = -1;
        ring_generation[q] = 0;
        chains_published[q] = 0;
        chains_used[q] = 0;
        empty_errors[q] = 0;
        descriptor_reads[q] = 0;
        descriptor_reads_peak[q] = 0;
        reads_to_published[q] = 0;
        reads_after_wrap[q] = 0;
        disable_cycle[q] = NEVER;
        doorbell_taken[q] = NEVER;
      end
      forget_queues();
    endfunction

    static function automatic int new_chain(int queue);
      int handle;
      handle = chain_next++;
      chains[handle].queue = queue;
      chains[handle].first_entry = driver_count[queue];
      chains[handle].entries = 0;
      chains[handle].indirect = 0;
      chains[handle].table_region = -1;
      chains[handle].expect_error = 0;
      chains[handle].fault = 0;
      chains[handle].barred = 0;
      chains[handle].sent = 0;
      chains[handle].used = 0;
      chains[handle].cut = 0;
      chains[handle].landed = NEVER;
      chains[handle].started = 0;
      chains[handle].fetched = NEVER;
      chains[handle].completed = NEVER;
      chains[handle].walked = NEVER;
      chains[handle].rung = NEVER;
      chains[handle].id = id_next[queue];
      id_next[queue] = (id_next[queue] + 1) % ring_size[queue];
      return handle;
    endfunction

    // Buffer of random bytes whose address is offset modulo align
    static function automatic void add_buffer(int chain, int length, longint unsigned align, longint unsigned offset);
      int              buffer;
      longint unsigned addr;
      logic [31:0]     random;
      addr = allocate(length, align, offset);
      buffer = add_region(REGION_BUFFER, chains[chain].queue, addr, length, chain);
      for (int i = 0; i < length; i++) begin
        if (i % 4 == 0) begin
          random = $urandom;
        end
        write_byte(addr + i, random[8*(i%4) +: 8]);
        chains[chain].bytes.push_back(random[8*(i%4) +: 8]);
      end
      chains[chain].buffers.push_back(buffer);
    endfunction

    static function automatic logic [127:0] descriptor(longint unsigned addr, longint unsigned length, int id,
                                                logic [15:0] flags);
      return {flags, 16'(id), 32'(length), 64'(addr)};
    endfunction

    static function automatic longint unsigned entry_addr(int queue, longint unsigned entry);
      return ring_base(queue) + 16 * position_of(queue, entry);
    endfunction

    // Ring entries of a direct chain, written last to first so that the head goes in last
    static function automatic logic [127:0] write_direct(int chain, bit skip_head);
      int              queue;
      int              count;
      int              buffer;
      longint unsigned entry;
      logic [15:0]     flags;
      logic [127:0]    value;
      int              id;
      queue = chains[chain].queue;
      count = chains[chain].buffers.size();
      for (int i = count - 1; i >= 0; i--) begin
        entry = chains[chain].first_entry + i;
        buffer = chains[chain].buffers[i];
        flags = avail_flags(queue, entry) | (i < count - 1 ? DESC_NEXT : 16'h0);
        id = i == count - 1 ? chains[chain].id : int'($urandom_range(0, 65535));
        value = descriptor(regions[buffer].addr, regions[buffer].length, id, flags);
        if (i > 0 || !skip_head) begin
          write_16(entry_addr(queue, entry), value);
        end
      end
      chains[chain].entries = count;
      return value;
    endfunction

    // One ring entry pointing at a table; NEXT, ID, AVAIL and USED of table entries are random
    static function automatic logic [127:0] write_indirect(int chain, longint unsigned align, longint unsigned offset,
                                                    bit skip_head);
      int              queue;
      int              count;
      int              buffer;
      longint unsigned base;
      logic [15:0]     flags;
      logic [127:0]    head;
      queue = chains[chain].queue;
      count = chains[chain].buffers.size();
      base = allocate(16 * count, align, offset);
      chains[chain].table_region = add_region(REGION_TABLE, queue, base, 16 * count, chain);
      for (int i = 0; i < count; i++) begin
        buffer = chains[chain].buffers[i];
        flags = 16'($urandom) & (DESC_NEXT | DESC_AVAIL | DESC_USED);
        write_16(base + 16 * i, descriptor(regions[buffer].addr, regions[buffer].length,
                                           int'($urandom_range(0, 65535)), flags));
      end
      head = descriptor(base, 16 * count, chains[chain].id,
                        avail_flags(queue, chains[chain].first_entry) | DESC_INDIRECT);
      if (!skip_head) begin
        write_16(entry_addr(queue, chains[chain].first_entry), head);
      end
      chains[chain].entries = 1;
      chains[chain].indirect = 1;
      return head;
    endfunction

    static function automatic void commit_chain(int chain);
      int queue;
      queue = chains[chain].queue;
      to_send[queue].push_back(chain);
      to_use[queue].push_back(chain);
      driver_count[queue] += chains[chain].entries;
      chains_published[queue]++;
      if (trace) begin
        $display("%0d: chain q%0d id %0d at %0d, %0d entries, %0d bytes%s%s", cycle, queue, chains[chain].id,
                 chains[chain].first_entry, chains[chain].entries, chains[chain].bytes.size(),
                 chains[chain].indirect ? " indirect" : "", chains[chain].fault ? " fault" : "");
      end
    endfunction

    static function automatic void history_start(int which, logic [31:0] value);
      history_t item;
      item.start = cycle;
      item.finish = NEVER;
      item.value = value;
      if (which == 0) begin
        attribute_history.push_back(item);
        if (attribute_history.size() > 64) void'(attribute_history.pop_front());
      end else begin
        count_history.push_back(item);
        if (count_history.size() > 64) void'(count_history.pop_front());
      end
    endfunction

    static function automatic void history_finish(int which);
      if (which == 0) begin
        attribute_history[attribute_history.size() - 1].finish = cycle;
      end else begin
        count_history[count_history.size() - 1].finish = cycle;
      end
    endfunction

    // A write that ended in ERROR never took effect
    static function automatic void history_cancel(int which);
      if (which == 0) begin
        void'(attribute_history.pop_back());
      end else begin
        void'(count_history.pop_back());
      end
    endfunction

    static function automatic void history_reset();
      attribute_history.delete();
      count_history.delete();
      history_start(0, 32'h0000_2323);
      history_finish(0);
      history_start(1, 32'h0100_0008);
      history_finish(1);
    endfunction

    // Value i may be in force from its write's start in_force_until the next write has finished, plus a lag
    static function automatic bit attribute_possible(longint unsigned when, logic [31:0] mask, logic [31:0] value);
      longint unsigned in_force_until;
      for (int i = 0; i < attribute_history.size(); i++) begin
        in_force_until = i + 1 < attribute_history.size() ? attribute_history[i + 1].finish : NEVER;
        if (in_force_until != NEVER) begin
          in_force_until = in_force_until + ATTRIBUTE_LAG;
        end
        if (attribute_history[i].start <= when && when <= in_force_until
            && (attribute_history[i].value & mask) == (value & mask)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function automatic int largest_count(longint unsigned when);
      longint unsigned in_force_until;
      int              largest;
      int              count;
      largest = 1;
      for (int i = 0; i < count_history.size(); i++) begin
        in_force_until = i + 1 < count_history.size() ? count_history[i + 1].finish : NEVER;
        if (count_history[i].start <= when && (in_force_until == NEVER || when <= in_force_until + COUNT_WINDOW)) begin
          count = int'(count_history[i].value[7:0]);
          if (count > largest) begin
            largest = count;
          end
        end
      end
      return largest;
    endfunction

    // Least BATCH field (count in bits 7:0, time-out in 31:16) that may have been in force from one
    // cycle to another; zero acts as one
    static function automatic int smallest_batch(longint unsigned from, longint unsigned to, bit timeout);
      longint unsigned in_force_until;
      int              smallest;
      int              value;
      smallest = 65536;
      for (int i = 0; i < count_history.size(); i++) begin
        in_force_until = i + 1 < count_history.size() ? count_history[i + 1].finish : NEVER;
        if (count_history[i].start <= to && (in_force_until == NEVER || from <= in_force_until + COUNT_WINDOW)) begin
          value = timeout ? int'(count_history[i].value[31:16]) : int'(count_history[i].value[7:0]);
          if (value == 0) begin
            value = 1;
          end
          if (value < smallest) begin
            smallest = value;
          end
        end
      end
      return smallest == 65536 ? 1 : smallest;
    endfunction

    // Largest time-out that a batch can have taken for its deadline, from its first packet's landing
    // to its element
    static function automatic int deadline_timeout(longint unsigned from, longint unsigned to);
      longint unsigned in_force_until;
      int              largest;
      int              value;
      largest = 1;
      for (int i = 0; i < count_history.size(); i++) begin
        in_force_until = i + 1 < count_history.size() ? count_history[i + 1].finish : NEVER;
        if (count_history[i].start <= to && from <= in_force_until) begin
          value = int'(count_history[i].value[31:16]);
          if (value > largest) begin
            largest = value;
          end
        end
      end
      return largest;
    endfunction

    // Entries from a ring position up to the published offset, not past the ring end
    static function automatic int published_ahead(int queue, longint unsigned entry);
      longint unsigned ahead;
      longint unsigned to_end;
      ahead = published_count[queue] - entry;
      to_end = longint'(ring_size[queue] - position_of(queue, entry));
      return int'(ahead < to_end ? ahead : to_end);
    endfunction

    // Checks one AR; returns the buffer region whose bytes the read delivers, or -1. The reads of the
    // queue already in flight come as an argument, since the caller counts this one after the call.
    static function automatic int read_request(int id, longint unsigned addr, int length, logic [3:0] cache,
                                        logic [2:0] prot, longint unsigned first_valid, int reads_open);
      int              region;
      int              beats;
      int              queue;
      int              position;
      longint unsigned entry;
      longint unsigned line_start;
      longint unsigned page_end;
      longint unsigned piece_end;
      longint unsigned region_end;
      int              ahead;
      int              lane;
      int              most;
      longint unsigned to_published;
      string           where;

      beats = length + 1;
      line_start = addr & ~64'h3f;
      where = $sformatf("read ID %0d at 0x%0h, %0d beats", id, addr, beats);

      if (length > 63) begin
        fail({where, ": ARLEN above 63"});
      end
      if (((line_start + 64 * beats - 1) >> 12) != (addr >> 12)) begin
        fail({where, ": crosses a 4 KB boundary"});
      end
      if (!attribute_possible(first_valid, 32'h0000_007f, {25'h0, prot, cache})) begin
        fail($sformatf("%s: ARCACHE %0h ARPROT %0h was never in force", where, cache, prot));
      end

      region = find_region(addr);

      // Descriptor reads, whose ID is the queue
      if (id < DESCRIPTOR_IDS) begin
        queue = id;
        if (queue >= QUEUES) begin
          fail({where, ": descriptor ID beyond the queues"});
          return -1;
        end
        if (addr % 16 != 0) begin
          fail({where, ": descriptor read not 16-byte aligned"});
        end
        if (queue_mode[queue] == QUEUE_STOPPED || queue_mode[queue] == QUEUE_OFF) begin
          fail({where, ": descriptor read of a stopped queue"});
          return -1;
        end
        if (reads_closed[queue]) begin
          fail({where, ": descriptor read of a draining queue whose open packet's last descriptor is in the window"});
        end
        if (fault_seen[queue] != NEVER && cycle > fault_seen[queue] + FAULT_LAG) begin
          fail($sformatf("%s: read %0d clocks after the read that ended fetching by a guest error returned", where,
                         cycle - fault_seen[queue]));
          return -1;
        end
        if (region < 0 || regions[region].queue != queue || !regions[region].live
            || regions[region].kind == REGION_BUFFER) begin
          fail({where, ": descriptor read outside the queue's published ring and tables"});
          return -1;
        end
        region_end = regions[region].addr + regions[region].length;
        if (regions[region].kind == REGION_RING) begin
          if (table_open[queue] >= 0) begin
            fail({where, ": ring read before the last entry of the queue's indirect table has returned"});
          end
          position = int'((addr - regions[region].addr) / 16);
          entry = used_count[queue] + longint'((position - position_of(queue, used_count[queue])
                                                + ring_size[queue]) % ring_size[queue]);
          if (entry >= published_count[queue]) begin
            fail($sformatf("%s: ring position %0d is not published (published %0d, used %0d)", where,
                           position, published_count[queue], used_count[queue]));
            return -1;
          end
          if (backoff_addr[queue] != NEVER) begin
            if (addr == backoff_addr[queue] && backoff_returned[queue] != NEVER
                && first_valid < backoff_returned[queue] + BACKOFF_CLOCKS) begin
              fail($sformatf("%s: unavailable entry read again %0d clocks after the last beat of the read that found it, with a back-off of %0d",
                             where, first_valid - backoff_returned[queue], BACKOFF_CLOCKS));
            end
            if (backoff_issued[queue] == NEVER && addr <= backoff_addr[queue]
                && backoff_addr[queue] < line_start + 64 * beats) begin
              backoff_issued[queue] = cycle;
              backoff_beats[queue] = beats;
            end
          end
          lane = int'((addr >> 4) & 3);
          if (length_watch[queue]) begin
            judge_length(queue, addr, position, entry, lane, first_valid);
          end
          ahead = published_ahead(queue, entry);
          most = (lane + (ahead < 8 ? ahead : 8) + 3) / 4;
          if (beats > most) begin
            fail($sformatf("%s: ring read past the published offset or the ring end (%0d entries ahead)",
                           where, ahead));
          end
          ring_frontier[queue] = entry + longint'(4 * beats - lane < ahead ? 4 * beats - lane : ahead);

          // Ring reads behind another read in flight
          if (reads_open > 0) begin
            to_published = published_count[queue] - entry;
            if (to_published < longint'(4 * beats - lane) && to_published <= longint'(ring_size[queue] - position)
                && (longint'(lane) + to_published) % 4 != 0) begin
              reads_to_published[queue]++;
            end
            if (position == 0) begin
              reads_after_wrap[queue]++;
            end
          end
        end else begin
          if ((addr - regions[region].addr) % 16 != 0) begin
            fail({where, ": table read not on an entry"});
          end
          if (beats > 2 || line_start + 64 * (beats - 1) >= region_end) begin
            fail({where, ": table read past the table end"});
          end
          if (reads_open > 0) begin
            fail($sformatf("%s: table read with %0d reads of the queue in flight", where, reads_open));
          end
          table_open[queue] = region;
        end
        return -1;
      end

      // Payload reads: a piece starts at its buffer or at a 4 KB boundary inside it
      if (region < 0 || regions[region].kind != REGION_BUFFER || !regions[region].live) begin
        fail({where, ": payload read outside every published buffer"});
        return -1;
      end
      if (addr != regions[region].addr && addr % 4096 != 0) begin
        fail({where, ": payload piece starts neither at its buffer nor at a 4 KB boundary"});
      end
      page_end = ((addr >> 12) + 1) << 12;
      piece_end = regions[region].addr + regions[region].length;
      if (page_end < piece_end) begin
        piece_end = page_end;
      end
      if (line_start + 64 * beats > ((piece_end + 63) & ~64'h3f)) begin
        fail({where, ": payload read past its buffer"});
      end
      return region;
    endfunction

    static function automatic void judge_length(int queue, longint unsigned addr, int position, longint unsigned entry,
                                                int lane, longint unsigned first_valid);
      int brought;
      int most;
      int ahead;

      // The read before, from where this one starts
      if (length_position[queue] >= 0) begin
        brought = (position - length_position[queue] + ring_size[queue]) % ring_size[queue];
        if (length_expected[queue] > 0) begin
          length_judged++;
          if (brought < length_expected[queue]) begin
            fail($sformatf("queue %0d: ring read at position %0d brought %0d descriptors, %0d to bring",
                           queue, length_position[queue], brought, length_expected[queue]));
          end
        end
      end

      length_position[queue] = position;
      length_expected[queue] = 0;
      if (doorbell_taken[queue] == NEVER || first_valid > doorbell_taken[queue] + DOORBELL_QUIET) begin
        most = 8 - lane;
        if (ring_size[queue] - position < most) most = ring_size[queue] - position;
        if (int'((4096 - addr % 4096) / 16) < most) most = int'((4096 - addr % 4096) / 16);
        ahead = published_ahead(queue, entry);
        if (ahead < most) most = ahead;
        length_expected[queue] = most;
      end
    endfunction

    // A descriptor read whose first beat arrived at a cycle brings the last entry of the chains it covers.
    // Every lane of its beats counts, which can only make the arrival look earlier.
    static function automatic void descriptor_fetched(int queue, longint unsigned addr, int beats,
                                               longint unsigned issued, longint unsigned first_beat);
      longint unsigned line_start;
      longint unsigned line_end;
      longint unsigned last;
      int              chain;
      if (queue >= QUEUES) begin
        return;
      end
      line_start = addr & ~64'h3f;
      line_end = line_start + 64 * beats;
      if (fault_seen[queue] == NEVER && addr <= fault_addr[queue] && fault_addr[queue] < line_end) begin
        fault_seen[queue] = cycle;
      end
      if (backoff_addr[queue] != NEVER && addr <= backoff_addr[queue] && backoff_addr[queue] < line_end) begin
        if (backoff_first[queue] == NEVER) begin
          backoff_first[queue] = cycle;
        end
        backoff_returned[queue] = cycle;
      end
      if (table_open[queue] >= 0) begin
        last = regions[table_open[queue]].addr + regions[table_open[queue]].length - 16;
        if (addr <= last && last < line_end) begin
          table_open[queue] = -1;
        end
      end
      foreach (to_use[queue][i]) begin
        chain = to_use[queue][i];
        if (chains[chain].fetched == NEVER && chains[chain].rung != NEVER && chains[chain].rung <= issued) begin
          if (chains[chain].table_region >= 0) begin
            last = regions[chains[chain].table_region].addr + regions[chains[chain].table_region].length - 16;
          end else begin
            last = entry_addr(queue, chains[chain].first_entry + chains[chain].entries - 1);
          end
          if (addr <= last && last < line_end) begin
            chains[chain].fetched = first_beat;
          end
        end
      end
    endfunction

    static function automatic void slots_reset();
      for (int q = 0; q < QUEUES; q++) begin
        read_slots[q].delete();
        for (int i = 0; i < READS_PER_QUEUE; i++) begin
          read_slots[q].push_back(NEVER);
        end
      end
    endfunction

    // A descriptor AR takes the slot that came free first
    static function automatic void slot_taken(int queue, longint unsigned first_valid);
      longint unsigned freed;
      int              clocks;
      if (read_slots[queue].size() == 0) begin
        return;
      end
      freed = read_slots[queue].pop_front();
      if (turnaround_on && freed != NEVER) begin
        clocks = int'(first_valid - freed);
        turnaround_samples++;
        if (clocks > turnaround_worst) begin
          turnaround_worst = clocks;
        end
      end
    endfunction

    // The AR that takes the slot waited for this read and not for a doorbell if the driver had already
    // published entries for every slot beyond the reads so far
    static function automatic void slot_freed(int queue);
      bit waited;
      waited = queue_mode[queue] == QUEUE_RUNNING
               && published_count[queue] >= ring_frontier[queue] + 8 * READS_PER_QUEUE;
      read_slots[queue].push_back(waited ? cycle : NEVER);
    endfunction

    // Bytes of the buffer that a completed read delivered
    // The first payload read of a packet marks its start
    static function automatic void payload_started(int region);
      int chain;
      int queue;
      chain = regions[region].chain;
      if (chains.exists(chain) && !chains[chain].started) begin
        chains[chain].started = 1;
        started_chains.push_back(chain);
        queue = chains[chain].queue;
        if (chains[chain].barred) begin
          fail($sformatf("queue %0d chain ID %0d started behind a packet that ends with a guest error", queue,
                         chains[chain].id));
        end
        if (queue_mode[queue] == QUEUE_DRAIN && chains[chain].buffers[0] == region
            && disable_cycle[queue] != NEVER && cycle > disable_cycle[queue] + START_LAG) begin
          fail($sformatf("queue %0d chain ID %0d started %0d clocks after the queue was disabled", queue,
                         chains[chain].id, cycle - disable_cycle[queue]));
        end
      end
    endfunction

    // Pieces of a packet, each fragment cut at 4 KB boundaries
    static function automatic int pieces_of(int chain);
      longint unsigned addr;
      longint unsigned length;
      int              pieces;
      pieces = 0;
      foreach (chains[chain].buffers[i]) begin
        addr = regions[chains[chain].buffers[i]].addr;
        length = regions[chains[chain].buffers[i]].length;
        if (length > 0) begin
          pieces += int'((addr + length - 1) / 4096 - addr / 4096 + 1);
        end
      end
      return pieces;
    endfunction

    // Buffer reads of a packet: commands end at the header, at each output beat and at each piece
    static function automatic bit beat_cut(longint unsigned offset);
      return offset == HEADER_BYTES || (offset > HEADER_BYTES && (offset - HEADER_BYTES) % 64 == 0);
    endfunction

    static function automatic int reads_of(int chain);
      longint unsigned addr;
      longint unsigned length;
      longint unsigned offset;
      longint unsigned total;
      longint unsigned piece_end;
      int              reads;
      total = 0;
      foreach (chains[chain].buffers[i]) begin
        total += regions[chains[chain].buffers[i]].length;
      end
      if (total == 0) begin
        return 0;
      end
      reads = 1;
      if (total > HEADER_BYTES) begin
        reads += int'((total - HEADER_BYTES - 1) / 64 + 1);
      end
      offset = 0;
      foreach (chains[chain].buffers[i]) begin
        addr = regions[chains[chain].buffers[i]].addr;
        length = regions[chains[chain].buffers[i]].length;
        while (length > 0) begin
          piece_end = (addr / 4096 + 1) * 4096 < addr + length ? (addr / 4096 + 1) * 4096 : addr + length;
          offset += piece_end - addr;
          length -= piece_end - addr;
          addr = piece_end;
          if (offset < total && !beat_cut(offset)) begin
            reads++;
          end
        end
      end
      return reads;
    endfunction

    // A packet completes once it and every packet started before it have landed. Its last beat can
    // wait at the buffer while the packets not yet sent are read, and the walker passes packets one at
    // a time, so its bound also waits for the packet before.
    static function automatic void complete_in_order();
      int              chain;
      int              reads;
      longint unsigned walk_next;
      longint unsigned walk_landed;
      while (started_chains.size() > 0) begin
        chain = started_chains[0];
        if (chains.exists(chain)) begin
          if (chains[chain].landed == NEVER) begin
            break;
          end
          if (chains[chain].landed > completion_front) begin
            completion_front = chains[chain].landed;
          end
          chains[chain].completed = completion_front;

          while (unsent_chains.size() > 0
                 && (!chains.exists(unsent_chains[0]) || chains[unsent_chains[0]].sent)) begin
            void'(unsent_chains.pop_front());
          end
          unsent_chains.push_back(chain);
          reads = 2 * HELD_BEATS;
          foreach (unsent_chains[i]) begin
            if (chains.exists(unsent_chains[i]) && !chains[unsent_chains[i]].sent) begin
              reads += reads_of(unsent_chains[i]);
            end
          end
          walk_landed = writer_clock + longint'(LAND_STAGES + reads + pieces_of(chain));
          walk_next = walk_bound + longint'(pieces_of(chain) + 2 > WALKER_CLOCKS ? pieces_of(chain) + 2
                                                                                 : WALKER_CLOCKS);
          for (int q = 0; q < QUEUES; q++) begin
            if (queue_mode[q] == QUEUE_FAULT) begin
              walk_next += WALKER_CLOCKS;
            end
          end
          walk_bound = walk_landed > walk_next ? walk_landed : walk_next;
          chains[chain].walked = walk_bound;
        end
        void'(started_chains.pop_front());
      end
    endfunction

    static function automatic void read_delivered(int region, longint unsigned addr, int beats);
      longint unsigned last;
      int              chain;
      if (region < 0) begin
        return;
      end
      last = (addr & ~64'h3f) + 64 * beats;
      if (last > regions[region].addr + regions[region].length) begin
        last = regions[region].addr + regions[region].length;
      end
      regions[region].delivered += last - addr;
      chain = regions[region].chain;
      if (chains.exists(chain) && chains[chain].landed == NEVER && payload_landed(chain)) begin
        chains[chain].landed = cycle;
        complete_in_order();
      end
    endfunction

    static function automatic bit payload_landed(int chain);
      int buffers[$];
      buffers = chains[chain].buffers;
      foreach (buffers[i]) begin
        if (regions[buffers[i]].delivered < regions[buffers[i]].length) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Only the time-out can end the batch of found + 1 chains: the queue runs, the count in force is not
    // reached, no packet ends with an error, and from the first completion to the element the queue
    // always had a chain whose doorbell was taken and whose last descriptor had not yet arrived, so
    // something was available throughout.
    static function automatic bit timeout_only(int queue, int found, longint unsigned first_valid);
      int              first;
      int              chain;
      longint unsigned covered;
      first = to_use[queue][0];
      if (queue_mode[queue] != QUEUE_RUNNING || disable_cycle[queue] != NEVER) begin
        return 0;
      end
      if (found + 1 >= smallest_batch(chains[first].completed, first_valid, 0)) begin
        return 0;
      end
      covered = chains[first].completed;
      foreach (to_use[queue][i]) begin
        chain = to_use[queue][i];
        if (chains[chain].fault || (i <= found && chains[chain].expect_error)) begin
          return 0;
        end
        if (i > 0 && covered < first_valid) begin
          if (chains[chain].rung == NEVER || chains[chain].rung + DOORBELL_LAG > covered) begin
            return 0;
          end
          if (chains[chain].fetched > covered) begin
            covered = chains[chain].fetched;
          end
        end
      end
      return covered >= first_valid;
    endfunction

    static function automatic void used_write(longint unsigned addr, logic [127:0] data, logic [3:0] cache,
                                       logic [2:0] prot, longint unsigned first_valid);
      int          region;
      int          queue;
      int          position;
      int          found;
      int          largest;
      int          entries;
      int          chain;
      longint      late;
      longint      age;
      longint      walk_age;
      int          shortest;
      int          longest;
      logic [15:0] flags;
      logic [15:0] id;
      string       where;

      used_writes++;
      where = $sformatf("used element at 0x%0h", addr);
      if (!attribute_possible(first_valid, 32'h0000_7f00, {17'h0, prot, cache, 8'h0})) begin
        fail($sformatf("%s: AWCACHE %0h AWPROT %0h was never in force", where, cache, prot));
      end
      region = find_region(addr);
      if (region < 0 || regions[region].kind != REGION_RING) begin
        fail({where, ": write outside every ring"});
        return;
      end
      queue = regions[region].queue;
      if (!regions[region].live || ring_region[queue] != region) begin
        fail($sformatf("%s: write to a retired ring of queue %0d", where, queue));
        return;
      end
      if (queue_mode[queue] == QUEUE_STOPPED || queue_mode[queue] == QUEUE_OFF) begin
        fail($sformatf("%s: write for queue %0d after STOPPED", where, queue));
        return;
      end
      position = int'((addr - regions[region].addr) / 16);
      if ((addr - regions[region].addr) % 16 != 0 || position != position_of(queue, used_count[queue])) begin
        fail($sformatf("%s: queue %0d expects its next used element at position %0d", where, queue,
                       position_of(queue, used_count[queue])));
        return;
      end

      flags = data[127:112];
      id = data[111:96];
      if (trace) begin
        $display("%0d: used q%0d pos %0d id %0d flags %04h", cycle, queue, position, id, flags);
      end
      if (flags != (wrap_of(queue, used_count[queue]) ? 16'h8080 : 16'h0000)) begin
        fail($sformatf("%s: flags %04h with used wrap %0d", where, flags, wrap_of(queue, used_count[queue])));
      end
      if (data[95:0] != '0) begin
        fail($sformatf("%s: length and address fields %024h are not zero", where, data[95:0]));
      end

      found = -1;
      foreach (to_use[queue][i]) begin
        if (found < 0 && chains[to_use[queue][i]].id == int'(id)) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: ID %0d is no outstanding chain of queue %0d", where, id, queue));
        return;
      end
      largest = largest_count(cycle);
      if (found + 1 > largest) begin
        fail($sformatf("%s: batch of %0d packets, the count in force is at most %0d", where, found + 1, largest));
      end

      // Batch time-out. Its lower bound counts from the first packet's landing in order, which is early
      // by the stages inside the block, and holds whenever nothing else can have ended the batch. Its
      // upper bound counts writer clocks from the latest the walker can have passed that packet.
      chain = to_use[queue][0];
      if (chains[chain].completed != NEVER) begin
        age = longint'(first_valid) - longint'(chains[chain].completed);
        if (timeout_only(queue, found, first_valid)) begin
          timeout_batches++;
          shortest = smallest_batch(chains[chain].completed, first_valid, 1);
          if (age < shortest) begin
            fail($sformatf("%s: batch of %0d packets ended %0d clocks after its first completed, before its TIMEOUT of %0d",
                           where, found + 1, age, shortest));
          end
        end
        walk_age = longint'(writer_clock_at[first_valid % WRITER_HISTORY]) - longint'(chains[chain].walked);
        longest = deadline_timeout(chains[chain].completed, first_valid) + CHECK_CLOCKS + ELEMENT_STAGES;
        late = walk_age - longint'(longest);
        if (late > batch_late_worst) begin
          batch_late_worst = late;
        end
        if (late > 0) begin
          fail($sformatf("%s: batch of %0d packets ended %0d writer clocks after its first was walked, later than %0d",
                         where, found + 1, walk_age, longest));
        end
      end

      entries = 0;
      for (int i = 0; i <= found; i++) begin
        chain = to_use[queue].pop_front();
        if (chains[chain].fault || chains[chain].cut) begin
          fail($sformatf("%s: chain ID %0d ended by a guest error is returned as used", where, chains[chain].id));
        end
        if (!chains[chain].fault && queue_mode[queue] != QUEUE_FAULT && !payload_landed(chain)) begin
          fail($sformatf("%s: chain ID %0d returned before its payload arrived", where, chains[chain].id));
        end
        chains[chain].used = 1;
        entries += chains[chain].entries;
        chains_used[queue]++;
        if (chains[chain].sent) begin
          retire_chain(chain);
        end
      end
      used_count[queue] += entries;
    endfunction

    static function automatic void stream_reset();
      stream_open = 0;
      stream_chain = -1;
    endfunction

    static function automatic void stream_take(logic [511:0] data, logic [63:0] keep, logic last,
                                        logic [TUSER_BITS-1:0] user);
      int          queue;
      bit          error;
      int          data_bytes;
      int          beats;
      int          valid;
      int          kept;
      int          chain;
      bit          relaxed;
      logic [63:0] full_keep;
      logic [7:0]  expected;
      string       where;

      stream_beats++;
      queue = int'(user[101:96]);
      error = user[102];

      // A guest error with no packet open is one empty beat with a zero header
      if (!stream_open && last && error && keep == '0 && user[95:0] == '0 && queue < QUEUES
          && (queue_mode[queue] == QUEUE_FAULT
              || (to_send[queue].size() > 0 && chains[to_send[queue][0]].fault))) begin
        queue_cut[queue] = 1;
        empty_errors[queue]++;
        stream_packets++;
        return;
      end

      if (!stream_open) begin
        stream_open = 1;
        stream_queue = queue;
        stream_beat = 0;
        stream_chain = -1;
        if (queue >= QUEUES) begin
          fail($sformatf("stream packet for queue %0d beyond the queues", queue));
        end else if (queue_cut[queue]) begin
          fail($sformatf("stream packet on queue %0d after its packet ended by an error", queue));
        end else if (to_send[queue].size() == 0) begin
          fail($sformatf("stream packet on queue %0d with no chain outstanding", queue));
        end else begin
          stream_chain = to_send[queue][0];
          for (int i = 0; i < HEADER_BYTES && !chains[stream_chain].expect_error; i++) begin
            expected = i < chains[stream_chain].bytes.size() ? chains[stream_chain].bytes[i] : 8'h00;
            if (user[8*i +: 8] !== expected) begin
              fail($sformatf("queue %0d chain ID %0d: header byte %0d is %02h, expected %02h", queue,
                             chains[stream_chain].id, i, user[8*i +: 8], expected));
              break;
            end
          end
        end
      end else begin
        if (queue != stream_queue) begin
          fail($sformatf("queue %0d beat inside a packet of queue %0d", queue, stream_queue));
        end
        if (user[95:0] != '0) begin
          fail($sformatf("queue %0d: header field set on a later beat", stream_queue));
        end
      end
      if (error && !last) begin
        fail($sformatf("queue %0d: error flag before the last beat", stream_queue));
      end

      chain = stream_chain;
      if (chain >= 0) begin
        where = $sformatf("queue %0d chain ID %0d beat %0d", chains[chain].queue, chains[chain].id, stream_beat);
        relaxed = chains[chain].fault || queue_mode[chains[chain].queue] == QUEUE_FAULT;
        data_bytes = chains[chain].bytes.size() > HEADER_BYTES ? chains[chain].bytes.size() - HEADER_BYTES : 0;
        beats = data_bytes == 0 ? 1 : (data_bytes + 63) / 64;
        valid = data_bytes - 64 * stream_beat;
        if (valid > 64) valid = 64;
        if (valid < 0) valid = 0;
        full_keep = valid == 64 ? '1 : (64'(1) << valid) - 1;
        kept = 0;
        while (kept < 64 && keep[kept]) kept++;

        if (stream_beat >= beats) begin
          fail({where, ": packet longer than its chain"});
        end else if (!last) begin
          if (stream_beat == beats - 1) begin
            fail({where, ": TLAST missing"});
          end
          if (keep != '1) begin
            fail($sformatf("%s: TKEEP %016h on a beat that is not the last", where, keep));
          end
        end else if (stream_beat < beats - 1 || keep != full_keep) begin
          if (!(relaxed && error && keep == (kept == 64 ? '1 : (64'(1) << kept) - 1) && kept <= valid)) begin
            fail($sformatf("%s: last beat with TKEEP %016h, expected %016h at beat %0d", where, keep,
                           full_keep, beats - 1));
          end
          chains[chain].cut = 1;
        end

        // Bytes of beats that came with an error response are undefined
        for (int i = 0; i < 64 && !chains[chain].expect_error; i++) begin
          if (keep[i] && i < valid) begin
            expected = chains[chain].bytes[HEADER_BYTES + 64 * stream_beat + i];
            if (data[8*i +: 8] !== expected) begin
              fail($sformatf("%s: byte %0d is %02h, expected %02h", where, 64 * stream_beat + i,
                             data[8*i +: 8], expected));
              break;
            end
          end
        end

        if (last) begin
          queue = chains[chain].queue;
          if (chains[chain].fault && !error) begin
            fail({where, ": packet of a guest error ends without the error flag"});
          end
          if (!relaxed && error != chains[chain].expect_error) begin
            fail($sformatf("%s: error flag %0d, expected %0d", where, error, chains[chain].expect_error));
          end
          if (relaxed && !error && chains[chain].expect_error) begin
            fail({where, ": error flag missing after a read error"});
          end

          // With no payload error behind it, the flag on a packet of a faulted queue is the guest error's,
          // which may end a packet whose bytes are all sent, after a zero-length last descriptor
          if (relaxed && error && !chains[chain].expect_error) begin
            chains[chain].cut = 1;
          end
          if (error && (chains[chain].cut || chains[chain].fault)) begin
            queue_cut[queue] = 1;
          end
          if (trace) begin
            $display("%0d: sent q%0d id %0d beats %0d error %0d cut %0d", cycle, queue, chains[chain].id,
                     stream_beat + 1, error, chains[chain].cut);
          end
          chains[chain].sent = 1;
          void'(to_send[queue].pop_front());
          if (chains[chain].used) begin
            retire_chain(chain);
          end
        end
      end

      stream_beat++;
      if (last) begin
        stream_open = 0;
        stream_chain = -1;
        stream_packets++;
      end
    endfunction

    static function automatic bit used_unsent(int queue);
      foreach (to_send[queue][i]) begin
        if (chains[to_send[queue][i]].used) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // After STOPPED every chain sent is used and no chain is used unsent; the rest is dropped
    static function automatic void queue_stopped(int queue);
    if (trace) begin
      $display("%0d: stopped q%0d", cycle, queue);
    end
      // A packet with a payload error on a faulted queue may also have been ended by the guest error
      foreach (to_use[queue][i]) begin
        if (chains[to_use[queue][i]].sent && !chains[to_use[queue][i]].fault && !chains[to_use[queue][i]].cut
            && !(queue_mode[queue] == QUEUE_FAULT && chains[to_use[queue][i]].expect_error)) begin
          fail($sformatf("queue %0d stopped with chain ID %0d sent but never used", queue,
                         chains[to_use[queue][i]].id));
        end
      end
      foreach (to_send[queue][i]) begin
        if (chains[to_send[queue][i]].used) begin
          fail($sformatf("queue %0d stopped with chain ID %0d used but never sent", queue,
                         chains[to_send[queue][i]].id));
        end
      end
      forget_ring(queue);
      queue_mode[queue] = QUEUE_STOPPED;
    endfunction

    static function automatic int outstanding(int queue);
      return to_send[queue].size() + to_use[queue].size();
    endfunction

    static function automatic int outstanding_all();
      int total;
      total = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (queue_mode[q] == QUEUE_RUNNING || queue_mode[q] == QUEUE_DRAIN) begin
          total += outstanding(q);
        end
      end
      return total;
    endfunction

    // A doorbell still waiting for the port is brought up to date instead of queueing another
    static function automatic void ring_at(int queue, longint unsigned count);
      doorbell_t doorbell;
      doorbell.value = doorbell_value(queue, count);
      doorbell.count = count;
      doorbell.generation = ring_generation[queue];
      foreach (doorbells[i]) begin
        if (doorbells[i].value[15:0] == 16'(queue) && doorbells[i].generation == doorbell.generation) begin
          doorbells[i] = doorbell;
          return;
        end
      end
      doorbells.push_back(doorbell);
    endfunction

    static function automatic void ring(int queue);
      ring_at(queue, driver_count[queue]);
    endfunction

    // A doorbell for a queue number beyond the block
    static function automatic void ring_outside(int queue);
      doorbell_t doorbell;
      doorbell.value = {1'b1, 15'h0, 16'(queue)};
      doorbell.count = 0;
      doorbell.generation = -1;
      doorbells.push_back(doorbell);
    endfunction

    static function automatic int random_offset();
      return $urandom_range(0, 4095);
    endfunction

    // Lengths that add up to total, in count pieces of at least one byte
    static function automatic layout_t split(int total, int count);
      layout_t layout;
      int      left;
      int      piece;
      left = total;
      for (int i = 0; i < count; i++) begin
        piece = i == count - 1 ? left : $urandom_range(1, left - (count - 1 - i));
        layout.lengths.push_back(piece);
        layout.offsets.push_back(random_offset());
        left -= piece;
      end
      layout.indirect = 0;
      layout.table_offset = 16 * $urandom_range(0, 255);
      return layout;
    endfunction

    static function automatic bit crosses_line(layout_t layout, int index);
      return layout.offsets[index] % 64 + layout.lengths[index] > 64;
    endfunction

    // Offset in a 4 KB page at which a buffer of length bytes does or does not cross a 64-byte
    // boundary. The page's last line is left out, so the buffer never reaches the next page.
    static function automatic int line_offset(int length, bit across);
      return 64 * $urandom_range(0, 62) + (across ? $urandom_range(65 - length, 63) : $urandom_range(0, 64 - length));
    endfunction

    static function automatic layout_t choose_layout(profile_t profile);
      layout_t layout;
      int      count;
      int      total;
      case (profile)
        PROFILE_LARGE: begin
          if ($urandom_range(0, 99) < linux_percent) begin
            // Linux: virtio-net header, protocol headers and two page pieces, each at offset 63
            layout = split(12, 1);
            layout.lengths = '{12, 66, 479, 479};
            layout.offsets = '{64 * $urandom_range(0, 62) + 63, 64 * $urandom_range(0, 62) + 63,
                               64 * $urandom_range(0, 56) + 63, 64 * $urandom_range(0, 56) + 63};
          end else begin
            count = $urandom_range(1, 4);
            layout = split($urandom_range(1024, 1536), count);
          end
        end
        PROFILE_SMALL: begin
          layout = split(76, 1);
        end
        PROFILE_SMALL_TWO_FRAGMENTS: begin
          layout = split(12, 1);
          layout.lengths = '{12, 64};
          layout.offsets = '{random_offset(), random_offset()};
        end
        PROFILE_SMALL_FRAGMENTS: begin
          // Random offsets, drawn again while all three fragments cross a 64-byte boundary. Six payload
          // beats and the descriptor beats do not fit the R channel in 6 clocks, five do.
          layout = split(12, 1);
          layout.lengths = '{12, 32, 32};
          do begin
            layout.offsets = '{random_offset(), random_offset(), random_offset()};
          end while (crosses_line(layout, 0) && crosses_line(layout, 1) && crosses_line(layout, 2));
        end
        PROFILE_SMALL_TWO_ACROSS: begin
          int contained;
          layout = split(12, 1);
          layout.lengths = '{12, 32, 32};
          contained = $urandom_range(0, 2);
          layout.offsets.delete();
          for (int i = 0; i < 3; i++) begin
            layout.offsets.push_back(line_offset(layout.lengths[i], i != contained));
          end
        end
        PROFILE_SMALL_THREE_ACROSS: begin
          layout = split(12, 1);
          layout.lengths = '{12, 32, 32};
          layout.offsets = '{line_offset(12, 1), line_offset(32, 1), line_offset(32, 1)};
        end
        PROFILE_MIXED: begin
          int index;
          count = $urandom_range(1, 6);
          total = $urandom_range(12 + 8 * count, 1800);
          layout = split(total, count);
          // Zero-length descriptors anywhere in the chain, their bytes moved to a neighbour
          if (count > 1 && $urandom_range(0, 3) == 0) begin
            index = $urandom_range(0, count - 1);
            layout.lengths[index == 0 ? 1 : index - 1] += layout.lengths[index];
            layout.lengths[index] = 0;
          end
          layout.indirect = $urandom_range(0, 4) == 0;
        end
        PROFILE_FRAGMENTS: begin
          // Fragments at 0x10, 0x20 and 0x30 in their beat, ending inside a beat
          count = $urandom_range(2, 4);
          layout = split(12, 1);
          layout.lengths.delete();
          layout.offsets.delete();
          for (int i = 0; i < count; i++) begin
            layout.offsets.push_back(64 * $urandom_range(0, 60) + 16 * $urandom_range(1, 3));
            layout.lengths.push_back($urandom_range(1, 5) * 8 + $urandom_range(0, 1) * 64 + 1);
          end
          if (layout.lengths[0] + layout.lengths[1] < 12) begin
            layout.lengths[1] += 12;
          end
        end
        PROFILE_INDIRECT: begin
          // The Linux layout behind one INDIRECT ring entry. The table lies at a 64-byte offset, as a
          // 64-byte allocation would, so that it is read in one piece.
          layout = split(12, 1);
          layout.lengths = '{12, 66, 479, 479};
          layout.offsets = '{64 * $urandom_range(0, 62) + 63, 64 * $urandom_range(0, 62) + 63,
                             64 * $urandom_range(0, 56) + 63, 64 * $urandom_range(0, 56) + 63};
          layout.indirect = 1;
          layout.table_offset = 64 * $urandom_range(0, 63);
        end
        default: begin
          layout = split(76, 1);
        end
      endcase
      return layout;
    endfunction

    static function automatic int layout_entries(layout_t layout);
      return layout.indirect ? 1 : layout.lengths.size();
    endfunction

    static function automatic int publish(int queue, layout_t layout);
      int chain;
      chain = new_chain(queue);
      foreach (layout.lengths[i]) begin
        add_buffer(chain, layout.lengths[i], 4096, layout.offsets[i]);
      end
      if (layout.indirect) begin
        void'(write_indirect(chain, 4096, layout.table_offset, 0));
      end else begin
        void'(write_direct(chain, 0));
      end
      commit_chain(chain);
      return chain;
    endfunction

    static function automatic layout_t chain_of(int count, bit indirect);
      layout_t layout;
      layout = split(count * $urandom_range(20, 120), count);
      if (layout.lengths[0] < 12) begin
        layout.lengths[0] = 12;
      end
      layout.indirect = indirect;
      return layout;
    endfunction

    // A chain of three whose doorbell stops after the second entry, whose NEXT is set
    static function automatic void publish_next_past(int queue);
      int chain;
      chain = publish(queue, chain_of(3, 0));
      chains[chain].fault = 1;
      fault_addr[queue] = entry_addr(queue, chains[chain].first_entry + 1);
      ring_at(queue, chains[chain].first_entry + 2);
    endfunction

    // A chain whose last entry carries NEXT as well, published up to that entry
    static function automatic int publish_next_open(int queue, int count);
      int              chain;
      longint unsigned addr;
      logic [127:0]    value;
      chain = publish(queue, chain_of(count, 0));
      chains[chain].fault = 1;
      addr = entry_addr(queue, chains[chain].first_entry + count - 1);
      fault_addr[queue] = addr;
      value = read_16(addr);
      value[127:112] = value[127:112] | DESC_NEXT;
      write_16(addr, value);
      ring(queue);
      return chain;
    endfunction

    // A chain of two with WRITE on its second ring entry, or a table with WRITE on one entry
    static function automatic void publish_write_flag(int queue, bit in_table);
      int              chain;
      longint unsigned addr;
      logic [127:0]    value;
      chain = publish(queue, chain_of(2, in_table));
      chains[chain].fault = 1;
      if (in_table) begin
        addr = regions[chains[chain].table_region].addr + 16;
      end else begin
        addr = entry_addr(queue, chains[chain].first_entry + 1);
      end
      fault_addr[queue] = addr;
      value = read_16(addr);
      value[127:112] = value[127:112] | DESC_WRITE;
      write_16(addr, value);
      ring(queue);
    endfunction

    // A one-descriptor packet shorter than its header
    static function automatic void publish_short(int queue, int length);
      int      chain;
      layout_t layout;
      layout = split(5, 1);
      layout.lengths = '{length};
      chain = publish(queue, layout);
      chains[chain].fault = 1;
      ring(queue);
    endfunction

    // A packet of fragments that add up to less than its header, and packets of 40 bytes behind it under
    // the same doorbell. The scheduler finds the error before the next packet can open, so none of those
    // behind may start.
    static function automatic void publish_short_ahead(int queue, int lengths[$], int behind);
      int      chain;
      layout_t layout;
      layout = split(5, 1);
      layout.lengths = lengths;
      layout.offsets.delete();
      foreach (lengths[i]) begin
        layout.offsets.push_back(random_offset());
      end
      chain = publish(queue, layout);
      chains[chain].fault = 1;
      for (int i = 0; i < behind; i++) begin
        chain = publish(queue, split(40, 1));
        chains[chain].barred = 1;
      end
      ring(queue);
    endfunction

    // An indirect descriptor whose table length is 0
    static function automatic void publish_empty_table(int queue);
      int              chain;
      longint unsigned addr;
      logic [127:0]    value;
      chain = publish(queue, chain_of(1, 1));
      chains[chain].fault = 1;
      addr = entry_addr(queue, chains[chain].first_entry);
      fault_addr[queue] = addr;
      value = read_16(addr);
      value[95:64] = '0;
      write_16(addr, value);
      ring(queue);
    endfunction

    // A chain of three whose middle entry is not available
    static function automatic void publish_hole(int queue);
      int              chain;
      longint unsigned entry;
      logic [127:0]    value;
      chain = publish(queue, chain_of(3, 0));
      chains[chain].fault = 1;
      entry = chains[chain].first_entry + 1;
      fault_addr[queue] = entry_addr(queue, entry);
      value = read_16(entry_addr(queue, entry));
      value[127:112] = DESC_NEXT | (wrap_of(queue, entry) ? DESC_USED : DESC_AVAIL);
      write_16(entry_addr(queue, entry), value);
      ring(queue);
    endfunction

    static function automatic void dump_queues();
      for (int q = 0; q < QUEUES; q++) begin
        if (outstanding(q) > 0) begin
          $display("  queue %0d mode %0d: %0d to send, %0d to use, published %0d, used %0d, driver %0d",
                   q, queue_mode[q], to_send[q].size(), to_use[q].size(), published_count[q], used_count[q],
                   driver_count[q]);
        end
      end
    endfunction

  endclass

endpackage
