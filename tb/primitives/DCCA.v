`timescale 1ns / 1ps

module DCCA (
  input CLKI,
  input CE,
  output reg CLKO
);

  // Every primary clock net arrives at its registers this long after its
  // buffer, the middle of the range that the interface budgets assume.
  // +clock_network_ns= sets another value.
  real network_delay;

  initial begin
    CLKO = 1'b0;
    if (!$value$plusargs("clock_network_ns=%f", network_delay))
      network_delay = 2.0;
  end

  always @(CLKI or CE)
    CLKO <= #(network_delay) CLKI & CE;

endmodule
