/* verilator lint_off PROCASSINIT */
module hram_controller #(
  parameter int POWER_UP_CYCLES = 15000
) (
  input  logic clock,
  input  logic reset,

  input  logic write_queue_valid,
  output logic write_queue_ready,
  input  logic [63:0] write_queue_data,
  input  logic write_queue_end,

  input  logic request_valid,
  output logic request_ready,
  input  logic [26:0] request_data,

  output logic response_valid,
  input  logic response_ready,
  output logic [63:0] response_data,
  output logic response_end,
  output logic response_discard,
  input  logic [9:0] response_free,

  output logic ready,
  output logic [5:0] writes_done,

  output logic select,
  output logic clock_enable,
  output logic [15:0] dq_out,
  output logic dq_drive,
  output logic [1:0] rwds_out,
  output logic rwds_drive,
  input  logic [15:0] dq_in,
  input  logic [1:0] rwds_in,
  output logic delay_load,
  output logic delay_move
);

  // bus cycles of a transaction, counted from the cycle in which CS# falls
  // The device counts the initial latency from the last command clock, so
  // bus cycle 15 carries the first data on its rising edge of CK.
  localparam int COMMAND_CLOCKS = 3;
  localparam int LATENCY_CLOCKS = 12;
  localparam int FIRST_DATA = COMMAND_CLOCKS + LATENCY_CLOCKS;
  localparam int STROBE_DRIVE = 1 + COMMAND_CLOCKS + 2;
  localparam int WRITE_HOLD = 1;
  localparam int READ_HOLD = 2;
  localparam int DESELECT_CYCLES = 4;
  localparam int GUARD_CYCLES = 16;
  localparam int TRAINING_CLOCKS = 8;
  localparam int RESPONSE_ROOM = 33;

  // power-up wait
  // The device needs 150 us after power-up before its first access. The
  // counter has no reset, so a later HyperRAM reset does not wait again.
  localparam int POWER_WIDTH = $clog2(POWER_UP_CYCLES + 1);

  logic powered = 1'b0;
  logic [POWER_WIDTH-1:0] power_count = '0;

  always_ff @(posedge clock) begin
    if (!powered) begin
      power_count <= power_count + 1'b1;
      if (power_count == POWER_WIDTH'(POWER_UP_CYCLES - 1)) powered <= 1'b1;
    end
  end

  // mode
  typedef enum logic [1:0] {
    GUARD,
    TRAIN,
    RUN
  } mode_t;

  mode_t mode;
  logic [4:0] guard_count;
  logic trained;
  logic [4:0] offset;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      mode <= GUARD;
      guard_count <= '0;
      ready <= 1'b0;
    end else begin
      case (mode)
        GUARD: begin
          if (guard_count != 5'(GUARD_CYCLES)) guard_count <= guard_count + 1'b1;
          else if (powered && trained) mode <= RUN;
          else if (powered) mode <= TRAIN;
        end
        TRAIN: if (trained) mode <= RUN;
        default: ;
      endcase
      ready <= mode == RUN;
    end
  end

  // transaction engine
  logic busy;
  logic [6:0] step;
  logic is_write;
  logic is_training;
  logic [6:0] data_clocks;
  logic [47:0] command;
  logic [4:0] burst_slots;

  logic training_request;
  logic training_pending;
  logic start_training;
  logic start_write;
  logic start_read;
  logic start;
  logic last_was_read;
  logic fetching;

  // The command and step limits of the next write and the next read are
  // worked out a cycle ahead, so a start only selects them.
  typedef struct packed {
    logic [47:0] command;
    logic [4:0] slots;
    logic [6:0] clocks;
    logic [6:0] data_last;
    logic [6:0] select_last;
    logic [6:0] before_penultimate;
  } plan_t;

  function automatic plan_t make_plan(input logic read, input logic [4:0] slots, input logic [6:0] clocks,
                                      input logic [21:0] address);
    plan_t plan;
    plan.command = {read, 1'b0, 1'b1, 10'b0, address[21:3], 13'b0, address[2:0]};
    plan.slots = slots;
    plan.clocks = clocks;
    plan.data_last = 7'(FIRST_DATA - 1) + clocks;
    // the pin cell holds CS# low one edge longer than select
    plan.select_last = plan.data_last + (read ? 7'(READ_HOLD) : 7'(WRITE_HOLD)) - 7'd1;
    plan.before_penultimate = plan.select_last + 7'(DESELECT_CYCLES) - 7'd1;
    return plan;
  endfunction

  localparam plan_t TRAINING_PLAN = make_plan(1'b1, 5'd2, 7'(TRAINING_CLOCKS), '0);

  logic [26:0] header;
  logic header_valid;
  logic take_header;
  plan_t write_plan;
  plan_t read_plan;
  plan_t chosen_plan;

  // A request is planned from the queue's output word, which stays in the
  // queue until its burst starts, so a search reset still drops it there.
  // A header is taken only when the bus is free, and its burst goes next.
  //
  // Both are chosen a cycle ahead, so that request_ready and
  // write_queue_ready are flops. A header is offered room only if it was
  // already waiting in the cycle before, and a read chosen this way starts
  // only if its request is still there, because a search reset can empty
  // either queue in between.
  logic go_write;
  logic go_read;
  logic go_training;

  assign take_header = write_queue_ready && write_queue_valid && !fetching;
  assign start_training = go_training;
  assign start_write = go_write;
  assign start_read = go_read && request_valid;
  assign start = start_training || start_write || start_read;
  assign request_ready = go_read;
  assign chosen_plan = start_write ? write_plan : start_read ? read_plan : TRAINING_PLAN;

  always_ff @(posedge clock) begin
    if (take_header) header <= write_queue_data[26:0];
    write_plan <= make_plan(1'b0, header[26:22], {header[26:22], 2'b00}, header[21:0]);
    read_plan <= make_plan(1'b1, request_data[26:22], {request_data[26:22], 2'b00}, request_data[21:0]);
  end

  // write data, one word ahead of the bus
  logic [63:0] next_word;
  logic next_full;
  logic fetch_word;
  logic [47:0] shift_word;

  assign fetch_word = write_queue_ready && write_queue_valid && fetching;

  // Each phase flag describes the current step and is set and cleared on
  // an exact step, so the bus signals need no comparison of ranges.
  logic command_phase;
  logic clock_phase;
  logic data_phase;
  logic select_phase;
  logic strobe_phase;
  logic [1:0] pair_index;
  logic [6:0] data_last;
  logic [6:0] select_last;
  logic [6:0] before_penultimate_step;
  logic finishing;
  logic write_finish;

  // The bus is free in the next cycle when nothing starts in this one and
  // the transaction ends or is already over. A header is offered room only
  // when it is the write's turn, and a read is chosen only when neither a
  // header is held nor one is offered room.
  logic penultimate;
  logic free_after;
  logic response_room;
  logic header_seen;
  logic header_offer;
  logic data_taken;
  logic fetching_next;
  logic next_full_next;

  assign free_after = !start && (!busy || finishing || penultimate);
  assign header_seen = write_queue_valid && !write_queue_ready;
  assign header_offer = mode == RUN && free_after && !header_valid && !fetching && header_seen
                     && (last_was_read || !(request_valid && response_room));
  assign data_taken = busy && is_write && data_phase && pair_index == 2'd0;
  assign fetching_next = start_write || (fetching && !(fetch_word && write_queue_end));
  assign next_full_next = !data_taken && (next_full || fetch_word);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      go_write <= 1'b0;
      go_read <= 1'b0;
      go_training <= 1'b0;
      write_queue_ready <= 1'b0;
      response_room <= 1'b0;
    end else begin
      go_write <= mode == RUN && free_after && header_valid;
      go_read <= mode == RUN && free_after && request_valid && response_room && !header_valid && !take_header
              && !header_offer;
      go_training <= mode == TRAIN && free_after && (training_pending || training_request);
      write_queue_ready <= fetching_next ? !next_full_next : header_offer;
      response_room <= response_free >= 10'(RESPONSE_ROOM);
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      training_pending <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      before_penultimate_step <= '0;
      penultimate <= 1'b0;
      data_last <= '0;
      select_last <= '0;
      is_write <= 1'b0;
      is_training <= 1'b0;
      data_clocks <= '0;
      command <= '0;
      burst_slots <= '0;
      last_was_read <= 1'b0;
      header_valid <= 1'b0;
      fetching <= 1'b0;
      next_full <= 1'b0;
      command_phase <= 1'b0;
      clock_phase <= 1'b0;
      data_phase <= 1'b0;
      select_phase <= 1'b0;
      strobe_phase <= 1'b0;
      pair_index <= '0;
      finishing <= 1'b0;
      write_finish <= 1'b0;
      clock_enable <= 1'b0;
      dq_drive <= 1'b0;
      rwds_drive <= 1'b0;
    end else begin
      if (training_request) training_pending <= 1'b1;
      else if (start_training) training_pending <= 1'b0;

      if (take_header) header_valid <= 1'b1;
      else if (start_write) header_valid <= 1'b0;

      if (fetch_word) begin
        next_full <= 1'b1;
        if (write_queue_end) fetching <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
        step <= '0;
        is_write <= start_write;
        is_training <= start_training;
        burst_slots <= chosen_plan.slots;
        data_clocks <= chosen_plan.clocks;
        data_last <= chosen_plan.data_last;
        select_last <= chosen_plan.select_last;
        before_penultimate_step <= chosen_plan.before_penultimate;
        command <= chosen_plan.command;
        if (!start_training) last_was_read <= start_read;
        if (start_write) fetching <= 1'b1;
        command_phase <= 1'b1;
        clock_phase <= 1'b0;
        data_phase <= 1'b0;
        select_phase <= 1'b1;
        strobe_phase <= 1'b0;
        pair_index <= '0;
        penultimate <= 1'b0;
        finishing <= 1'b0;
      end else if (busy) begin
        step <= step + 1'b1;
        command_phase <= command_phase && step != 7'(COMMAND_CLOCKS);
        clock_phase <= step == 7'd0 || (clock_phase && step != data_last);
        data_phase <= step == 7'(FIRST_DATA - 1) || (data_phase && step != data_last);
        select_phase <= select_phase && step != select_last;
        strobe_phase <= is_write && (step == 7'(STROBE_DRIVE - 1) || (strobe_phase && step != data_last));
        pair_index <= data_phase ? pair_index + 1'b1 : 2'd0;
        penultimate <= step == before_penultimate_step;
        finishing <= penultimate;
        if (finishing) busy <= 1'b0;
      end

      write_finish <= busy && is_write && data_phase && step == data_last;

      // bus signals for bus cycle step
      clock_enable <= busy && clock_phase;
      dq_drive <= busy && (command_phase || (is_write && clock_phase));
      rwds_drive <= busy && strobe_phase;

      if (data_taken) next_full <= 1'b0;
    end
  end

  // select has no reset and drops one edge after a reset starts, and the
  // pin cell adds one more, so CS# rises after the last pulse of hr_ck and
  // after the device has driven the data for it.
  logic select_register = 1'b0;

  always_ff @(posedge clock)
    select_register <= busy && select_phase;

  assign select = select_register;

  // every byte of a write burst is written
  assign rwds_out = 2'b00;

  always_ff @(posedge clock) begin
    if (fetch_word) next_word <= write_queue_data;

    if (busy && is_write && data_phase) begin
      if (pair_index == 2'd0) begin
        dq_out <= next_word[15:0];
        shift_word <= next_word[63:16];
      end else begin
        dq_out <= shift_word[15:0];
        shift_word <= shift_word >> 16;
      end
    end else if (busy && command_phase) begin
      case (step[1:0])
        2'd0, 2'd1: dq_out <= {command[39:32], command[47:40]};
        2'd2: dq_out <= {command[23:16], command[31:24]};
        default: dq_out <= {command[7:0], command[15:8]};
      endcase
    end else begin
      dq_out <= '0;
    end
  end

  // write completions
  // The count crosses to the search domain as a Gray code. It has no reset,
  // so a HyperRAM reset never makes several of its bits change at once.
  logic [5:0] written_count = '0;
  logic [5:0] written_gray = '0;
  logic [5:0] written_next;

  assign written_next = written_count + 1'b1;
  assign writes_done = written_gray;

  always_ff @(posedge clock) begin
    if (write_finish) begin
      written_count <= written_next;
      written_gray <= written_next ^ (written_next >> 1);
    end
  end

  // read capture
  logic capture_start;
  logic pair_valid;
  logic [15:0] pair_data;
  logic check_done;
  logic check_clean;
  logic [4:0] check_offset;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) capture_start <= 1'b0;
    else capture_start <= busy && !is_write && step == 7'(FIRST_DATA);
  end

  hram_capture capture (
    .clock, .reset,
    .start(capture_start),
    .clocks(data_clocks),
    .offset,
    .dq_in, .rwds_in,
    .pair_valid, .pair_data,
    .check_done, .check_clean, .check_offset
  );

  hram_training training (
    .clock, .reset,
    .enable(mode == TRAIN),
    .read_request(training_request),
    .check_done, .check_clean, .check_offset,
    .delay_load, .delay_move,
    .trained, .offset
  );

  // responses
  // The read data queue had room for the burst when it started, so a word
  // it refuses means its search side is in reset. The rest of that burst
  // is dropped and the part already written is discarded.
  logic responding;
  logic broken;
  logic [6:0] pairs_left;
  logic [1:0] pair_phase;
  logic words_accepted;
  logic [47:0] gathered;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      responding <= 1'b0;
      broken <= 1'b0;
      pairs_left <= '0;
      pair_phase <= '0;
      words_accepted <= 1'b0;
      response_valid <= 1'b0;
      response_end <= 1'b0;
      response_discard <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      response_discard <= 1'b0;

      if (capture_start) begin
        responding <= !is_training;
        broken <= 1'b0;
        pairs_left <= {burst_slots, 2'b00};
        pair_phase <= '0;
        words_accepted <= 1'b0;
      end else if (responding && pair_valid) begin
        pair_phase <= pair_phase + 1'b1;
        pairs_left <= pairs_left - 1'b1;
        if (pairs_left == 7'd1) responding <= 1'b0;
        if (pair_phase == 2'd3 && !broken) begin
          response_valid <= 1'b1;
          response_end <= pairs_left == 7'd1;
        end
      end

      if (response_valid) begin
        if (response_ready) words_accepted <= 1'b1;
        else if (!broken) begin
          broken <= 1'b1;
          response_discard <= words_accepted;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pair_valid) gathered <= {pair_data, gathered[47:16]};
    if (pair_valid && pair_phase == 2'd3) response_data <= {pair_data, gathered};
  end

endmodule
