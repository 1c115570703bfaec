module arp_transmit
  import eth_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic request_valid,
  input  arp_request_t request,
  output logic busy,

  output logic tx_enable,
  output logic [7:0] tx_data,
  output logic reply_sent
);

  // byte positions from the first preamble byte
  localparam int FRAME_START = 8;
  localparam int FCS_START = FRAME_START + 60;
  localparam int FRAME_STOP = FCS_START + 4;
  localparam int GAP_STOP = FRAME_STOP + 12;

  logic active;
  logic [6:0] position;
  logic last;
  logic waiting;
  logic take;
  arp_request_t waiting_request;
  arp_request_t reply;

  // A request that arrives during a reply waits for the last cycle of its
  // gap, so replies follow each other at line rate. busy holds the crossing
  // while one waits. last is registered a step ahead, to keep the position
  // compare off the reply's enables.
  assign take = (waiting || request_valid) && (!active || last);
  assign busy = waiting;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      active <= 1'b0;
      position <= '0;
      last <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
        position <= '0;
        last <= 1'b0;
      end else if (active) begin
        position <= position + 1'b1;
        last <= position == 7'(GAP_STOP - 2);
        if (last) active <= 1'b0;
      end

      if (take) waiting <= 1'b0;
      else if (request_valid) waiting <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (request_valid && !take) waiting_request <= request;
    if (take) reply <= waiting ? waiting_request : request;
  end

  // variable bytes, numbered in the order of the reply fields
  logic [159:0] field_bytes;

  assign field_bytes = {reply.requester_mac, reply.own_mac, reply.own_ip, reply.requester_ip};

  // frame layout, one byte per position
  typedef struct packed {
    logic frame;
    logic data;
    logic fcs;
    logic variable;
    logic [4:0] field;
    logic [7:0] constant;
  } layout_t;

  function automatic layout_t layout_at(int place);
    layout_t entry;
    entry = '0;
    entry.frame = place < FRAME_STOP;
    entry.data = place >= FRAME_START && place < FCS_START;
    entry.fcs = place >= FCS_START && place < FRAME_STOP;
    case (place)
      0, 1, 2, 3, 4, 5, 6: entry.constant = 8'h55;
      7: entry.constant = 8'hD5;
      FRAME_START + 12, FRAME_START + 16: entry.constant = 8'h08;
      FRAME_START + 13, FRAME_START + 18: entry.constant = 8'h06;
      FRAME_START + 15: entry.constant = 8'h01;
      FRAME_START + 19: entry.constant = 8'h04;
      FRAME_START + 21: entry.constant = 8'h02;
      default: entry.constant = 8'h00;
    endcase

    if (place >= FRAME_START && place < FRAME_START + 12) begin
      entry.variable = 1'b1;
      entry.field = 5'(place - FRAME_START);
    end else if (place >= FRAME_START + 22 && place < FRAME_START + 32) begin
      entry.variable = 1'b1;
      entry.field = 5'(place - (FRAME_START + 22 - 6));
    end else if (place >= FRAME_START + 32 && place < FRAME_START + 38) begin
      entry.variable = 1'b1;
      entry.field = 5'(place - (FRAME_START + 32));
    end else if (place >= FRAME_START + 38 && place < FRAME_START + 42) begin
      entry.variable = 1'b1;
      entry.field = 5'(place - (FRAME_START + 38 - 16));
    end
    return entry;
  endfunction

  function automatic logic [127:0] layout_column(logic [4:0] bit_index);
    logic [127:0] column;
    layout_t entry;
    for (int place = 0; place < 128; place++) begin
      entry = layout_at(place);
      column[place] = entry[bit_index];
    end
    return column;
  endfunction

  // The layout is a table of one constant column a bit, indexed by the
  // position, so each bit is a lookup of seven register bits with no carry
  // chain. The registers it feeds have the asynchronous reset, so that
  // synthesis cannot fold the lookup into a synchronous set or reset pin.
  layout_t layout;

  for (genvar bit_index = 0; bit_index < $bits(layout_t); bit_index++) begin : layout_table
    localparam logic [127:0] COLUMN = layout_column(5'(bit_index));
    assign layout[bit_index] = COLUMN[position];
  end

  // byte selection over three stages: layout, four-way pick, final pick
  logic [2:0] stage_enable;
  logic [2:0] stage_data;
  logic [2:0] stage_fcs;
  logic [1:0] stage_fcs_byte [3];
  logic [1:0] variable;
  logic [4:0] field;
  logic [2:0] field_group;
  logic [7:0] constant [2];
  logic [7:0] group_byte [5];
  logic [7:0] selected;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      stage_enable <= '0;
      stage_data <= '0;
      stage_fcs <= '0;
      variable <= '0;
      field <= '0;
      constant[0] <= '0;
    end else begin
      stage_enable <= {stage_enable[1:0], active && layout.frame};
      stage_data <= {stage_data[1:0], active && layout.data};
      stage_fcs <= {stage_fcs[1:0], active && layout.fcs};
      variable <= {variable[0], layout.variable};
      field <= layout.field;
      constant[0] <= layout.constant;
    end
  end

  always_ff @(posedge clock) begin
    stage_fcs_byte[0] <= position[1:0];
    stage_fcs_byte[1] <= stage_fcs_byte[0];
    stage_fcs_byte[2] <= stage_fcs_byte[1];

    constant[1] <= constant[0];

    for (int g = 0; g < 5; g++) group_byte[g] <= field_bytes[159 - 8 * (4 * g + int'(field[1:0])) -: 8];
    field_group <= field[4:2];

    selected <= variable[1] ? group_byte[field_group] : constant[1];
  end

  // frame check sequence and output
  logic [31:0] crc;

  always_ff @(posedge clock) begin
    if (!stage_enable[2]) crc <= '1;
    else if (stage_data[2]) crc <= crc32_byte(crc, selected);
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      tx_enable <= 1'b0;
      tx_data <= '0;
      reply_sent <= 1'b0;
    end else begin
      tx_enable <= stage_enable[2];
      tx_data <= stage_fcs[2] ? ~crc[8*stage_fcs_byte[2] +: 8] : selected;
      reply_sent <= stage_fcs[2] && stage_fcs_byte[2] == 2'd3;
    end
  end

endmodule
