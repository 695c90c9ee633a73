// Reset crossing check test design

module reset_pair (
  input  logic       clk,
  input  logic       main_arst_n,
  input  logic       part_arst_n,
  input  logic [3:0] data_in,
  input  logic       valid_in,
  output logic [3:0] data_out,
  output logic       valid_out
);

  logic       main_rst_n, part_rst_n, part_meta, part_clear;
  logic [3:0] part_data;
  logic       part_valid;

  // main reset, asserted at once and released through two flops
  always_ff @(posedge clk or negedge main_arst_n) begin
    if (!main_arst_n) {main_rst_n, part_meta} <= '0;
    else              {main_rst_n, part_meta} <= {part_meta, 1'b1};
  end

`ifdef CLEAR_ON_EDGE
  // part reset taken on clock edges
  logic part_request;

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) {part_clear, part_request} <= 2'b11;
    else             {part_clear, part_request} <= {part_request, !part_arst_n};
  end

  assign part_rst_n = main_rst_n;
`else
  // part reset, asserted at once by either reset
  logic part_hold, either_arst_n;

  assign either_arst_n = part_arst_n && main_arst_n;

  always_ff @(posedge clk or negedge either_arst_n) begin
    if (!either_arst_n) {part_rst_n, part_hold} <= '0;
    else                {part_rst_n, part_hold} <= {part_hold, 1'b1};
  end

  assign part_clear = 1'b0;
`endif

  // part of the design that the part reset clears
  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      part_data  <= '0;
      part_valid <= 1'b0;
    end else if (part_clear) begin
      part_data  <= '0;
      part_valid <= 1'b0;
    end else begin
      part_data  <= data_in;
      part_valid <= valid_in;
    end
  end

  // main part, which samples it
  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      data_out  <= '0;
      valid_out <= 1'b0;
    end else if (part_valid) begin
      data_out  <= part_data;
      valid_out <= 1'b1;
    end
  end

endmodule
