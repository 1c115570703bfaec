module rgmii_transmit (
  input  logic clock,
  input  logic tx_enable,
  input  logic [7:0] tx_data,
  output logic rgmii_tx_clk,
  output logic rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // TX_ER is never driven, so the falling edge of TX_CTL repeats TX_EN.
  // The output cells have no reset. The responder's reset clears their inputs, and the pins follow at the
  // next clock edge, so that a reset that cuts a reply never moves TX_CTL or TXD inside the PHY's setup window.
  for (genvar i = 0; i < 4; i++) begin : data_pins
    ODDRX1F data_register (
      .SCLK(clock),
      .RST(1'b0),
      .D0(tx_data[i]),
      .D1(tx_data[i+4]),
      .Q(rgmii_txd[i])
    );
  end

  ODDRX1F control_register (
    .SCLK(clock),
    .RST(1'b0),
    .D0(tx_enable),
    .D1(tx_enable),
    .Q(rgmii_tx_ctl)
  );

  // the forwarded clock rises with the data, and the PHY adds the transmit delay.
  // It keeps running through a reset of this domain.
  ODDRX1F clock_register (
    .SCLK(clock),
    .RST(1'b0),
    .D0(1'b1),
    .D1(1'b0),
    .Q(rgmii_tx_clk)
  );

endmodule
