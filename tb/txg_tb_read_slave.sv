// =============================================================================
// txg_tb_read_slave.sv    Host memory behind the AXI4 read channels
// =============================================================================

module txg_tb_read_slave
  import txg_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    longint unsigned addr;
    int              beats;
    int              sent;
    longint unsigned due;
    longint unsigned order;
    bit              error;
    int              error_beat;
    bit              quiet;
    int              region;
    longint unsigned issued;
    longint unsigned first_beat;
  } burst_t;

  // Bursts per ID, answered in order within an ID and interleaved across IDs
  burst_t          bursts [256][$];
  int              waiting       = 0;
  longint unsigned order_next    = 0;
  int              beat_id       = 0;
  bit              ar_waiting    = 0;
  longint unsigned ar_since      = 0;
  bit              stale         = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic void drop_all();
    for (int i = 0; i < 256; i++) begin
      bursts[i].delete();
    end
    for (int q = 0; q < txg_pkg::QUEUES; q++) begin
      descriptor_reads_open[q] = 0;
    end
    payload_reads_open = 0;
    waiting = 0;
    ar_waiting = 0;
    bench::slots_reset();
  endfunction

  // Next ID to answer among those whose first burst is due
  function automatic int pick();
    int              chosen;
    int              seen;
    longint unsigned best;
    chosen = -1;
    seen = 0;
    best = 0;
    if (waiting == 0) begin
      return -1;
    end
    for (int i = 0; i < 256; i++) begin
      if (bursts[i].size() > 0 && bursts[i][0].due <= cycle) begin
        seen++;
        case (read_order)
          ORDER_OLDEST: begin
            if (chosen < 0 || bursts[i][0].order < best) begin
              chosen = i;
              best = bursts[i][0].order;
            end
          end
          ORDER_YOUNGEST: begin
            if (chosen < 0 || bursts[i][0].order > best) begin
              chosen = i;
              best = bursts[i][0].order;
            end
          end
          default: begin
            if ($urandom_range(1, seen) == 1) begin
              chosen = i;
            end
          end
        endcase
      end
    end
    return chosen;
  endfunction

  always @(posedge clk) begin
    burst_t burst;
    int     id;
    int     queue;
    int     region;
    int     open;
    bit     busy;

    if (!rst_n) begin
      drop_all();
      // Ready is high in reset, so that a read can be taken in the first cycle after it
      arready <= 1;
      if (peer_hold_in_reset) begin
        stale = 1;
      end else begin
        rvalid <= 0;
      end
    end else if (stale) begin
      stale = 0;
      arready <= 1;
      rvalid <= 0;
    end else begin

      // Address
      if (arvalid && !ar_waiting) begin
        ar_waiting = 1;
        ar_since = cycle;
      end
      if (arvalid && arready) begin
        ar_waiting = 0;
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.due = cycle + longint'($urandom_range(read_latency_min, read_latency_max));
        burst.order = order_next++;
        burst.issued = cycle;
        burst.first_beat = NEVER;
        open = arid < txg_pkg::QUEUES ? descriptor_reads_open[arid[5:0]] : 0;
        burst.region = bench::read_request(int'(arid), araddr, int'(arlen), arcache, arprot, ar_since, open);
        burst.error = 0;
        burst.error_beat = 0;
        burst.quiet = 0;
        if (burst.region >= 0) begin
          bench::payload_started(burst.region);
        end
        if (arid < DESCRIPTOR_IDS) begin
          queue = int'(arid);

          // Random errors go only to a read issued with none of its queue in flight and none returned in
          // the last 16 clocks. A later read, or one issued while the last response is still being
          // checked, may be discarded, and then its error is not reported.
          if (queue < txg_pkg::QUEUES && queue_mode[queue] == QUEUE_RUNNING) begin
            if (descriptor_error_read[queue] > 0) begin
              descriptor_error_read[queue]--;
              if (descriptor_error_read[queue] == 0) begin
                burst.error = 1;
                burst.error_beat = descriptor_error_beat[queue];
                burst.quiet = descriptor_error_quiet[queue];
                descriptor_error_addr[queue] = araddr;
              end
            end else if (descriptor_reads_open[queue] == 0 && cycle > descriptor_returned[queue] + 16
                         && $urandom_range(0, 99) < descriptor_error_percent) begin
              burst.error = 1;
            end
            if (burst.error && !burst.quiet) begin
              queue_mode[queue] = QUEUE_FAULT;
            end
          end
        end else if (burst.region >= 0 && $urandom_range(0, 99) < payload_error_percent
                     && chains.exists(regions[burst.region].chain)) begin
          burst.error = 1;
          chains[regions[burst.region].chain].expect_error = 1;
        end
        if (burst.error) begin
          if (trace) begin
            region = bench::find_region(araddr);
            $display("%0d: read error ID %0d at 0x%0h, region kind %0d of queue %0d, chain ID %0d", cycle, arid,
                     araddr, region >= 0 ? regions[region].kind : -1, region >= 0 ? regions[region].queue : -1,
                     region >= 0 && chains.exists(regions[region].chain) ? chains[regions[region].chain].id : -1);
          end
          read_errors++;
        end
        bursts[arid].push_back(burst);
        waiting++;
        if (arid < DESCRIPTOR_IDS) begin
          if (arid < txg_pkg::QUEUES) begin
            if (descriptor_reads_open[arid] >= READS_PER_QUEUE) begin
              bench::fail($sformatf("descriptor read ID %0d at 0x%0h with %0d reads of the ID in flight, at most %0d",
                                    arid, araddr, descriptor_reads_open[arid], READS_PER_QUEUE));
            end
            bench::slot_taken(int'(arid), ar_since);
            descriptor_reads_open[arid]++;
            descriptor_reads[arid]++;
            if (descriptor_reads_open[arid] > descriptor_reads_peak[arid]) begin
              descriptor_reads_peak[arid] = descriptor_reads_open[arid];
            end
          end
        end else begin
          payload_reads_open++;
        end
      end
      arready <= $urandom_range(0, 99) < arready_percent;

      // Data
      busy = rvalid;
      if (rvalid && rready) begin
        busy = 0;
        if (bursts[beat_id][0].sent == 0) begin
          bursts[beat_id][0].first_beat = cycle;
        end
        bursts[beat_id][0].sent++;
        if (bursts[beat_id][0].sent == bursts[beat_id][0].beats) begin
          burst = bursts[beat_id].pop_front();
          waiting--;
          if (beat_id < DESCRIPTOR_IDS) begin
            if (beat_id < txg_pkg::QUEUES) begin
              bench::slot_freed(beat_id);
              descriptor_reads_open[beat_id]--;
              descriptor_returned[beat_id] = cycle;
              if (burst.error && !burst.quiet) begin
                fault_seen[beat_id] = cycle;
              end
            end
            bench::descriptor_fetched(beat_id, burst.addr, burst.beats, burst.issued, burst.first_beat);
          end else begin
            payload_reads_open--;
          end
          bench::read_delivered(burst.region, burst.addr, burst.beats);
        end
      end
      if (!busy) begin
        id = -1;
        if ($urandom_range(0, 99) < rvalid_percent) begin
          // Half the time the same burst goes on, else any ID may cut in
          if (bursts[beat_id].size() > 0 && bursts[beat_id][0].sent > 0
              && (!read_interleave || (read_order == ORDER_RANDOM && $urandom_range(0, 1) == 1))) begin
            id = beat_id;
          end else begin
            id = pick();
          end
        end
        if (id >= 0) begin
          beat_id = id;
          burst = bursts[id][0];
          rvalid <= 1;
          rid <= 8'(id);
          rdata <= bench::read_line((burst.addr & ~64'h3f) + 64 * burst.sent);
          rresp <= burst.error && burst.sent >= burst.error_beat ? 2'b10 : 2'b00;
          rlast <= burst.sent == burst.beats - 1;
        end else begin
          rvalid <= 0;
        end
      end
    end
  end

endmodule
