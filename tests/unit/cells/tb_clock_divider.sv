// Clock divider testbench

`timescale 1ps/1fs

module tb_clock_divider;

  // Names the version under test only.
  parameter bit CHIP_MODEL = 1'b1;

  localparam int HALF_PERIOD = 1667;
  localparam int RESTARTS    = 200;

  logic clk_in = 1'b0;
  logic clock_run = 1'b0;
  logic reset = 1'b0;
  logic clk_out;

  // The input clock stops in whichever phase it is in.
  always begin
    #(HALF_PERIOD);
    if (clock_run) clk_in = ~clk_in;
  end

  dlrx_clock_divider dut (.clk_in(clk_in), .reset(reset), .clk_out(clk_out));

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("clock_divider: FAIL at %0t: %s", $time, message);
  endtask

  // Count rising input edges since the release. Edge n makes clk_out equal
  // to n mod 2, so the first edge after a release is a rising output edge.
  int edges = 0;
  int trace;

  always @(posedge clk_in) begin
    if (!reset) edges++;
    #1;
    if (clk_out !== (reset ? 1'b0 : 1'(edges % 2)))
      fail($sformatf("clk_out %b after input edge %0d since the release", clk_out, edges));
    $fdisplay(trace, "%0t %b %b", $time, reset, clk_out);
  end

  // The reset acts at once, with or without the input clock.
  task automatic assert_reset();
    reset = 1'b1;
    #1;
    if (clk_out !== 1'b0) fail("clk_out not low at once on reset");
    $fdisplay(trace, "%0t %b %b", $time, reset, clk_out);
  endtask

  task automatic release_reset();
    edges = 0;
    reset = 1'b0;
  endtask

  initial begin
    string name;
    string version;
    int    choice;
    if (!$value$plusargs("trace=%s", name)) name = "clock_divider_trace.txt";
    trace = $fopen(name, "w");
    $timeformat(-9, 3, " ns", 0);
    version = "FPGA map";
    if (CHIP_MODEL) version = "chip model";
    $display("clock_divider: %s, %0d restarts", version, RESTARTS);

    // power-up: reset with the clock stopped
    #100;
    assert_reset();
    #10000;
    if (clk_out !== 1'b0) fail("clk_out not low in reset before the clock starts");

    for (int restart = 0; restart < RESTARTS; restart++) begin
      choice = restart % 3;
      if (choice == 0) begin
        // the restart sequence of the LVDS domain: stop, reset, release, start
        clock_run = 1'b0;
        #(10 * HALF_PERIOD);
        assert_reset();
        #(5 * HALF_PERIOD);
        release_reset();
        #(5 * HALF_PERIOD);
        clock_run = 1'b1;
      end else if (choice == 1) begin
        // reset at any time while running, released just after a falling edge
        #($urandom_range(1, 2 * HALF_PERIOD - 1));
        assert_reset();
        repeat ($urandom_range(1, 5)) @(posedge clk_in);
        @(negedge clk_in);
        #($urandom_range(1, HALF_PERIOD - 200));
        release_reset();
      end else begin
        // reset and release while the clock is stopped in its high phase
        @(posedge clk_in);
        clock_run = 1'b0;
        #($urandom_range(HALF_PERIOD + 1, 3 * HALF_PERIOD));
        assert_reset();
        #(3 * HALF_PERIOD);
        release_reset();
        #(3 * HALF_PERIOD);
        clock_run = 1'b1;
      end
      repeat ($urandom_range(4, 40)) @(posedge clk_in);
    end

    $fclose(trace);
    $display("clock_divider: %0d errors", errors);
    if (errors == 0) $display("clock_divider: PASS");
    else $display("clock_divider: FAIL");
    $finish;
  end

endmodule
