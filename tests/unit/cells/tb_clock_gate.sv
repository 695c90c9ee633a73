// Clock gate testbench

`timescale 1ns/1ps

module tb_clock_gate;

  // Set for the chip model, whose gated clock must stop while enable is low.
  parameter bit CHIP_MODEL = 1'b1;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic enable;
  logic gated_clk, gated_enable;

  // rising edges at 10, 30, 50 ns
  always #10 clk = ~clk;

  dlrx_clock_gate dut (.clk(clk), .enable(enable), .gated_clk(gated_clk), .gated_enable(gated_enable));

  // Data and one kind of enable come from flops on the ungated clock, as in
  // the design, so that a race between the two clocks would show.
  logic [15:0] data = 16'h0001;
  logic        enable_flop = 1'b0;
  logic        enable_pattern = 1'b0;
  logic        use_flop = 1'b0;

  always_ff @(posedge clk) begin
    data        <= {data[14:0], data[15] ^ data[13] ^ data[12] ^ data[10]};
    enable_flop <= $urandom_range(2) != 0;
  end

  assign enable = use_flop ? enable_flop : enable_pattern;

  // logic under the gate, written as the cell requires
  logic [15:0] total;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) total <= '0;
    else if (gated_enable) total <= total + data;
  end

  // the same sum with a plain clock enable
  logic [15:0] reference;
  int          enabled_cycles = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reference <= '0;
    else if (enable) begin
      reference <= reference + data;
      enabled_cycles <= enabled_cycles + 1;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("clock_gate: FAIL at %0t: %s", $time, message);
  endtask

  // Every gated pulse starts on a rising clock edge and lasts the whole high phase.
  realtime pulse_start;
  int      gated_edges = 0;

  always @(posedge gated_clk) begin
    pulse_start = $realtime;
    if (rst_n) gated_edges++;
    if ($rtoi($realtime) % 20 != 10 || $realtime != $rtoi($realtime))
      fail($sformatf("gated clock rises at %0.3f ns, away from a clock edge", $realtime));
  end

  always @(negedge gated_clk) begin
    if ($realtime - pulse_start != 10.0)
      fail($sformatf("gated clock pulse of %0.3f ns", $realtime - pulse_start));
  end

  // Change enable anywhere but near the rising edge, with glitches in the
  // high phase, which the latch must hide. The patterns run on, off,
  // alternating, random, and from the flop.
  int trace;
  int pattern = 0;

  function automatic logic pick(input int cycle, input int kind);
    case (kind)
      0: return 1'b1;
      1: return 1'b0;
      2: return cycle[0];
      default: return $urandom_range(1) == 1;
    endcase
  endfunction

  initial begin
    string name;
    string version;
    int    elapsed, glitch;
    if (!$value$plusargs("trace=%s", name)) name = "clock_gate_trace.txt";
    trace = $fopen(name, "w");
    $timeformat(-9, 3, " ns", 0);
    version = "FPGA map";
    if (CHIP_MODEL) version = "chip model";
    $display("clock_gate: %s, %0d cycles", version, CYCLES);

    #1 rst_n = 1'b0;
    #34 rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 200 == 0) pattern = $urandom_range(4);
      #1;
      elapsed = 1;
      if ($urandom_range(3) == 0) begin
        glitch = $urandom_range(1, 6);
        enable_pattern = ~enable_pattern;
        #(glitch);
        enable_pattern = ~enable_pattern;
        elapsed += glitch;
      end
      #($urandom_range(11, 18) - elapsed);
      use_flop       = pattern == 4;
      enable_pattern = pick(cycle, pattern);
      if (cycle == CYCLES / 2) begin
        rst_n = 1'b0;
        #1 rst_n = 1'b1;
      end
    end
    @(negedge clk);

    $display("clock_gate: %0d enabled cycles, %0d gated clock edges", enabled_cycles, gated_edges);
    if (CHIP_MODEL && gated_edges != enabled_cycles)
      fail($sformatf("%0d gated clock edges for %0d enabled cycles", gated_edges, enabled_cycles));
    if (enabled_cycles < CYCLES / 4 || enabled_cycles > 3 * CYCLES / 4) fail("enable pattern too one-sided");
    $fclose(trace);
    $display("clock_gate: %0d errors", errors);
    if (errors == 0) $display("clock_gate: PASS");
    else $display("clock_gate: FAIL");
    $finish;
  end

  // compare with the reference and record the flop on every falling edge
  always @(negedge clk) begin
    if (rst_n && total !== reference) fail($sformatf("gated sum %h, reference %h", total, reference));
    $fdisplay(trace, "%h", total);
  end

endmodule
