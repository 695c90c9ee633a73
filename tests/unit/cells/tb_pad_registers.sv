// Pad register testbench

`timescale 1ns/1ps

module tb_pad_registers;

  // Set for the chip model, clear for the FPGA map with the primitive models
  parameter bit CHIP_MODEL = 1'b1;

  localparam int CYCLES = 4000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] pad_in;
  logic [1:0] out_d;
  logic [1:0] in_q;
  logic [1:0] out_pad;

  always #5 clk = ~clk;

  // each cell with both reset values
  dlrx_input_register #(.RESET_VALUE(1'b0)) u_in_clear (.clk(clk), .rst_n(rst_n), .pad(pad_in[0]), .q(in_q[0]));
  dlrx_input_register #(.RESET_VALUE(1'b1)) u_in_set (.clk(clk), .rst_n(rst_n), .pad(pad_in[1]), .q(in_q[1]));
  dlrx_output_register #(.RESET_VALUE(1'b0)) u_out_clear (.clk(clk), .rst_n(rst_n), .d(out_d[0]), .pad(out_pad[0]));
  dlrx_output_register #(.RESET_VALUE(1'b1)) u_out_set (.clk(clk), .rst_n(rst_n), .d(out_d[1]), .pad(out_pad[1]));

  int errors = 0;
  int trace;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("pad_registers: FAIL at %0t: %s", $time, message);
  endtask

  // Each register takes its input at the rising edge and shows its reset
  // value at once while the reset is low.
  logic [3:0] expected;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) expected <= 4'b1010;
    else        expected <= {out_d, pad_in};
  end

  always @(negedge clk) begin
    if ({out_pad, in_q} !== expected) fail($sformatf("registers %b, expected %b", {out_pad, in_q}, expected));
    $fdisplay(trace, "%b %b", rst_n, {out_pad, in_q});
  end

  initial begin
    string name;
    string version;
    if (!$value$plusargs("trace=%s", name)) name = "pad_registers_trace.txt";
    trace  = $fopen(name, "w");
    pad_in = '0;
    out_d  = '0;
    #12 rst_n = 1'b1;

    // Change the inputs away from the edges, and reset now and then in mid-cycle
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      #2;
      pad_in = 2'($urandom);
      out_d  = 2'($urandom);
      if (i % 97 == 50) begin
        #1 rst_n = 1'b0;
        #1;
        if ({out_pad, in_q} !== 4'b1010) fail($sformatf("registers %b in reset", {out_pad, in_q}));
        @(posedge clk);
        #3 rst_n = 1'b1;
      end
    end

    $fclose(trace);
    version = CHIP_MODEL ? "chip model" : "FPGA map";
    if (errors == 0) $display("pad_registers: PASS after %0d cycles (%s)", CYCLES, version);
    else             $display("pad_registers: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
