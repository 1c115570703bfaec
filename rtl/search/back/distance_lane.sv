module distance_lane
  import knn_pkg::*;
  import back_pkg::*;
#(
  parameter int POSITION = 0
) (
  input  logic clock,
  input  logic reset,

  input  lane_word_t word,
  input  logic [DISTANCE_WIDTH-1:0] match_seed,

  output logic need,
  output logic header_done,
  output logic end_done,
  output logic shadow_valid,

  input  logic read_select,
  input  logic [2:0] read_entry,
  input  logic shadow_release,
  output lane_read_t read_word
);

  // result reads
  // The collector's select, entry and release are registered in each lane, so that they cross the die
  // as wires from one register to the next. The collector allows for the extra cycle.
  logic select_held;
  logic [2:0] entry_held;
  logic release_held;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      select_held <= 1'b0;
      release_held <= 1'b0;
    end else begin
      select_held <= read_select;
      release_held <= shadow_release;
    end
  end

  always_ff @(posedge clock) begin
    entry_held <= read_entry;
  end

  localparam int AXES = 3;
  localparam int ENTRY_WIDTH = DISTANCE_WIDTH + INDEX_WIDTH;

  // input register
  word_kind_t input_kind;
  logic input_select;
  point_t input_point;
  index_t input_index;
  logic [2:0] input_covered;
  logic input_flag;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      input_kind <= WORD_NONE;
    end else begin
      input_kind <= word.kind;
    end
  end

  always_ff @(posedge clock) begin
    input_select <= word.lanes[POSITION];
    input_point <= word.point;
    input_index <= word.index;
    input_covered <= word.covered;
    input_flag <= word.flag;
  end

  // query
  point_t query;
  index_t query_index;
  logic query_out_of_range;
  logic active;

  wire load = input_kind == WORD_LOAD && input_select;
  wire finish = input_kind == WORD_END;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      active <= 1'b0;
    end else if (finish) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      query <= input_point;
      query_index <= input_index;
      query_out_of_range <= input_flag;
    end
  end

  // operands and products
  // an end token's flag asks for the results, and a header's says that the lane holds a query
  token_kind_t operand_kind;
  logic operand_flag;
  index_t operand_index;
  token_kind_t product_kind;
  logic product_flag;
  index_t product_index;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      operand_kind <= TOKEN_NONE;
      product_kind <= TOKEN_NONE;
    end else begin
      case (input_kind)
        WORD_POINT: operand_kind <= TOKEN_POINT;
        WORD_HEADER: operand_kind <= TOKEN_HEADER;
        WORD_END: operand_kind <= TOKEN_END;
        default: operand_kind <= TOKEN_NONE;
      endcase
      product_kind <= operand_kind;
    end
  end

  always_ff @(posedge clock) begin
    operand_flag <= input_kind == WORD_HEADER ? active : input_flag;
    operand_index <= input_kind == WORD_HEADER ? '0 : input_index;
    product_flag <= operand_flag;
    product_index <= operand_index;
  end

  // squares
  // The difference goes straight into the multiplier's input registers and the square comes from its
  // output register. A covered axis clears the input registers through their synchronous reset on RST1.
  // RST0 is tied low, because the Trellis database has no output reset select for the odd multipliers of
  // a tile, which may then follow RST0. The multipliers of a DSP block share four reset nets, so nextpnr
  // puts the multipliers of at most three covered signals into one block.
  logic [DISTANCE_WIDTH-1:0] square [AXES];

  for (genvar axis = 0; axis < AXES; axis++) begin : squaring
    coord_t point_coordinate;
    coord_t query_coordinate;
    logic [COORD_WIDTH:0] difference;
    logic [17:0] operand;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] product;  // every point and face of the 27 voxels lies within 2^11 - 1 of the query
    /* verilator lint_on UNUSEDSIGNAL */

    assign point_coordinate = input_point[axis*COORD_WIDTH +: COORD_WIDTH];
    assign query_coordinate = query[axis*COORD_WIDTH +: COORD_WIDTH];
    assign difference = {point_coordinate[COORD_WIDTH-1], point_coordinate}
                        - {query_coordinate[COORD_WIDTH-1], query_coordinate};
    assign operand = {difference[COORD_WIDTH], difference};
    assign square[axis] = product[DISTANCE_WIDTH-1:0];

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"),
      .REG_INPUTA_CE("CE0"),
      .REG_INPUTA_RST("RST1"),
      .REG_INPUTB_CLK("CLK0"),
      .REG_INPUTB_CE("CE0"),
      .REG_INPUTB_RST("RST1"),
      .REG_OUTPUT_CLK("CLK0"),
      .REG_OUTPUT_CE("CE0"),
      .REG_OUTPUT_RST("RST0"),
      .GSR("DISABLED"),
      .RESETMODE("SYNC")
    ) multiplier (
      .A0(operand[0]), .A1(operand[1]), .A2(operand[2]), .A3(operand[3]), .A4(operand[4]), .A5(operand[5]),
      .A6(operand[6]), .A7(operand[7]), .A8(operand[8]), .A9(operand[9]), .A10(operand[10]), .A11(operand[11]),
      .A12(operand[12]), .A13(operand[13]), .A14(operand[14]), .A15(operand[15]), .A16(operand[16]),
      .A17(operand[17]),
      .B0(operand[0]), .B1(operand[1]), .B2(operand[2]), .B3(operand[3]), .B4(operand[4]), .B5(operand[5]),
      .B6(operand[6]), .B7(operand[7]), .B8(operand[8]), .B9(operand[9]), .B10(operand[10]), .B11(operand[11]),
      .B12(operand[12]), .B13(operand[13]), .B14(operand[14]), .B15(operand[15]), .B16(operand[16]),
      .B17(operand[17]),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clock), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
      .CE0(1'b1), .CE1(1'b1), .CE2(1'b1), .CE3(1'b1),
      .RST0(1'b0), .RST1(input_covered[axis]), .RST2(1'b0), .RST3(1'b0),
      .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]), .P5(product[5]),
      .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]), .P10(product[10]), .P11(product[11]),
      .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15]), .P16(product[16]),
      .P17(product[17]), .P18(product[18]), .P19(product[19]), .P20(product[20]), .P21(product[21]),
      .P22(product[22]), .P23(product[23]), .P24(product[24]), .P25(product[25]), .P26(product[26]),
      .P27(product[27]), .P28(product[28]), .P29(product[29]), .P30(product[30]), .P31(product[31]),
      .P32(product[32]), .P33(product[33]), .P34(product[34]), .P35(product[35])
    );
    /* verilator lint_on PINMISSING */
  end

  // sum
  token_kind_t sum_kind;
  logic sum_flag;
  logic [DISTANCE_WIDTH-1:0] sum_distance;
  index_t sum_index;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      sum_kind <= TOKEN_NONE;
    end else begin
      sum_kind <= product_kind;
    end
  end

  always_ff @(posedge clock) begin
    sum_flag <= product_flag;
    if (product_kind == TOKEN_NONE) begin
      sum_distance <= '1;
      sum_index <= '1;
    end else begin
      sum_distance <= square[0] + square[1] + square[2];
      sum_index <= product_index;
    end
  end

  // distance limit
  // A point at or beyond the seed becomes an idle token, so that it still moves the results of the last
  // batch but never enters. A header whose box lies beyond the seed loses its flag and is not needed. One
  // comparison serves both, since the header's extra bit turns d^2 < seed into box <= seed.
  logic inside_limit;

  assign inside_limit = {sum_distance, 1'b0} < {match_seed, sum_kind == TOKEN_HEADER};

  // key
  // an idle token carries the largest key, so that it moves the entries like a point that goes last
  token_kind_t key_kind;
  logic key_flag;
  logic key_still;
  logic key_ending;
  logic [DISTANCE_WIDTH-1:0] key_distance;
  index_t key_index;

  assign key_still = key_kind == TOKEN_HEADER || key_kind == TOKEN_END;
  assign key_ending = key_kind == TOKEN_END;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      key_kind <= TOKEN_NONE;
    end else begin
      key_kind <= sum_kind;
    end
  end

  always_ff @(posedge clock) begin
    key_flag <= sum_flag && (inside_limit || sum_kind != TOKEN_HEADER);
    if (sum_kind == TOKEN_POINT && !inside_limit) begin
      key_distance <= '1;
      key_index <= '1;
    end else begin
      key_distance <= sum_distance;
      key_index <= sum_index;
    end
  end

  // insertion sorter
  // Every entry at or above the key moves up by one and the key takes the place it leaves. An empty entry
  // holds the largest key, which no point of the 27 voxels reaches.
  //
  // An end token with its flag marks the entries as results, which lie above every key. Each later point
  // or idle token then moves them up, and the top one leaves for the shadow copy, eight tokens in all.
  logic started;
  logic marking;
  logic clearing;
  logic [NEIGHBORS-1:0] above;
  logic [NEIGHBORS-1:0] moving;
  logic [NEIGHBORS-1:0] result;
  logic [NEIGHBORS-1:0][DISTANCE_WIDTH-1:0] entry_distance;
  index_t [NEIGHBORS-1:0] entry_index;

  assign marking = key_kind == TOKEN_END && key_flag;
  assign clearing = !started || key_kind == TOKEN_END && !key_flag;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  for (genvar stage = 0; stage < NEIGHBORS; stage++) begin : sorter
    localparam int BELOW = stage > 0 ? stage - 1 : 0;

    logic from_below;

    // The top bit keeps a header or an end token below every entry and a result above every key, so that
    // the carry chain alone moves an entry. The top entry lets a header through, as its comparison is the
    // need decision, with the header's index at zero. The order of equal keys does not matter.
    if (stage == NEIGHBORS - 1) begin : top
      assign above[stage] = !({result[stage] && !key_ending, entry_distance[stage], entry_index[stage]}
                              < {key_ending, key_distance, key_index});
      assign moving[stage] = above[stage] && key_kind != TOKEN_HEADER;
    end else begin : inner
      assign above[stage] = {key_still, key_distance, key_index}
                            < {result[stage] && !key_still, entry_distance[stage], entry_index[stage]};
      assign moving[stage] = above[stage];
    end

    if (stage == 0) begin : bottom
      assign from_below = 1'b0;
    end else begin : upper
      assign from_below = above[BELOW];
    end

    always_ff @(posedge clock or posedge reset) begin
      if (reset) begin
        result[stage] <= 1'b0;
      end else if (marking) begin
        result[stage] <= 1'b1;
      end else if (moving[stage]) begin
        result[stage] <= from_below && result[BELOW];
      end
    end

    always_ff @(posedge clock) begin
      if (clearing) begin
        entry_distance[stage] <= '1;
        entry_index[stage] <= '1;
      end else if (moving[stage]) begin
        if (from_below) begin
          entry_distance[stage] <= entry_distance[BELOW];
          entry_index[stage] <= entry_index[BELOW];
        end else begin
          entry_distance[stage] <= key_distance;
          entry_index[stage] <= key_index;
        end
      end
    end
  end

  // shadow copy in distributed RAM, written from the top entry, highest first
  logic copy_write;
  logic copy_closing;
  logic [2:0] copy_address;
  logic [ENTRY_WIDTH-1:0] shadow_memory [NEIGHBORS];
  logic [ENTRY_WIDTH-1:0] shadow_read;
  logic shadow_active;
  index_t shadow_query;
  logic shadow_out_of_range;

  assign copy_write = result[NEIGHBORS-1] && !key_still;
  assign copy_closing = copy_write && copy_address == '0;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      copy_address <= '0;
    end else if (marking) begin
      copy_address <= 3'(NEIGHBORS - 1);
    end else if (copy_write) begin
      copy_address <= copy_address - 1'b1;
    end
  end

  always_ff @(posedge clock)
    if (copy_write) shadow_memory[copy_address] <= {entry_distance[NEIGHBORS-1], entry_index[NEIGHBORS-1]};

  assign shadow_read = shadow_memory[entry_held];

  // the streamer sends an end word only when the previous copy is complete and every lane of its stream
  // has released its shadow copy
  always_ff @(posedge clock) begin
    if (finish) begin
      shadow_active <= active;
      shadow_query <= query_index;
      shadow_out_of_range <= query_out_of_range;
    end
  end

  // header decision and end of batch
  // a header meets no result in the top entry, since eight words of its batch stream before it, but it
  // would need the bucket
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      need <= 1'b0;
      header_done <= 1'b0;
      end_done <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      header_done <= key_kind == TOKEN_HEADER;
      end_done <= key_kind == TOKEN_END && !key_flag || copy_closing;
      need <= key_kind == TOKEN_HEADER && key_flag && above[NEIGHBORS-1];

      if (copy_closing && shadow_active) begin
        shadow_valid <= 1'b1;
      end else if (release_held) begin
        shadow_valid <= 1'b0;
      end
    end
  end

  // result read
  logic filled;

  assign filled = shadow_read[ENTRY_WIDTH-1:INDEX_WIDTH] != '1;

  always_ff @(posedge clock) begin
    if (select_held) begin
      read_word.query <= shadow_query;
      read_word.out_of_range <= shadow_out_of_range;
    end else begin
      read_word.query <= '0;
      read_word.out_of_range <= 1'b0;
    end

    if (select_held && filled) begin
      read_word.valid <= 1'b1;
      read_word.neighbor.distance <= shadow_read[ENTRY_WIDTH-1:INDEX_WIDTH];
      read_word.neighbor.index <= shadow_read[INDEX_WIDTH-1:0];
    end else begin
      read_word.valid <= 1'b0;
      read_word.neighbor <= '0;
    end
  end

endmodule
