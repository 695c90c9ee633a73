// Local reset stage

// Asserts with the raw reset request and releases STAGES cycles after the
// synchronized reset. The synchronizer can then sit anywhere, because its
// output reaches only D inputs beside the logic that it resets. The raw request
// releases before the synchronized one, so the stages never sample a change.
// The stages hold the reset active high, so that the reset inputs of the
// logic take the last stage's output without an inverter between them, and
// the placer keeps that flop beside its loads.
module dlrx_reset_local #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic rst_sync_n,
  output logic rst_n
);

  logic [STAGES-1:0] asserted;

  // Keep the stages of every instance, because synthesis would otherwise
  // merge all the stages of one reset into a single net across the device.
  (* keep *)
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) asserted <= '1;
    else         asserted <= {asserted[STAGES-2:0], !rst_sync_n};
  end

  assign rst_n = !asserted[STAGES-1];

endmodule
