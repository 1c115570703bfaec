module scan_store
  import knn_pkg::scan_status_t;
#(
  parameter int POWER_UP_CYCLES = 15000
) (
  input  logic search_clock,
  input  logic search_reset,
  input  logic hram_clock,
  input  logic hram_clock_90,
  input  logic hram_reset,

  input  logic point_valid_a,
  output logic point_ready_a,
  input  logic [63:0] point_data_a,
  input  logic point_last_a,
  input  logic point_valid_b,
  output logic point_ready_b,
  input  logic [63:0] point_data_b,
  input  logic point_last_b,
  input  logic [63:0] time_now,

  input  logic commit_start,
  output logic commit_done,

  input  logic read_start,
  input  logic [1:0] read_mode,
  output logic read_valid,
  input  logic read_ready,
  output logic [14:0] read_index,
  output logic [63:0] read_data,
  output logic read_last,
  output logic read_error,

  output scan_status_t scan_status,
  output logic [63:0] commit_time_a,
  output logic [63:0] commit_time_b,

  inout  wire [7:0] hr_dq,
  inout  wire hr_rwds,
  output logic hr_cs_n,
  output logic hr_ck
);

  // link settling
  // After a search reset nothing is sent towards the HyperRAM for 128
  // cycles. A burst the controller had already started finishes in that
  // time, and its completion or read data cannot be taken for a new one.
  localparam int SETTLE_CYCLES = 128;

  logic [7:0] settle_count;
  logic settled;

  always_ff @(posedge search_clock or posedge search_reset) begin
    if (search_reset) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled <= settle_count == 8'(SETTLE_CYCLES - 1);
    end
  end

  // controller status in the search domain
  logic hram_ready;
  logic hram_ready_seen;
  logic [5:0] writes_done;
  logic [5:0] writes_done_seen;

  cdc_sync ready_sync (
    .clock(search_clock), .reset(search_reset),
    .data_in(hram_ready), .data_out(hram_ready_seen)
  );

  // the completion count is Gray coded and moves one bit per write burst
  cdc_sync #(.WIDTH(6)) completion_sync (
    .clock(search_clock), .reset(search_reset),
    .data_in(writes_done), .data_out(writes_done_seen)
  );

  // scan writer and write queue
  logic write_valid;
  logic write_ready;
  logic [63:0] write_data;
  logic write_end;
  logic write_discard;
  logic [9:0] write_free;

  logic write_queue_valid;
  logic write_queue_ready;
  logic [63:0] write_queue_data;
  logic write_queue_end;

  scan_writer writer (
    .clock(search_clock), .reset(search_reset),
    .point_valid_a, .point_ready_a, .point_data_a, .point_last_a,
    .point_valid_b, .point_ready_b, .point_data_b, .point_last_b,
    .time_now,
    .commit_start, .commit_done,
    .settled, .hram_ready(hram_ready_seen), .writes_done(writes_done_seen),
    .queue_valid(write_valid), .queue_ready(write_ready), .queue_data(write_data),
    .queue_end(write_end), .queue_discard(write_discard), .queue_free(write_free),
    .fill_valid(scan_status.fill_valid),
    .search_valid(scan_status.search_valid),
    .search_buffer(scan_status.search_buffer),
    .fill_count_a(scan_status.fill_count_a),
    .fill_count_b(scan_status.fill_count_b),
    .search_count_a(scan_status.search_count_a),
    .search_count_b(scan_status.search_count_b),
    .excess_a(scan_status.excess_a),
    .excess_b(scan_status.excess_b),
    .commit_time_a, .commit_time_b
  );

  assign scan_status.hram_ready = hram_ready_seen;

  cdc_unit_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) write_queue (
    .write_clock(search_clock), .write_reset(search_reset),
    .write_valid, .write_ready, .write_data, .write_end, .write_discard, .write_free,
    .read_clock(hram_clock), .read_reset(hram_reset),
    .read_valid(write_queue_valid), .read_ready(write_queue_ready),
    .read_data(write_queue_data), .read_end(write_queue_end)
  );

  // scan reader, read request queue and read data queue
  logic request_valid;
  logic request_ready;
  logic [26:0] request_data;
  logic response_valid;
  logic response_ready;
  logic [63:0] response_data;
  logic response_end;

  logic hram_request_valid;
  logic hram_request_ready;
  logic [26:0] hram_request_data;
  logic hram_response_valid;
  logic hram_response_ready;
  logic [63:0] hram_response_data;
  logic hram_response_end;
  logic hram_response_discard;
  logic [9:0] hram_response_free;

  // The reader's words pass a register slice on their way to the front, so that the reader's own output
  // registers and their enables stay beside the reader and only registers drive the long wires.
  logic reader_valid;
  logic reader_ready;
  logic [14:0] reader_index;
  logic [63:0] reader_data;
  logic reader_last;
  logic reader_error;

  scan_reader reader (
    .clock(search_clock), .reset(search_reset),
    .read_start, .read_mode,
    .read_valid(reader_valid), .read_ready(reader_ready),
    .read_index(reader_index), .read_data(reader_data), .read_last(reader_last), .read_error(reader_error),
    .settled, .hram_ready(hram_ready_seen),
    .search_buffer(scan_status.search_buffer),
    .search_count_a(scan_status.search_count_a),
    .search_count_b(scan_status.search_count_b),
    .request_valid, .request_ready, .request_data,
    .response_valid, .response_ready, .response_data, .response_end
  );

  register_slice #(.WIDTH(81)) read_slice (
    .clock(search_clock), .reset(search_reset),
    .in_valid(reader_valid), .in_ready(reader_ready),
    .in_data({reader_index, reader_data, reader_last, reader_error}),
    .out_valid(read_valid), .out_ready(read_ready),
    .out_data({read_index, read_data, read_last, read_error})
  );

  // A request is a single word, so the queue never has a unit in progress.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_unit_fifo #(.WIDTH(27), .DEPTH_LOG2(4)) request_queue (
    .write_clock(search_clock), .write_reset(search_reset),
    .write_valid(request_valid), .write_ready(request_ready), .write_data(request_data),
    .write_end(1'b1), .write_discard(1'b0), .write_free(),
    .read_clock(hram_clock), .read_reset(hram_reset),
    .read_valid(hram_request_valid), .read_ready(hram_request_ready),
    .read_data(hram_request_data), .read_end()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdc_unit_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) response_queue (
    .write_clock(hram_clock), .write_reset(hram_reset),
    .write_valid(hram_response_valid), .write_ready(hram_response_ready),
    .write_data(hram_response_data), .write_end(hram_response_end),
    .write_discard(hram_response_discard), .write_free(hram_response_free),
    .read_clock(search_clock), .read_reset(search_reset),
    .read_valid(response_valid), .read_ready(response_ready),
    .read_data(response_data), .read_end(response_end)
  );

  // HyperRAM controller and pins
  logic select;
  logic clock_enable;
  logic [15:0] dq_out;
  logic dq_drive;
  logic [1:0] rwds_out;
  logic rwds_drive;
  logic [15:0] dq_in;
  logic [1:0] rwds_in;
  logic delay_load;
  logic delay_move;

  hram_controller #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) controller (
    .clock(hram_clock), .reset(hram_reset),
    .write_queue_valid, .write_queue_ready, .write_queue_data, .write_queue_end,
    .request_valid(hram_request_valid), .request_ready(hram_request_ready),
    .request_data(hram_request_data),
    .response_valid(hram_response_valid), .response_ready(hram_response_ready),
    .response_data(hram_response_data), .response_end(hram_response_end),
    .response_discard(hram_response_discard), .response_free(hram_response_free),
    .ready(hram_ready), .writes_done,
    .select, .clock_enable, .dq_out, .dq_drive, .rwds_out, .rwds_drive,
    .dq_in, .rwds_in, .delay_load, .delay_move
  );

  hram_phy phy (
    .clock(hram_clock), .clock_90(hram_clock_90),
    .select, .clock_enable, .dq_out, .dq_drive, .rwds_out, .rwds_drive,
    .dq_in, .rwds_in, .delay_load, .delay_move,
    .hr_dq, .hr_rwds, .hr_cs_n, .hr_ck
  );

endmodule
