module flow_outputs (
  input  logic clock,
  input  logic reset,
  input  logic [7:0] value,
  input  logic value_valid,
  input  logic [9:0] address,
  output logic [7:0] sum,
  output logic sum_valid,
  output logic ready,
  output logic [17:0] word,
  output logic [17:0] raw_word,
  output logic [7:0] echo
);

  flow_group group (
    .clock, .reset, .value, .value_valid, .address,
    .sum, .sum_valid, .ready, .word, .raw_word, .echo
  );

endmodule

// the same design with the adder's sum taken after its register
module flow_outputs_late (
  input  logic clock,
  input  logic reset,
  input  logic [7:0] value,
  input  logic value_valid,
  input  logic [9:0] address,
  output logic [7:0] sum,
  output logic sum_valid,
  output logic ready,
  output logic [17:0] word,
  output logic [17:0] raw_word,
  output logic [7:0] echo
);

  flow_group #(.LATE_SUM(1'b1)) group (
    .clock, .reset, .value, .value_valid, .address,
    .sum, .sum_valid, .ready, .word, .raw_word, .echo
  );

endmodule

module flow_group #(
  parameter bit LATE_SUM = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic [7:0] value,
  input  logic value_valid,
  input  logic [9:0] address,
  output logic [7:0] sum,
  output logic sum_valid,
  output logic ready,
  output logic [17:0] word,
  output logic [17:0] raw_word,
  output logic [7:0] echo
);

  logic [7:0] total;
  logic unused_flag;

  flow_adder #(.LATE_SUM(LATE_SUM)) adder (
    .clock, .reset, .value, .value_valid, .total, .total_valid(sum_valid), .flag(unused_flag)
  );

  flow_handshake handshake (
    .clock, .reset, .value_valid, .value, .ready, .echo
  );

  flow_memory memory (
    .clock, .address, .data(value), .word, .raw_word
  );

  // a wire through the group keeps the adder's register
  assign sum = total;

endmodule

// every output from a flip-flop or a constant
module flow_adder #(
  parameter bit LATE_SUM = 1'b0
) (
  input  logic clock,
  input  logic reset,
  input  logic [7:0] value,
  input  logic value_valid,
  output logic [7:0] total,
  output logic total_valid,
  output logic flag
);

  logic [7:0] running;
  logic [7:0] added;

  flow_increment increment (.value(running), .step(value), .result(added));

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      running <= '0;
      total_valid <= 1'b0;
    end else begin
      if (value_valid) running <= added;
      total_valid <= value_valid;
    end

  // the bad copy adds after the register
  if (LATE_SUM) begin : late
    assign total = running + value;
  end else begin : early
    assign total = running;
  end

  assign flag = 1'b1;

endmodule

// part of the adder unit
module flow_increment (
  input  logic [7:0] value,
  input  logic [7:0] step,
  output logic [7:0] result
);

  assign result = value + step;

endmodule

// a ready decoded from state and input, and a feed-through
module flow_handshake (
  input  logic clock,
  input  logic reset,
  input  logic value_valid,
  input  logic [7:0] value,
  output logic ready,
  output logic [7:0] echo
);

  logic [1:0] fill;

  always_ff @(posedge clock or posedge reset)
    if (reset) fill <= '0;
    else if (value_valid && ready) fill <= fill + 1'b1;

  assign ready = fill != 2'd3 || !value_valid;
  assign echo = value;

endmodule

// one block RAM with its output register and one without
module flow_memory (
  input  logic clock,
  input  logic [9:0] address,
  input  logic [7:0] data,
  output logic [17:0] word,
  output logic [17:0] raw_word
);

  logic [17:0] rams_out [2];

  for (genvar i = 0; i < 2; i++) begin : rams
    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"),
      .REGMODE_B(i == 0 ? "OUTREG" : "NOREG")
    ) ram (
      .DIA0(data[0]), .DIA1(data[1]), .DIA2(data[2]), .DIA3(data[3]), .DIA4(data[4]), .DIA5(data[5]),
      .DIA6(data[6]), .DIA7(data[7]), .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0),
      .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(1'b0), .ADA4(address[0]), .ADA5(address[1]),
      .ADA6(address[2]), .ADA7(address[3]), .ADA8(address[4]), .ADA9(address[5]), .ADA10(address[6]),
      .ADA11(address[7]), .ADA12(address[8]), .ADA13(address[9]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(1'b1), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .RSTA(1'b0),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0),
      .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0),
      .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(address[9]), .ADB5(address[8]),
      .ADB6(address[7]), .ADB7(address[6]), .ADB8(address[5]), .ADB9(address[4]), .ADB10(address[3]),
      .ADB11(address[2]), .ADB12(address[1]), .ADB13(address[0]),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .RSTB(1'b0),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(), .DOA9(), .DOA10(),
      .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .DOB0(rams_out[i][0]), .DOB1(rams_out[i][1]), .DOB2(rams_out[i][2]), .DOB3(rams_out[i][3]),
      .DOB4(rams_out[i][4]), .DOB5(rams_out[i][5]), .DOB6(rams_out[i][6]), .DOB7(rams_out[i][7]),
      .DOB8(rams_out[i][8]), .DOB9(rams_out[i][9]), .DOB10(rams_out[i][10]), .DOB11(rams_out[i][11]),
      .DOB12(rams_out[i][12]), .DOB13(rams_out[i][13]), .DOB14(rams_out[i][14]), .DOB15(rams_out[i][15]),
      .DOB16(rams_out[i][16]), .DOB17(rams_out[i][17])
    );
  end

  assign word = rams_out[0];
  assign raw_word = rams_out[1];

endmodule
