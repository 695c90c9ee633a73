// Offset sweep of the reset skew testbenches

  // run settings
  string label = "run";
  int    first_offset;
  int    last_offset;
  int    step;

  // errors of the sweep point, the first few printed
  int point_errors = 0;
  int points = 0;
  int failed = 0;

  task automatic report_error(input string message);
    point_errors++;
    if (point_errors <= 4) $display("%t: %s: ERROR %s", $time, label, message);
  endtask

  // Take the run settings from the command line over the bench's own, in ps.
  task automatic read_settings(input int first, input int last, input int size);
    $timeformat(-9, 3, " ns", 0);
    first_offset = first;
    last_offset = last;
    step = size;
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("step=%d", step));
  endtask

  // Run the bench's sweep_point at every offset, and report the points of
  // each span of offsets as long as the given period.
  task automatic sweep(input real period, input string swept, input string place);
    int group_points;
    int group_failed;
    int group_first;
    $display("%s: sweeping %s from %0.3f to %0.3f ns %s in steps of %0.3f ns", label, swept, first_offset / 1000.0,
             last_offset / 1000.0, place, step / 1000.0);
    group_points = 0;
    group_failed = 0;
    group_first = first_offset;
    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      point_errors = 0;
      sweep_point(offset);
      points++;
      group_points++;
      if (point_errors != 0) begin
        failed++;
        group_failed++;
        $display("%t: %s: point at %0.3f ns FAILED with %0d errors", $time, label, offset / 1000.0, point_errors);
      end
      if (group_points * step >= int'(period * 1000.0) || offset + step > last_offset) begin
        $display("%t: %s: offsets %0.3f to %0.3f ns, %0d points, %0d failed", $time, label, group_first / 1000.0,
                 offset / 1000.0, group_points, group_failed);
        group_first = offset + step;
        group_points = 0;
        group_failed = 0;
      end
    end
  endtask

  // Stop a run that cannot sweep.
  task automatic stop_run(input string reason);
    $display("%s: %s", label, reason);
    $display("%s: FAIL", label);
    $finish(0);
  endtask

  // Give the counts and the verdict. A run whose bench saw too little of what
  // it sweeps fails.
  task automatic finish_run(input string outcome, input bit enough, input string shortfall);
    $display("%s: %0d points, %0d failed, %s", label, points, failed, outcome);
    if (points == 0) begin
      $display("%s: no points", label);
      failed++;
    end else if (!enough) begin
      $display("%s: %s", label, shortfall);
      failed++;
    end
    if (failed != 0) $display("%s: FAIL", label);
    else $display("%s: PASS", label);
    $finish(0);
  endtask

  // Stop a run that hangs after the bench's RUN_TIMEOUT in ns.
  initial begin
    #RUN_TIMEOUT;
    $fatal(1, "%s: FAIL (timeout)", label);
  end
