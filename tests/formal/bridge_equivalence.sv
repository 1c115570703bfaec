module bridge_equivalence (
  input logic clock,
  input logic reset,
  input logic [31:0] ft_data_in,
  input logic ft_txe_n,
  input logic ft_rxf_n,
  input logic ft_clk_toggle,
  input logic upstream_valid,
  input logic [31:0] upstream_data,
  input logic upstream_mark,
  input logic quiet,
  input logic downstream_ready
);

  logic [31:0] data_reference, data_design;
  logic [31:0] downstream_reference, downstream_design;
  logic [3:0] be_reference, be_design;
  logic data_oe_reference, data_oe_design;
  logic be_oe_reference, be_oe_design;
  logic wr_reference, wr_design;
  logic rd_reference, rd_design;
  logic oe_reference, oe_design;
  logic siwu_reference, siwu_design;
  logic returned_reference, returned_design;
  logic ready_reference, ready_design;
  logic delivered_reference, delivered_design;
  logic empty_reference, empty_design;
  logic valid_reference, valid_design;

  ft601_bus_reference reference_bus (
    .clock, .reset, .ft_data_out(data_reference), .ft_data_oe(data_oe_reference), .ft_data_in,
    .ft_be_out(be_reference), .ft_be_oe(be_oe_reference), .ft_txe_n, .ft_rxf_n, .ft_wr_n(wr_reference),
    .ft_rd_n(rd_reference), .ft_oe_n(oe_reference), .ft_siwu_n(siwu_reference), .ft_clk_toggle,
    .clock_returned(returned_reference), .upstream_valid, .upstream_ready(ready_reference), .upstream_data,
    .upstream_mark, .mark_delivered(delivered_reference), .upstream_empty(empty_reference), .quiet,
    .downstream_valid(valid_reference), .downstream_ready, .downstream_data(downstream_reference)
  );

  ft601_bus design_bus (
    .clock, .reset, .ft_data_out(data_design), .ft_data_oe(data_oe_design), .ft_data_in,
    .ft_be_out(be_design), .ft_be_oe(be_oe_design), .ft_txe_n, .ft_rxf_n, .ft_wr_n(wr_design),
    .ft_rd_n(rd_design), .ft_oe_n(oe_design), .ft_siwu_n(siwu_design), .ft_clk_toggle,
    .clock_returned(returned_design), .upstream_valid, .upstream_ready(ready_design), .upstream_data,
    .upstream_mark, .mark_delivered(delivered_design), .upstream_empty(empty_design), .quiet,
    .downstream_valid(valid_design), .downstream_ready, .downstream_data(downstream_design)
  );

  // The control proof ties the data to zero so that no memory is in its cone. The data run lets one
  // bit through, since every bit takes the same path.
`ifdef CONTROL_ONLY
  always_comb assume (ft_data_in == '0 && upstream_data == '0);
`else
  always_comb assume (ft_data_in[31:1] == '0 && upstream_data[31:1] == '0);
`endif

  // reset at the first edge, compared from its release
  logic started = 1'b0;
  logic reset_before = 1'b1;
  logic checked = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
    reset_before <= reset;
    if (reset_before && !reset) checked <= 1'b1;
  end

  always_comb if (!started) assume (reset);

  // ft_data is compared only where the chip reads it
  always_comb if (checked) begin
    assert (wr_design == wr_reference);
    assert (rd_design == rd_reference);
    assert (oe_design == oe_reference);
    assert (data_oe_design == data_oe_reference);
    assert (be_oe_design == be_oe_reference);
    assert (be_design == be_reference);
    assert (siwu_design == siwu_reference);
    assert (returned_design == returned_reference);
    assert (ready_design == ready_reference);
    assert (delivered_design == delivered_reference);
    assert (empty_design == empty_reference);
    assert (valid_design == valid_reference);
`ifndef CONTROL_ONLY
    if (!wr_reference) assert (data_design == data_reference);
    if (valid_reference) assert (downstream_design == downstream_reference);
`endif
  end

endmodule
