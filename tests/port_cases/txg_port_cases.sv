// =============================================================================
// txg_port_cases.sv    Payload buffer port checks and case counts
// =============================================================================

module txg_port_cases
  import txg_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,

  input  logic                        pay_r_valid,
  input  logic                        pay_r_ready,
  input  logic [TAG_BITS-1:0]         pay_r_tag,
  input  logic                        pay_r_last,
  input  logic                        pay_r_error,
  input  logic [3:0]                  hold_valid,

  input  logic                        read_valid,
  input  logic                        read_ready,
  input  read_command_t               read_command,

  input  logic                        write_pending,
  input  logic                        write_go,
  input  logic [COLUMNS-1:0]          write_columns,

  input  logic [COLUMNS-1:0]          pin_enable,
  input  logic [COLUMNS-1:0]          pin_write,
  input  logic [COLUMNS*8-1:0]        pin_address,
  input  logic [COLUMNS*128-1:0]      pin_write_data,
  input  logic [COLUMNS*128-1:0]      column_read_data,

  input  logic                        stage_valid,
  input  read_command_t               stage_command,
  input  logic                        fifo_head_valid,
  input  logic [2:0]                  fifo_store_count,
  input  logic                        stream_pop
);

  localparam int PIPELINE_CYCLES = 5;
  localparam int SLOT_GAP_MIN    = 3;
  localparam int REPORT_LIMIT    = 20;

  typedef enum int {
    READ_BESIDE_WRITE,
    WRITE_HELD_BY_READ,
    READ_AFTER_WRITE_COLUMN,
    READ_COLUMN_WRAP,
    READ_ROW_WRAP,
    WRITE_COLUMN_WRAP,
    WRITE_ROW_WRAP,
    TAG_INTERLEAVED,
    ERROR_BEFORE_LAST,
    RESET_WITH_HOLDS,
    SHARED_READ_OUTPUT,
    CASES
  } port_case_t;

  typedef enum int {
    DATA_MISMATCH,
    COLUMN_CLASH,
    COLUMN_OVERLAP,
    PIN_MISMATCH,
    PIPELINE_ORDER,
    PIPELINE_LENGTH,
    SLOT_GAP,
    WRITE_UNDER_READ,
    CHECKS
  } check_t;

  typedef struct {
    longint unsigned issued;
    read_command_t   command;
    bit              access;
    bit              shared;
  } read_record_t;

  longint unsigned case_count [CASES];
  longint unsigned check_count [CHECKS];
  longint unsigned errors;
  longint unsigned cycle;
  longint unsigned slots_compared;

  function automatic void report(check_t check, string message);
    errors++;
    check_count[check]++;
    // Only the first few of each kind are printed, since a broken port repeats on every packet
    if (check_count[check] <= REPORT_LIMIT) begin
      $error("port check: %s", message);
    end
  endfunction

  // ===========================================================================
  // Read and write column sets
  // ===========================================================================

  logic                read_take;
  logic                read_go;
  logic [2:0]          read_first_column;
  int                  read_slots;
  logic [COLUMNS-1:0]  read_set;
  logic [COLUMNS-1:0]  write_set;
  logic                in_reset;

  assign in_reset          = core_reset !== 1'b0;
  assign read_take         = !in_reset && read_valid === 1'b1 && read_ready === 1'b1;
  assign read_go           = read_take && read_command.count != '0;
  assign read_first_column = read_command.slot[2:0];
  assign read_slots        = (int'(read_command.offset) + int'(read_command.count) + 15) / 16;
  assign write_set         = !in_reset && write_go === 1'b1 ? write_columns : '0;

  always_comb begin
    read_set = '0;
    if (read_go) begin
      for (int k = 0; k < read_slots; k++) begin
        read_set[3'(read_first_column + 3'(k))] = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Shadow of the buffer and pin checks
  // ===========================================================================

  logic [127:0]        shadow [SLOTS];
  bit                  written [SLOTS];
  longint              last_write [SLOTS];

  bit [COLUMNS-1:0]    expect_read;
  bit [COLUMNS-1:0]    expect_write;
  logic [7:0]          expect_row [COLUMNS];
  bit                  expect_valid;
  longint unsigned     expect_cycle;

  bit [COLUMNS-1:0]    pending_read;
  logic [7:0]          pending_row [COLUMNS];
  longint unsigned     pending_cycle;

  logic [COLUMNS-1:0]  previous_write_set;
  longint              slot_gap_min;

  initial begin
    foreach (last_write[s]) begin
      last_write[s] = -1000;
    end
    slot_gap_min = -1;
  end

  function automatic int slot_of(int column, logic [7:0] row);
    return int'(row) * COLUMNS + column;
  endfunction

  always @(posedge clk) begin
    logic [7:0]   row;
    logic [127:0] data;
    int           slot;
    bit           column_wrap;

    cycle++;

    // Data of last cycle's reads
    for (int c = 0; c < COLUMNS; c++) begin
      if (pending_read[c]) begin
        slot = slot_of(c, pending_row[c]);
        data = column_read_data[128*c +: 128];
        slots_compared += longint'(written[slot]);
        if (written[slot] && data !== shadow[slot]) begin
          report(DATA_MISMATCH, $sformatf("slot %0d read from column %0d at cycle %0d gave %h, %h was written",
                                          slot, c, pending_cycle, data, shadow[slot]));
        end
      end
    end
    pending_read = '0;

    // Pins against last cycle's issue
    if (expect_valid) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (expect_read[c] && expect_write[c]) begin
          report(COLUMN_CLASH, $sformatf("column %0d takes a read and a write issued at cycle %0d, its pins carry %s",
                                         c, expect_cycle, pin_write[c] === 1'b1 ? "the write" : "the read"));
        end else if (expect_read[c] && (pin_enable[c] !== 1'b1 || pin_write[c] !== 1'b0
                                        || pin_address[8*c +: 8] !== expect_row[c])) begin
          report(PIN_MISMATCH, $sformatf("column %0d pins hold enable %b, write %b, row %0d for a read of row %0d issued at cycle %0d",
                                         c, pin_enable[c], pin_write[c], pin_address[8*c +: 8], expect_row[c],
                                         expect_cycle));
        end else if (expect_write[c] && (pin_enable[c] !== 1'b1 || pin_write[c] !== 1'b1)) begin
          report(PIN_MISMATCH, $sformatf("column %0d pins hold enable %b, write %b for a write issued at cycle %0d",
                                         c, pin_enable[c], pin_write[c], expect_cycle));
        end else if (!expect_read[c] && !expect_write[c] && pin_enable[c] !== 1'b0) begin
          report(PIN_MISMATCH, $sformatf("column %0d enabled at cycle %0d with nothing issued", c, cycle));
        end
      end
    end

    // Accesses at the pins
    column_wrap = pin_enable[0] === 1'b1 && pin_write[0] === 1'b1 && pin_enable[COLUMNS-1] === 1'b1
                  && pin_write[COLUMNS-1] === 1'b1 && pin_address[7:0] == pin_address[8*(COLUMNS-1) +: 8] + 8'd1;
    if (column_wrap) begin
      case_count[WRITE_COLUMN_WRAP]++;
      if (pin_address[7:0] == 8'd0) begin
        case_count[WRITE_ROW_WRAP]++;
      end
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (pin_enable[c] === 1'b1) begin
        row = pin_address[8*c +: 8];
        if (pin_write[c] === 1'b1) begin
          slot = slot_of(c, row);
          // A command that waits for the port, or is taken in this cycle, names landed bytes that
          // no later piece may overwrite before its read is at the pins
          if (read_valid === 1'b1 && read_command.count != '0
              && SLOT_BITS'(SLOT_BITS'(slot) - read_command.slot) < SLOT_BITS'(read_slots)) begin
            report(WRITE_UNDER_READ, $sformatf("slot %0d written at cycle %0d while a read of it waits for the port",
                                               slot, cycle - 1));
          end
          shadow[slot]     = pin_write_data[128*c +: 128];
          written[slot]    = 1'b1;
          last_write[slot] = longint'(cycle) - 1;
        end else begin
          pending_read[c] = 1'b1;
          pending_row[c]  = row;
        end
      end
    end
    pending_cycle = cycle;

    // Cases at issue
    if (read_go) begin
      column_wrap = int'(read_first_column) + read_slots > COLUMNS;
      if (column_wrap) begin
        case_count[READ_COLUMN_WRAP]++;
        if (read_command.slot[10:3] == 8'hff) begin
          case_count[READ_ROW_WRAP]++;
        end
      end
      if ((read_set & previous_write_set) != '0) begin
        case_count[READ_AFTER_WRITE_COLUMN]++;
      end
      for (int k = 0; k < read_slots; k++) begin
        slot = int'(SLOT_BITS'(read_command.slot + SLOT_BITS'(k)));
        if (last_write[slot] >= 0) begin
          if (slot_gap_min < 0 || longint'(cycle) - last_write[slot] < slot_gap_min) begin
            slot_gap_min = longint'(cycle) - last_write[slot];
          end
          // A slot's bytes are read at the pins three edges after their write at the earliest
          if (longint'(cycle) - last_write[slot] < SLOT_GAP_MIN) begin
            report(SLOT_GAP, $sformatf("slot %0d read at cycle %0d, %0d cycles after its write",
                                       slot, cycle, longint'(cycle) - last_write[slot]));
          end
        end
      end
      if (write_set != '0) begin
        case_count[READ_BESIDE_WRITE]++;
        if ((read_set & write_set) != '0) begin
          report(COLUMN_OVERLAP, $sformatf("read of slot %0d (columns %b) and write (columns %b) issued together at cycle %0d",
                                           read_command.slot, read_set, write_set, cycle));
        end
      end else if (write_pending === 1'b1 && (read_set & write_columns) != '0) begin
        case_count[WRITE_HELD_BY_READ]++;
      end
    end

    // Pins expected at the next edge. Nothing is expected after a reset cycle, because the pins
    // are unknown until the first reset edge has reached them.
    expect_valid = !in_reset;
    expect_cycle = cycle;
    expect_read  = read_set;
    expect_write = write_set;
    for (int k = 0; k < COLUMNS; k++) begin
      expect_row[3'(read_first_column + 3'(k))] = 8'(SLOT_BITS'(read_command.slot + SLOT_BITS'(k)) >> 3);
    end
    previous_write_set = write_set;
  end

  // ===========================================================================
  // Beats at the buffer input
  // ===========================================================================

  bit [PAYLOAD_TAGS-1:0] burst_open;
  logic [TAG_BITS-1:0]   previous_tag;
  bit                    previous_seen;
  bit                    previous_reset;

  always @(posedge clk) begin
    if (in_reset) begin
      if (!previous_reset && hold_valid != '0) begin
        case_count[RESET_WITH_HOLDS]++;
      end
      burst_open    = '0;
      previous_seen = 1'b0;
    end else if (pay_r_valid === 1'b1 && pay_r_ready === 1'b1) begin
      if (burst_open[pay_r_tag] && previous_seen && previous_tag != pay_r_tag) begin
        case_count[TAG_INTERLEAVED]++;
      end
      if (pay_r_error === 1'b1 && pay_r_last !== 1'b1) begin
        case_count[ERROR_BEFORE_LAST]++;
      end
      burst_open[pay_r_tag] = pay_r_last !== 1'b1;
      previous_tag          = pay_r_tag;
      previous_seen         = 1'b1;
    end
    previous_reset = in_reset;
  end

  // ===========================================================================
  // Issue to output stage
  // ===========================================================================

  // Commands follow the pipeline in order. A beat is at the output stage in the cycle in which
  // the output FIFO (head register and store) first holds it, seen as a rise in its occupancy.
  read_record_t    in_flight [$];
  read_record_t    emitting [$];
  read_record_t    record;
  int              occupancy;
  int              previous_occupancy;
  bit              previous_pop;
  bit              tracking;
  longint          distance;
  longint          lone_min, lone_max, shared_min, shared_max;
  longint unsigned lone_reads, shared_reads;

  initial begin
    lone_min   = -1;
    shared_min = -1;
  end

  always @(posedge clk) begin
    occupancy = int'(fifo_head_valid === 1'b1) + int'(fifo_store_count);
    if (in_reset) begin
      in_flight.delete();
      emitting.delete();
      tracking = 1'b0;
    end else begin
      // Entry into the output FIFO
      if (tracking && occupancy - previous_occupancy + int'(previous_pop) == 1) begin
        if (emitting.size() == 0) begin
          report(PIPELINE_ORDER, $sformatf("beat entered the output FIFO at cycle %0d with no command on its way",
                                           cycle));
        end else begin
          record   = emitting.pop_front();
          distance = longint'(cycle - record.issued);
          if (record.access && distance != PIPELINE_CYCLES) begin
            report(PIPELINE_LENGTH, $sformatf("%s read of slot %0d issued at cycle %0d reached the output stage after %0d cycles",
                                              record.shared ? "shared" : "lone", record.command.slot,
                                              record.issued, distance));
          end
          if (record.access && record.shared) begin
            shared_reads++;
            if (distance == PIPELINE_CYCLES) begin
              case_count[SHARED_READ_OUTPUT]++;
            end
            if (shared_min < 0 || distance < shared_min) shared_min = distance;
            if (distance > shared_max) shared_max = distance;
          end else if (record.access) begin
            lone_reads++;
            if (lone_min < 0 || distance < lone_min) lone_min = distance;
            if (distance > lone_max) lone_max = distance;
          end
        end
      end

      // Command at the aligner input
      if (stage_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          report(PIPELINE_ORDER, $sformatf("command of slot %0d reached the aligner at cycle %0d unissued",
                                           stage_command.slot, cycle));
        end else begin
          record = in_flight.pop_front();
          if (record.command !== stage_command) begin
            report(PIPELINE_ORDER, $sformatf("command of slot %0d reached the aligner at cycle %0d where slot %0d was due",
                                             stage_command.slot, cycle, record.command.slot));
          end
          if (stage_command.emit === 1'b1) begin
            emitting.push_back(record);
          end
        end
      end

      if (read_take) begin
        in_flight.push_back('{issued: cycle, command: read_command, access: read_go, shared: read_go && write_set != '0});
      end
      tracking = 1'b1;
    end
    previous_occupancy = occupancy;
    previous_pop       = stream_pop === 1'b1;
  end

  // ===========================================================================
  // Summary
  // ===========================================================================

  function automatic string case_name(port_case_t index);
    case (index)
      READ_BESIDE_WRITE:       return "read_beside_write";
      WRITE_HELD_BY_READ:      return "write_held_by_read";
      READ_AFTER_WRITE_COLUMN: return "read_after_write_column";
      READ_COLUMN_WRAP:        return "read_column_wrap";
      READ_ROW_WRAP:           return "read_row_wrap";
      WRITE_COLUMN_WRAP:       return "write_column_wrap";
      WRITE_ROW_WRAP:          return "write_row_wrap";
      TAG_INTERLEAVED:         return "tag_interleaved";
      ERROR_BEFORE_LAST:       return "error_before_last";
      RESET_WITH_HOLDS:        return "reset_with_holds";
      SHARED_READ_OUTPUT:      return "shared_read_output";
      default:                 return "unknown";
    endcase
  endfunction

  final begin
    for (int index = 0; index < CASES; index++) begin
      $display("PORT_CASE %s %0d", case_name(port_case_t'(index)), case_count[index]);
    end
    $display("PORT_NOTE output_stage_cycles shared %0d to %0d over %0d reads, lone %0d to %0d over %0d reads",
             shared_min, shared_max, shared_reads, lone_min, lone_max, lone_reads);
    $display("PORT_NOTE slot_write_to_read_min_cycles %0d", slot_gap_min);
    $display("PORT_NOTE slots_compared %0d", slots_compared);
    $display("PORT_NOTE errors data %0d clash %0d overlap %0d pins %0d order %0d length %0d slot_gap %0d write_under_read %0d",
             check_count[DATA_MISMATCH], check_count[COLUMN_CLASH], check_count[COLUMN_OVERLAP],
             check_count[PIN_MISMATCH], check_count[PIPELINE_ORDER], check_count[PIPELINE_LENGTH],
             check_count[SLOT_GAP], check_count[WRITE_UNDER_READ]);
    $display("PORT_CASE_ERRORS %0d", errors);
  end

endmodule

bind txg_pbuf txg_port_cases u_port_cases (
  .clk              (txg.clk),
  .core_reset       (core_reset),
  .pay_r_valid      (pay_r_valid),
  .pay_r_ready      (pay_r_ready),
  .pay_r_tag        (pay_r_tag),
  .pay_r_last       (pay_r_last),
  .pay_r_error      (pay_r_error),
  .hold_valid       (hold_valid),
  .read_valid       (read_valid),
  .read_ready       (read_ready),
  .read_command     (read_command),
  .write_pending    (first_valid),
  .write_go         (write_go),
  .write_columns    (write_columns),
  .pin_enable       ({g_column[7].enable, g_column[6].enable, g_column[5].enable, g_column[4].enable,
                      g_column[3].enable, g_column[2].enable, g_column[1].enable, g_column[0].enable}),
  .pin_write        ({g_column[7].write, g_column[6].write, g_column[5].write, g_column[4].write,
                      g_column[3].write, g_column[2].write, g_column[1].write, g_column[0].write}),
  .pin_address      ({g_column[7].address, g_column[6].address, g_column[5].address, g_column[4].address,
                      g_column[3].address, g_column[2].address, g_column[1].address, g_column[0].address}),
  .pin_write_data   ({g_column[7].write_data, g_column[6].write_data, g_column[5].write_data,
                      g_column[4].write_data, g_column[3].write_data, g_column[2].write_data,
                      g_column[1].write_data, g_column[0].write_data}),
  .column_read_data ({memory_read_data[7], memory_read_data[6], memory_read_data[5], memory_read_data[4],
                      memory_read_data[3], memory_read_data[2], memory_read_data[1], memory_read_data[0]}),
  .stage_valid      (out_valid),
  .stage_command    (out_command),
  .fifo_head_valid  (txg.u_aligner.head_valid),
  .fifo_store_count (txg.u_aligner.store_count),
  .stream_pop       (txg.m_axis_tvalid && txg.m_axis_tready)
);
