module frame_parser
  import eth_pkg::*;
  import knn_pkg::port_config_t;
(
  input  logic clock,
  input  logic reset,

  input  port_config_t config_value,
  input  logic config_valid,

  input  logic byte_valid,
  input  logic byte_first,
  input  logic [7:0] byte_data,
  input  logic frame_end,
  input  logic frame_good,

  output logic header_valid,
  output packet_header_t header,

  output logic token_valid,
  output logic [31:0] token_value,
  output token_tag_t token_tag,

  output logic arp_valid,
  output arp_request_t arp_request,
  input  logic arp_busy,
  output logic busy
);

  localparam int DECODED_INDICES = 64;
  localparam int POINT_START = 58;
  localparam int POINT_BYTES = 13;

  // arrival, with the point region decoded one byte ahead
  logic arrival_valid;
  logic [7:0] arrival_data;
  logic [10:0] arrival_index;
  logic arrival_full;
  logic arrival_point_start, arrival_before_points;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) arrival_valid <= 1'b0;
    else arrival_valid <= byte_valid;
  end

  always_ff @(posedge clock) begin
    if (byte_valid) begin
      arrival_data <= byte_data;
      if (byte_first || !arrival_full) arrival_index <= byte_first ? '0 : arrival_index + 1'b1;
      arrival_full <= !byte_first && (arrival_full || arrival_index == 11'h7FE);
      arrival_point_start <= !byte_first && arrival_index == 11'(POINT_START - 1);
      arrival_before_points <= byte_first || arrival_index < 11'(POINT_START - 1);
    end
  end

  // byte window and decoded position
  logic window_valid;
  logic [47:0] window;
  logic [10:0] window_index;
  /* verilator lint_off UNUSEDSIGNAL */ logic [DECODED_INDICES-1:0] at_index; /* verilator lint_on UNUSEDSIGNAL */  // frame start and field ends only
  logic at_ip_word;
  logic in_points;
  logic [3:0] point_byte;
  logic [6:0] point_number;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) window_valid <= 1'b0;
    else window_valid <= arrival_valid;
  end

  always_ff @(posedge clock) begin
    if (arrival_valid) begin
      window <= {window[39:0], arrival_data};
      window_index <= arrival_index;
      for (int k = 0; k < DECODED_INDICES; k++) at_index[k] <= arrival_index == 11'(k);
      at_ip_word <= arrival_index >= 11'd15 && arrival_index <= 11'd33 && arrival_index[0];

      if (arrival_point_start || arrival_before_points) in_points <= arrival_point_start;
      if (arrival_point_start) begin
        point_byte <= '0;
        point_number <= '0;
      end else if (!arrival_before_points) begin
        point_byte <= point_byte == 4'(POINT_BYTES - 1) ? '0 : point_byte + 1'b1;
        if (point_byte == 4'(POINT_BYTES - 1) && point_number != '1) point_number <= point_number + 1'b1;
      end
    end
  end

  // header fields
  logic destination_match;
  logic destination_broadcast;
  logic type_ipv4;
  logic type_arp;
  logic ip_version_ok;
  logic [15:0] ip_length;
  logic fragment_ok;
  logic protocol_udp;
  logic ip_destination_ok;
  logic [19:0] checksum_sum;
  logic udp_port_ok;
  logic [15:0] udp_length;
  logic magic_ok;
  logic version_ok;
  logic [7:0] point_count;
  logic count_ok;
  logic [31:0] frame_number;
  logic arp_types_ok;
  logic arp_sizes_ok;
  logic arp_target_ok;
  logic [47:0] requester_mac;
  logic [31:0] requester_ip;

  always_ff @(posedge clock) begin
    if (window_valid && at_index[0]) begin  // the gap after a frame keeps this behind its end token
      destination_match <= 1'b0;
      destination_broadcast <= 1'b0;
      type_ipv4 <= 1'b0;
      type_arp <= 1'b0;
      ip_version_ok <= 1'b0;
      fragment_ok <= 1'b0;
      protocol_udp <= 1'b0;
      ip_destination_ok <= 1'b0;
      checksum_sum <= '0;
      udp_port_ok <= 1'b0;
      magic_ok <= 1'b0;
      version_ok <= 1'b0;
      count_ok <= 1'b0;
      arp_types_ok <= 1'b0;
      arp_sizes_ok <= 1'b0;
      arp_target_ok <= 1'b0;
    end else if (window_valid) begin
      if (at_index[5]) begin
        destination_match <= window == config_value.mac;
        destination_broadcast <= &window;
      end
      if (at_index[13]) begin
        type_ipv4 <= window[15:0] == 16'h0800;
        type_arp <= window[15:0] == 16'h0806;
      end
      if (at_index[14]) ip_version_ok <= window[7:0] == 8'h45;
      if (at_index[17]) begin
        ip_length <= window[15:0];
        arp_types_ok <= window[31:0] == 32'h0001_0800;
      end
      if (at_index[21]) begin
        fragment_ok <= window[13:0] == '0;
        arp_sizes_ok <= window[31:0] == 32'h0604_0001;
      end
      if (at_index[23]) protocol_udp <= window[7:0] == 8'd17;
      if (at_index[27]) requester_mac <= window;
      if (at_index[31]) requester_ip <= window[31:0];
      if (at_index[33]) ip_destination_ok <= window[31:0] == config_value.ip;
      if (at_ip_word) checksum_sum <= checksum_sum + 20'(window[15:0]);
      if (at_index[37]) udp_port_ok <= window[15:0] == config_value.udp_port;
      if (at_index[39]) udp_length <= window[15:0];
      if (at_index[41]) arp_target_ok <= window[31:0] == config_value.ip;
      if (at_index[43]) magic_ok <= window[15:0] == 16'h504B;
      if (at_index[44]) version_ok <= window[7:0] == 8'h01;
      if (at_index[45]) begin
        point_count <= window[7:0];
        count_ok <= window[7:0] != 8'd0 && window[7:0] <= 8'(MAX_POINTS);
      end
      if (at_index[49]) frame_number <= swap_bytes(window[31:0]);
    end
  end

  // checks that settle between fields
  logic [16:0] checksum_fold;
  logic checksum_ok;
  logic [11:0] point_bytes;
  logic [11:0] payload_length;
  logic [15:0] udp_length_expected;
  logic [15:0] ip_length_expected;
  logic [10:0] last_index_expected;
  logic lengths_ok;
  logic length_exact;
  logic filter_pass;
  logic payload_ok;
  logic arp_match;

  always_ff @(posedge clock) begin
    point_bytes <= {point_count, 3'd0} + {2'd0, point_count, 2'd0} + {4'd0, point_count};
    checksum_fold <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16]);
    checksum_ok <= checksum_fold[15:0] + 16'(checksum_fold[16]) == 16'hFFFF;

    payload_length <= 12'd16 + point_bytes;
    last_index_expected <= 11'(POINT_START - 1) + point_bytes[10:0];
    udp_length_expected <= 16'(payload_length) + 16'd8;
    ip_length_expected <= 16'(payload_length) + 16'd28;
    lengths_ok <= udp_length == udp_length_expected && ip_length == ip_length_expected;
    length_exact <= window_index == last_index_expected;

    filter_pass <= config_valid && destination_match && type_ipv4 && ip_version_ok && fragment_ok
                && protocol_udp && checksum_ok && ip_destination_ok && udp_port_ok;
    payload_ok <= magic_ok && version_ok && count_ok && lengths_ok;
    arp_match <= config_valid && type_arp && (destination_match || destination_broadcast)
              && arp_types_ok && arp_sizes_ok && arp_target_ok;
  end

  // packet header and coordinates
  logic point_frame;
  logic point_wanted;

  assign point_wanted = window_valid && point_frame && in_points && point_number < point_count[6:0];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      header_valid <= 1'b0;
      point_frame <= 1'b0;
    end else begin
      header_valid <= 1'b0;
      if (byte_valid && byte_first) point_frame <= 1'b0;
      else if (window_valid && at_index[53] && filter_pass && payload_ok) begin
        header_valid <= 1'b1;
        point_frame <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (window_valid && at_index[53]) begin
      header.sequence_number <= swap_bytes(window[31:0]);
      header.frame_number <= frame_number;
    end
  end

  // frame end, held back until the last byte has passed every check
  logic [2:0] end_delay;
  logic end_good;
  logic in_frame;

  assign busy = in_frame || |end_delay;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      end_delay <= '0;
      in_frame <= 1'b0;
      token_valid <= 1'b0;
      arp_valid <= 1'b0;
    end else begin
      end_delay <= {end_delay[1:0], frame_end};
      token_valid <= 1'b0;
      arp_valid <= 1'b0;

      if (byte_valid && byte_first) in_frame <= 1'b1;
      else if (end_delay[2]) in_frame <= 1'b0;

      if (end_delay[2]) begin
        token_valid <= 1'b1;
        arp_valid <= end_good && arp_match && !arp_busy;
      end else if (point_wanted && (point_byte == 4'd3 || point_byte == 4'd7 || point_byte == 4'd12)) begin
        token_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (frame_end) end_good <= frame_good;

    if (end_delay[2]) begin
      token_tag.kind <= TOKEN_END;
      if (!end_good) token_tag.outcome <= OUTCOME_CRC_ERROR;
      else if (arp_match && !arp_busy) token_tag.outcome <= OUTCOME_ARP;
      else if (arp_match) token_tag.outcome <= OUTCOME_FILTERED;
      else if (!filter_pass) token_tag.outcome <= OUTCOME_FILTERED;
      else if (!payload_ok || !length_exact) token_tag.outcome <= OUTCOME_MALFORMED;
      else token_tag.outcome <= OUTCOME_POINTS;
    end else begin
      token_tag.outcome <= OUTCOME_POINTS;
      case (point_byte)
        4'd3: token_tag.kind <= TOKEN_X;
        4'd7: token_tag.kind <= TOKEN_Y;
        default: token_tag.kind <= TOKEN_Z;
      endcase
    end

    token_value <= point_byte == 4'd12 ? swap_bytes(window[39:8]) : swap_bytes(window[31:0]);
    token_tag.intensity <= window[7:0];
  end

  // the crossing copies these in the cycle of arp_valid, before any of them can change
  assign arp_request.requester_mac = requester_mac;
  assign arp_request.requester_ip = requester_ip;
  assign arp_request.own_mac = config_value.mac;
  assign arp_request.own_ip = config_value.ip;

endmodule
