module scan_reader
  import knn_pkg::READ_INDEX_ORDER;
  import knn_pkg::READ_CENSUS;
  import knn_pkg::CENSUS_FIRST_STATE;
(
  input  logic clock,
  input  logic reset,

  input  logic read_start,
  input  logic [1:0] read_mode,
  output logic read_valid,
  input  logic read_ready,
  output logic [14:0] read_index,
  output logic [63:0] read_data,
  output logic read_last,
  output logic read_error,

  input  logic settled,
  input  logic hram_ready,
  input  logic search_buffer,
  input  logic [14:0] search_count_a,
  input  logic [14:0] search_count_b,

  output logic request_valid,
  input  logic request_ready,
  output logic [26:0] request_data,

  input  logic response_valid,
  output logic response_ready,
  input  logic [63:0] response_data,
  input  logic response_end
);

  localparam int PENDING_DEPTH = 16;

  // burst order
  // Each port keeps the slots it has left and its next burst. A chosen
  // burst is staged in a register, and the request is sent from there.
  logic active;
  logic generating;
  logic index_order;
  logic census;
  logic buffer;
  logic [14:0] remaining_a;
  logic [14:0] remaining_b;
  logic [9:0] burst_a;
  logic [9:0] burst_b;
  logic turn_b;

  logic left_a;
  logic left_b;
  logic final_a;
  logic final_b;
  logic [14:0] after_a;
  logic [14:0] after_b;
  logic [4:0] slots_a;
  logic [4:0] slots_b;
  logic choose_b;
  logic [4:0] chosen_slots;
  logic [14:0] chosen_base;
  logic chosen_last;
  logic stage;

  logic staged;
  logic [4:0] staged_slots;
  logic [14:0] staged_base;
  logic staged_last;

  // census sample: four slots in each group of 64, at an offset from a
  // 16-bit LFSR stepped once a group. a port whose next group's sample lies
  // beyond its fill count ends one group early, so the last burst is known.

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [15:0] lfsr_a;
  logic [15:0] lfsr_b;
  logic [5:0] offset_a;
  logic [5:0] offset_b;
  logic [14:0] rest_a;
  logic [14:0] rest_b;
  logic [14:0] beyond_a;
  logic [14:0] beyond_b;
  logic [4:0] sample_slots_a;
  logic [4:0] sample_slots_b;
  logic census_final_a;
  logic census_final_b;

  assign offset_a = {lfsr_a[3:0], 2'b00};
  assign offset_b = {lfsr_b[3:0], 2'b00};
  assign rest_a = remaining_a - 15'(offset_a);
  assign rest_b = remaining_b - 15'(offset_b);
  assign beyond_a = remaining_a - 15'd64;
  assign beyond_b = remaining_b - 15'd64;
  assign sample_slots_a = rest_a >= 15'd4 ? 5'd4 : 5'(rest_a);
  assign sample_slots_b = rest_b >= 15'd4 ? 5'd4 : 5'(rest_b);
  assign census_final_a = remaining_a <= 15'd64
                       || (beyond_a <= 15'd64 && 15'({lfsr_step(lfsr_a)[3:0], 2'b00}) >= beyond_a);
  assign census_final_b = remaining_b <= 15'd64
                       || (beyond_b <= 15'd64 && 15'({lfsr_step(lfsr_b)[3:0], 2'b00}) >= beyond_b);

  // a port too short to reach its first sample gives no census slots
  logic census_start;
  logic census_empty_a;
  logic census_empty_b;

  assign census_start = read_mode == READ_CENSUS;
  assign census_empty_a = search_count_a <= 15'(CENSUS_FIRST_STATE[3:0]) * 15'd4;
  assign census_empty_b = search_count_b <= 15'(CENSUS_FIRST_STATE[3:0]) * 15'd4;

  // per port, from registers only: what is left, the next burst's size,
  // whether it is the port's last, and what is left after it
  assign left_a = remaining_a != '0;
  assign left_b = remaining_b != '0;
  assign slots_a = census ? sample_slots_a : remaining_a[14:4] != '0 ? 5'd16 : {1'b0, remaining_a[3:0]};
  assign slots_b = census ? sample_slots_b : remaining_b[14:4] != '0 ? 5'd16 : {1'b0, remaining_b[3:0]};
  assign final_a = census ? census_final_a : remaining_a <= 15'd16;
  assign final_b = census ? census_final_b : remaining_b <= 15'd16;
  assign after_a = final_a ? '0 : census ? beyond_a : remaining_a - 15'd16;
  assign after_b = final_b ? '0 : census ? beyond_b : remaining_b - 15'd16;

  // Each port's next burst is registered a cycle after its counts change, and a burst is staged only from
  // registers that have settled, so the subtractions and compares above stay off the staging path. fresh is
  // low for the cycle after a start or a stage.
  logic fresh;
  logic next_left_a;
  logic next_left_b;
  logic next_final_a;
  logic next_final_b;
  logic [4:0] next_slots_a;
  logic [4:0] next_slots_b;
  logic [14:0] next_after_a;
  logic [14:0] next_after_b;

  always_ff @(posedge clock) begin
    next_left_a <= left_a;
    next_left_b <= left_b;
    next_final_a <= final_a;
    next_final_b <= final_b;
    next_slots_a <= slots_a;
    next_slots_b <= slots_b;
    next_after_a <= after_a;
    next_after_b <= after_b;
  end

  assign choose_b = index_order ? !next_left_a : (turn_b ? next_left_b : !next_left_a);
  assign chosen_slots = choose_b ? next_slots_b : next_slots_a;
  assign chosen_base = census ? {choose_b, choose_b ? burst_b[7:0] : burst_a[7:0], choose_b ? offset_b : offset_a}
                              : {choose_b, choose_b ? burst_b : burst_a, 4'd0};
  assign chosen_last = choose_b ? next_final_b && !next_left_a : next_final_a && !next_left_b;
  assign stage = generating && !staged && fresh;

  // hram_ready is registered once more here, and its fall once again, so
  // that abort and take_word come from registers. Only a read that was
  // active in the cycle of the fall is aborted, so a read started in that
  // cycle waits like any later one.
  logic ready_now;
  logic ready_lost;

  // bursts requested and not yet received
  logic [15:0] pending [PENDING_DEPTH];
  logic [3:0] pending_head;
  logic [3:0] pending_tail;
  logic [4:0] pending_count;
  logic [4:0] pending_count_next;
  logic pending_empty;
  logic pending_room;
  logic issue;
  logic staged_next;
  logic [14:0] head_base;
  logic head_last;

  assign issue = request_valid && request_ready;
  assign request_data = {staged_slots, 4'b0, buffer, staged_base, 2'b00};
  assign {head_last, head_base} = pending[pending_head];

  always_ff @(posedge clock)
    if (issue) pending[pending_tail] <= {staged_last, staged_base};

  always_ff @(posedge clock)
    if (stage) begin
      staged_slots <= chosen_slots;
      staged_base <= chosen_base;
      staged_last <= chosen_last;
    end

  // A HyperRAM reset during a read ends it with the error word, whether or
  // not a burst was requested, and is seen as the fall of hram_ready. A read
  // started while hram_ready is low waits for it. The read data held here
  // is dropped, and a unit the read data queue has begun to deliver still
  // comes whole, so the rest of it is dropped as it arrives.
  logic abort;
  logic discarding;
  logic mid_unit;
  logic special_pending;
  logic special_error;
  logic take_word;
  logic drop_word;
  logic load_special;
  logic output_free;
  logic [4:0] word_count;

  // read data, the head word and one spare behind it. response_ready is
  // high exactly while the spare is free, so a word can arrive in every
  // cycle in which it is high.
  logic arrive;
  logic keep;
  logic pop;
  logic held_valid;
  logic [63:0] held_data;
  logic held_end;
  logic spare_valid;
  logic spare_valid_next;
  logic [63:0] spare_data;
  logic spare_end;

  // a word loaded while the output is stalled waits in the skid register.
  // take_word never depends on read_ready, which comes from the consumer at
  // the far side of the die.
  logic skid_valid;
  logic [14:0] skid_index;
  logic [63:0] skid_data;
  logic skid_last;
  logic skid_error;
  logic load_word;
  logic [14:0] word_index;
  logic word_last;
  logic word_error;

  assign abort = active && ready_lost;
  assign output_free = !skid_valid;
  assign take_word = held_valid && !pending_empty && !abort && output_free;
  assign drop_word = held_valid && pending_empty;
  assign pop = take_word || drop_word;
  assign arrive = response_valid && response_ready;
  assign keep = arrive && !discarding && !abort;
  assign load_special = special_pending && output_free && !take_word;
  assign spare_valid_next = !abort && (spare_valid ? !pop : keep && held_valid && !pop);

  // request flags for the next cycle
  // pending_room is a cycle old, so that the count's adder stays off
  // request_valid. It is still safe because staged_next is low after an
  // issue, so the count cannot grow in the cycle in which it is read.
  assign staged_next = !abort && !issue && (staged || stage);
  assign pending_count_next = abort ? '0 : pending_count + 5'(issue) - 5'(take_word && held_end);

  // next output word
  assign load_word = take_word || load_special;
  assign word_index = take_word ? head_base + 15'(word_count) : '0;
  assign word_last = take_word ? held_end && head_last : 1'b1;
  assign word_error = !take_word && special_error;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      ready_now <= 1'b0;
      ready_lost <= 1'b0;
      request_valid <= 1'b0;
      pending_empty <= 1'b1;
      pending_room <= 1'b1;
      response_ready <= 1'b0;
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
      discarding <= 1'b0;
    end else begin
      ready_now <= hram_ready;
      ready_lost <= active && ready_now && !hram_ready;
      request_valid <= staged_next && settled && hram_ready && pending_room;
      pending_empty <= pending_count_next == '0;
      pending_room <= pending_count_next != 5'(PENDING_DEPTH);
      response_ready <= !spare_valid_next;
      spare_valid <= spare_valid_next;

      if (abort) held_valid <= 1'b0;
      else if (!held_valid || pop) held_valid <= spare_valid || keep;

      if (abort) discarding <= arrive ? !response_end : mid_unit;
      else if (arrive && response_end) discarding <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!held_valid || pop) begin
      if (spare_valid) begin
        held_data <= spare_data;
        held_end <= spare_end;
      end else begin
        held_data <= response_data;
        held_end <= response_end;
      end
    end

    if (keep && held_valid && !pop) begin
      spare_data <= response_data;
      spare_end <= response_end;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      active <= 1'b0;
      generating <= 1'b0;
      index_order <= 1'b0;
      census <= 1'b0;
      buffer <= 1'b0;
      remaining_a <= '0;
      remaining_b <= '0;
      burst_a <= '0;
      burst_b <= '0;
      lfsr_a <= CENSUS_FIRST_STATE;
      lfsr_b <= CENSUS_FIRST_STATE;
      turn_b <= 1'b0;
      fresh <= 1'b0;
      staged <= 1'b0;
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
      mid_unit <= 1'b0;
      special_pending <= 1'b0;
      special_error <= 1'b0;
      word_count <= '0;
      skid_valid <= 1'b0;
      read_valid <= 1'b0;
      read_index <= '0;
      read_last <= 1'b0;
      read_error <= 1'b0;
    end else begin
      // start
      if (read_start && !active) begin
        active <= 1'b1;
        index_order <= read_mode == READ_INDEX_ORDER;
        census <= read_mode == READ_CENSUS;
        buffer <= search_buffer;
        remaining_a <= census_start && census_empty_a ? '0 : search_count_a;
        remaining_b <= census_start && census_empty_b ? '0 : search_count_b;
        burst_a <= '0;
        burst_b <= '0;
        lfsr_a <= CENSUS_FIRST_STATE;
        lfsr_b <= CENSUS_FIRST_STATE;
        turn_b <= 1'b0;
        if ((search_count_a == '0 || census_start && census_empty_a)
            && (search_count_b == '0 || census_start && census_empty_b)) begin
          special_pending <= 1'b1;
          special_error <= 1'b0;
        end else begin
          generating <= 1'b1;
        end
      end

      // requests
      fresh <= !(read_start && !active) && !stage;

      if (stage) begin
        turn_b <= !choose_b;
        if (choose_b) begin
          remaining_b <= next_after_b;
          burst_b <= burst_b + 1'b1;
          lfsr_b <= lfsr_step(lfsr_b);
        end else begin
          remaining_a <= next_after_a;
          burst_a <= burst_a + 1'b1;
          lfsr_a <= lfsr_step(lfsr_a);
        end
        if (chosen_last) generating <= 1'b0;
      end

      if (issue) pending_tail <= pending_tail + 1'b1;

      // responses
      if (arrive) mid_unit <= !response_end;

      if (take_word) begin
        word_count <= held_end ? '0 : word_count + 1'b1;
        if (held_end) pending_head <= pending_head + 1'b1;
        if (held_end && head_last) active <= 1'b0;
      end

      staged <= staged_next;
      pending_count <= pending_count_next;

      if (abort) begin
        generating <= 1'b0;
        pending_head <= '0;
        pending_tail <= '0;
        word_count <= '0;
        special_pending <= 1'b1;
        special_error <= 1'b1;
      end

      if (load_special) begin
        special_pending <= 1'b0;
        active <= 1'b0;
      end

      // output and skid
      // The output fields load whenever the output is free, valid or not, so
      // that their enable is the consumer's handshake alone and load_word
      // only steers the data.
      if (!read_valid || read_ready) begin
        skid_valid <= 1'b0;
        read_valid <= skid_valid || load_word;
        read_index <= skid_valid ? skid_index : word_index;
        read_last <= skid_valid ? skid_last : word_last;
        read_error <= skid_valid ? skid_error : word_error;
      end else if (load_word) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (load_word) begin
      skid_index <= word_index;
      skid_data <= take_word ? held_data : '0;
      skid_last <= word_last;
      skid_error <= word_error;
    end

    if (!read_valid || read_ready) read_data <= skid_valid ? skid_data : take_word ? held_data : '0;
  end

endmodule
