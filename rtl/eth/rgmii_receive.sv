module rgmii_receive #(
  parameter int DATA_DELAY = 85
) (
  input  logic clock,
  input  logic reset,
  input  logic rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic data_valid,
  output logic data_error,
  output logic [7:0] data
);

  // the rising edge carries the low nibble and RX_DV, the falling edge the
  // high nibble and RX_DV xor RX_ER. IDDRX1F presents both on the next rising edge.
  logic [3:0] rising_data;
  logic [3:0] falling_data;
  logic rising_control;
  logic falling_control;

  // Each pin waits in its input delay cell for the clock network delay that
  // its receive clock takes to the I/O cells. The fixed value holds both
  // edges over the whole assumed network range.
  logic [3:0] rxd_delayed;
  logic rx_ctl_delayed;

  for (genvar i = 0; i < 4; i++) begin : data_pins
    DELAYG #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(DATA_DELAY)
    ) data_delay (
      .A(rgmii_rxd[i]),
      .Z(rxd_delayed[i])
    );

    IDDRX1F data_register (
      .D(rxd_delayed[i]),
      .SCLK(clock),
      .RST(reset),
      .Q0(rising_data[i]),
      .Q1(falling_data[i])
    );
  end

  DELAYG #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(DATA_DELAY)
  ) control_delay (
    .A(rgmii_rx_ctl),
    .Z(rx_ctl_delayed)
  );

  IDDRX1F control_register (
    .D(rx_ctl_delayed),
    .SCLK(clock),
    .RST(reset),
    .Q0(rising_control),
    .Q1(falling_control)
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
    end else begin
      data_valid <= rising_control;
      data_error <= rising_control ^ falling_control;
    end
  end

  always_ff @(posedge clock) data <= {falling_data, rising_data};

endmodule
