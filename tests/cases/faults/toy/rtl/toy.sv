module toy (
  input  logic clock,
  input  logic reset,
  output logic [3:0] count
);

  always_ff @(posedge clock)
    if (reset) count <= '0;
    else count <= count + 1'b1;

endmodule
