// Pad input register, I/O register map

// The register sits in the pin's IOLOGIC behind a DELAYG in zero-hold mode.
// nextpnr packs both only when the pad drives the delay alone and the delay
// drives the register alone, so nothing else may load pad.
module dlrx_input_register #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pad,
  output logic q
);

  logic delayed;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_delay (.A(pad), .Z(delayed));

  if (RESET_VALUE) begin : g_set
    IFS1P3BX #(.GSR("DISABLED")) u_register (.D(delayed), .SP(1'b1), .SCLK(clk), .PD(!rst_n), .Q(q));
  end else begin : g_clear
    IFS1P3DX #(.GSR("DISABLED")) u_register (.D(delayed), .SP(1'b1), .SCLK(clk), .CD(!rst_n), .Q(q));
  end

endmodule
