// =============================================================================
// txg_frag_sched_packets.sv    Packet records in flight and queue busy
// =============================================================================

module txg_frag_sched_packets
  import txg_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,

  // Intake
  input  logic                    open_valid,
  input  logic [QUEUE_BITS-1:0]   open_queue,
  input  logic                    close_valid,
  input  logic [15:0]             close_id,
  input  logic [15:0]             close_ring_entries,
  input  logic                    close_error,
  input  logic                    end_valid,
  input  logic [TAG_BITS:0]       end_tag,
  input  logic                    sched_open_valid,
  input  logic [QUEUE_BITS-1:0]   sched_open_queue,
  output logic                    record_space,

  // Output registers not yet taken
  input  logic                    read_valid,
  input  logic [QUEUE_BITS-1:0]   read_queue,
  input  logic                    done_valid,
  input  logic [QUEUE_BITS-1:0]   done_queue,

  // Read-out
  output logic                    readout_exists,
  output logic                    readout_closed,
  output logic [TAG_BITS:0]       readout_end,
  output logic [QUEUE_BITS-1:0]   readout_queue,
  output logic                    readout_error,
  input  logic                    readout_pass,

  // Completion
  output logic                    complete_exists,
  output logic                    complete_closed,
  output logic [TAG_BITS:0]       complete_end,
  output completion_t             complete_record,
  input  logic                    complete_pass,

  output logic [QUEUES-1:0]       busy,
  output logic                    active
);

  localparam int RECORDS     = 64;
  localparam int RECORD_BITS = 6;

  // Written in three steps: queue at open, totals when the last entry is taken, end tag when
  // the last piece is allocated. A record is closed once its end tag is written. The next packet
  // can open before the last entry of the one ahead is taken, so totals keep a pointer of their own.
  logic [QUEUE_BITS-1:0] record_queue       [RECORDS];
  logic [15:0]           record_id          [RECORDS];
  logic [15:0]           record_ring_entries[RECORDS];
  logic                  record_error       [RECORDS];
  logic [TAG_BITS:0]     record_end         [RECORDS];

  // Pointers carry a lap bit
  logic [RECORD_BITS:0]  open_pointer;
  logic [RECORD_BITS-1:0] intake_pointer;
  logic [RECORD_BITS:0]  close_pointer;
  logic [RECORD_BITS:0]  readout_pointer;
  logic [RECORD_BITS:0]  complete_pointer;
  logic [RECORD_BITS:0]  release_pointer;
  logic                  release_now;

  // An open is counted a cycle after the intake decides it, and the intake can open in back-to-back
  // cycles, so the space check looks one record ahead while an open is on its way
  logic [RECORD_BITS:0] release_lap;

  assign release_lap  = {!release_pointer[RECORD_BITS], release_pointer[RECORD_BITS-1:0]};
  assign record_space = open_pointer != release_lap &&
                        !(open_valid && open_pointer + 1'b1 == release_lap);
  assign release_now  = release_pointer != readout_pointer && release_pointer != complete_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_pointer     <= '0;
      intake_pointer   <= '0;
      close_pointer    <= '0;
      readout_pointer  <= '0;
      complete_pointer <= '0;
      release_pointer  <= '0;
    end else begin
      if (open_valid) begin
        open_pointer <= open_pointer + 1'b1;
      end
      if (close_valid) begin
        intake_pointer <= intake_pointer + 1'b1;
      end
      if (end_valid) begin
        close_pointer <= close_pointer + 1'b1;
      end
      if (readout_pass) begin
        readout_pointer <= readout_pointer + 1'b1;
      end
      if (complete_pass) begin
        complete_pointer <= complete_pointer + 1'b1;
      end
      if (release_now) begin
        release_pointer <= release_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      record_queue[open_pointer[RECORD_BITS-1:0]] <= open_queue;
    end
    if (close_valid) begin
      record_id[intake_pointer]           <= close_id;
      record_ring_entries[intake_pointer] <= close_ring_entries;
      record_error[intake_pointer]        <= close_error;
    end
    if (end_valid) begin
      record_end[close_pointer[RECORD_BITS-1:0]] <= end_tag;
    end
  end

  // ===========================================================================
  // Record reads
  // ===========================================================================

  assign readout_exists = readout_pointer != open_pointer;
  assign readout_closed = readout_pointer != close_pointer;
  assign readout_end    = record_end[readout_pointer[RECORD_BITS-1:0]];
  assign readout_queue  = record_queue[readout_pointer[RECORD_BITS-1:0]];
  assign readout_error  = record_error[readout_pointer[RECORD_BITS-1:0]];

  assign complete_exists              = complete_pointer != open_pointer;
  assign complete_closed              = complete_pointer != close_pointer;
  assign complete_end                 = record_end[complete_pointer[RECORD_BITS-1:0]];
  assign complete_record.queue        = record_queue[complete_pointer[RECORD_BITS-1:0]];
  assign complete_record.id           = record_id[complete_pointer[RECORD_BITS-1:0]];
  assign complete_record.ring_entries = record_ring_entries[complete_pointer[RECORD_BITS-1:0]];
  assign complete_record.error        = record_error[complete_pointer[RECORD_BITS-1:0]];

  // ===========================================================================
  // Queue busy
  // ===========================================================================

  // Packets of each queue from open until both read-out and completion have passed the record,
  // and until the last command and the completion have been taken. The count falls a cycle
  // after the release, to keep the record read off the counters.
  logic                  release_valid;
  logic [QUEUE_BITS-1:0] release_queue;
  logic [6:0]            packets [QUEUES];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_queue <= record_queue[release_pointer[RECORD_BITS-1:0]];
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic add;
    logic remove;

    assign add    = open_valid && open_queue == QUEUE_BITS'(q);
    assign remove = release_valid && release_queue == QUEUE_BITS'(q);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        packets[q] <= '0;
      end else if (add != remove) begin
        packets[q] <= add ? packets[q] + 1'b1 : packets[q] - 1'b1;
      end
    end

    assign busy[q] = packets[q] != 7'd0 || (sched_open_valid && sched_open_queue == QUEUE_BITS'(q))
                  || (read_valid && read_queue == QUEUE_BITS'(q)) || (done_valid && done_queue == QUEUE_BITS'(q));
  end

  // Held records, registered from the pointers' next values, because the root gate's enable has
  // no time for the pointer compare
  logic [RECORD_BITS:0] open_next;
  logic [RECORD_BITS:0] release_next;
  logic                 records_held;

  assign open_next    = open_valid ? open_pointer + 1'b1 : open_pointer;
  assign release_next = release_now ? release_pointer + 1'b1 : release_pointer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      records_held <= 1'b0;
    end else begin
      records_held <= open_next != release_next;
    end
  end

  assign active = records_held || release_valid;

endmodule
