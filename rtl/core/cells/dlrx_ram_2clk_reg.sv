// Dual-clock RAM with a registered read port

// Read data arrives two read clocks after the address: the array read, then
// the output register, each with its own enable.
module dlrx_ram_2clk_reg #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 36,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  input  logic             output_enable,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge write_clk) begin
    if (write_enable) mem[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) array_data <= mem[read_address];
    if (output_enable) read_data <= array_data;
  end

endmodule
