module search_front
  import knn_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // host side
  input  logic build_start,
  input  logic [3:0] voxel_shift_request,
  input  logic pass_start,
  /* verilator lint_off UNUSEDSIGNAL */
  // the sequence number is kept by the host side
  input  pass_parameters_t pass_parameters,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic record_taken,
  input  logic packer_waiting,
  output logic job_done,
  output logic [3:0] job_status,
  output build_report_t build_report,
  output pass_report_t pass_report,
  output logic keyframe_valid,
  output logic [12:0] keyframe_voxels,

  // scan read
  /* verilator lint_off UNUSEDSIGNAL */
  // only the search scan's valid flag and counts are used
  input  scan_status_t scan_status,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic read_start,
  output logic [1:0] read_mode,
  input  logic read_valid,
  output logic read_ready,
  input  index_t read_index,
  /* verilator lint_off UNUSEDSIGNAL */
  // intensity and flags are not searched
  input  logic [63:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic read_last,
  input  logic read_error,

  // search back
  output logic ref_write,
  output logic [INDEX_WIDTH-1:0] ref_address,
  output reference_t ref_data,
  output logic [3:0] voxel_shift,
  output logic [2:0] cap_rung,
  output logic census_mode,
  output logic [STREAMS-1:0] query_valid,
  output query_t query,
  output logic query_last,
  input  logic [STREAMS-1:0] query_space,
  output logic [STREAMS-1:0] bucket_valid,
  input  logic [STREAMS-1:0] bucket_ready,
  output bucket_t [STREAMS-1:0] bucket,
  output logic [STREAMS-1:0] bucket_last,
  output logic census_clear,
  output logic [DISTANCE_WIDTH-1:0] match_seed,
  output logic pass_raise,
  output logic pass_cutoff,
  output logic tail_raise,
  output logic tail_cutoff,
  output logic [17:0] tail_room,
  input  logic [STREAMS-1:0][16:0] held_words,
  input  logic [CAP_RUNGS-1:0][31:0] census_sums,
  input  logic [31:0] words_streamed,
  input  logic back_idle
);

  // tail bound: the result FIFO's records and the cycles a batch needs beside its words
  localparam int FIFO_RECORDS = 910;
  localparam int STOP_COST = 1536;

  typedef enum logic [3:0] {
    IDLE,
    SEED,
    BUILD,
    CENSUS_START,
    CENSUS_RUN,
    CENSUS_DRAIN,
    RUNG,
    PASS_START,
    PASS_RUN,
    PASS_DRAIN,
    FINISH
  } state_t;

  state_t state;
  /* verilator lint_off UNUSEDSIGNAL */
  // captured whole, the sequence number is not used
  pass_parameters_t parameters;
  /* verilator lint_on UNUSEDSIGNAL */
  logic scan_empty;
  logic pass_scan_empty;
  // no filled slot lies in the census sample, so the census read brings one empty word
  logic census_scan_empty;
  logic [15:0] scan_total;
  logic reading;
  logic reading_next;
  logic room_next;
  logic aborting;
  logic [1:0] settle;
  logic [3:0] in_flight;
  logic query_room;
  logic word_taken;
  logic query_word;
  logic query_entering;
  logic entered;
  logic entered_census;
  logic front_idle;
  logic query_phase;

  // pacing of the last read
  logic pass_reading;
  logic taken_before;
  logic [15:0] words_left;
  logic one_left;
  logic two_left;
  logic three_left;
  logic streams_light;
  logic last_allowed;
  logic pace_hold;

  // builder
  logic builder_start;
  logic builder_read_start;
  logic builder_ready_next;
  logic [SLOT_ADDRESS_WIDTH-1:0] builder_address_a, builder_address_b;
  logic builder_write_a, builder_write_b;
  directory_slot_t builder_write_data_a, builder_write_data_b;
  logic builder_done;
  logic builder_aborted;
  build_report_t builder_report;

  // directory
  // a copy of state == BUILD, since it selects the address of every directory block RAM
  logic building;
  logic [SLOT_ADDRESS_WIDTH-1:0] directory_address_a, directory_address_b;
  directory_slot_t directory_data_a, directory_data_b;
  logic [SLOT_ADDRESS_WIDTH-1:0] probe_address_a, probe_address_b;

  // query path
  query_t transformed;
  logic [4:0] scheduler_space;
  logic scheduler_clear;
  logic scheduler_empty;
  logic scheduled_valid;
  logic scheduled_ready;
  batch_t scheduled_batch;
  key_t scheduled_key;
  logic probe_idle;

  // rung choice
  logic rung_start;
  logic rung_done;
  logic [2:0] rung_chosen;

  // census limit
  logic [19:0] census_time;
  logic census_closed;
  logic closed_next;

  // match seed
  logic [3:0] seed_step;
  logic [23:0] square;
  logic seed_limited;

  // pass time bound
  logic pass_phase;
  logic [19:0] pass_time;
  logic [19:0] pass_time_next;
  logic [20:0] drain_load;
  logic [21:0] monitor;
  logic [21:0] monitor_step;
  logic pass_raise_next;
  logic pass_cutoff_next;
  logic [15:0] drain_queue;
  logic [4:0] drain_timer;
  logic drain_done;
  logic time_counted;

  // tail bound
  logic last_taken;
  logic tail_phase;
  logic tail_counting;
  logic owed_step;
  logic [9:0] tail_queue;
  logic [4:0] tail_timer;
  logic tail_drain_done;
  logic [20:0] tail_step;
  logic [20:0] tail_monitor;
  logic tail_raise_next;
  logic tail_cutoff_next;
  logic [16:0] room_start;

  // a HyperRAM reset during a job
  logic hram_ready_before;
  logic hram_lost;

  assign hram_lost = hram_ready_before && !scan_status.hram_ready;

  always_ff @(posedge clock or posedge reset)
    if (reset) hram_ready_before <= 1'b0;
    else hram_ready_before <= scan_status.hram_ready;

  assign scan_empty = (scan_status.search_count_a == '0) && (scan_status.search_count_b == '0);
  assign query_phase = (state == CENSUS_RUN) || (state == PASS_RUN);
  assign pass_phase = (state == PASS_START) || (state == PASS_RUN) || (state == PASS_DRAIN);
  assign pass_reading = (state == PASS_START) || (state == PASS_RUN);

  // scan read
  // A word offered while read_ready is high is always taken. A census word that arrives after the census
  // limit is taken and dropped, and the empty scan's single word is dropped as well.
  assign word_taken = read_valid && read_ready;
  assign query_word = query_phase && word_taken && !read_error
                      && !(read_last && (state == CENSUS_RUN ? census_scan_empty : pass_scan_empty));
  assign query_entering = query_word && !census_closed;

  always_comb begin
    reading_next = reading;
    if (state == CENSUS_START || state == PASS_START) reading_next = 1'b1;
    else if (query_phase && word_taken && read_last) reading_next = 1'b0;
  end

  // the room counts a word that may be taken in this cycle as already in flight
  assign room_next = 5'(in_flight) + 5'(query_room) < scheduler_space;
  assign closed_next = (state == CENSUS_RUN) && (census_closed || census_time >= parameters.census_limit);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reading <= 1'b0;
      in_flight <= '0;
      query_room <= 1'b0;
      census_closed <= 1'b0;
      read_ready <= 1'b0;
      read_start <= 1'b0;
      read_mode <= READ_INDEX_ORDER;
    end else begin
      reading <= reading_next;
      in_flight <= in_flight + 4'(query_entering) - 4'(transformed.valid);
      query_room <= room_next;
      census_closed <= closed_next;
      read_ready <= builder_ready_next || (reading_next && (room_next || closed_next) && !pace_hold);

      read_start <= builder_read_start || (state == CENSUS_START) || (state == PASS_START);
      case (state)
        CENSUS_START, CENSUS_RUN, CENSUS_DRAIN: read_mode <= READ_CENSUS;
        PASS_START, PASS_RUN, PASS_DRAIN: read_mode <= READ_PASS_ORDER;
        default: read_mode <= READ_INDEX_ORDER;
      endcase
    end
  end

  // pacing of the last read
  // The words left are counted a cycle late, as the queries are, and two flags say whether one or two
  // words are left, so that the take only steers a mux on the way to read_ready. The pacing test is
  // registered once more. The front and the streams can only empty while the last word waits, so the test
  // still holds in the cycle before the take.
  assign three_left = words_left == (taken_before ? 16'd4 : 16'd3);
  assign pace_hold = pass_reading && !last_allowed && (word_taken ? two_left : one_left);

  always_comb begin
    streams_light = 1'b1;
    for (int s = 0; s < STREAMS; s++)
      if (held_words[s] > 17'(parameters.tail_pace_limit[16:1])) streams_light = 1'b0;
  end

  always_ff @(posedge clock)
    if (state != PASS_RUN) words_left <= scan_total;
    else words_left <= words_left - 16'(taken_before);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      taken_before <= 1'b0;
      one_left <= 1'b0;
      two_left <= 1'b0;
      last_allowed <= 1'b0;
    end else begin
      taken_before <= word_taken;
      if (state != PASS_RUN) begin
        one_left <= scan_total == 16'd1;
        two_left <= scan_total == 16'd2;
      end else if (word_taken) begin
        one_left <= two_left;
        two_left <= three_left;
      end
      last_allowed <= (state == PASS_RUN) && !word_taken && (in_flight == '0) && scheduler_empty && probe_idle
                      && streams_light;
    end
  end

  // transform
  query_transform transform (
    .clock(clock),
    .reset(reset),
    .rotation({parameters.r22, parameters.r21, parameters.r20,
               parameters.r12, parameters.r11, parameters.r10,
               parameters.r02, parameters.r01, parameters.r00}),
    .translation({parameters.tz, parameters.ty, parameters.tx}),
    .in_valid(query_entering),
    .in_index(read_index),
    .in_point(read_data[47:0]),
    .out_query(transformed)
  );

  // scheduler
  query_scheduler scheduler (
    .clock(clock),
    .reset(reset),
    .shift(voxel_shift),
    .clear(scheduler_clear),
    .query(transformed),
    .query_space(scheduler_space),
    .batch_valid(scheduled_valid),
    .batch_ready(scheduled_ready),
    .batch(scheduled_batch),
    .batch_key(scheduled_key),
    .empty(scheduler_empty)
  );

  // probe engine
  probe_engine probe (
    .clock(clock),
    .reset(reset),
    .shift(voxel_shift),
    .census_mode(census_mode),
    .cutoff(pass_cutoff || tail_cutoff || census_closed),
    .cutoff_tail(tail_cutoff && !pass_cutoff),
    .in_valid(scheduled_valid),
    .in_ready(scheduled_ready),
    .in_batch(scheduled_batch),
    .in_key(scheduled_key),
    .address_a(probe_address_a),
    .read_data_a(directory_data_a),
    .address_b(probe_address_b),
    .read_data_b(directory_data_b),
    .query_valid(query_valid),
    .query(query),
    .query_last(query_last),
    .query_space(query_space),
    .bucket_valid(bucket_valid),
    .bucket_ready(bucket_ready),
    .bucket(bucket),
    .bucket_last(bucket_last),
    .idle(probe_idle)
  );

  // builder
  keyframe_builder builder (
    .clock(clock),
    .reset(reset),
    .start(builder_start),
    .shift(voxel_shift_request),
    .scan_empty(scan_empty),
    .read_start(builder_read_start),
    .read_valid(read_valid && building),
    .read_ready(read_ready),
    .read_ready_next(builder_ready_next),
    .read_index(read_index),
    .read_point(read_data[47:0]),
    .read_last(read_last),
    .read_error(read_error),
    .address_a(builder_address_a),
    .write_a(builder_write_a),
    .write_data_a(builder_write_data_a),
    .read_data_a(directory_data_a),
    .address_b(builder_address_b),
    .write_b(builder_write_b),
    .write_data_b(builder_write_data_b),
    .ref_write(ref_write),
    .ref_address(ref_address),
    .ref_data(ref_data),
    .done(builder_done),
    .aborted(builder_aborted),
    .report(builder_report)
  );

  // directory
  assign directory_address_a = building ? builder_address_a : probe_address_a;
  assign directory_address_b = building ? builder_address_b : probe_address_b;

  voxel_directory directory (
    .clock(clock),
    .address_a(directory_address_a),
    .write_a(building && builder_write_a),
    .write_data_a(builder_write_data_a),
    .read_data_a(directory_data_a),
    .address_b(directory_address_b),
    .write_b(building && builder_write_b),
    .write_data_b(builder_write_data_b),
    .read_data_b(directory_data_b)
  );

  // rung choice
  rung_select rung_choice (
    .clock(clock),
    .reset(reset),
    .start(rung_start),
    .sums(census_sums),
    .scale(parameters.census_scale),
    .budget(parameters.pass_budget),
    .minimum_rung(parameters.cap_min_rung),
    .done(rung_done),
    .rung(rung_chosen)
  );

  // job sequence
  assign front_idle = !reading && (in_flight == '0) && scheduler_empty && probe_idle;
  assign builder_start = (state == IDLE) && build_start && scan_status.search_valid;

  // The clears follow the start states by a cycle, so that they leave a register. The first query of a
  // census or pass is read from the HyperRAM many cycles after its start state.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      scheduler_clear <= 1'b0;
      census_clear <= 1'b0;
    end else begin
      scheduler_clear <= (state == CENSUS_START) || (state == PASS_START);
      census_clear <= (state == CENSUS_START);
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      building <= 1'b0;
      job_done <= 1'b0;
      job_status <= STATUS_COMPLETE;
      keyframe_valid <= 1'b0;
      voxel_shift <= '0;
      keyframe_voxels <= '0;
      cap_rung <= '0;
      census_mode <= 1'b0;
      aborting <= 1'b0;
      settle <= '0;
      rung_start <= 1'b0;
      build_report <= '0;
      pass_report <= '0;
      entered <= 1'b0;
      entered_census <= 1'b0;
    end else begin
      job_done <= 1'b0;
      rung_start <= 1'b0;

      if (query_phase && word_taken && read_error) aborting <= 1'b1;
      if (state != IDLE && hram_lost) aborting <= 1'b1;
      // queries are counted a cycle late, which keeps read_valid off the counters' carry chains
      entered <= query_entering;
      entered_census <= state == CENSUS_RUN;
      if (entered) begin
        if (entered_census) pass_report.census_samples <= pass_report.census_samples + 16'd1;
        else pass_report.results <= pass_report.results + 32'd1;
      end
      if (transformed.valid && transformed.out_of_range && !census_mode)
        pass_report.out_of_range <= pass_report.out_of_range + 32'd1;
      if (census_closed && (query_word || (scheduled_valid && scheduled_ready)))
        pass_report.census_cut <= 1'b1;
      if (pass_raise_next && !pass_raise) pass_report.raise_cycle <= pass_time_next;
      if (pass_cutoff_next && !pass_cutoff) pass_report.cutoff_cycle <= pass_time_next;
      if (last_taken) pass_report.last_query_cycle <= pass_time;

      case (state)
        IDLE:
          if (build_start) begin
            aborting <= 1'b0;
            build_report <= '0;
            build_report.voxel_shift <= voxel_shift_request;
            if (scan_status.search_valid) begin
              state <= BUILD;
              building <= 1'b1;
              keyframe_valid <= 1'b0;
              keyframe_voxels <= '0;
              voxel_shift <= voxel_shift_request;
            end else begin
              state <= FINISH;
              job_status <= STATUS_NO_SCAN;
            end
          end else if (pass_start) begin
            pass_report <= '0;
            aborting <= 1'b0;
            if (!keyframe_valid) begin
              state <= FINISH;
              job_status <= STATUS_NO_KEYFRAME;
            end else if (!scan_status.search_valid) begin
              state <= FINISH;
              job_status <= STATUS_NO_SCAN;
            end else begin
              state <= SEED;
              census_mode <= 1'b1;
              cap_rung <= '0;
            end
          end

        SEED:
          if (seed_step == '0) state <= CENSUS_START;

        BUILD:
          if (builder_done) begin
            state <= FINISH;
            building <= 1'b0;
            build_report <= builder_report;
            keyframe_valid <= !(builder_aborted || aborting || hram_lost);
            keyframe_voxels <= builder_report.voxels;
            job_status <= builder_aborted || aborting || hram_lost ? STATUS_ABORTED : STATUS_COMPLETE;
          end

        CENSUS_START:
          state <= CENSUS_RUN;

        CENSUS_RUN:
          if (front_idle) begin
            state <= CENSUS_DRAIN;
            settle <= '0;
          end

        // back_idle is taken after four steady cycles to cover any delay in the back reporting busy
        CENSUS_DRAIN:
          if (!back_idle) begin
            settle <= '0;
          end else if (settle != '1) begin
            settle <= settle + 1'b1;
          end else if (aborting) begin
            state <= FINISH;
            census_mode <= 1'b0;
            pass_report.words_streamed <= words_streamed;
            job_status <= STATUS_ABORTED;
          end else begin
            state <= RUNG;
            rung_start <= 1'b1;
            census_mode <= 1'b0;
          end

        RUNG:
          if (rung_done) begin
            state <= PASS_START;
            cap_rung <= rung_chosen;
            pass_report.cap_rung <= rung_chosen;
          end

        PASS_START:
          state <= PASS_RUN;

        PASS_RUN:
          if (front_idle) begin
            state <= PASS_DRAIN;
            settle <= '0;
          end

        PASS_DRAIN:
          if (!back_idle) begin
            settle <= '0;
          end else if (settle != '1) begin
            settle <= settle + 1'b1;
          end else begin
            state <= FINISH;
            pass_report.words_streamed <= words_streamed;
            job_status <= aborting ? STATUS_ABORTED : STATUS_COMPLETE;
          end

        FINISH: begin
          state <= IDLE;
          job_done <= 1'b1;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clock)
    if (state == IDLE && pass_start) parameters <= pass_parameters;

  // census limit
  always_ff @(posedge clock) begin
    if (state == CENSUS_START) census_time <= 20'd1;
    else census_time <= census_time + 20'd1;
  end

  // match seed
  // R squared is built by shift and add while the pass waits in SEED, so the seed is final in the cycle
  // that the census read is requested, long before any query can reach a lane
  assign seed_limited = parameters.match_enable && (parameters.match_distance[15:12] == '0);

  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      seed_step <= 4'd11;
      square <= '0;
    end else if (state == SEED) begin
      seed_step <= seed_step - 4'd1;
      square <= {square[22:0], 1'b0}
                + (parameters.match_distance[seed_step] ? 24'(parameters.match_distance[11:0]) : 24'd0);
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) match_seed <= '1;
    else if (state == CENSUS_START) match_seed <= seed_limited ? square + 24'd1 : '1;
  end

  // pass time bound
  // M = T' + 18 (N - P) is kept as a sum. It starts at T = 0, takes 18 N + 1 once in the second seed step and
  // then gains one in every counted cycle and loses 18 for every record that the packer takes.
  assign pass_time_next = pass_time + 20'(pass_time != '1);
  assign pass_raise_next = pass_raise || (pass_phase && monitor >= 22'(parameters.raise_limit));
  assign pass_cutoff_next = pass_cutoff || (pass_phase && monitor >= 22'(parameters.cutoff_limit));

  // The virtual drain takes a record every 18 cycles, as a host at the specified rate would. A cycle in
  // which the packer waits for FIFO room while the virtual drain has nothing left is the host's own delay,
  // so it is not counted.
  // A record holds the virtual drain for 18 cycles from the cycle in which it is taken.
  assign drain_done = (drain_queue != '0) && (drain_timer == 5'(DRAIN_CYCLES - 1));
  assign time_counted = !(packer_waiting && drain_queue == '0 && !record_taken);

  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      drain_queue <= '0;
      drain_timer <= '0;
    end else begin
      drain_queue <= drain_queue + 16'(record_taken) - 16'(drain_done);
      if (drain_queue == '0) drain_timer <= 5'(record_taken);
      else if (drain_done) drain_timer <= '0;
      else drain_timer <= drain_timer + 5'd1;
    end
  end

  always_comb begin
    if (state == SEED && seed_step == 4'd10) monitor_step = 22'(drain_load);
    else monitor_step = (record_taken ? -22'(DRAIN_CYCLES) : 22'd0) + 22'(time_counted);
  end

  always_ff @(posedge clock) begin
    if (state == IDLE && pass_start) begin
      scan_total <= 16'(scan_status.search_count_a) + 16'(scan_status.search_count_b);
      pass_scan_empty <= scan_empty;
      census_scan_empty <= scan_status.search_count_a <= 15'(CENSUS_FIRST_STATE[3:0]) * 15'd4
                           && scan_status.search_count_b <= 15'(CENSUS_FIRST_STATE[3:0]) * 15'd4;
    end
    drain_load <= {scan_total, 4'b0} + {4'b0, scan_total, 1'b1};
    if (state == IDLE) begin
      pass_time <= '0;
      monitor <= '0;
    end else begin
      pass_time <= pass_time_next;
      monitor <= monitor + monitor_step;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pass_raise <= 1'b0;
      pass_cutoff <= 1'b0;
    end else if (state == FINISH) begin
      pass_raise <= 1'b0;
      pass_cutoff <= 1'b0;
    end else begin
      pass_raise <= pass_raise_next;
      pass_cutoff <= pass_cutoff_next;
    end
  end

  // tail bound
  // G = U + 18 (V_t + N - P) is a sum loaded with 18 N beside M. V_t is a second virtual drain that takes no
  // record while it holds 910. A take moves a record from N - P to V_t, so it takes 18 off only when V_t is
  // full and does not drain in that cycle, and a completion of V_t's drain takes 18 off.
  assign last_taken = (state == PASS_RUN) && word_taken && read_last && !read_error && !pass_scan_empty;
  assign tail_counting = tail_phase || last_taken;
  assign tail_drain_done = (tail_queue != '0) && (tail_timer == 5'(DRAIN_CYCLES - 1));
  assign owed_step = tail_drain_done || (record_taken && tail_queue == 10'(FIFO_RECORDS));

  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      tail_queue <= '0;
      tail_timer <= '0;
    end else begin
      tail_queue <= tail_queue + 10'(record_taken && (tail_queue != 10'(FIFO_RECORDS) || tail_drain_done))
                    - 10'(tail_drain_done);
      if (tail_queue == '0) tail_timer <= 5'(record_taken);
      else if (tail_drain_done) tail_timer <= '0;
      else tail_timer <= tail_timer + 5'd1;
    end
  end
  assign tail_raise_next = tail_raise || (tail_counting && tail_monitor >= 21'(parameters.tail_raise_limit));
  assign tail_cutoff_next = tail_cutoff || (tail_counting && tail_monitor >= 21'(parameters.tail_limit));

  always_comb begin
    case ({owed_step, tail_counting && time_counted})
      2'b01: tail_step = 21'd1;
      2'b10: tail_step = -21'(DRAIN_CYCLES);
      2'b11: tail_step = 21'd1 - 21'(DRAIN_CYCLES);
      default: tail_step = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    room_start <= parameters.tail_limit > 17'(STOP_COST) ? parameters.tail_limit - 17'(STOP_COST) : '0;
    if (state == IDLE) tail_monitor <= '0;
    else if (state == SEED && seed_step == 4'd10) tail_monitor <= {drain_load[20:1], 1'b0};
    else tail_monitor <= tail_monitor + tail_step;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      tail_phase <= 1'b0;
      tail_raise <= 1'b0;
      tail_cutoff <= 1'b0;
      tail_room <= '1;
    end else if (state == FINISH) begin
      tail_phase <= 1'b0;
      tail_raise <= 1'b0;
      tail_cutoff <= 1'b0;
      tail_room <= '1;
    end else begin
      tail_phase <= tail_counting;
      tail_raise <= tail_raise_next;
      tail_cutoff <= tail_cutoff_next;
      if (!tail_counting) tail_room <= '1;
      else if (!tail_phase) tail_room <= 18'(room_start) - 18'(time_counted && room_start != '0);
      else tail_room <= tail_room - 18'(time_counted && tail_room != '0);
    end
  end

endmodule
