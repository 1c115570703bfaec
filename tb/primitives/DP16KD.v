`timescale 1ns / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter GSR = "ENABLED",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter WEAMUX = "WEA",
  parameter WEBMUX = "WEB",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter INITVAL_DUMMY = 0
) (
  input DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  input DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  wire [17:0] write_data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] write_data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0] select_a = {CSA2, CSA1, CSA0};
  wire [2:0] select_b = {CSB2, CSB1, CSB0};

  reg [17:0] memory [0:1023];
  reg [17:0] latch_a, latch_b, register_a, register_b;
  reg [17:0] wide_latch, wide_register;
  wire wide = DATA_WIDTH_B == 36;
  wire [17:0] output_a = wide ? (REGMODE_B == "OUTREG" ? wide_register : wide_latch) :
                         REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [17:0] output_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = output_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = output_b;

  function [2:0] decode(input [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  function [319:0] initial_group(input [7:0] group);
    case (group)
        8'h00: initial_group = INITVAL_00;
        8'h01: initial_group = INITVAL_01;
        8'h02: initial_group = INITVAL_02;
        8'h03: initial_group = INITVAL_03;
        8'h04: initial_group = INITVAL_04;
        8'h05: initial_group = INITVAL_05;
        8'h06: initial_group = INITVAL_06;
        8'h07: initial_group = INITVAL_07;
        8'h08: initial_group = INITVAL_08;
        8'h09: initial_group = INITVAL_09;
        8'h0A: initial_group = INITVAL_0A;
        8'h0B: initial_group = INITVAL_0B;
        8'h0C: initial_group = INITVAL_0C;
        8'h0D: initial_group = INITVAL_0D;
        8'h0E: initial_group = INITVAL_0E;
        8'h0F: initial_group = INITVAL_0F;
        8'h10: initial_group = INITVAL_10;
        8'h11: initial_group = INITVAL_11;
        8'h12: initial_group = INITVAL_12;
        8'h13: initial_group = INITVAL_13;
        8'h14: initial_group = INITVAL_14;
        8'h15: initial_group = INITVAL_15;
        8'h16: initial_group = INITVAL_16;
        8'h17: initial_group = INITVAL_17;
        8'h18: initial_group = INITVAL_18;
        8'h19: initial_group = INITVAL_19;
        8'h1A: initial_group = INITVAL_1A;
        8'h1B: initial_group = INITVAL_1B;
        8'h1C: initial_group = INITVAL_1C;
        8'h1D: initial_group = INITVAL_1D;
        8'h1E: initial_group = INITVAL_1E;
        8'h1F: initial_group = INITVAL_1F;
        8'h20: initial_group = INITVAL_20;
        8'h21: initial_group = INITVAL_21;
        8'h22: initial_group = INITVAL_22;
        8'h23: initial_group = INITVAL_23;
        8'h24: initial_group = INITVAL_24;
        8'h25: initial_group = INITVAL_25;
        8'h26: initial_group = INITVAL_26;
        8'h27: initial_group = INITVAL_27;
        8'h28: initial_group = INITVAL_28;
        8'h29: initial_group = INITVAL_29;
        8'h2A: initial_group = INITVAL_2A;
        8'h2B: initial_group = INITVAL_2B;
        8'h2C: initial_group = INITVAL_2C;
        8'h2D: initial_group = INITVAL_2D;
        8'h2E: initial_group = INITVAL_2E;
        8'h2F: initial_group = INITVAL_2F;
        8'h30: initial_group = INITVAL_30;
        8'h31: initial_group = INITVAL_31;
        8'h32: initial_group = INITVAL_32;
        8'h33: initial_group = INITVAL_33;
        8'h34: initial_group = INITVAL_34;
        8'h35: initial_group = INITVAL_35;
        8'h36: initial_group = INITVAL_36;
        8'h37: initial_group = INITVAL_37;
        8'h38: initial_group = INITVAL_38;
        8'h39: initial_group = INITVAL_39;
        8'h3A: initial_group = INITVAL_3A;
        8'h3B: initial_group = INITVAL_3B;
        8'h3C: initial_group = INITVAL_3C;
        8'h3D: initial_group = INITVAL_3D;
        8'h3E: initial_group = INITVAL_3E;
        8'h3F: initial_group = INITVAL_3F;
      default: initial_group = 320'h0;
    endcase
  endfunction

  // every width but 9, 18 and 36 skips the ninth bit of each byte
  function integer data_bit(input integer index);
    data_bit = index < 8 ? index : index + 1;
  endfunction

  integer row;
  integer position;
  reg [319:0] group_bits;

  initial begin
    for (row = 0; row < 1024; row = row + 1) begin
      group_bits = initial_group(row / 16);
      for (position = 0; position < 18; position = position + 1)
        memory[row][position] = group_bits[20 * (row % 16) + position] === 1'b1;
    end
    latch_a = 18'h0;
    latch_b = 18'h0;
    register_a = 18'h0;
    register_b = 18'h0;
    wide_latch = 18'h0;
    wide_register = 18'h0;
    if (DATA_WIDTH_A == 36 && DATA_WIDTH_B != 36 || DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $display("ERROR: DP16KD %m: a 36-bit port needs both widths set to 36");
  end

  function [35:0] read_word(input integer width, input [13:0] address);
    integer index;
    reg [17:0] word;
    begin
      read_word = 36'h0;
      word = memory[address[13:4]];
      case (width)
        36: read_word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
        18: read_word[17:0] = word;
        9: read_word[8:0] = address[3] ? word[17:9] : word[8:0];
        4: for (index = 0; index < 4; index = index + 1)
             read_word[index] = word[data_bit(4 * address[3:2] + index)];
        2: for (index = 0; index < 2; index = index + 1)
             read_word[index] = word[data_bit(2 * address[3:1] + index)];
        default: read_word[0] = word[data_bit(address[3:0])];
      endcase
    end
  endfunction

  // Memory writes are nonblocking so that a read in the same edge returns the old word. Each bit is
  // written alone, because the two ports can write different words of one row in the same edge.
  task write_bit(input integer row, input integer position, input value);
    memory[row][position] <= value;
  endtask

  task write_word(input integer width, input [13:0] address, input [35:0] data);
    integer index;
    begin
      case (width)
        36: begin
          for (index = 0; index < 9; index = index + 1) begin
            if (address[0]) write_bit({address[13:5], 1'b0}, index, data[index]);
            if (address[1]) write_bit({address[13:5], 1'b0}, 9 + index, data[9 + index]);
            if (address[2]) write_bit({address[13:5], 1'b1}, index, data[18 + index]);
            if (address[3]) write_bit({address[13:5], 1'b1}, 9 + index, data[27 + index]);
          end
        end
        18: begin
          for (index = 0; index < 9; index = index + 1) begin
            if (address[0]) write_bit(address[13:4], index, data[index]);
            if (address[1]) write_bit(address[13:4], 9 + index, data[9 + index]);
          end
        end
        9: begin
          for (index = 0; index < 9; index = index + 1)
            write_bit(address[13:4], (address[3] ? 9 : 0) + index, data[index]);
        end
        4: begin
          for (index = 0; index < 4; index = index + 1)
            write_bit(address[13:4], data_bit(4 * address[3:2] + index), data[index]);
        end
        2: begin
          for (index = 0; index < 2; index = index + 1)
            write_bit(address[13:4], data_bit(2 * address[3:1] + index), data[index]);
        end
        default: write_bit(address[13:4], data_bit(address[3:0]), data[0]);
      endcase
    end
  endtask

  function [35:0] merge_word(input integer width, input [13:0] address, input [35:0] data, input [35:0] old);
    begin
      merge_word = data;
      if (width == 18) begin
        merge_word[8:0] = address[0] ? data[8:0] : old[8:0];
        merge_word[17:9] = address[1] ? data[17:9] : old[17:9];
      end
    end
  endfunction

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire enable_a = CEA && select_a == decode(CSDECODE_A);
  wire enable_b = CEB && select_b == decode(CSDECODE_B);
  wire asynchronous_reset = RESETMODE == "ASYNC";
  wire synchronous_reset_a = RSTA && !asynchronous_reset;
  wire synchronous_reset_b = RSTB && !asynchronous_reset;
  wire immediate_reset_a = RSTA && asynchronous_reset;
  wire immediate_reset_b = RSTB && asynchronous_reset;

  reg [35:0] old_word_a;
  reg [35:0] old_word_b;

  // port a, or the write port of a 36-bit memory
  // a reset also cancels the access at its edge, so a write under reset is lost
  always @(posedge clock_a)
    if (enable_a && WEA && !RSTA)
      if (DATA_WIDTH_A == 36)
        write_word(36, address_a, {write_data_b, write_data_a});
      else
        write_word(DATA_WIDTH_A, address_a, {18'h0, write_data_a});

  always @(posedge clock_a or posedge immediate_reset_a) begin
    if (immediate_reset_a || synchronous_reset_a) begin
      latch_a <= 18'h0;
      if (immediate_reset_a || OCEA)
        register_a <= 18'h0;
    end else begin
      if (enable_a && DATA_WIDTH_A != 36) begin
        old_word_a = read_word(DATA_WIDTH_A, address_a);
        if (!WEA)
          latch_a <= old_word_a;
        else if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= merge_word(DATA_WIDTH_A, address_a, {18'h0, write_data_a}, old_word_a);
        else if (WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= old_word_a;
      end
      if (OCEA)
        register_a <= latch_a;
    end
  end

  // port b, or the read port of a 36-bit memory
  always @(posedge clock_b)
    if (enable_b && WEB && !wide && !RSTB)
      write_word(DATA_WIDTH_B, address_b, {18'h0, write_data_b});

  always @(posedge clock_b or posedge immediate_reset_b) begin
    if (immediate_reset_b || synchronous_reset_b) begin
      latch_b <= 18'h0;
      wide_latch <= 18'h0;
      if (immediate_reset_b || OCEB) begin
        register_b <= 18'h0;
        wide_register <= 18'h0;
      end
    end else begin
      if (enable_b && wide) begin
        old_word_b = read_word(36, address_b);
        wide_latch <= old_word_b[17:0];
        latch_b <= old_word_b[35:18];
      end else if (enable_b) begin
        old_word_b = read_word(DATA_WIDTH_B, address_b);
        if (!WEB)
          latch_b <= old_word_b;
        else if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= merge_word(DATA_WIDTH_B, address_b, {18'h0, write_data_b}, old_word_b);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= old_word_b;
      end
      if (OCEB) begin
        register_b <= latch_b;
        wide_register <= wide_latch;
      end
    end
  end

endmodule
