module coverage_case;

  logic clock = 1'b0;
  logic [3:0] count = '0;
  logic never = 1'b0;
  logic seen = 1'b0;
  logic odd = 1'b0;
  logic [1:0] flags;

  always #5 clock = ~clock;

  always_ff @(posedge clock) begin
    count <= count + 1'b1;
    if (never) seen <= 1'b1;
    if (count[0]) odd <= 1'b1;
    else odd <= 1'b0;
  end

  flag_unit #(.LIMIT(3)) low (.clock(clock), .count(count), .flag(flags[0]));
  flag_unit #(.LIMIT(20)) high (.clock(clock), .count(count), .flag(flags[1]));

  initial begin
    #200;
    $finish;
  end

endmodule

module flag_unit #(
  parameter int LIMIT = 0
) (
  input  logic clock,
  input  logic [3:0] count,
  output logic flag
);

  always_ff @(posedge clock)
    if (count == LIMIT) flag <= 1'b1;

endmodule
