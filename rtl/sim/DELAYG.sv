// ECP5 input delay, behavioural model

`timescale 1ps / 1fs

// The fixed delay modes only compensate the clock insertion of the input
// register, which these models do not have, so the model passes the input on
// unchanged.
module DELAYG #(
  /* verilator lint_off UNUSEDPARAM */
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = "DELAY0"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire A,
  output wire Z
);

  assign Z = A;

endmodule
