module knn_top
  import knn_pkg::*;
(
  input  logic clk25,
  input  logic rst_n,

  input  logic rgmii_a_rx_clk,
  input  logic rgmii_a_rx_ctl,
  input  logic [3:0] rgmii_a_rxd,
  output logic rgmii_a_tx_clk,
  output logic rgmii_a_tx_ctl,
  output logic [3:0] rgmii_a_txd,

  input  logic rgmii_b_rx_clk,
  input  logic rgmii_b_rx_ctl,
  input  logic [3:0] rgmii_b_rxd,
  output logic rgmii_b_tx_clk,
  output logic rgmii_b_tx_ctl,
  output logic [3:0] rgmii_b_txd,

  output logic mdc,
  inout  wire  mdio,
  output logic phy_a_rst_n,
  output logic phy_b_rst_n,

  inout  wire  [7:0] hr_dq,
  inout  wire  hr_rwds,
  output logic hr_cs_n,
  output logic hr_ck,

  input  logic ft_clk,
  inout  wire  [31:0] ft_data,
  inout  wire  [3:0] ft_be,
  input  logic ft_txe_n,
  input  logic ft_rxf_n,
  output logic ft_wr_n,
  output logic ft_rd_n,
  output logic ft_oe_n,
  output logic ft_siwu_n,
  output logic ft_rst_n
);

  localparam int RX_A = 0;
  localparam int RX_B = 1;
  localparam int TX = 2;
  localparam int SEARCH = 3;
  localparam int HRAM = 4;
  localparam int BRIDGE = 5;

  // clocks
  logic tx_clock;
  logic search_clock;
  logic search_locked;
  logic hram_clock;
  logic hram_clock_90;
  logic hram_locked;
  logic bridge_clock;
  logic bridge_locked;
  logic bridge_clock_lost;
  logic ft_clk_toggle;
  logic global_reset;

  clock_generator clocks (
    .clk25(clk25),
    .ft_clk(ft_clk),
    .global_reset(global_reset),
    .tx_clock(tx_clock),
    .search_clock(search_clock),
    .search_locked(search_locked),
    .hram_clock(hram_clock),
    .hram_clock_90(hram_clock_90),
    .hram_locked(hram_locked),
    .bridge_clock(bridge_clock),
    .bridge_locked(bridge_locked),
    .bridge_clock_lost(bridge_clock_lost),
    .ft_clk_toggle(ft_clk_toggle)
  );

  // The receive clocks take primary clock nets from their pins. The explicit
  // buffers let the testbench give them the network delay that the data
  // delay cells make up for.
  logic rx_a_clock;
  logic rx_b_clock;

  DCCA rx_a_clock_buffer (.CLKI(rgmii_a_rx_clk), .CE(1'b1), .CLKO(rx_a_clock));
  DCCA rx_b_clock_buffer (.CLKI(rgmii_b_rx_clk), .CE(1'b1), .CLKO(rx_b_clock));

  // resets
  logic [5:0] reset_request;
  logic [5:0] domain_reset_request;
  logic [1:0] port_hold;
  logic [1:0] clock_present;
  logic rx_a_reset;
  logic rx_b_reset;
  logic tx_reset;
  logic search_reset;
  logic search_reset_fabric;
  logic hram_reset;
  logic bridge_reset;

  reset_controller resets (
    .search_clock(search_clock),
    .board_reset_n(rst_n),
    .search_locked(search_locked),
    .hram_locked(hram_locked),
    .reset_request(reset_request),
    .port_hold(port_hold),
    .global_reset(global_reset),
    .domain_reset_request(domain_reset_request)
  );

  reset_sync rx_a_reset_sync (.clock(rx_a_clock), .async_reset(domain_reset_request[RX_A]), .reset(rx_a_reset));
  reset_sync rx_b_reset_sync (.clock(rx_b_clock), .async_reset(domain_reset_request[RX_B]), .reset(rx_b_reset));
  reset_sync tx_reset_sync (.clock(tx_clock), .async_reset(domain_reset_request[TX]), .reset(tx_reset));
  reset_sync search_reset_sync (.clock(search_clock), .async_reset(domain_reset_request[SEARCH]), .reset(search_reset_fabric));

  // The search reset reaches every flip-flop of the search domain, which fabric routing cannot cross in one
  // cycle. It rides a primary clock net, whose insertion delay matches that of the search clock itself.
  DCCA search_reset_buffer (.CLKI(search_reset_fabric), .CE(1'b1), .CLKO(search_reset));
  reset_sync hram_reset_sync (.clock(hram_clock), .async_reset(domain_reset_request[HRAM]), .reset(hram_reset));
  // The bridge domain is also held in reset while its PLL is unlocked or ft_clk is lost, as in a bridge reset.
  // A bridge that saw ft_clk stop and return before the watch noticed is reset for one cycle of its own. The
  // request is cleared by the reset it starts, on a clock edge, so that it is never a runt pulse. It takes no
  // reset, because its input is low throughout every bridge reset, and starts low from configuration.
  logic bridge_reset_source;
  logic bridge_clock_returned;
  logic bridge_return_reset;

  initial bridge_return_reset = 1'b0;

  always_ff @(posedge bridge_clock)
    bridge_return_reset <= bridge_clock_returned && !bridge_reset;

  assign bridge_reset_source = domain_reset_request[BRIDGE] || !bridge_locked || bridge_clock_lost || bridge_return_reset;

  reset_sync bridge_reset_sync (.clock(bridge_clock), .async_reset(bridge_reset_source), .reset(bridge_reset));

  clock_monitor port_a_monitor (
    .receive_clock(rx_a_clock),
    .search_clock(search_clock),
    .search_reset(global_reset),
    .clock_present(clock_present[0]),
    .hold_reset(port_hold[0])
  );

  clock_monitor port_b_monitor (
    .receive_clock(rx_b_clock),
    .search_clock(search_clock),
    .search_reset(global_reset),
    .clock_present(clock_present[1]),
    .hold_reset(port_hold[1])
  );

  // ports
  port_config_t port_a_config;
  port_config_t port_b_config;
  port_counters_t port_a_counters;
  port_counters_t port_b_counters;
  logic port_a_valid, port_a_ready, port_a_last;
  logic port_b_valid, port_b_ready, port_b_last;
  logic [63:0] port_a_data, port_b_data;

  eth_port #(.PORT_B(1'b0)) port_a (
    .rx_clock(rx_a_clock),
    .rx_reset(rx_a_reset),
    .tx_clock(tx_clock),
    .tx_reset(tx_reset),
    .search_clock(search_clock),
    .search_reset(search_reset),
    .rgmii_rx_ctl(rgmii_a_rx_ctl),
    .rgmii_rxd(rgmii_a_rxd),
    .rgmii_tx_clk(rgmii_a_tx_clk),
    .rgmii_tx_ctl(rgmii_a_tx_ctl),
    .rgmii_txd(rgmii_a_txd),
    .point_valid(port_a_valid),
    .point_ready(port_a_ready),
    .point_data(port_a_data),
    .point_last(port_a_last),
    .port_config(port_a_config),
    .counters(port_a_counters)
  );

  eth_port #(.PORT_B(1'b1)) port_b (
    .rx_clock(rx_b_clock),
    .rx_reset(rx_b_reset),
    .tx_clock(tx_clock),
    .tx_reset(tx_reset),
    .search_clock(search_clock),
    .search_reset(search_reset),
    .rgmii_rx_ctl(rgmii_b_rx_ctl),
    .rgmii_rxd(rgmii_b_rxd),
    .rgmii_tx_clk(rgmii_b_tx_clk),
    .rgmii_tx_ctl(rgmii_b_tx_ctl),
    .rgmii_txd(rgmii_b_txd),
    .point_valid(port_b_valid),
    .point_ready(port_b_ready),
    .point_data(port_b_data),
    .point_last(port_b_last),
    .port_config(port_b_config),
    .counters(port_b_counters)
  );

  // scan store
  logic [63:0] time_now;
  logic [63:0] commit_time_a, commit_time_b;
  logic commit_start, commit_done;
  scan_status_t scan_status;
  logic read_start, read_valid, read_ready, read_last, read_error;
  logic [1:0] read_mode;
  logic [14:0] read_index;
  logic [63:0] read_data;

  scan_store scans (
    .search_clock(search_clock),
    .search_reset(search_reset),
    .hram_clock(hram_clock),
    .hram_clock_90(hram_clock_90),
    .hram_reset(hram_reset),
    .point_valid_a(port_a_valid),
    .point_ready_a(port_a_ready),
    .point_data_a(port_a_data),
    .point_last_a(port_a_last),
    .point_valid_b(port_b_valid),
    .point_ready_b(port_b_ready),
    .point_data_b(port_b_data),
    .point_last_b(port_b_last),
    .time_now(time_now),
    .commit_time_a(commit_time_a),
    .commit_time_b(commit_time_b),
    .commit_start(commit_start),
    .commit_done(commit_done),
    .read_start(read_start),
    .read_mode(read_mode),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_index(read_index),
    .read_data(read_data),
    .read_last(read_last),
    .read_error(read_error),
    .scan_status(scan_status),
    .hr_dq(hr_dq),
    .hr_rwds(hr_rwds),
    .hr_cs_n(hr_cs_n),
    .hr_ck(hr_ck)
  );

  // scan reader shared by the front and the dump
  logic front_read_start, front_read_ready;
  logic [1:0] front_read_mode;
  logic dump_read_start, dump_read_ready;
  logic [1:0] dump_read_mode;
  logic dump_active;

  assign read_start = dump_active ? dump_read_start : front_read_start;
  assign read_mode = dump_active ? dump_read_mode : front_read_mode;
  assign read_ready = dump_active ? dump_read_ready : front_read_ready;

  // search
  logic ref_write;
  logic [14:0] ref_address;
  logic [45:0] ref_data;
  logic [3:0] voxel_shift;
  logic [2:0] cap_rung;
  logic census_mode;
  logic [STREAMS-1:0] query_valid, query_space;
  query_t query;
  logic query_last;
  logic [STREAMS-1:0] bucket_valid, bucket_ready, bucket_last;
  bucket_t [STREAMS-1:0] bucket;
  logic census_clear;
  logic [CAP_RUNGS-1:0][31:0] census_sums;
  logic back_idle;
  logic [31:0] words_streamed;
  logic result_valid, result_ready;
  result_t result;
  logic [1:0] result_cause;
  logic [DISTANCE_WIDTH-1:0] match_seed;
  logic pass_raise;
  logic pass_cutoff;
  logic tail_raise;
  logic tail_cutoff;
  logic [17:0] tail_room;
  logic [STREAMS-1:0][16:0] held_words;
  logic record_taken;
  logic packer_waiting;

  logic build_start, pass_start, job_done;
  logic [3:0] voxel_shift_request;
  pass_parameters_t pass_parameters;
  logic [3:0] job_status;
  build_report_t build_report;
  pass_report_t pass_report;
  logic keyframe_valid;
  logic [12:0] keyframe_voxels;

  search_front front (
    .clock(search_clock),
    .reset(search_reset),
    .read_start(front_read_start),
    .read_mode(front_read_mode),
    .read_valid(read_valid && !dump_active),
    .read_ready(front_read_ready),
    .read_index(read_index),
    .read_data(read_data),
    .read_last(read_last),
    .read_error(read_error),
    .scan_status(scan_status),
    .ref_write(ref_write),
    .ref_address(ref_address),
    .ref_data(ref_data),
    .voxel_shift(voxel_shift),
    .cap_rung(cap_rung),
    .census_mode(census_mode),
    .query_valid(query_valid),
    .query(query),
    .query_last(query_last),
    .query_space(query_space),
    .bucket_valid(bucket_valid),
    .bucket_ready(bucket_ready),
    .bucket(bucket),
    .bucket_last(bucket_last),
    .census_clear(census_clear),
    .match_seed(match_seed),
    .pass_raise(pass_raise),
    .pass_cutoff(pass_cutoff),
    .tail_raise(tail_raise),
    .tail_cutoff(tail_cutoff),
    .tail_room(tail_room),
    .held_words(held_words),
    .census_sums(census_sums),
    .back_idle(back_idle),
    .words_streamed(words_streamed),
    .record_taken(record_taken),
    .packer_waiting(packer_waiting),
    .build_start(build_start),
    .voxel_shift_request(voxel_shift_request),
    .pass_start(pass_start),
    .pass_parameters(pass_parameters),
    .job_done(job_done),
    .job_status(job_status),
    .build_report(build_report),
    .pass_report(pass_report),
    .keyframe_valid(keyframe_valid),
    .keyframe_voxels(keyframe_voxels)
  );


  search_back back (
    .clock(search_clock),
    .reset(search_reset),
    .ref_write(ref_write),
    .ref_address(ref_address),
    .ref_data(ref_data),
    .voxel_shift(voxel_shift),
    .cap_rung(cap_rung),
    .census_mode(census_mode),
    .match_seed(match_seed),
    .pass_raise(pass_raise),
    .pass_cutoff(pass_cutoff),
    .tail_raise(tail_raise),
    .tail_cutoff(tail_cutoff),
    .tail_room(tail_room),
    .held_words(held_words),
    .query_valid(query_valid),
    .query(query),
    .query_last(query_last),
    .query_space(query_space),
    .bucket_valid(bucket_valid),
    .bucket_ready(bucket_ready),
    .bucket(bucket),
    .bucket_last(bucket_last),
    .census_clear(census_clear),
    .census_sums(census_sums),
    .back_idle(back_idle),
    .words_streamed(words_streamed),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result(result),
    .result_cause(result_cause)
  );

  // host
  logic [31:0] ft_data_out, ft_data_in;
  logic ft_data_oe;
  logic [3:0] ft_be_out, ft_be_in;
  logic ft_be_oe;
  logic mdio_out, mdio_oe, mdio_in;
  logic [1:0] phy_reset_n;

  host_port host (
    .search_clock(search_clock),
    .search_reset(search_reset),
    .global_reset(global_reset),
    .bridge_clock(bridge_clock),
    .bridge_reset(bridge_reset),
    .ft_data_out(ft_data_out),
    .ft_data_oe(ft_data_oe),
    .ft_data_in(ft_data_in),
    .ft_be_out(ft_be_out),
    .ft_be_oe(ft_be_oe),
    .ft_be_in(ft_be_in),
    .ft_txe_n(ft_txe_n),
    .ft_rxf_n(ft_rxf_n),
    .ft_wr_n(ft_wr_n),
    .ft_rd_n(ft_rd_n),
    .ft_oe_n(ft_oe_n),
    .ft_siwu_n(ft_siwu_n),
    .ft_clk_toggle(ft_clk_toggle),
    .bridge_clock_returned(bridge_clock_returned),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result(result),
    .result_cause(result_cause),
    .build_start(build_start),
    .voxel_shift_request(voxel_shift_request),
    .pass_start(pass_start),
    .pass_parameters(pass_parameters),
    .job_done(job_done),
    .job_status(job_status),
    .build_report(build_report),
    .pass_report(pass_report),
    .voxel_shift(voxel_shift),
    .cap_rung(cap_rung),
    .record_taken(record_taken),
    .packer_waiting(packer_waiting),
    .commit_start(commit_start),
    .commit_done(commit_done),
    .scan_status(scan_status),
    .commit_time_a(commit_time_a),
    .commit_time_b(commit_time_b),
    .read_start(dump_read_start),
    .read_mode(dump_read_mode),
    .read_valid(read_valid && dump_active),
    .read_ready(dump_read_ready),
    .read_index(read_index),
    .read_data(read_data),
    .read_last(read_last),
    .read_error(read_error),
    .dump_active(dump_active),
    .port_a_config(port_a_config),
    .port_b_config(port_b_config),
    .port_a_counters(port_a_counters),
    .port_b_counters(port_b_counters),
    .clock_present(clock_present),
    .keyframe_valid(keyframe_valid),
    .keyframe_voxels(keyframe_voxels),
    .time_now(time_now),
    .reset_request(reset_request),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in),
    .phy_reset_n(phy_reset_n)
  );

  // pads
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : data_pad
    BB buffer (.I(ft_data_out[bit_index]), .T(!ft_data_oe), .O(ft_data_in[bit_index]), .B(ft_data[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : enable_pad
    BB buffer (.I(ft_be_out[bit_index]), .T(!ft_be_oe), .O(ft_be_in[bit_index]), .B(ft_be[bit_index]));
  end

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  assign phy_a_rst_n = phy_reset_n[0];
  assign phy_b_rst_n = phy_reset_n[1];
  assign ft_rst_n = rst_n;

endmodule
