module register_slice #(
  parameter int WIDTH = 1
) (
  input  logic clock,
  input  logic reset,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // output register and one skid register, every output straight from a flip-flop. in_ready has a
  // flip-flop of its own, low in reset, so that no word is taken while the slice is in reset.
  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic out_free;
  logic take;

  assign out_free = !out_valid || out_ready;
  assign take = in_valid && in_ready;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || take;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (take) begin
      skid_valid <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      in_ready <= !skid_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (out_free) out_data <= skid_valid ? skid_data : in_data;
    if (!out_free && in_ready) skid_data <= in_data;
  end

endmodule
