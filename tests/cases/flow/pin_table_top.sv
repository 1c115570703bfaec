module pin_table_top
  import knn_pkg::*;
(
  input  logic clk25,
  input  logic mode_a, mode_b,
  output logic [1:0] status,
  inout  wire  [1:0] ft_be,
  inout  wire  mdio,
  output logic hr_ck
);
endmodule
