module bridge_port (
  input  logic clock,
  input  logic reset,

  output logic [31:0] ft_data_out,
  output logic ft_data_oe,
  input  logic [31:0] ft_data_in,
  output logic [3:0] ft_be_out,
  output logic ft_be_oe,
  input  logic ft_txe_n,
  input  logic ft_rxf_n,
  output logic ft_wr_n,
  output logic ft_rd_n,
  output logic ft_oe_n,
  output logic ft_siwu_n,
  input  logic ft_clk_toggle,
  output logic clock_returned,

  input  logic record_valid,
  output logic record_ready,
  input  logic [31:0] record_data,
  input  logic record_end,
  output logic record_delivered,
  output logic upstream_empty,

  output logic request_valid,
  output logic [3:0] request_tag,
  output logic [31:0] request_errors,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic request_busy,

  input  logic response_valid,
  input  logic [3:0] response_tag,
  input  logic [31:0] response_data,

  input  logic search_down
);

  logic upstream_valid;
  logic upstream_ready;
  logic [31:0] upstream_data;
  logic upstream_mark;
  logic bus_empty;
  logic multiplexer_empty;
  logic upstream_quiet;
  logic command_valid;
  logic command_ready;
  logic [31:0] command_data;
  logic reply_valid;
  logic reply_ready;
  logic [15:0] reply_address;
  logic [31:0] reply_data;

  ft601_bus bus (
    .clock(clock),
    .reset(reset),
    .ft_data_out(ft_data_out),
    .ft_data_oe(ft_data_oe),
    .ft_data_in(ft_data_in),
    .ft_be_out(ft_be_out),
    .ft_be_oe(ft_be_oe),
    .ft_txe_n(ft_txe_n),
    .ft_rxf_n(ft_rxf_n),
    .ft_wr_n(ft_wr_n),
    .ft_rd_n(ft_rd_n),
    .ft_oe_n(ft_oe_n),
    .ft_siwu_n(ft_siwu_n),
    .ft_clk_toggle(ft_clk_toggle),
    .clock_returned(clock_returned),
    .upstream_valid(upstream_valid),
    .upstream_ready(upstream_ready),
    .upstream_data(upstream_data),
    .upstream_mark(upstream_mark),
    .mark_delivered(record_delivered),
    .upstream_empty(bus_empty),
    .quiet(upstream_quiet),
    .downstream_valid(command_valid),
    .downstream_ready(command_ready),
    .downstream_data(command_data)
  );

  command_parser parser (
    .clock(clock),
    .reset(reset),
    .command_valid(command_valid),
    .command_ready(command_ready),
    .command_data(command_data),
    .request_valid(request_valid),
    .request_tag(request_tag),
    .request_errors(request_errors),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_busy(request_busy),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_data(response_data),
    .search_down(search_down),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .reply_address(reply_address),
    .reply_data(reply_data),
    .upstream_quiet(upstream_quiet)
  );

  upstream_multiplexer multiplexer (
    .clock(clock),
    .reset(reset),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .record_end(record_end),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .reply_address(reply_address),
    .reply_data(reply_data),
    .word_valid(upstream_valid),
    .word_ready(upstream_ready),
    .word_data(upstream_data),
    .word_mark(upstream_mark),
    .empty(multiplexer_empty)
  );

  // nothing left between the result fifo and the pins
  always_ff @(posedge clock or posedge reset)
    if (reset) upstream_empty <= 1'b1;
    else upstream_empty <= !record_valid && multiplexer_empty && bus_empty;

endmodule
