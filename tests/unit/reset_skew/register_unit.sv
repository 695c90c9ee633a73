// Register port with a register behind it

module register_unit
  import dlrx_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_por_n,
  input  logic        core_rst_n,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,

  output logic        core_up,
  output logic        acknowledge_toggle,
  output logic        response_served,
  output logic [31:0] response_data
);

  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_ready;
  logic [31:0] reg_read_data;
  logic [47:0] cfg_unit_address;

  host_register_port u_register_port (.*);

  // unit address, as the register block holds it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_unit_address <= UNIT_ADDRESS_RST;
    end else if (reg_valid && reg_write) begin
      if (reg_address == 12'h018) cfg_unit_address[47:32] <= reg_write_data[15:0];
      if (reg_address == 12'h01C) cfg_unit_address[31:0]  <= reg_write_data;
    end
  end

  // read data in the cycle after the access, as for every register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_ready     <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ready <= reg_valid;
      if (reg_valid) begin
        reg_read_data <= '0;
        if (!reg_write && reg_address == 12'h018) reg_read_data <= {16'd0, cfg_unit_address[47:32]};
        if (!reg_write && reg_address == 12'h01C) reg_read_data <= cfg_unit_address[31:0];
      end
    end
  end

endmodule
