module mixed_sync (
  input  logic clock,
  input  logic level_in,
  input  logic sample_in,
  output logic level_out,
  output logic sample_out
);

  (* keep *) logic meta;

  // sample is taken straight from the other clock, beside a real synchronizer
  always_ff @(posedge clock) begin
    meta <= level_in;
    level_out <= meta;
    sample_out <= sample_in;
  end

endmodule
