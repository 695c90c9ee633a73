// ECP5 global clock buffer, behavioural model

`timescale 1ps / 1fs

module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  assign CLKO = CLKI && CE;

endmodule
