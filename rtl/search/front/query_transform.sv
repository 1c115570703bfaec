module query_transform
  import knn_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic [8:0][17:0] rotation,
  input  logic [2:0][COORD_WIDTH-1:0] translation,

  input  logic in_valid,
  input  index_t in_index,
  input  point_t in_point,

  output query_t out_query
);

  logic [5:0] valid;

  index_t index_0, index_1, index_2, index_3, index_4;
  logic signed [COORD_WIDTH-1:0] coordinate [3];
  logic signed [17:0] coefficient [9];
  logic signed [33:0] product [9];
  logic signed [34:0] partial_first [3];
  logic signed [34:0] partial_second [3];
  logic signed [35:0] sum [3];
  logic signed [20:0] moved [3];
  logic [2:0] in_range;

  // valid pipeline
  always_ff @(posedge clock or posedge reset) begin
    if (reset) valid <= '0;
    else valid <= {valid[4:0], in_valid};
  end

  logic out_of_range;
  index_t out_index;
  point_t out_point;

  assign out_query = '{valid: valid[5], unsearched: 1'b0, tail_mark: 1'b0, out_of_range: out_of_range,
                       index: out_index, point: out_point};

  // input registers
  always_ff @(posedge clock) begin
    index_0 <= in_index;
    coordinate[0] <= in_point.x;
    coordinate[1] <= in_point.y;
    coordinate[2] <= in_point.z;
    for (int i = 0; i < 9; i++) coefficient[i] <= $signed(rotation[i]);
  end

  // products
  always_ff @(posedge clock) begin
    index_1 <= index_0;
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < 3; column++)
        product[3 * row + column] <= coefficient[3 * row + column] * coordinate[column];
  end

  // adder tree and rounding
  always_ff @(posedge clock) begin
    index_2 <= index_1;
    for (int row = 0; row < 3; row++) begin
      partial_first[row] <= 35'(product[3 * row]) + 35'(product[3 * row + 1]);
      partial_second[row] <= 35'(product[3 * row + 2]) + 35'sd32768;
    end
  end

  always_ff @(posedge clock) begin
    index_3 <= index_2;
    for (int row = 0; row < 3; row++)
      sum[row] <= 36'(partial_first[row]) + 36'(partial_second[row]);
  end

  // shift and offset
  always_ff @(posedge clock) begin
    index_4 <= index_3;
    for (int row = 0; row < 3; row++)
      moved[row] <= 21'(sum[row] >>> 16) + 21'($signed(translation[row]));
  end

  // range check
  always_comb
    for (int row = 0; row < 3; row++)
      in_range[row] = (moved[row][20:15] == '0) || (moved[row][20:15] == '1);

  always_ff @(posedge clock) begin
    out_of_range <= !(&in_range);
    out_index <= index_4;
    out_point.x <= moved[0][15:0];
    out_point.y <= moved[1][15:0];
    out_point.z <= moved[2][15:0];
  end

endmodule
