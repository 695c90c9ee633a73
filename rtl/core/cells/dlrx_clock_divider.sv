// Divide-by-two clock divider

module dlrx_clock_divider (
  input  logic clk_in,
  input  logic reset,
  output logic clk_out
);

  // The reset acts at once, also while clk_in is stopped, and holds clk_out
  // low. It must be released while clk_in is stopped or with recovery time to
  // a rising edge of clk_in, which then is the first rising edge of clk_out.
  always_ff @(posedge clk_in or posedge reset) begin
    if (reset) clk_out <= 1'b0;
    else       clk_out <= ~clk_out;
  end

endmodule
