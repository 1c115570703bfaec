module eth_port
  import eth_pkg::*;
  import knn_pkg::port_config_t;
  import knn_pkg::port_counters_t;
#(
  parameter bit PORT_B = 1'b0
) (
  input  logic rx_clock,
  input  logic rx_reset,
  input  logic tx_clock,
  input  logic tx_reset,
  input  logic search_clock,
  input  logic search_reset,

  input  logic rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic rgmii_tx_clk,
  output logic rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic point_valid,
  input  logic point_ready,
  output logic [63:0] point_data,
  output logic point_last,

  input  port_config_t port_config,
  output port_counters_t counters
);

  localparam int FIFO_DEPTH_LOG2 = 10;
  localparam int TAG_WIDTH = $bits(token_tag_t);

  // configuration into the receive domain, sent again whenever the crossing is free
  /* verilator lint_off UNUSEDSIGNAL */ logic config_busy; /* verilator lint_on UNUSEDSIGNAL */  // offered continuously
  logic config_arrived;
  port_config_t config_received;
  logic rx_busy;

  // the register file sits in the middle of the die, so its value is registered once here
  port_config_t config_held;

  always_ff @(posedge search_clock) begin
    config_held <= port_config;
  end

  cdc_handshake #(.WIDTH($bits(port_config_t))) config_crossing (
    .source_clock(search_clock), .source_reset(search_reset),
    .source_valid(1'b1), .source_data(config_held), .source_busy(config_busy),
    .destination_clock(rx_clock), .destination_reset(rx_reset),
    .destination_valid(config_arrived), .destination_data(config_received)
  );

  // A new value is taken only between frames, so that every frame is judged
  // against one value. The copy has no reset and survives a reset of the
  // receive domain, so a frame that starts right after that reset is accepted.
  /* verilator lint_off PROCASSINIT */
  port_config_t rx_config = '0;
  logic rx_config_valid = 1'b0;
  logic config_pending = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clock) begin
    if (config_arrived && rx_busy) config_pending <= 1'b1;
    else if (!rx_busy) config_pending <= 1'b0;

    if ((config_arrived || config_pending) && !rx_busy) begin
      rx_config <= config_received;
      rx_config_valid <= 1'b1;
    end
  end

  // receive
  logic rx_valid;
  logic rx_error;
  logic [7:0] rx_data;
  logic byte_valid;
  logic byte_first;
  logic [7:0] byte_data;
  logic frame_end;
  logic frame_good;
  logic mac_busy;
  logic parser_busy;

  assign rx_busy = mac_busy || parser_busy;

  rgmii_receive receive_pins (
    .clock(rx_clock), .reset(rx_reset),
    .rgmii_rx_ctl, .rgmii_rxd,
    .data_valid(rx_valid), .data_error(rx_error), .data(rx_data)
  );

  mac_receive mac (
    .clock(rx_clock), .reset(rx_reset),
    .rx_valid, .rx_error, .rx_data,
    .byte_valid, .byte_first, .byte_data, .frame_end, .frame_good,
    .busy(mac_busy)
  );

  // parse and convert
  logic header_valid;
  packet_header_t header;
  logic token_valid;
  logic [31:0] token_value;
  token_tag_t token_tag;
  logic arp_valid;
  arp_request_t arp_request;
  logic arp_busy;
  logic converted_valid;
  logic signed [15:0] converted_value;
  logic converted_drop;
  token_tag_t converted_tag;

  frame_parser parser (
    .clock(rx_clock), .reset(rx_reset),
    .config_value(rx_config), .config_valid(rx_config_valid),
    .byte_valid, .byte_first, .byte_data, .frame_end, .frame_good,
    .header_valid, .header,
    .token_valid, .token_value, .token_tag,
    .arp_valid, .arp_request, .arp_busy,
    .busy(parser_busy)
  );

  float_to_fixed #(.TAG_WIDTH(TAG_WIDTH)) converter (
    .clock(rx_clock), .reset(rx_reset),
    .in_valid(token_valid), .in_value(token_value), .in_tag(token_tag),
    .out_valid(converted_valid), .out_value(converted_value), .out_drop(converted_drop),
    .out_tag(converted_tag)
  );

  // point FIFO
  logic write_valid;
  logic write_ready;
  logic [63:0] write_data;
  logic write_end;
  logic write_discard;
  logic [FIFO_DEPTH_LOG2:0] write_free;
  logic events_valid;
  frame_events_t events;
  logic events_busy;

  packet_writer #(.PORT_B(PORT_B), .FREE_WIDTH(FIFO_DEPTH_LOG2 + 1)) writer (
    .clock(rx_clock), .reset(rx_reset),
    .header_valid, .header,
    .token_valid(converted_valid), .token_value(converted_value), .token_drop(converted_drop),
    .token_tag(converted_tag),
    .write_valid, .write_ready, .write_data, .write_end, .write_discard, .write_free,
    .events_valid, .events, .events_busy
  );

  logic read_valid;
  logic read_ready;
  logic [63:0] read_data;
  logic read_end;

  cdc_unit_fifo #(.WIDTH(64), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) point_fifo (
    .write_clock(rx_clock), .write_reset(rx_reset),
    .write_valid, .write_ready, .write_data, .write_end, .write_discard, .write_free,
    .read_clock(search_clock), .read_reset(search_reset),
    .read_valid, .read_ready, .read_data, .read_end
  );

  logic search_header_valid;
  packet_header_t search_header;

  logic reader_valid;
  logic reader_ready;
  logic [63:0] reader_data;
  logic reader_last;

  packet_reader reader (
    .clock(search_clock), .reset(search_reset),
    .read_valid, .read_ready, .read_data, .read_end,
    .point_valid(reader_valid), .point_ready(reader_ready), .point_data(reader_data), .point_last(reader_last),
    .header_valid(search_header_valid), .header(search_header)
  );

  // the scan writer sits with the HyperRAM on the far side of the die, so both directions are registered
  register_slice #(.WIDTH(65)) point_slice (
    .clock(search_clock), .reset(search_reset),
    .in_valid(reader_valid), .in_ready(reader_ready), .in_data({reader_last, reader_data}),
    .out_valid(point_valid), .out_ready(point_ready), .out_data({point_last, point_data})
  );

  // counters
  logic search_events_valid;
  frame_events_t search_events;
  logic reply_sent;
  logic search_reply_sent;

  cdc_handshake #(.WIDTH($bits(frame_events_t))) events_crossing (
    .source_clock(rx_clock), .source_reset(rx_reset),
    .source_valid(events_valid), .source_data(events), .source_busy(events_busy),
    .destination_clock(search_clock), .destination_reset(search_reset),
    .destination_valid(search_events_valid), .destination_data(search_events)
  );

  cdc_pulse reply_crossing (
    .source_clock(tx_clock), .source_pulse(reply_sent),
    .destination_clock(search_clock), .destination_pulse(search_reply_sent)
  );

  port_statistics statistics (
    .clock(search_clock), .reset(search_reset),
    .events_valid(search_events_valid), .events(search_events),
    .header_valid(search_header_valid), .header(search_header),
    .reply_sent(search_reply_sent),
    .counters
  );

  // ARP replies
  // While a request waits in the responder, the crossing holds back the next
  // one as it does through a transmit reset and stays busy. A request that
  // finds the crossing busy is counted as filtered.
  logic responder_busy;
  logic tx_request_valid;
  arp_request_t tx_request;
  logic tx_enable;
  logic [7:0] tx_data;

  cdc_handshake #(.WIDTH($bits(arp_request_t))) arp_crossing (
    .source_clock(rx_clock), .source_reset(rx_reset),
    .source_valid(arp_valid), .source_data(arp_request), .source_busy(arp_busy),
    .destination_clock(tx_clock), .destination_reset(tx_reset || responder_busy),
    .destination_valid(tx_request_valid), .destination_data(tx_request)
  );

  arp_transmit responder (
    .clock(tx_clock), .reset(tx_reset),
    .request_valid(tx_request_valid), .request(tx_request), .busy(responder_busy),
    .tx_enable, .tx_data, .reply_sent
  );

  rgmii_transmit transmit_pins (
    .clock(tx_clock),
    .tx_enable, .tx_data,
    .rgmii_tx_clk, .rgmii_tx_ctl, .rgmii_txd
  );

endmodule
