`timescale 1ns/1ps

// second top beside prc_tb, which it watches by hierarchical name
module power_window_tb;

  real     expected_start_ns = -1.0;
  bit      stop_at_end = 0;
  realtime window_start = -1.0;

  initial begin
    void'($value$plusargs("window_start_ns=%f", expected_start_ns));
    stop_at_end = $test$plusargs("window_stop");
  end

  // The bench raises measure_active once the last update has swapped and lowers it
  // 12288 samples later, so the window holds steady traffic with the engine idle.
  always @(prc_tb.measure_active) begin
    if (prc_tb.measure_active === 1'b1) begin
      window_start = $realtime;
      $display("POWER WINDOW START %0.3f ns", window_start);
      if (expected_start_ns >= 0.0 && (window_start < expected_start_ns - 0.001 || window_start > expected_start_ns + 0.001))
        $fatal(1, "window starts at %0.3f ns, activity was taken from %0.3f ns", window_start, expected_start_ns);
    end else if (window_start >= 0.0) begin
      $display("POWER WINDOW END %0.3f ns", $realtime);
      if (stop_at_end)
        $finish;
    end
  end

  final
    $display("POWER RUN END %0.3f ns", $realtime);

endmodule
