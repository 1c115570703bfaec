`timescale 1ns / 1ps

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input D,
  input SP,
  input SCLK,
  input PD,
  output reg Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule
