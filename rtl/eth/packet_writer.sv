module packet_writer
  import eth_pkg::*;
#(
  parameter bit PORT_B = 1'b0,
  parameter int FREE_WIDTH = 11
) (
  input  logic clock,
  input  logic reset,

  input  logic header_valid,
  input  packet_header_t header,

  input  logic token_valid,
  input  logic signed [15:0] token_value,
  input  logic token_drop,
  input  token_tag_t token_tag,

  output logic write_valid,
  input  logic write_ready,
  output logic [63:0] write_data,
  output logic write_end,
  output logic write_discard,
  input  logic [FREE_WIDTH-1:0] write_free,

  output logic events_valid,
  output frame_events_t events,
  input  logic events_busy
);

  // packet state
  logic [FREE_WIDTH-1:0] free;
  logic in_unit;
  logic [63:0] held_word;
  logic [6:0] invalid_count;
  logic signed [15:0] x_value;
  logic signed [15:0] y_value;
  logic point_drop;
  logic [63:0] point_word;
  logic point_done;
  logic end_done;
  logic refused;
  logic committed;

  assign point_word = {7'd0, PORT_B, token_tag.intensity, token_value, y_value, x_value};
  assign point_done = token_valid && token_tag.kind == TOKEN_Z;
  assign end_done = token_valid && token_tag.kind == TOKEN_END;

  // the answer to an offered word is registered and acted on one cycle later
  logic offered;
  logic offer_accepted;
  logic offer_end;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) offered <= 1'b0;
    else offered <= write_valid;
  end

  always_ff @(posedge clock) begin
    offer_accepted <= write_ready;
    offer_end <= write_end;
  end

  assign refused = offered && !offer_accepted;
  assign committed = offered && offer_accepted && offer_end;

  always_ff @(posedge clock) begin
    free <= write_free;

    if (header_valid) held_word <= header;
    else if (point_done && !point_drop && !token_drop) held_word <= point_word;

    if (header_valid) invalid_count <= '0;
    else if (point_done && (point_drop || token_drop)) invalid_count <= invalid_count + 1'b1;

    if (token_valid && token_tag.kind == TOKEN_X) begin
      x_value <= token_value;
      point_drop <= token_drop;
    end
    if (token_valid && token_tag.kind == TOKEN_Y) begin
      y_value <= token_value;
      point_drop <= point_drop | token_drop;
    end

    if (point_done || end_done) write_data <= held_word;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      in_unit <= 1'b0;
      write_valid <= 1'b0;
      write_end <= 1'b0;
      write_discard <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      write_end <= 1'b0;
      write_discard <= 1'b0;

      if (refused) begin
        in_unit <= 1'b0;
        write_discard <= 1'b1;
      end

      if (header_valid) begin
        in_unit <= free >= FREE_WIDTH'(UNIT_WORDS);
      end else if (point_done && !point_drop && !token_drop && in_unit && !refused) begin
        write_valid <= 1'b1;
      end else if (end_done) begin
        in_unit <= 1'b0;
        if (in_unit && !refused) begin
          if (token_tag.outcome == OUTCOME_POINTS) begin
            write_valid <= 1'b1;
            write_end <= 1'b1;
          end else begin
            write_discard <= 1'b1;
          end
        end
      end
    end
  end

  // event counts, sent whenever the crossing is free
  frame_events_t pending;
  frame_events_t increment;
  logic outcome_points_lost;

  assign outcome_points_lost = end_done && token_tag.outcome == OUTCOME_POINTS && (!in_unit || refused);

  always_comb begin
    increment = '0;
    increment.packets = 4'(committed);
    increment.invalid_points = committed ? 11'(invalid_count) : '0;
    increment.overflow_packets = 4'((refused && offer_end) || outcome_points_lost);
    if (end_done) begin
      increment.crc_errors = 4'(token_tag.outcome == OUTCOME_CRC_ERROR);
      increment.filtered = 4'(token_tag.outcome == OUTCOME_FILTERED);
      increment.malformed = 4'(token_tag.outcome == OUTCOME_MALFORMED);
    end
  end

  // a flag tracks whether anything is pending, to keep the wide zero test off the path.
  // the crossing's busy includes the domain reset, whose net spans the port, so a copy
  // of it is registered here, and the cycle after a transfer is blocked because the
  // copy has not risen by then. the increment is registered before the adders.
  logic pending_any;
  logic send;
  logic busy_seen;
  logic sent;
  frame_events_t counted;
  logic counted_any;

  assign send = !busy_seen && !sent && pending_any;
  assign events_valid = send;
  assign events = pending;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy_seen <= 1'b1;
      sent <= 1'b0;
      counted <= '0;
      counted_any <= 1'b0;
    end else begin
      busy_seen <= events_busy;
      sent <= send;
      counted <= increment;
      counted_any <= increment != '0;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pending <= '0;
      pending_any <= 1'b0;
    end else begin
      pending_any <= (pending_any && !send) || counted_any;
      pending.packets <= (send ? 4'd0 : pending.packets) + counted.packets;
      pending.crc_errors <= (send ? 4'd0 : pending.crc_errors) + counted.crc_errors;
      pending.filtered <= (send ? 4'd0 : pending.filtered) + counted.filtered;
      pending.malformed <= (send ? 4'd0 : pending.malformed) + counted.malformed;
      pending.overflow_packets <= (send ? 4'd0 : pending.overflow_packets) + counted.overflow_packets;
      pending.invalid_points <= (send ? 11'd0 : pending.invalid_points) + counted.invalid_points;
    end
  end

endmodule
