// =============================================================================
// power_window.sv    Bench top that records activity over one window
// =============================================================================

module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  txg_tb bench ();

  // Without a window the bench runs to its own verdict. With one, the run ends
  // a picosecond after the window, so that the bench can print the figure that
  // closes it.
  real   from_ns;
  real   to_ns;
  string activity_file;

  initial begin
    if ($value$plusargs("record_from_ns=%f", from_ns) && $value$plusargs("record_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity_file=%s", activity_file)) begin
        activity_file = "activity.saif";
      end
      #(from_ns * 1ns);
      $display("RECORD from_ns %0.3f", $realtime / 1ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns + 1ps);
      $display("RECORD to_ns %0.3f", $realtime / 1ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
