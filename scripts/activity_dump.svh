  // With +activity_file the DUT is dumped for +activity_cycles cycles (4000
  // by default), from ACTIVITY_DELAY cycles after the first record of the
  // throughput window. Verilator ignores $dumpoff, so the run ends with the
  // window, and its verdict covers the results checked until then.
  localparam int ACTIVITY_DELAY = 64;

  initial begin : activity_dump
    string   activity_file;
    int      activity_cycles;
    longint  first_cycle;
    longint  first_accepted;
    longint  first_results;
    realtime first_time;
    if ($value$plusargs("activity_file=%s", activity_file)) begin
      if (!$value$plusargs("activity_cycles=%d", activity_cycles))
        activity_cycles = 4000;
      wait (measure_start != NEVER);
      repeat (ACTIVITY_DELAY) @(posedge clk);
      @(negedge clk);
      first_cycle = cycle;
      first_accepted = accepted_total;
      first_results = bench_count[RESULTS_OUT];
      first_time = $realtime;
      $dumpfile(activity_file);
      $dumpvars(0, dut);
      repeat (activity_cycles) @(negedge clk);
      $display("ACTIVITY test %s, cycles %0d to %0d (%0.3f to %0.3f ns), %0d cycles after the first record, %0d records in, %0d results out, file %s",
               test_name, first_cycle, cycle, first_time, $realtime, first_cycle - measure_start,
               accepted_total - first_accepted, bench_count[RESULTS_OUT] - first_results, activity_file);
      finish_run();
    end
  end
