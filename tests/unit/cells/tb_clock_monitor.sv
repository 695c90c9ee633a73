// Clock monitor testbench

`timescale 1ps/1ps

module tb_clock_monitor;

  localparam int  REF_HALF_PS       = 4000;
  localparam real WATCHED_PS        = 16667.0;
  localparam real DETECT_MAX_PS     = 180000.0;
  localparam real RELEASE_MAX_PS    = 200000.0;
  localparam real PAUSE_MAX_PS      = 50000.0;
  localparam int  RUN_EDGES_MIN     = 6;
  localparam int  TRIALS            = 300;

  logic ref_clk = 1'b0;
  logic ref_rst_n = 1'b1;
  logic watched_clk = 1'b0;
  logic watched_rst_n = 1'b1;
  logic lost;

  always #(REF_HALF_PS) ref_clk = !ref_clk;

  dlrx_clock_monitor dut (
    .watched_clk(watched_clk), .watched_rst_n(watched_rst_n), .clk(ref_clk), .rst_n(ref_rst_n), .lost(lost)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("clock_monitor: FAIL at %0.3f us: %s", $realtime / 1e6, message);
  endtask

  // Watched clock. Each period is drawn within +-spread of WATCHED_PS, and
  // the clock can be held in either level.
  bit  running = 1'b0;
  real spread = 0.0;
  real last_edge = 0.0;
  int  edges = 0;
  int unsigned seed = 32'd12345;

  function automatic real draw(input real low, input real high);
    seed = seed * 32'd1103515245 + 32'd12345;
    return low + (high - low) * real'(seed >> 8) / 16777216.0;
  endfunction

  initial begin
    real period;
    forever begin
      wait (running);
      period = WATCHED_PS * (1.0 + draw(-spread, spread));
      if (watched_clk) begin
        #(period / 2.0);
        if (running) watched_clk = 1'b0;
        continue;
      end
      #(period / 2.0);
      if (!running) continue;
      watched_clk = 1'b1;
      last_edge = $realtime;
      edges++;
    end
  end

  // Any rise of lost while the clock runs is a false loss
  bit  expect_lost = 1'b1;
  real worst_detect = 0.0;
  real worst_release = 0.0;

  always @(posedge lost) if (!expect_lost) fail("lost rose while the clock was running");

  task automatic run_clock(input real spread_now);
    spread = spread_now;
    edges = 0;
    running = 1'b1;
  endtask

  // Let the clock run again and time the release from its first edge
  task automatic restart_and_check();
    real first;
    int  start_edges;
    run_clock(spread);
    @(posedge watched_clk);
    first = $realtime;
    start_edges = edges;
    fork
      begin
        wait (!lost);
      end
      begin
        #(RELEASE_MAX_PS);
      end
    join_any
    disable fork;
    if (lost) begin
      fail($sformatf("lost still high %0.1f ns after the clock restarted", RELEASE_MAX_PS / 1000.0));
      finish();
    end else begin
      if ($realtime - first > worst_release) worst_release = $realtime - first;
      if (edges - start_edges + 1 < RUN_EDGES_MIN)
        fail($sformatf("released after %0d edges of the restarted clock", edges - start_edges + 1));
    end
    expect_lost = 1'b0;
  endtask

  // Stop the clock in the given level and time the detection from the last edge
  task automatic stop_and_check(input bit level, input real hold);
    real stopped_at;
    if (level) @(posedge watched_clk);
    else @(negedge watched_clk);
    #(draw(100.0, 7000.0));
    running = 1'b0;
    stopped_at = last_edge;
    expect_lost = 1'b1;
    fork
      begin
        wait (lost);
      end
      begin
        #(DETECT_MAX_PS);
      end
    join_any
    disable fork;
    if (!lost) begin
      fail($sformatf("lost not high %0.1f ns after the last edge", ($realtime - stopped_at) / 1000.0));
    end else if ($realtime - stopped_at > worst_detect) begin
      worst_detect = $realtime - stopped_at;
    end
    if ($realtime < stopped_at + hold) #(stopped_at + hold - $realtime);
    if (!lost) fail("lost fell while the clock was stopped");
    if (watched_clk !== level) fail("the clock did not stop in the level asked for");
  endtask

  // A pause shorter than PAUSE_MAX_PS is not a loss
  task automatic pause(input real length);
    @(posedge watched_clk);
    #(draw(100.0, 7000.0));
    running = 1'b0;
    #(length);
    running = 1'b1;
  endtask

  task automatic finish();
    if (errors == 0) $display("clock_monitor: PASS");
    else $display("clock_monitor: FAIL, %0d errors", errors);
    $finish;
  endtask

  initial begin
    int pauses;
    pauses = 0;

    // lost from the reset until the clock has run
    #(1000);
    ref_rst_n = 1'b0;
    watched_rst_n = 1'b0;
    #(20000);
    ref_rst_n = 1'b1;
    #(20000);
    watched_rst_n = 1'b1;
    #(500000);
    if (lost !== 1'b1) fail("lost not high before the clock has run");
    $display("clock_monitor: lost is high until the clock runs");

    restart_and_check();
    #(20.0e6);
    $display("clock_monitor: 20 us of nominal clock, no loss");

    // periods within +-10%
    spread = 0.10;
    #(20.0e6);
    $display("clock_monitor: 20 us of clock periods within 10%%, no loss");

    // short pauses
    for (int i = 0; i < TRIALS; i++) begin
      pause(draw(1000.0, PAUSE_MAX_PS));
      pauses++;
      #(draw(50000.0, 400000.0));
    end
    $display("clock_monitor: %0d pauses of up to %0.0f ns, no loss", pauses, PAUSE_MAX_PS / 1000.0);

    // stops in either level, of various lengths
    for (int i = 0; i < TRIALS; i++) begin
      stop_and_check(1'(i % 2), draw(200000.0, 3.0e6));
      restart_and_check();
      #(draw(200000.0, 2.0e6));
    end
    $display("clock_monitor: %0d stops, detected at most %0.1f ns after the last edge (limit %0.1f)", TRIALS,
             worst_detect / 1000.0, DETECT_MAX_PS / 1000.0);
    $display("clock_monitor: released at most %0.1f ns after the first edge of the restarted clock (limit %0.1f)",
             worst_release / 1000.0, RELEASE_MAX_PS / 1000.0);
    finish();
  end

endmodule
