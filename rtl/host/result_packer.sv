module result_packer
  import knn_pkg::*;
#(
  parameter int FREE_WIDTH = 14
) (
  input  logic clock,
  input  logic reset,

  input  logic result_valid,
  output logic result_ready,
  input  result_t result,
  input  logic [1:0] result_cause,
  input  logic [2:0] cap_rung,
  input  logic [3:0] voxel_shift,

  input  logic job_running,
  input  logic [3:0] running_operation,
  input  logic [31:0] running_pass_sequence,
  input  logic [3:0] running_voxel_shift,
  input  logic pass_start,
  input  logic dump_start,
  input  logic job_done,
  input  logic [3:0] job_status,
  /* verilator lint_off UNUSEDSIGNAL */
  // The build record takes k from the job, and the packer counts results itself.
  input  build_report_t build_report,
  input  pass_report_t pass_report,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic job_finished,
  output logic [3:0] finished_operation,
  output logic [3:0] finished_status,
  output logic idle,

  input  logic [3:0] memory_operation,
  input  logic [3:0] memory_voxel_shift,
  input  logic [31:0] memory_pass_sequence,

  input  logic scan_valid,
  input  logic [14:0] scan_count_a,
  input  logic [14:0] scan_count_b,
  output logic dump_active,
  output logic read_start,
  output logic [1:0] read_mode,
  input  logic read_valid,
  output logic read_ready,
  input  logic [63:0] read_data,
  input  logic read_last,
  input  logic read_error,

  input  logic bridge_down,
  input  logic search_settled,
  input  logic counts_settled,
  input  logic [15:0] pass_emitted,
  input  logic [15:0] pass_dropped,
  output logic taken_event,
  output logic [1:0] refused_events,
  output logic committed_event,
  output logic closing_event,
  input  logic closing_delivered,
  input  logic closing_lost,
  output logic write_valid,
  input  logic write_ready,
  output logic [31:0] write_data,
  output logic write_end,
  output logic write_discard,
  input  logic [FREE_WIDTH-1:0] write_free,

  output logic [31:0] results_dropped,

  output logic record_taken,
  output logic packer_waiting,
  output logic [15:0] matched_queries,
  output logic [15:0] full_queries,
  output logic [18:0] neighbor_pairs,
  output logic [31:0] match_sequence,
  output logic [15:0] raised_records,
  output logic [15:0] unsearched_records
);

  localparam int RESULT_WORDS = 1 + NEIGHBORS;
  localparam int PASS_END_WORDS = 17;
  localparam int BUILD_WORDS = 6;
  localparam int BLOCK_WORDS = 1 + 2 * BURST_SLOTS;
  localparam logic [31:0] FILL_WORD = 32'hFFFF_FFFF;
  localparam logic [14:0] PORT_B_FIRST_SLOT = 15'(PORT_SLOTS);

  // causes that a result carries besides its rung and flag
  localparam logic [1:0] CAUSE_TAIL_RAISE = 2'd1;
  localparam logic [1:0] CAUSE_TAIL_CUTOFF = 2'd2;
  localparam logic [1:0] CAUSE_STOP = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    RESULT,
    CLOSE,
    DUMP_HEADER,
    DUMP_BODY
  } state_t;

  state_t state;
  logic [4:0] word_index;

  // output stage
  logic advance;
  logic end_accepted;
  logic unit_open;
  logic unit_is_result;
  logic cut_now;

  // The free count is compared a cycle early, with margin for the words
  // written meanwhile, to keep the fifo's pointer arithmetic off the record start.
  logic room;

  always_ff @(posedge clock or posedge reset)
    if (reset) room <= 1'b0;
    else room <= write_free > FREE_WIDTH'(BLOCK_WORDS + 4);

  // a result waits for the host when the search back offers it and the result FIFO has no room
  always_ff @(posedge clock or posedge reset)
    if (reset) packer_waiting <= 1'b0;
    else packer_waiting <= result_valid && !bridge_down && !room;

  assign advance = !write_valid || write_ready;
  assign end_accepted = write_valid && write_ready && write_end;
  assign cut_now = bridge_down && unit_open && !end_accepted;

  // result record
  logic [2:0] scale_shift;
  neighbor_t [NEIGHBORS-1:0] neighbors;
  neighbor_t neighbor;
  logic [3:0] header_count;
  index_t header_query;
  logic header_out_of_range;
  logic header_unsearched;
  logic [2:0] header_rung;
  logic [1:0] header_cause;
  logic [31:0] result_header;
  logic [31:0] neighbor_word;
  logic [16:0] scaled_distance;
  logic [31:0] pass_cycles;
  logic [32:0] pass_cycles_next;

  assign result_header = {RECORD_RESULT, header_rung, running_pass_sequence[2:0], header_unsearched,
                          header_out_of_range, header_rung != 3'd0, header_count, header_query};

  // Neighbor word w of the record, 1 to 8, is read from entry w - 1 rather than shifted out, so that
  // the output handshake enables no more than the output stage.
  assign neighbor = neighbors[3'(word_index - 1'b1)];
  assign scaled_distance = 17'(neighbor.distance >> scale_shift);
  assign neighbor_word = word_index <= 5'(header_count) ? {neighbor.index, scaled_distance} : FILL_WORD;

  // distance scale, 2k - 13
  always_ff @(posedge clock)
    scale_shift <= voxel_shift > 4'd6 ? 3'(2 * voxel_shift - 4'd13) : 3'd0;

  // match counters of the running pass
  logic [15:0] matched_count;
  logic [15:0] full_count;
  logic [18:0] pairs_count;
  logic [15:0] raised_count;
  logic [15:0] unsearched_count;
  logic [15:0] tail_raised_count;
  logic [15:0] tail_unsearched_count;
  logic [15:0] stopped_count;

  // closing records of passes and builds
  logic close_pending;
  logic close_abort;
  logic close_refused;
  logic [3:0] close_operation;
  logic [3:0] close_status;
  logic [31:0] close_sequence;
  logic [3:0] close_shift;
  logic [31:0] close_cycles;
  /* verilator lint_off UNUSEDSIGNAL */
  pass_report_t close_pass;
  build_report_t close_build;
  /* verilator lint_on UNUSEDSIGNAL */
  logic close_is_pass;
  logic close_start;
  logic [4:0] close_last_index;
  logic [31:0] close_word;
  logic abort_pending;

  assign abort_pending = (memory_operation == JOB_BUILD || memory_operation == JOB_PASS) && !job_running
                         && !closing_delivered;
  assign close_is_pass = close_operation == JOB_PASS;
  assign close_last_index = close_is_pass ? 5'(PASS_END_WORDS - 1) : 5'(BUILD_WORDS - 1);

  always_comb begin
    close_word = '0;
    if (close_is_pass) begin
      case (word_index)
        5'd0: close_word = {RECORD_PASS_END, 3'b000, close_sequence[2:0], 18'b0, close_status};
        5'd1: close_word = close_sequence;
        5'd2: close_word = 32'(pass_emitted);
        5'd3: close_word = 32'(pass_dropped);
        5'd4: close_word = close_pass.out_of_range;
        5'd5: close_word = close_cycles;
        5'd6: close_word = {close_pass.census_samples, 12'b0, close_pass.census_cut, close_pass.cap_rung};
        5'd7: close_word = close_pass.words_streamed;
        5'd8: close_word = 32'(matched_count);
        5'd9: close_word = 32'(full_count);
        5'd10: close_word = 32'(pairs_count);
        5'd11: close_word = {unsearched_count, raised_count};
        5'd12: close_word = 32'(close_pass.raise_cycle);
        5'd13: close_word = 32'(close_pass.cutoff_cycle);
        5'd14: close_word = {tail_unsearched_count, tail_raised_count};
        5'd15: close_word = 32'(stopped_count);
        5'd16: close_word = 32'(close_pass.last_query_cycle);
        default: close_word = '0;
      endcase
    end else begin
      case (word_index)
        5'd0: close_word = {RECORD_BUILD, 20'b0, close_shift, close_status};
        5'd1: close_word = 32'(close_build.voxels);
        5'd2: close_word = 32'(close_build.points_placed);
        5'd3: close_word = 32'(close_build.dropped_full);
        5'd4: close_word = 32'(close_build.dropped_probe);
        5'd5: close_word = {close_build.probes, 3'b000, close_build.longest_displacement};
        default: close_word = '0;
      endcase
    end
  end

  // scan dump
  logic dump_pending;
  logic [3:0] dump_status;
  logic dump_error;
  logic dump_cut;
  logic [14:0] dump_count_a;
  logic [14:0] dump_count_b;
  logic [15:0] slots_left;
  logic [14:0] port_left;
  logic in_port_b;
  logic [14:0] slot_index;
  logic [4:0] block_left;
  logic [4:0] block_size;
  logic block_boundary;
  logic block_broken;
  logic high_pending;
  logic [31:0] slot_high;
  logic read_done;
  logic dump_draining;
  logic dump_in_block;
  logic take_slot;
  logic drain_word;
  logic [31:0] dump_header_word;
  logic [31:0] block_header_word;
  logic [3:0] dump_final_status;

  assign block_size = port_left < 15'(BURST_SLOTS) ? 5'(port_left) : 5'(BURST_SLOTS);
  assign block_boundary = block_left == '0 && !high_pending;
  assign dump_draining = state == DUMP_BODY && !cut_now && (dump_cut || (slots_left == '0 && !high_pending));
  assign dump_in_block = state == DUMP_BODY && !cut_now && !dump_draining && !block_boundary;
  assign take_slot = dump_in_block && advance && !high_pending && !read_done && read_valid;
  assign drain_word = dump_draining && !read_done && read_valid;
  assign block_broken = read_error || (read_last && slots_left != 16'd1);
  assign read_ready = take_slot || drain_word;
  assign read_mode = READ_INDEX_ORDER;
  assign dump_header_word = word_index == 5'd0 ? {RECORD_DUMP, 24'b0, dump_status}
                                               : {1'b0, dump_count_b, 1'b0, dump_count_a};
  assign block_header_word = {RECORD_DUMP_BLOCK, 7'b0, block_size, 1'b0, slot_index};
  assign dump_final_status = dump_status != STATUS_COMPLETE ? dump_status
                           : dump_error ? STATUS_ABORTED : STATUS_COMPLETE;

  // record starts
  // result_ready is raised a cycle ahead, only for a cycle in which the packer is idle. A taken record
  // needs no room in the output stage, because its header waits in its own registers.
  logic take;
  logic result_drop;
  logic header_drop;
  logic result_cut;
  logic stays_idle;
  logic result_leaving;

  assign take = result_valid && result_ready;
  assign result_cut = cut_now && unit_is_result;
  assign result_drop = take && bridge_down;
  assign header_drop = state == RESULT && word_index == '0 && bridge_down;
  assign stays_idle = state == IDLE && (!take || bridge_down) && (result_valid || !(close_pending || dump_pending));
  assign result_leaving = state == RESULT && (bridge_down || (word_index == 5'(RESULT_WORDS - 1) && advance));

  always_ff @(posedge clock or posedge reset)
    if (reset) result_ready <= 1'b0;
    else result_ready <= !abort_pending && search_settled && (bridge_down || room) && (stays_idle || result_leaving);

  assign idle = state == IDLE && !abort_pending && !close_pending && !dump_pending;

  // pass counters
  logic pass_closed;

  assign pass_cycles_next = 33'(pass_cycles) + 33'd1;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pass_cycles <= '0;
      taken_event <= 1'b0;
      refused_events <= '0;
      committed_event <= 1'b0;
      closing_event <= 1'b0;
      results_dropped <= '0;
    end else begin
      // saturates, by the carry out of the increment
      if (pass_start) pass_cycles <= '0;
      else if (!pass_cycles_next[32]) pass_cycles <= pass_cycles_next[31:0];

      // Events are counted a cycle late, which keeps the fifo handshake off the
      // adders.
      taken_event <= take;
      refused_events <= 2'(result_cut) + 2'(result_drop) + 2'(header_drop);
      committed_event <= end_accepted && unit_is_result;
      closing_event <= end_accepted && !unit_is_result && state == CLOSE;

      if (pass_closed && !close_refused) results_dropped <= results_dropped + 32'(pass_dropped);
    end
  end

  assign record_taken = taken_event;

  always_ff @(posedge clock)
    if (take) begin
      neighbors <= result.neighbors;
      header_count <= result.count;
      header_query <= result.query;
      header_out_of_range <= result.out_of_range;
      header_unsearched <= result.unsearched;
      header_rung <= result.rung;
      header_cause <= result_cause;
    end

  // The fields of a taken record stay in the header registers for the cycle after the take, even
  // when the record is dropped, so every record of the pass is counted a cycle late. The counters
  // clear synchronously, which leaves their flip-flops a single set or reset input.
  always_ff @(posedge clock) begin
    if (reset || pass_start) begin
      matched_count <= '0;
      full_count <= '0;
      pairs_count <= '0;
      raised_count <= '0;
      unsearched_count <= '0;
      tail_raised_count <= '0;
      tail_unsearched_count <= '0;
      stopped_count <= '0;
    end else if (taken_event) begin
      matched_count <= matched_count + 16'(header_count != '0);
      full_count <= full_count + 16'(header_count[3]);
      pairs_count <= pairs_count + 19'(header_count);
      raised_count <= raised_count + 16'(header_rung == 3'd7 && cap_rung != 3'd7);
      unsearched_count <= unsearched_count + 16'(header_unsearched);
      tail_raised_count <= tail_raised_count + 16'(header_cause == CAUSE_TAIL_RAISE);
      tail_unsearched_count <= tail_unsearched_count + 16'(header_cause == CAUSE_TAIL_CUTOFF && header_unsearched);
      stopped_count <= stopped_count + 16'(header_cause == CAUSE_STOP && header_unsearched);
    end
  end

  // job completion reports
  logic job_taken;

  assign pass_closed = state == CLOSE && close_is_pass && word_index == close_last_index + 5'd2 && closing_delivered;
  assign job_taken = job_done && job_running && (running_operation == JOB_BUILD || running_operation == JOB_PASS);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      close_pending <= 1'b0;
      dump_pending <= 1'b0;
    end else begin
      if (job_taken) close_pending <= 1'b1;
      else if (state == IDLE && !abort_pending && !result_valid && close_pending) close_pending <= 1'b0;

      if (dump_start) dump_pending <= 1'b1;
      else if (state == IDLE && !abort_pending && !result_valid && !close_pending) dump_pending <= 1'b0;
    end
  end

  // A refused job carries zeros in place of its report.
  logic job_refused;

  assign job_refused = job_status == STATUS_NO_KEYFRAME || job_status == STATUS_NO_SCAN;

  assign close_start = state == CLOSE && word_index == '0 && !cut_now && advance && room && counts_settled
                       && !bridge_down;

  always_ff @(posedge clock)
    if (close_start) close_cycles <= close_abort ? '0 : pass_cycles;

  // The match registers follow an end-of-pass record a cycle after its first word, while the counters
  // stand still, which keeps the output handshake off their enables.
  logic pass_end_written;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pass_end_written <= 1'b0;
      matched_queries <= '0;
      full_queries <= '0;
      neighbor_pairs <= '0;
      match_sequence <= '1;
      raised_records <= '0;
      unsearched_records <= '0;
    end else begin
      pass_end_written <= close_start && close_is_pass;
      if (pass_end_written) begin
        matched_queries <= matched_count;
        full_queries <= full_count;
        neighbor_pairs <= pairs_count;
        match_sequence <= close_sequence;
        raised_records <= raised_count;
        unsearched_records <= unsearched_count;
      end
    end
  end

  // reports cleared as a synchronous reset
  always_ff @(posedge clock)
    if ((job_taken && job_refused) || (!job_taken && state == IDLE && abort_pending)) begin
      close_pass <= '0;
      close_build <= '0;
    end else if (job_taken) begin
      close_pass <= pass_report;
      close_build <= build_report;
    end

  always_ff @(posedge clock) begin
    if (job_taken) begin
      close_refused <= job_refused;
      close_status <= job_status;
      close_operation <= running_operation;
      close_sequence <= running_pass_sequence;
      close_shift <= running_voxel_shift;
      close_abort <= 1'b0;
    end else if (state == IDLE && abort_pending) begin
      close_status <= STATUS_ABORTED;
      close_operation <= memory_operation;
      close_sequence <= memory_pass_sequence;
      close_shift <= memory_voxel_shift;
      close_refused <= 1'b0;
      close_abort <= 1'b1;
    end
  end

  // output word
  // The word is chosen from the state alone and taken whenever the output stage moves, so that the
  // result FIFO's ready only enables these registers.
  logic [31:0] next_word;
  logic next_end;

  always_comb begin
    case (state)
      RESULT: begin
        next_word = word_index == '0 ? result_header : neighbor_word;
        next_end = word_index == 5'(RESULT_WORDS - 1);
      end
      DUMP_HEADER: begin
        next_word = dump_header_word;
        next_end = word_index == 5'd1;
      end
      DUMP_BODY: begin
        next_word = block_boundary ? block_header_word : high_pending ? slot_high : read_data[31:0];
        next_end = !block_boundary && high_pending && block_left == '0;
      end
      default: begin
        next_word = close_word;
        next_end = word_index == close_last_index;
      end
    endcase
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_data <= '0;
      write_end <= 1'b0;
    end else if (advance) begin
      write_data <= next_word;
      write_end <= next_end;
    end
  end

  // record writer
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      word_index <= '0;
      write_valid <= 1'b0;
      write_discard <= 1'b0;
      unit_open <= 1'b0;
      unit_is_result <= 1'b0;
      job_finished <= 1'b0;
      finished_operation <= '0;
      finished_status <= '0;
      dump_active <= 1'b0;
      read_start <= 1'b0;
      dump_status <= '0;
      dump_error <= 1'b0;
      dump_cut <= 1'b0;
      dump_count_a <= '0;
      dump_count_b <= '0;
      slots_left <= '0;
      port_left <= '0;
      in_port_b <= 1'b0;
      slot_index <= '0;
      block_left <= '0;
      high_pending <= 1'b0;
      slot_high <= '0;
      read_done <= 1'b0;
    end else begin
      write_discard <= 1'b0;
      job_finished <= 1'b0;
      read_start <= 1'b0;

      // output stage
      if (advance) write_valid <= 1'b0;
      if (end_accepted) unit_open <= 1'b0;

      // A bridge reset inside a unit drops the unit, since the bridge starts
      // again at a record boundary.
      if (cut_now) begin
        write_discard <= 1'b1;
        write_valid <= 1'b0;
        unit_open <= 1'b0;
      end


      case (state)
        IDLE: begin
          word_index <= '0;

          // A closing record already past the fifo can still leave after a
          // search reset and clear the job memory, so the abort waits for
          // the counts to settle.
          if (take) begin
            if (!bridge_down) state <= RESULT;
          end else if (abort_pending) begin
            if (counts_settled) state <= CLOSE;
          end else if (!result_valid && close_pending) begin
            state <= CLOSE;
          end else if (!result_valid && dump_pending) begin
            dump_count_a <= scan_count_a;
            dump_count_b <= scan_count_b;
            slots_left <= 16'(scan_count_a) + 16'(scan_count_b);
            port_left <= scan_count_a;
            in_port_b <= 1'b0;
            slot_index <= '0;
            dump_error <= 1'b0;
            dump_cut <= 1'b0;
            block_left <= '0;
            high_pending <= 1'b0;
            if (scan_valid) begin
              dump_status <= STATUS_COMPLETE;
              dump_active <= 1'b1;
              read_start <= 1'b1;
              read_done <= 1'b0;
            end else begin
              dump_status <= STATUS_NO_SCAN;
              read_done <= 1'b1;
            end
            state <= DUMP_HEADER;
          end
        end

        // A record whose header has not left yet is dropped like one taken
        // during a bridge reset.
        RESULT: begin
          if (bridge_down) begin
            state <= IDLE;
          end else if (advance) begin
            write_valid <= 1'b1;
            word_index <= word_index + 1'b1;
            if (word_index == '0) begin
              unit_open <= 1'b1;
              unit_is_result <= 1'b1;
            end else begin
              if (word_index == 5'(RESULT_WORDS - 1)) state <= IDLE;
            end
          end
        end

        // The job ends when its closing record has left on the bridge. A
        // closing record that a bridge reset cuts or flushes is written again
        // once the bridge is back, with the counts that the reset changed.
        CLOSE: begin
          finished_operation <= close_operation;
          finished_status <= close_status;

          if (cut_now) begin
            word_index <= '0;
          end else if (word_index == '0) begin
            if (close_start) begin
              write_valid <= 1'b1;
              unit_open <= 1'b1;
              unit_is_result <= 1'b0;
              word_index <= 5'd1;
            end
          end else if (word_index <= close_last_index) begin
            if (advance) begin
              write_valid <= 1'b1;
              word_index <= word_index + 1'b1;
            end
          end else if (word_index == close_last_index + 5'd1) begin
            if (end_accepted) word_index <= word_index + 1'b1;
          end else if (closing_lost) begin
            word_index <= '0;
          end else if (closing_delivered) begin
            job_finished <= 1'b1;
            state <= IDLE;
          end
        end

        DUMP_HEADER: begin
          finished_operation <= JOB_DUMP;
          finished_status <= dump_final_status;

          if (bridge_down && (word_index == '0 || cut_now)) begin
            if (dump_status == STATUS_COMPLETE) begin
              dump_cut <= 1'b1;
              state <= DUMP_BODY;
            end else begin
              job_finished <= 1'b1;
              state <= IDLE;
            end
          end else if (advance && (word_index != '0 || room)) begin
            write_valid <= 1'b1;
            unit_open <= 1'b1;
            unit_is_result <= 1'b0;
            word_index <= word_index + 1'b1;
            if (word_index == 5'd1) begin
              if (dump_status == STATUS_COMPLETE) begin
                state <= DUMP_BODY;
              end else begin
                job_finished <= 1'b1;
                state <= IDLE;
              end
            end
          end
        end

        DUMP_BODY: begin
          finished_operation <= JOB_DUMP;
          finished_status <= dump_final_status;

          if (cut_now) begin
            dump_cut <= 1'b1;
          end else if (dump_draining) begin
            if (drain_word && read_error) dump_error <= 1'b1;
            if (drain_word && read_last) read_done <= 1'b1;
            if (read_done || (drain_word && read_last)) begin
              dump_active <= 1'b0;
              job_finished <= 1'b1;
              state <= IDLE;
            end
          end else if (block_boundary) begin
            // blocks never straddle the ports
            if (port_left == '0 && !in_port_b) begin
              in_port_b <= 1'b1;
              port_left <= dump_count_b;
              slot_index <= PORT_B_FIRST_SLOT;
            end else if (bridge_down) begin
              dump_cut <= 1'b1;
            end else if (advance && room) begin
              write_valid <= 1'b1;
              unit_open <= 1'b1;
              unit_is_result <= 1'b0;
              block_left <= block_size;
            end
          end else if (advance) begin
            if (high_pending) begin
              write_valid <= 1'b1;
              high_pending <= 1'b0;
            end else if (take_slot) begin
              if (read_last || read_error) read_done <= 1'b1;

              // A read cut short leaves the block incomplete, so the block is
              // discarded and the dump ends with the blocks already written.
              if (block_broken) begin
                dump_error <= 1'b1;
                dump_cut <= 1'b1;
                write_discard <= 1'b1;
                write_valid <= 1'b0;
                unit_open <= 1'b0;
                block_left <= '0;
              end else begin
                write_valid <= 1'b1;
                slot_high <= read_data[63:32];
                high_pending <= 1'b1;
                block_left <= block_left - 1'b1;
                port_left <= port_left - 1'b1;
                slot_index <= slot_index + 1'b1;
                slots_left <= slots_left - 1'b1;
              end
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
