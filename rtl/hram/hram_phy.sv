/* verilator lint_off PROCASSINIT */
module hram_phy (
  input  logic clock,
  input  logic clock_90,

  input  logic select,
  input  logic clock_enable,
  input  logic [15:0] dq_out,
  input  logic dq_drive,
  input  logic [1:0] rwds_out,
  input  logic rwds_drive,
  output logic [15:0] dq_in,
  output logic [1:0] rwds_in,
  input  logic delay_load,
  input  logic delay_move,

  inout  wire [7:0] hr_dq,
  inout  wire hr_rwds,
  output logic hr_cs_n,
  output logic hr_ck
);

  // hr_ck rises 7.5 ns into a bus cycle, so the byte for its rising edge
  // leaves in the second half of the DDR cell and the byte for its falling
  // edge in the first half of the next cycle. The drivers stay on one cycle
  // longer for that last half.
  //
  // The pin registers have no reset. A reset stops the controller at once
  // and the pins follow on the next edges of hram_clock, so they never
  // change near an edge of hr_ck and a cut burst ends on whole clocks.
  logic [8:0] falling_held;
  logic dq_drive_previous = 1'b0;
  logic rwds_drive_previous = 1'b0;
  logic dq_release = 1'b1;
  logic rwds_release = 1'b1;

  always_ff @(posedge clock) begin
    falling_held <= {rwds_out[1], dq_out[15:8]};
    dq_drive_previous <= dq_drive;
    rwds_drive_previous <= rwds_drive;
    dq_release <= !(dq_drive || dq_drive_previous);
    rwds_release <= !(rwds_drive || rwds_drive_previous);
  end

  // data and strobe pins
  logic [8:0] pad_out;
  logic [8:0] pad_in;
  logic [8:0] pad_delayed;
  logic [8:0] release_control;
  logic [8:0] first_half_out;
  logic [8:0] second_half_out;
  logic [8:0] rising_in;
  logic [8:0] falling_in;

  assign first_half_out = falling_held;
  assign second_half_out = {rwds_out[0], dq_out[7:0]};
  assign release_control = {rwds_release, {8{dq_release}}};
  assign dq_in = {falling_in[7:0], rising_in[7:0]};
  assign rwds_in = {falling_in[8], rising_in[8]};

  for (genvar i = 0; i < 9; i++) begin : pins
    ODDRX1F output_register (
      .SCLK(clock),
      .RST(1'b0),
      .D0(first_half_out[i]),
      .D1(second_half_out[i]),
      .Q(pad_out[i])
    );

    if (i < 8) begin : data_pad
      BB buffer (.I(pad_out[i]), .T(release_control[i]), .O(pad_in[i]), .B(hr_dq[i]));
    end else begin : strobe_pad
      BB buffer (.I(pad_out[i]), .T(release_control[i]), .O(pad_in[i]), .B(hr_rwds));
    end

    // all nine delays move together, so the data keep their place against the strobe
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(0)
    ) input_delay (
      .A(pad_in[i]),
      .LOADN(!delay_load),
      .MOVE(delay_move),
      .DIRECTION(1'b0),
      .Z(pad_delayed[i]),
      .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The input and output cells of a pin share one reset line, so neither
    // is reset.
    IDDRX1F input_register (
      .D(pad_delayed[i]),
      .SCLK(clock),
      .RST(1'b0),
      .Q0(rising_in[i]),
      .Q1(falling_in[i])
    );
  end

  // Chip select starts high from configuration and rises one edge after
  // select falls, so the controller ends select one bus cycle early. A
  // reset clears select at the next edge, so CS# rises on the third edge
  // after the reset starts, at least 7.5 ns after the last edge of hr_ck.
  // Its setup and hold margins to hr_ck are wide enough for a fabric output
  // path.
  logic select_n = 1'b1;
  logic select_previous = 1'b0;

  always_ff @(posedge clock) begin
    select_previous <= select;
    select_n <= !(select || select_previous);
  end

  assign hr_cs_n = select_n;

  // The clock enable is taken over on the falling edge of the 90 degree
  // clock, 7.5 ns after hram_clock launched it. The clock cell drives the
  // pulse in its second half, 7.5 ns into the bus cycle of the data cells,
  // and keeps its first half low.
  //
  // The flop has no reset, because an asynchronous clear could land in the
  // clock cell's capture window and give a runt pulse on hr_ck. A reset
  // reaches it only through clock_enable, and a sample taken as that falls
  // has half a clock to settle, after which either value gives a whole pulse
  // or none.
  logic clock_enable_90 = 1'b0;

  always_ff @(negedge clock_90)
    clock_enable_90 <= clock_enable;

  ODDRX1F clock_register (
    .SCLK(clock_90),
    .RST(1'b0),
    .D0(1'b0),
    .D1(clock_enable_90),
    .Q(hr_ck)
  );

endmodule
