// Divide-by-two clock divider, FPGA map

module dlrx_clock_divider (
  input  logic clk_in,
  input  logic reset,
  output logic clk_out
);

  CLKDIVF #(.DIV("2.0")) u_divider (
    .CLKI    (clk_in),
    .RST     (reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_out)
  );

endmodule
