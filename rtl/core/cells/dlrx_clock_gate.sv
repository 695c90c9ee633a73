// Clock gate

module dlrx_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk,
  output logic gated_enable
);

  // Hold the enable while the clock is high, so that a change of enable never
  // cuts a pulse of the gated clock.
  logic latched;

  always_latch begin
    if (!clk) latched = enable;
  end

  assign gated_clk    = clk & latched;
  assign gated_enable = 1'b1;

endmodule
