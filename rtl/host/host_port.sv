module host_port
  import knn_pkg::*;
#(
  parameter logic [23:0] DEFAULT_PASS_BUDGET = 24'd564000,
  parameter logic [15:0] DEFAULT_CENSUS_SCALE = 16'd1740
) (
  input  logic search_clock,
  input  logic search_reset,
  input  logic global_reset,
  input  logic bridge_clock,
  input  logic bridge_reset,

  output logic [31:0] ft_data_out,
  output logic ft_data_oe,
  input  logic [31:0] ft_data_in,
  output logic [3:0] ft_be_out,
  output logic ft_be_oe,
  /* verilator lint_off UNUSEDSIGNAL */
  // Downstream words always use all four byte enables, so they are not read.
  input  logic [3:0] ft_be_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ft_txe_n,
  input  logic ft_rxf_n,
  output logic ft_wr_n,
  output logic ft_rd_n,
  output logic ft_oe_n,
  output logic ft_siwu_n,
  input  logic ft_clk_toggle,
  output logic bridge_clock_returned,

  input  logic result_valid,
  output logic result_ready,
  input  result_t result,
  input  logic [1:0] result_cause,
  input  logic [2:0] cap_rung,
  output logic record_taken,
  output logic packer_waiting,

  output logic build_start,
  output logic [3:0] voxel_shift_request,
  output logic pass_start,
  output pass_parameters_t pass_parameters,
  input  logic job_done,
  input  logic [3:0] job_status,
  input  build_report_t build_report,
  input  pass_report_t pass_report,
  input  logic keyframe_valid,
  input  logic [3:0] voxel_shift,
  input  logic [12:0] keyframe_voxels,

  output logic commit_start,
  input  logic commit_done,
  input  scan_status_t scan_status,
  input  logic [63:0] commit_time_a,
  input  logic [63:0] commit_time_b,
  output logic dump_active,
  output logic read_start,
  output logic [1:0] read_mode,
  input  logic read_valid,
  output logic read_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // A dump reads in index order, so the index adds nothing.
  input  logic [14:0] read_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] read_data,
  input  logic read_last,
  input  logic read_error,

  output port_config_t port_a_config,
  output port_config_t port_b_config,
  input  port_counters_t port_a_counters,
  input  port_counters_t port_b_counters,
  input  logic [1:0] clock_present,

  output logic [63:0] time_now,
  output logic [5:0] reset_request,

  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in,
  output logic [1:0] phy_reset_n
);

  localparam int RESULT_DEPTH_LOG2 = 13;
  localparam int REQUEST_WIDTH = 4 + 32 + 1 + 16 + 32;
  localparam int RESPONSE_WIDTH = 4 + 32;

  // reset crossings
  // Each side stretches the other side's reset with its own reset_sync before
  // the synchronizer, so that even a one-cycle reset is seen.
  logic bridge_reset_held;
  logic bridge_down;
  logic search_reset_held;
  logic search_down;

  reset_sync bridge_reset_capture (
    .clock(search_clock), .async_reset(bridge_reset), .reset(bridge_reset_held)
  );

  // kept through a search reset for the result ledger
  cdc_sync bridge_down_sync (
    .clock(search_clock), .reset(global_reset),
    .data_in(bridge_reset_held), .data_out(bridge_down)
  );

  reset_sync search_reset_capture (
    .clock(bridge_clock), .async_reset(search_reset), .reset(search_reset_held)
  );

  cdc_sync search_down_sync (
    .clock(bridge_clock), .reset(bridge_reset),
    .data_in(search_reset_held), .data_out(search_down)
  );

  // result fifo
  logic write_valid;
  logic write_ready;
  logic [31:0] write_data;
  logic write_end;
  logic write_discard;
  logic [RESULT_DEPTH_LOG2:0] write_free;
  logic record_valid;
  logic record_ready;
  logic [31:0] record_data;
  logic record_end;
  logic bridge_delivered;
  logic bridge_empty;
  logic record_delivered;
  logic upstream_empty;

  cdc_unit_fifo #(
    .WIDTH(32),
    .DEPTH_LOG2(RESULT_DEPTH_LOG2)
  ) result_fifo (
    .write_clock(search_clock),
    .write_reset(search_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .write_end(write_end),
    .write_discard(write_discard),
    .write_free(write_free),
    .read_clock(bridge_clock),
    .read_reset(bridge_reset),
    .read_valid(record_valid),
    .read_ready(record_ready),
    .read_data(record_data),
    .read_end(record_end)
  );

  // result deliveries
  cdc_pulse delivered_crossing (
    .source_clock(bridge_clock), .source_pulse(bridge_delivered),
    .destination_clock(search_clock), .destination_pulse(record_delivered)
  );

  cdc_sync upstream_empty_sync (
    .clock(search_clock), .reset(global_reset),
    .data_in(bridge_empty), .data_out(upstream_empty)
  );

  // register access
  logic bridge_request_valid;
  logic [3:0] bridge_request_tag;
  logic [31:0] bridge_request_errors;
  logic bridge_request_write;
  logic [15:0] bridge_request_address;
  logic [31:0] bridge_request_data;
  logic bridge_request_busy;
  logic bridge_response_valid;
  logic [3:0] bridge_response_tag;
  logic [31:0] bridge_response_data;

  logic search_request_valid;
  logic [3:0] search_request_tag;
  logic [31:0] search_request_errors;
  logic search_request_write;
  logic [15:0] search_request_address;
  logic [31:0] search_request_data;
  logic search_response_valid;
  logic [3:0] search_response_tag;
  logic [31:0] search_response_data;
  logic search_response_busy;

  cdc_handshake #(
    .WIDTH(REQUEST_WIDTH)
  ) request_crossing (
    .source_clock(bridge_clock),
    .source_reset(bridge_reset),
    .source_valid(bridge_request_valid),
    .source_data({bridge_request_tag, bridge_request_errors, bridge_request_write,
                  bridge_request_address, bridge_request_data}),
    .source_busy(bridge_request_busy),
    .destination_clock(search_clock),
    .destination_reset(search_reset),
    .destination_valid(search_request_valid),
    .destination_data({search_request_tag, search_request_errors, search_request_write,
                       search_request_address, search_request_data})
  );

  cdc_handshake #(
    .WIDTH(RESPONSE_WIDTH)
  ) response_crossing (
    .source_clock(search_clock),
    .source_reset(search_reset),
    .source_valid(search_response_valid),
    .source_data({search_response_tag, search_response_data}),
    .source_busy(search_response_busy),
    .destination_clock(bridge_clock),
    .destination_reset(bridge_reset),
    .destination_valid(bridge_response_valid),
    .destination_data({bridge_response_tag, bridge_response_data})
  );

  bridge_port bridge (
    .clock(bridge_clock),
    .reset(bridge_reset),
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
    .clock_returned(bridge_clock_returned),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .record_end(record_end),
    .record_delivered(bridge_delivered),
    .upstream_empty(bridge_empty),
    .request_valid(bridge_request_valid),
    .request_tag(bridge_request_tag),
    .request_errors(bridge_request_errors),
    .request_write(bridge_request_write),
    .request_address(bridge_request_address),
    .request_data(bridge_request_data),
    .request_busy(bridge_request_busy),
    .response_valid(bridge_response_valid),
    .response_tag(bridge_response_tag),
    .response_data(bridge_response_data),
    .search_down(search_down)
  );

  // search side
  logic job_write;
  logic [7:0] job_word;
  pass_parameters_t pass_settings;
  logic job_running;
  logic [2:0] jobs_queued;
  logic [31:0] jobs_refused;
  logic [31:0] pass_sequence;
  logic [7:0] last_job;
  logic [31:0] results_dropped;
  logic packer_idle;
  logic dump_start;
  logic [3:0] running_operation;
  logic job_finished;
  logic [3:0] finished_operation;
  logic [3:0] finished_status;
  logic memory_set;
  logic [3:0] memory_set_operation;
  logic [3:0] memory_set_voxel_shift;
  logic [31:0] memory_set_pass_sequence;
  logic memory_clear;
  logic [3:0] memory_operation;
  logic [3:0] memory_voxel_shift;
  logic [31:0] memory_pass_sequence;
  logic search_settled;
  logic counts_settled;
  logic [15:0] pass_emitted;
  logic [15:0] pass_dropped;
  logic taken_event;
  logic [1:0] refused_events;
  logic committed_event;
  logic closing_event;
  logic closing_delivered;
  logic closing_lost;
  logic [15:0] matched_queries;
  logic [15:0] full_queries;
  logic [18:0] neighbor_pairs;
  logic [31:0] match_sequence;
  logic [15:0] raised_records;
  logic [15:0] unsearched_records;

  register_file #(
    .DEFAULT_PASS_BUDGET(DEFAULT_PASS_BUDGET),
    .DEFAULT_CENSUS_SCALE(DEFAULT_CENSUS_SCALE)
  ) registers (
    .clock(search_clock),
    .reset(search_reset),
    .request_valid(search_request_valid),
    .request_tag(search_request_tag),
    .request_errors(search_request_errors),
    .request_write(search_request_write),
    .request_address(search_request_address),
    .request_data(search_request_data),
    .response_valid(search_response_valid),
    .response_tag(search_response_tag),
    .response_data(search_response_data),
    .response_busy(search_response_busy),
    .reset_request(reset_request),
    .job_write(job_write),
    .job_word(job_word),
    .pass_settings(pass_settings),
    .job_running(job_running),
    .jobs_queued(jobs_queued),
    .jobs_refused(jobs_refused),
    .pass_sequence(pass_sequence),
    .last_job(last_job),
    .results_dropped(results_dropped),
    .matched_queries(matched_queries),
    .full_queries(full_queries),
    .neighbor_pairs(neighbor_pairs),
    .match_sequence(match_sequence),
    .raised_records(raised_records),
    .unsearched_records(unsearched_records),
    .scan_status(scan_status),
    .commit_time_a(commit_time_a),
    .commit_time_b(commit_time_b),
    .keyframe_valid(keyframe_valid),
    .voxel_shift(voxel_shift),
    .keyframe_voxels(keyframe_voxels),
    .clock_present(clock_present),
    .port_a_counters(port_a_counters),
    .port_b_counters(port_b_counters),
    .port_a_config(port_a_config),
    .port_b_config(port_b_config),
    .time_now(time_now),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in),
    .phy_reset_n(phy_reset_n)
  );

  job_queue jobs (
    .clock(search_clock),
    .reset(search_reset),
    .job_write(job_write),
    .job_word(job_word),
    .pass_settings(pass_settings),
    .jobs_refused(jobs_refused),
    .pass_sequence(pass_sequence),
    .last_job(last_job),
    .job_running(job_running),
    .jobs_queued(jobs_queued),
    .commit_start(commit_start),
    .commit_done(commit_done),
    .build_start(build_start),
    .voxel_shift_request(voxel_shift_request),
    .pass_start(pass_start),
    .pass_parameters(pass_parameters),
    .packer_idle(packer_idle),
    .dump_start(dump_start),
    .running_operation(running_operation),
    .job_finished(job_finished),
    .finished_operation(finished_operation),
    .finished_status(finished_status),
    .memory_set(memory_set),
    .memory_operation(memory_set_operation),
    .memory_voxel_shift(memory_set_voxel_shift),
    .memory_pass_sequence(memory_set_pass_sequence)
  );

  job_memory memory (
    .clock(search_clock),
    .global_reset(global_reset),
    .set(memory_set),
    .set_operation(memory_set_operation),
    .set_voxel_shift(memory_set_voxel_shift),
    .set_pass_sequence(memory_set_pass_sequence),
    .clear(memory_clear),
    .operation(memory_operation),
    .voxel_shift(memory_voxel_shift),
    .pass_sequence(memory_pass_sequence)
  );

  // result ledger
  // Result records and closing records are delivered on the bridge or lost in
  // a flush of the result fifo, in fifo order. The next job starts only after
  // a closing record has been delivered, so everything waiting belongs to the
  // running job and its closing record leaves last. The ledger is reset only
  // by global_reset, so that a job cut by a search reset still closes with the
  // records that reached the host.
  logic [15:0] waiting;
  logic closing_waiting;
  logic [15:0] taken_count;
  logic [15:0] dropped_count;
  logic [15:0] delivered_count;
  logic search_cut;
  logic search_pending;
  logic bridge_down_previous;
  logic [1:0] empty_cycles;
  logic fifo_running;

  assign fifo_running = write_free != '0;

  // deliveries
  logic result_delivered;
  logic closing_arrived;
  logic [15:0] waiting_next;

  assign result_delivered = record_delivered && waiting != '0;
  assign closing_arrived = record_delivered && waiting == '0 && closing_waiting;
  assign waiting_next = waiting + 16'(committed_event) - 16'(result_delivered);

  // flushes
  // After a bridge reset everything still waiting is lost, which is known once
  // the reset has ended. After a search reset the records past the fifo still
  // leave, so the rest is written off only when the fifo runs again and nothing
  // has been left before the pins for three cycles, which covers the latency
  // of the delivery events.
  logic bridge_flush;
  logic search_flush;

  assign bridge_flush = bridge_down_previous && !bridge_down;
  assign search_flush = search_pending && !search_reset && !bridge_down && empty_cycles == 2'd3;

  always_ff @(posedge search_clock or posedge global_reset) begin
    if (global_reset) begin
      waiting <= '0;
      closing_waiting <= 1'b0;
      closing_delivered <= 1'b0;
      closing_lost <= 1'b0;
      taken_count <= '0;
      dropped_count <= '0;
      delivered_count <= '0;
      search_cut <= 1'b0;
      search_pending <= 1'b0;
      bridge_down_previous <= 1'b0;
      empty_cycles <= '0;
    end else begin
      bridge_down_previous <= bridge_down;

      if (fifo_running && upstream_empty && !search_reset) empty_cycles <= empty_cycles + 2'(empty_cycles != 2'd3);
      else empty_cycles <= '0;

      if (search_reset) search_pending <= 1'b1;
      else if (search_flush) search_pending <= 1'b0;

      closing_delivered <= closing_arrived;
      closing_lost <= bridge_flush && (closing_waiting || closing_event) && !closing_arrived;

      if (bridge_flush || search_flush) begin
        waiting <= '0;
        closing_waiting <= 1'b0;
      end else begin
        waiting <= waiting_next;
        if (closing_event) closing_waiting <= 1'b1;
        else if (closing_arrived) closing_waiting <= 1'b0;
      end

      if (pass_start) begin
        taken_count <= '0;
        dropped_count <= '0;
        delivered_count <= '0;
        search_cut <= 1'b0;
      end else begin
        if (search_reset) search_cut <= 1'b1;
        taken_count <= taken_count + 16'(taken_event);
        delivered_count <= delivered_count + 16'(result_delivered);

        // records lost after a search reset belong to the cut, not to the bridge
        if (bridge_flush && !search_cut)
          dropped_count <= dropped_count + 16'(refused_events) + waiting_next;
        else
          dropped_count <= dropped_count + 16'(refused_events);
      end
    end
  end

  assign search_settled = !search_pending;
  assign counts_settled = !search_pending && !bridge_down && !bridge_down_previous;
  assign pass_emitted = search_cut ? delivered_count + dropped_count : taken_count;
  assign pass_dropped = dropped_count;

  // the job memory forgets a job once its closing record has been delivered
  assign memory_clear = closing_delivered;

  // dump read buffer
  // Two words of the scan reader wait here. read_ready is a register that
  // says whether a slot will be free in the next cycle, so the packer's take,
  // which depends on the result FIFO, stays off the reader.
  logic dump_word_valid;
  logic dump_word_ready;
  logic [63:0] dump_word_data;
  logic dump_word_last;
  logic dump_word_error;
  logic [1:0][65:0] dump_words;
  logic [1:0] dump_count;
  logic [1:0] dump_count_next;
  logic dump_head;
  logic dump_push;
  logic dump_pop;

  assign dump_push = read_valid && read_ready;
  assign dump_pop = dump_word_valid && dump_word_ready;
  assign dump_count_next = dump_count + 2'(dump_push) - 2'(dump_pop);
  assign dump_word_valid = dump_count != '0;
  assign {dump_word_last, dump_word_error, dump_word_data} = dump_words[dump_head];

  always_ff @(posedge search_clock or posedge search_reset) begin
    if (search_reset) begin
      dump_count <= '0;
      dump_head <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      dump_count <= dump_count_next;
      if (dump_pop) dump_head <= !dump_head;
      read_ready <= dump_count_next != 2'd2;
    end
  end

  always_ff @(posedge search_clock)
    if (dump_push) dump_words[dump_head ^ dump_count[0]] <= {read_last, read_error, read_data};

  result_packer #(
    .FREE_WIDTH(RESULT_DEPTH_LOG2 + 1)
  ) packer (
    .clock(search_clock),
    .reset(search_reset),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result(result),
    .result_cause(result_cause),
    .cap_rung(cap_rung),
    .voxel_shift(voxel_shift),
    .job_running(job_running),
    .running_operation(running_operation),
    .running_pass_sequence(pass_parameters.pass_sequence),
    .running_voxel_shift(voxel_shift_request),
    .pass_start(pass_start),
    .dump_start(dump_start),
    .job_done(job_done),
    .job_status(job_status),
    .build_report(build_report),
    .pass_report(pass_report),
    .job_finished(job_finished),
    .finished_operation(finished_operation),
    .finished_status(finished_status),
    .idle(packer_idle),
    .memory_operation(memory_operation),
    .memory_voxel_shift(memory_voxel_shift),
    .memory_pass_sequence(memory_pass_sequence),
    .scan_valid(scan_status.search_valid),
    .scan_count_a(scan_status.search_count_a),
    .scan_count_b(scan_status.search_count_b),
    .dump_active(dump_active),
    .read_start(read_start),
    .read_mode(read_mode),
    .read_valid(dump_word_valid),
    .read_ready(dump_word_ready),
    .read_data(dump_word_data),
    .read_last(dump_word_last),
    .read_error(dump_word_error),
    .bridge_down(bridge_down),
    .search_settled(search_settled),
    .counts_settled(counts_settled),
    .pass_emitted(pass_emitted),
    .pass_dropped(pass_dropped),
    .taken_event(taken_event),
    .refused_events(refused_events),
    .committed_event(committed_event),
    .closing_event(closing_event),
    .closing_delivered(closing_delivered),
    .closing_lost(closing_lost),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .write_end(write_end),
    .write_discard(write_discard),
    .write_free(write_free),
    .results_dropped(results_dropped),
    .record_taken(record_taken),
    .packer_waiting(packer_waiting),
    .matched_queries(matched_queries),
    .full_queries(full_queries),
    .neighbor_pairs(neighbor_pairs),
    .match_sequence(match_sequence),
    .raised_records(raised_records),
    .unsearched_records(unsearched_records)
  );

endmodule
