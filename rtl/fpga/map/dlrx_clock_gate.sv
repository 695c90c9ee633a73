// Clock gate, FPGA map

// The gated flops stay on the clock tree and take the enable as a clock
// enable, which gives the same cycles as the latch and AND gate of the chip.
module dlrx_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic gated_enable
);

  assign gated_clk    = clk;
  assign gated_enable = enable;

endmodule
