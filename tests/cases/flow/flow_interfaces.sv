// The pins of knn_top with the real pin cells behind them and counters in
// place of the rest, for the interface delay script. WRONG_CLOCK runs the
// bridge pins on the search clock instead of the bridge clock, and
// FABRIC_STROBE drives ft_wr_n from a fabric register through a LUT.
module flow_interfaces #(
  parameter bit WRONG_CLOCK = 1'b0,
  parameter bit FABRIC_STROBE = 1'b0
) (
  input  logic clk25,
  input  logic rst_n,

  input  logic rgmii_a_rx_clk,
  input  logic rgmii_a_rx_ctl,
  input  logic [3:0] rgmii_a_rxd,
  output logic rgmii_a_tx_clk,
  output logic rgmii_a_tx_ctl,
  output logic [3:0] rgmii_a_txd,

  input  logic rgmii_b_rx_clk,
  input  logic rgmii_b_rx_ctl,
  input  logic [3:0] rgmii_b_rxd,
  output logic rgmii_b_tx_clk,
  output logic rgmii_b_tx_ctl,
  output logic [3:0] rgmii_b_txd,

  output logic mdc,
  inout  wire  mdio,
  output logic phy_a_rst_n,
  output logic phy_b_rst_n,

  inout  wire  [7:0] hr_dq,
  inout  wire  hr_rwds,
  output logic hr_cs_n,
  output logic hr_ck,

  input  logic ft_clk,
  inout  wire  [31:0] ft_data,
  inout  wire  [3:0] ft_be,
  input  logic ft_txe_n,
  input  logic ft_rxf_n,
  output logic ft_wr_n,
  output logic ft_rd_n,
  output logic ft_oe_n,
  output logic ft_siwu_n,
  output logic ft_rst_n
);

  logic tx_clock;
  logic search_clock;
  logic search_locked;
  logic hram_clock;
  logic hram_clock_90;
  logic hram_locked;
  logic bridge_clock;
  logic bridge_locked;
  logic bridge_clock_lost;
  logic ft_clk_toggle;
  logic search_reset;

  clock_generator clocks (
    .clk25(clk25),
    .ft_clk(ft_clk),
    .global_reset(search_reset),
    .tx_clock(tx_clock),
    .search_clock(search_clock),
    .search_locked(search_locked),
    .hram_clock(hram_clock),
    .hram_clock_90(hram_clock_90),
    .hram_locked(hram_locked),
    .bridge_clock(bridge_clock),
    .bridge_locked(bridge_locked),
    .bridge_clock_lost(bridge_clock_lost),
    .ft_clk_toggle(ft_clk_toggle)
  );

  logic rx_a_clock;
  logic rx_b_clock;

  DCCA rx_a_clock_buffer (.CLKI(rgmii_a_rx_clk), .CE(1'b1), .CLKO(rx_a_clock));
  DCCA rx_b_clock_buffer (.CLKI(rgmii_b_rx_clk), .CE(1'b1), .CLKO(rx_b_clock));

  logic selected_clock;
  logic rx_a_reset;
  logic rx_b_reset;
  logic tx_reset;
  logic hram_reset;
  logic bridge_reset;

  reset_sync rx_a_reset_sync (.clock(rx_a_clock), .async_reset(!rst_n), .reset(rx_a_reset));
  reset_sync rx_b_reset_sync (.clock(rx_b_clock), .async_reset(!rst_n), .reset(rx_b_reset));
  reset_sync tx_reset_sync (.clock(tx_clock), .async_reset(!rst_n || !search_locked), .reset(tx_reset));
  reset_sync search_reset_sync (.clock(search_clock), .async_reset(!rst_n || !search_locked), .reset(search_reset));
  reset_sync hram_reset_sync (.clock(hram_clock), .async_reset(!rst_n || !hram_locked), .reset(hram_reset));
  reset_sync bridge_reset_sync (
    .clock(selected_clock), .async_reset(!rst_n || !bridge_locked || bridge_clock_lost), .reset(bridge_reset)
  );

  // ethernet pins
  logic a_valid;
  logic a_error;
  logic [7:0] a_data;
  logic b_valid;
  logic b_error;
  logic [7:0] b_data;
  logic [7:0] a_sum;
  logic [7:0] b_sum;
  logic [7:0] tx_count;

  rgmii_receive receive_a (
    .clock(rx_a_clock), .reset(rx_a_reset),
    .rgmii_rx_ctl(rgmii_a_rx_ctl), .rgmii_rxd(rgmii_a_rxd),
    .data_valid(a_valid), .data_error(a_error), .data(a_data)
  );

  rgmii_receive receive_b (
    .clock(rx_b_clock), .reset(rx_b_reset),
    .rgmii_rx_ctl(rgmii_b_rx_ctl), .rgmii_rxd(rgmii_b_rxd),
    .data_valid(b_valid), .data_error(b_error), .data(b_data)
  );

  always_ff @(posedge rx_a_clock) a_sum <= a_sum + (a_valid ? a_data : {7'd0, a_error});
  always_ff @(posedge rx_b_clock) b_sum <= b_sum + (b_valid ? b_data : {7'd0, b_error});
  always_ff @(posedge tx_clock) tx_count <= tx_count + 1'b1;

  assign phy_a_rst_n = ^a_sum;
  assign phy_b_rst_n = ^b_sum;

  rgmii_transmit transmit_a (
    .clock(tx_clock), .tx_enable(tx_count[7]), .tx_data(tx_count),
    .rgmii_tx_clk(rgmii_a_tx_clk), .rgmii_tx_ctl(rgmii_a_tx_ctl), .rgmii_txd(rgmii_a_txd)
  );

  rgmii_transmit transmit_b (
    .clock(tx_clock), .tx_enable(tx_count[6]), .tx_data(~tx_count),
    .rgmii_tx_clk(rgmii_b_tx_clk), .rgmii_tx_ctl(rgmii_b_tx_ctl), .rgmii_txd(rgmii_b_txd)
  );

  // management
  logic [15:0] mdio_count;
  logic mdio_busy;
  logic [15:0] mdio_read_data;
  logic mdio_out;
  logic mdio_oe;
  logic mdio_in;

  always_ff @(posedge search_clock) mdio_count <= mdio_count + 1'b1 + 16'(mdio_read_data[0]);

  mdio_master management (
    .clock(search_clock), .reset(search_reset),
    .start(mdio_count[15]), .register_address(mdio_count[4:0]), .phy_address(mdio_count[9:5]),
    .read(mdio_count[10]), .write_data(mdio_count), .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  // hyperram pins
  logic [15:0] hram_count;
  logic [15:0] dq_in;
  logic [1:0] rwds_in;

  always_ff @(posedge hram_clock) hram_count <= hram_count + 1'b1 + 16'(^{dq_in, rwds_in});

  hram_phy phy (
    .clock(hram_clock), .clock_90(hram_clock_90),
    .select(hram_count[9]), .clock_enable(hram_count[8]),
    .dq_out(hram_count ^ dq_in), .dq_drive(hram_count[7]),
    .rwds_out(rwds_in), .rwds_drive(hram_count[6]),
    .dq_in(dq_in), .rwds_in(rwds_in),
    .delay_load(hram_count[15]), .delay_move(hram_count[14]),
    .hr_dq(hr_dq), .hr_rwds(hr_rwds), .hr_cs_n(hr_cs_n), .hr_ck(hr_ck)
  );

  // bridge pins
  logic [31:0] ft_data_out;
  logic ft_data_oe;
  logic [31:0] ft_data_in;
  logic [3:0] ft_be_out;
  logic ft_be_oe;
  logic upstream_ready;
  logic downstream_valid;
  logic [31:0] downstream_data;
  logic [31:0] bridge_sum;
  logic bus_wr_n;
  logic fabric_strobe_n;

  // the wrong copy runs the bridge on the search clock, so its pads reach registers of another clock
  assign selected_clock = WRONG_CLOCK ? search_clock : bridge_clock;

  always_ff @(posedge selected_clock) if (downstream_valid) bridge_sum <= bridge_sum + downstream_data;

  /* verilator lint_off PINCONNECTEMPTY */
  ft601_bus bus (
    .clock(selected_clock), .reset(bridge_reset),
    .ft_data_out(ft_data_out), .ft_data_oe(ft_data_oe), .ft_data_in(ft_data_in),
    .ft_be_out(ft_be_out), .ft_be_oe(ft_be_oe),
    .ft_txe_n(ft_txe_n), .ft_rxf_n(ft_rxf_n),
    .ft_wr_n(bus_wr_n), .ft_rd_n(ft_rd_n), .ft_oe_n(ft_oe_n), .ft_siwu_n(ft_siwu_n),
    .ft_clk_toggle(ft_clk_toggle), .clock_returned(),
    .upstream_valid(1'b1), .upstream_ready(upstream_ready), .upstream_data(bridge_sum),
    .upstream_mark(bridge_sum[0]), .mark_delivered(), .upstream_empty(), .quiet(1'b0),
    .downstream_valid(downstream_valid), .downstream_ready(1'b1), .downstream_data(downstream_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // a strobe as in release 1.1, with a LUT between its register and the pad
  always_ff @(posedge selected_clock) fabric_strobe_n <= bridge_sum[1];

  assign ft_wr_n = FABRIC_STROBE ? fabric_strobe_n || bridge_sum[2] : bus_wr_n;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : data_pad
    BB buffer (.I(ft_data_out[bit_index]), .T(!ft_data_oe), .O(ft_data_in[bit_index]), .B(ft_data[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : enable_pad
    /* verilator lint_off PINCONNECTEMPTY */
    BB buffer (.I(ft_be_out[bit_index]), .T(!ft_be_oe), .O(), .B(ft_be[bit_index]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign ft_rst_n = rst_n;

endmodule
