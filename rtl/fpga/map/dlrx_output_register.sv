// Pad output register, I/O register map

// nextpnr packs the register into the pin's IOLOGIC only when pad drives the
// I or the T input of the pin's buffer and nothing else. The registers of one
// pin share their clock, clock enable and reset, and only the reset value
// differs between them.
module dlrx_output_register #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic pad
);

  if (RESET_VALUE) begin : g_set
    OFS1P3BX #(.GSR("DISABLED")) u_register (.D(d), .SP(1'b1), .SCLK(clk), .PD(!rst_n), .Q(pad));
  end else begin : g_clear
    OFS1P3DX #(.GSR("DISABLED")) u_register (.D(d), .SP(1'b1), .SCLK(clk), .CD(!rst_n), .Q(pad));
  end

endmodule
