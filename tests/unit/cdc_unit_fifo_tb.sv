`timescale 1ps / 1ps

// waits for a condition, polled just after every clock edge, or records a failure after a bound
`define AWAIT(condition, cycles) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition) && waited < (cycles)) begin \
      @(posedge write_clock or posedge read_clock); \
      #1; \
      waited++; \
    end \
    if (!(condition)) fail({"timed out waiting for ", `"condition`"}); \
  end

module cdc_unit_fifo_tb;

  parameter int WIDTH = 64;
  parameter int DEPTH_LOG2 = 4;

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int MAX_UNITS = 65536;
  localparam logic [15:0] POISON = 16'hFFFF;

  // a side learns of the other side's reset through two synchronizer flops and
  // one state register, so its readiness may lag that reset by this many of its own cycles
  localparam int CROSSING_CYCLES = 4;
  localparam int RELEASE_DELAY = 100;

  // words the read side may hold outside its RAM (fetched and not yet taken), which the writer may
  // count as free. The stopped reader test measures the true free space without this allowance.
  parameter int READER_WORDS = 8;

  // a domain reset comes from a reset_sync chain of at least two flops, so it spans at least two own edges
  localparam int MIN_RESET_CYCLES = 2;

  typedef enum logic [2:0] {
    UNIT_NONE,
    UNIT_WRITING,
    UNIT_COMPLETE,
    UNIT_DISCARDED,
    UNIT_ABANDONED
  } unit_state_t;

  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  logic write_reset = 1'b1;
  logic read_reset = 1'b1;
  logic write_valid;
  logic write_ready;
  logic [WIDTH-1:0] write_data;
  logic write_end;
  logic write_discard;
  logic [DEPTH_LOG2:0] write_free;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic read_end;

  cdc_unit_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  // random numbers
  `include "random_numbers.svh"

  // clocks
  int write_half = 4000;
  int read_half = 6667;
  int jitter_percent = 3;

  initial forever begin
    #(write_half + write_half * random_range(-jitter_percent, jitter_percent) / 100);
    write_clock = ~write_clock;
  end

  initial forever begin
    #(read_half + read_half * random_range(-jitter_percent, jitter_percent) / 100);
    read_clock = ~read_clock;
  end

  // word format
  function automatic logic [WIDTH-1:0] make_word(logic [15:0] id, logic [10:0] position);
    logic [63:0] check;
    logic [WIDTH-1:0] word;
    check = {id, 5'd0, position} * 64'h9E37_79B9_7F4A_7C15;
    word = WIDTH'({check[63:27], id, position});
    return word;
  endfunction

  function automatic logic [15:0] word_id(logic [WIDTH-1:0] word);
    return word[26:11];
  endfunction

  function automatic logic [10:0] word_position(logic [WIDTH-1:0] word);
    return word[10:0];
  endfunction

  // scoreboard
  unit_state_t unit_state [MAX_UNITS];
  int unit_length [MAX_UNITS];
  int unit_accepted [MAX_UNITS];
  int unit_consumed [MAX_UNITS];
  realtime unit_first_time [MAX_UNITS];
  realtime unit_complete_time [MAX_UNITS];
  bit unit_delivered [MAX_UNITS];

  realtime write_reset_start [$];
  realtime write_reset_end [$];
  realtime read_reset_start [$];
  realtime read_reset_end [$];

  int errors = 0;
  string first_error = "";

  task automatic fail(string message);
    if (errors == 0) first_error = $sformatf("%s at %0t ps", message, $realtime);
    errors++;
  endtask

  // writer
  int next_id = 0;
  int current_id = -1;
  int current_position = 0;
  bit writer_enabled = 0;
  bit writer_unit_open = 0;
  int discard_percent = 10;
  int discard_at = 0;
  int stall_percent = 30;
  int forced_length = 0;
  int unit_budget = -1;
  int corrupt_period = 0;
  int units_completed = 0;
  int words_accepted = 0;
  int reader_reset_age = 0;
  logic previous_read_reset = 1'b1;

  logic drive_valid = 1'b0;
  logic [WIDTH-1:0] drive_data = '0;
  logic drive_end = 1'b0;
  logic drive_discard = 1'b0;
  logic poison_valid = 1'b0;
  logic [WIDTH-1:0] poison_data = '0;
  logic poison_end = 1'b0;

  // words offered while the writer is in reset are poison, the prepared offer shows from the first cycle after
  assign write_valid = write_reset ? poison_valid : drive_valid;
  assign write_data = write_reset ? poison_data : drive_data;
  assign write_end = write_reset ? poison_end : drive_end;
  assign write_discard = write_reset ? 1'b0 : drive_discard;

  realtime epoch_start = 0;
  int epoch_occupancy = 0;

  function automatic int pick_length();
    if (forced_length > 0) return forced_length;
    if (chance(15)) return 1;
    if (chance(12)) return DEPTH;
    return random_range(1, DEPTH);
  endfunction

  task automatic open_unit();
    if (unit_budget > 0) unit_budget--;
    current_id = next_id;
    next_id++;
    if (next_id >= MAX_UNITS - 1) $fatal(1, "unit table exhausted");
    unit_state[current_id] = UNIT_WRITING;
    unit_length[current_id] = pick_length();
    discard_at = unit_length[current_id] > 1 && chance(discard_percent) ? random_range(1, unit_length[current_id] - 1) : 0;
    unit_accepted[current_id] = 0;
    unit_consumed[current_id] = 0;
    unit_delivered[current_id] = 0;
    current_position = 0;
    writer_unit_open = 1;
  endtask

  function automatic bit in_epoch(int id);
    return unit_first_time[id] > epoch_start;
  endfunction

  function automatic logic [WIDTH-1:0] offered_word();
    logic [WIDTH-1:0] word;
    word = make_word(16'(current_id), 11'(current_position));
    if (corrupt_period > 0 && current_id % corrupt_period == 3 && current_position == 0) word[WIDTH-1] = ~word[WIDTH-1];
    return word;
  endfunction

  always @(posedge write_clock) begin
    bit accepted;
    bit writer_mid_unit;
    int occupancy_before;

    if (read_reset && !previous_read_reset) reader_reset_age = 0;
    else if (reader_reset_age < (1 << 30)) reader_reset_age++;
    previous_read_reset = read_reset;
    writer_mid_unit = writer_unit_open && current_position > 0;
    occupancy_before = epoch_occupancy;
    accepted = 0;

    // transfer of the previous cycle
    if (write_reset) begin
      if (write_ready) fail("write_ready high during write_reset");
    end else if (drive_discard) begin
      if (writer_mid_unit) begin
        unit_state[current_id] = UNIT_DISCARDED;
        units_discarded++;
        if (in_epoch(current_id)) epoch_occupancy -= unit_accepted[current_id];
        writer_unit_open = 0;
      end
    end else if (write_valid && write_ready) begin
      accepted = 1;
      if (!writer_unit_open) fail("write accepted with no unit open");
      else begin
        if (current_position == 0) unit_first_time[current_id] = $realtime;
        unit_accepted[current_id]++;
        words_accepted++;
        if (in_epoch(current_id)) epoch_occupancy++;
        current_position++;
        if (current_position == unit_length[current_id]) begin
          unit_state[current_id] = UNIT_COMPLETE;
          unit_complete_time[current_id] = $realtime;
          units_completed++;
          writer_unit_open = 0;
        end
      end
    end

    // not ready while the reader is in reset, apart from finishing a unit
    if (!write_reset && write_ready && read_reset && reader_reset_age > CROSSING_CYCLES && !writer_mid_unit)
      fail("write_ready high while the reader is in reset and no unit is open");

    // free words never above the truth, both taken before this edge
    if (int'(write_free) > DEPTH) fail($sformatf("write_free %0d above the depth", write_free));
    if (!write_reset && !read_reset && epoch_start > 0 && $realtime > epoch_start
        && int'(write_free) > DEPTH - occupancy_before + READER_WORDS)
      fail($sformatf("write_free %0d with %0d words unread", write_free, occupancy_before));

    // next offer
    poison_valid <= chance(50);
    poison_data <= make_word(POISON, 11'(random()));
    poison_end <= chance(50);
    drive_discard <= 1'b0;

    if (write_reset && writer_unit_open && current_position > 0) begin
      unit_state[current_id] = UNIT_ABANDONED;
      writer_unit_open = 0;
    end

    if (write_reset || !drive_valid || accepted || drive_discard) begin
      if (!writer_unit_open && writer_enabled && unit_budget != 0) open_unit();

      if (!write_reset && writer_unit_open && current_position > 0 && current_position == discard_at) begin
        drive_discard <= 1'b1;
        drive_valid <= chance(50);
      end else if (writer_unit_open && !chance(stall_percent)) begin
        drive_valid <= 1'b1;
        drive_data <= offered_word();
        drive_end <= current_position == unit_length[current_id] - 1;
      end else begin
        drive_valid <= 1'b0;
      end
    end
  end

  // reader
  int ready_percent = 70;
  int reader_id = -1;
  int reader_position = 0;
  bit reader_mid_unit = 0;
  int last_id = -1;
  int units_delivered = 0;
  int writer_reset_age = 0;
  logic previous_write_reset = 1'b1;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [WIDTH-1:0] previous_data;
  logic previous_end;
  realtime last_write_reset = -1.0e12;
  realtime crossing_time;
  realtime settle_time;

  function automatic bit overlaps(realtime starts [$], realtime ends [$], realtime from, realtime to);
    for (int i = 0; i < starts.size(); i++)
      if (starts[i] <= to && (i >= ends.size() || ends[i] >= from)) return 1;
    return 0;
  endfunction

  // true when a reset of either side, or the crossing time after its release, met [from, to]
  function automatic bit reset_overlaps(realtime from, realtime to);
    return overlaps(write_reset_start, write_reset_end, from - settle_time, to)
        || overlaps(read_reset_start, read_reset_end, from - settle_time, to);
  endfunction

  function automatic string last_resets();
    string text;
    text = "";
    if (write_reset_start.size() > 0)
      text = $sformatf("writer from %0t", write_reset_start[write_reset_start.size() - 1]);
    if (write_reset_end.size() > 0) text = {text, $sformatf(" to %0t", write_reset_end[write_reset_end.size() - 1])};
    if (read_reset_start.size() > 0)
      text = {text, $sformatf(", reader from %0t", read_reset_start[read_reset_start.size() - 1])};
    if (read_reset_end.size() > 0) text = {text, $sformatf(" to %0t", read_reset_end[read_reset_end.size() - 1])};
    return text;
  endfunction

  task automatic check_skipped(int upto);
    for (int id = last_id + 1; id < upto; id++)
      if (unit_state[id] != UNIT_COMPLETE || unit_delivered[id]) continue;
      else if (reset_overlaps(unit_first_time[id], $realtime)) units_lost++;
      else fail($sformatf("unit %0d lost with no reset, written %0t to %0t ps, last resets %s", id, unit_first_time[id],
                       unit_complete_time[id], last_resets()));
  endtask

  task automatic consume(logic [WIDTH-1:0] data, logic last);
    int id;
    int position;
    id = int'(word_id(data));
    position = int'(word_position(data));

    if (word_id(data) == POISON) begin
      fail("a word offered during write_reset was delivered");
      return;
    end
    if (data != make_word(16'(id), 11'(position))) begin
      fail($sformatf("corrupted word %h", data));
      return;
    end

    if (reader_mid_unit) begin
      if (id != reader_id || position != reader_position + 1) begin
        fail($sformatf("partial unit %0d cut at word %0d by unit %0d word %0d", reader_id, reader_position, id,
                       position));
        reader_mid_unit = 0;
        return;
      end
    end else begin
      if (position != 0) begin
        fail($sformatf("unit %0d delivered from word %0d", id, position));
        return;
      end
      if (id <= last_id) begin
        fail($sformatf("unit %0d delivered after unit %0d", id, last_id));
        return;
      end
      if (unit_state[id] != UNIT_COMPLETE) begin
        fail($sformatf("unit %0d delivered in state %s", id, unit_state[id].name()));
        return;
      end

      // a unit must meet no reset between its first write and its first read, apart from a writer
      // reset that the reader could not yet have seen
      if (overlaps(read_reset_start, read_reset_end, unit_first_time[id], $realtime)
          || overlaps(write_reset_start, write_reset_end, unit_first_time[id], $realtime - crossing_time))
        fail($sformatf("unit %0d delivered across a reset", id));

      check_skipped(id);
      reader_id = id;
      last_id = id;
      unit_delivered[id] = 1;
      units_delivered++;
    end

    reader_position = position;
    unit_consumed[id]++;
    if (in_epoch(id)) epoch_occupancy--;
    if (last != (position == unit_length[id] - 1))
      fail($sformatf("read_end %0d on word %0d of a %0d word unit", last, position, unit_length[id]));
    reader_mid_unit = !last;
  endtask

  always @(posedge read_clock) begin
    bit mid_before;

    if (write_reset && !previous_write_reset) writer_reset_age = 0;
    else if (writer_reset_age < (1 << 30)) writer_reset_age++;
    previous_write_reset = write_reset;
    mid_before = reader_mid_unit;

    if (read_reset) begin
      if (read_valid) fail("read_valid high during read_reset");
      reader_mid_unit = 0;
    end else begin
      // a word offered must stay until taken, unless a writer reset withdrew it
      if (previous_valid && !previous_ready && $realtime - last_write_reset > crossing_time
          && (!read_valid || read_data != previous_data || read_end != previous_end))
        fail("read word withdrawn or changed before it was taken");

      if (read_valid && write_reset && writer_reset_age > CROSSING_CYCLES && !mid_before)
        fail("read_valid high while the writer is in reset and no unit is open");

      if (read_valid && read_ready) consume(read_data, read_end);
    end

    previous_valid = read_valid && !read_reset;
    previous_ready = read_ready;
    previous_data = read_data;
    previous_end = read_end;
    read_ready <= chance(ready_percent);
  end

  // reset bookkeeping, async assertion, release after an own clock edge
  always @(posedge write_reset) begin
    write_resets++;
    write_reset_start.push_back($realtime);
    last_write_reset = $realtime;
  end

  // units first written after this time are counted in the free space check, earlier ones may still be flushed
  always @(negedge write_reset) begin
    write_reset_end.push_back($realtime);
    if (!read_reset) begin
      epoch_start = $realtime + settle_time;
      epoch_occupancy = 0;
    end
  end

  always @(posedge read_reset) begin
    read_resets++;
    read_reset_start.push_back($realtime);
  end

  always @(negedge read_reset) begin
    read_reset_end.push_back($realtime);
    if (!write_reset) begin
      epoch_start = $realtime + settle_time;
      epoch_occupancy = 0;
    end
  end

  // a release lands a little after the edge, as it would from a reset_sync flop
  task automatic release_write_reset();
    @(posedge write_clock);
    #(RELEASE_DELAY) write_reset = 1'b0;
  endtask

  task automatic release_read_reset();
    @(posedge read_clock);
    #(RELEASE_DELAY) read_reset = 1'b0;
  endtask

  task automatic pulse_write_reset(int cycles);
    #(random_range(1, 2 * write_half - 1));
    write_reset = 1'b1;
    repeat (cycles) @(posedge write_clock);
    #(RELEASE_DELAY) write_reset = 1'b0;
  endtask

  task automatic pulse_read_reset(int cycles);
    #(random_range(1, 2 * read_half - 1));
    read_reset = 1'b1;
    repeat (cycles) @(posedge read_clock);
    #(RELEASE_DELAY) read_reset = 1'b0;
  endtask

  // tests
  int passed = 0;
  int failed = 0;

  int units_lost = 0;
  int units_discarded = 0;
  int write_resets = 0;
  int read_resets = 0;

  task automatic report(string name);
    string counts;
    counts = $sformatf("%0d units delivered, %0d lost to resets, %0d discarded, %0d writer and %0d reader resets",
                       units_delivered, units_lost, units_discarded, write_resets, read_resets);
    units_lost = 0;
    units_discarded = 0;
    write_resets = 0;
    read_resets = 0;
    if (errors == 0) begin
      $display("PASS %s (%s)", name, counts);
      passed++;
    end else begin
      $display("FAIL %s (%s): %0d errors, first: %s", name, counts, errors, first_error);
      failed++;
    end
    errors = 0;
    first_error = "";
  endtask

  // stop writing, take everything, then every complete unit must be accounted for
  task automatic drain();
    int waited;
    writer_enabled = 0;
    ready_percent = 100;
    waited = 0;
    while (writer_unit_open && waited < 100 * DEPTH + 1000) begin
      @(posedge write_clock);
      waited++;
    end
    if (writer_unit_open) fail($sformatf("writer stuck in unit %0d", current_id));
    repeat (4 * DEPTH + 200) @(posedge read_clock);
    check_skipped(next_id);
    if (reader_mid_unit) fail($sformatf("unit %0d left unfinished", reader_id));
    if (units_delivered == 0) fail("no unit delivered");
  endtask

  task automatic start_clean();
    #(random_range(1, 2 * write_half - 1));
    write_reset = 1'b1;
    read_reset = 1'b1;
    writer_enabled = 0;
    repeat (8) @(posedge write_clock);
    repeat (8) @(posedge read_clock);
    release_write_reset();
    release_read_reset();
    ready_percent = 70;
    stall_percent = 30;
    discard_percent = 10;
    forced_length = 0;
    units_delivered = 0;
    unit_budget = -1;
    writer_enabled = 1;
  endtask

  task automatic random_traffic(string name, int cycles, bit write_resets, bit read_resets);
    start_clean();
    fork
      repeat (cycles) @(posedge read_clock);
      forever begin
        repeat (random_range(DEPTH, 40 * DEPTH)) @(posedge write_clock);
        if (write_resets) pulse_write_reset(random_range(MIN_RESET_CYCLES, 3 * DEPTH));
      end
      forever begin
        repeat (random_range(DEPTH, 40 * DEPTH)) @(posedge read_clock);
        if (read_resets) pulse_read_reset(random_range(MIN_RESET_CYCLES, 3 * DEPTH));
      end
      forever begin
        repeat (random_range(100, 2000)) @(posedge read_clock);
        ready_percent = chance(20) ? 5 : random_range(40, 100);
        stall_percent = chance(20) ? 90 : random_range(0, 50);
      end
    join_any
    disable fork;
    if (write_reset) release_write_reset();
    if (read_reset) release_read_reset();
    drain();
    report(name);
  endtask

  // the writer keeps the unit it is inside and ends it while the reader is still in reset
  task automatic writer_finishes(string name);
    int id;
    realtime release_time;
    start_clean();
    ready_percent = 0;
    stall_percent = 0;
    discard_percent = 0;
    forced_length = DEPTH;
    `AWAIT(writer_unit_open && current_position == DEPTH / 2, 100 * DEPTH + 1000)
    id = current_id;
    stall_percent = 40;
    #(random_range(1, 2 * read_half - 1));
    read_reset = 1'b1;
    repeat (3 * DEPTH + 50) @(posedge write_clock);
    release_read_reset();
    release_time = $realtime;
    if (unit_state[id] != UNIT_COMPLETE) fail($sformatf("unit %0d not finished while the reader was in reset", id));
    else if (unit_complete_time[id] > release_time) fail("writer finished its unit only after the reader reset");
    forced_length = 0;
    ready_percent = 70;
    repeat (200) @(posedge write_clock);
    drain();
    if (unit_delivered[id]) fail($sformatf("unit %0d written during the reader reset was delivered", id));
    report(name);
  endtask

  // the reader finishes the unit it has started while the writer is still in reset
  task automatic reader_finishes(string name);
    int id;
    int delivered_before;
    int completed_before;
    start_clean();
    ready_percent = 0;
    discard_percent = 0;
    forced_length = DEPTH;
    completed_before = units_completed;
    `AWAIT(units_completed > completed_before, 100 * DEPTH + 1000)
    repeat (20) @(posedge read_clock);
    ready_percent = 60;
    `AWAIT(reader_mid_unit && reader_position == DEPTH / 2 - 1, 100 * DEPTH + 1000)
    id = reader_id;
    delivered_before = units_delivered;
    #(random_range(1, 2 * write_half - 1));
    write_reset = 1'b1;
    repeat (3 * DEPTH + 50) @(posedge read_clock);
    if (reader_mid_unit || reader_id != id)
      fail($sformatf("reader did not finish unit %0d while the writer was in reset", id));
    if (units_delivered != delivered_before) fail("reader started another unit while the writer was in reset");
    release_write_reset();
    forced_length = 0;
    repeat (200) @(posedge write_clock);
    drain();
    report(name);
  endtask

  // a unit offered from the first cycle after a reset is delivered once both sides run
  task automatic first_cycle_access(string name, bit reset_writer);
    int id;
    start_clean();
    stall_percent = 0;
    discard_percent = 0;
    ready_percent = 100;
    repeat (50) @(posedge write_clock);
    writer_enabled = 0;
    while (writer_unit_open) @(posedge write_clock);
    if (reset_writer) begin
      #(random_range(1, 2 * write_half - 1));
      write_reset = 1'b1;
      writer_enabled = 1;
      repeat (random_range(2, 20)) @(posedge write_clock);
      #(RELEASE_DELAY) write_reset = 1'b0;
    end else begin
      #(random_range(1, 2 * read_half - 1));
      read_reset = 1'b1;
      repeat (CROSSING_CYCLES + 2) @(posedge write_clock);
      writer_enabled = 1;
      repeat (random_range(2, 20)) @(posedge read_clock);
      #(RELEASE_DELAY) read_reset = 1'b0;
    end
    @(posedge write_clock);
    id = current_id;
    if (!writer_unit_open || write_valid !== 1'b1) fail("writer did not offer a unit in the first cycle");
    repeat (50) @(posedge write_clock);
    drain();
    if (!unit_delivered[id]) fail($sformatf("unit %0d offered at the end of the reset was not delivered", id));
    report(name);
  endtask

  // a short writer reset lands just after a unit is published while the reader waits inside an earlier
  // unit, and that unit runs across the wrap of the pointers, which start from zero after every reset
  task automatic short_writer_resets(string name, int count);
    int completed;
    int delivered;
    start_clean();
    discard_percent = 0;
    stall_percent = 0;
    for (int i = 0; i < count; i++) begin
      ready_percent = 100;
      forced_length = DEPTH - DEPTH / 8;
      unit_budget = 2;
      delivered = units_delivered;
      `AWAIT(units_delivered == delivered + 2 && !reader_mid_unit, 100 * DEPTH + 1000)

      ready_percent = 0;
      forced_length = DEPTH / 2;
      unit_budget = 1;
      completed = units_completed;
      `AWAIT(units_completed != completed, 100 * DEPTH + 1000)
      repeat (20 * CROSSING_CYCLES) @(posedge read_clock);
      ready_percent = 100;
      `AWAIT(reader_mid_unit, 100 * DEPTH + 1000)
      ready_percent = 0;
      repeat (20 * CROSSING_CYCLES) @(posedge read_clock);

      forced_length = random_range(1, 2);
      unit_budget = 1;
      completed = units_completed;
      `AWAIT(units_completed != completed, 100 * DEPTH + 1000)
      repeat (i % 4) @(posedge write_clock);
      pulse_write_reset(MIN_RESET_CYCLES);
      repeat (20 * CROSSING_CYCLES) @(posedge read_clock);
      ready_percent = 100;
      repeat (DEPTH + 20 * CROSSING_CYCLES) @(posedge read_clock);
      if (reader_mid_unit) begin
        fail($sformatf("reader stuck inside unit %0d after a writer reset", reader_id));
        break;
      end
    end
    forced_length = 0;
    unit_budget = -1;
    drain();
    report(name);
  endtask

  // with the reader stopped, write_free must never promise more words than the writer can then write
  task automatic frozen_reader_free_space(string name, int count);
    int start_count;
    int quiet;
    int shown [$];
    int written [$];
    int measured;
    measured = 0;
    start_clean();
    discard_percent = 0;
    stall_percent = 0;
    for (int i = 0; i < count; i++) begin
      ready_percent = random_range(0, 20);
      forced_length = random_range(DEPTH / 4 + 1, DEPTH / 2);
      unit_budget = 2;
      `AWAIT(unit_budget == 0 && !writer_unit_open, 100 * DEPTH + 1000)
      repeat (random_range(0, 2 * DEPTH)) @(posedge read_clock);
      ready_percent = 0;
      repeat (20 * CROSSING_CYCLES) @(posedge read_clock);

      stall_percent = random_range(0, 50);
      forced_length = DEPTH;
      unit_budget = 1;
      start_count = words_accepted;
      shown.delete();
      written.delete();
      quiet = 0;
      while (quiet < 20 * CROSSING_CYCLES) begin
        int last;
        last = words_accepted;
        @(posedge write_clock);
        #1;
        shown.push_back(int'(write_free));
        written.push_back(words_accepted - start_count);
        quiet = words_accepted == last ? quiet + 1 : 0;
      end
      // only a unit left open shows that the writer was stopped by a full FIFO
      if (writer_unit_open) measured++;
      if (writer_unit_open) foreach (shown[j])
        if (shown[j] > words_accepted - start_count - written[j]) begin
          fail($sformatf("write_free showed %0d after %0d words, the writer could write %0d more", shown[j],
                         written[j], words_accepted - start_count - written[j]));
          break;
        end
      stall_percent = 0;
      forced_length = 0;
      unit_budget = 0;
      ready_percent = 100;
      `AWAIT(!writer_unit_open && !reader_mid_unit && last_id == next_id - 1, 100 * DEPTH + 1000)
    end
    unit_budget = -1;
    if (measured < count / 3) fail($sformatf("only %0d of %0d fills reached a full FIFO", measured, count));
    drain();
    report(name);
  endtask

  // reader resets shorter than one read cycle, below what a two-flop reset_sync makes, while the writer runs
  task automatic one_cycle_reader_resets(string name, int count);
    start_clean();
    for (int i = 0; i < count; i++) begin
      repeat (random_range(DEPTH, 4 * DEPTH)) @(posedge read_clock);
      pulse_read_reset(1);
    end
    drain();
    report(name);
  endtask

  initial begin
    int seed;
    int cycles;

    seed = 1;
    cycles = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("write_half=%d", write_half));
    void'($value$plusargs("read_half=%d", read_half));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    crossing_time = CROSSING_CYCLES * 2.06 * read_half;
    settle_time = CROSSING_CYCLES * 2.06 * (write_half > read_half ? write_half : read_half);
    write_reset_start.push_back(0);
    read_reset_start.push_back(0);

    // planted fault, the first word of one unit in 64 has a flipped bit
    if ($test$plusargs("corrupt")) corrupt_period = 64;

    $display("cdc_unit_fifo WIDTH %0d DEPTH %0d, write period %0d ps, read period %0d ps, seed %0d", WIDTH, DEPTH,
             2 * write_half, 2 * read_half, seed);

    if (corrupt_period > 0) begin
      random_traffic("planted fault, corrupted words", cycles, 0, 0);
    end else begin
      random_traffic("steady traffic, stalls and discards", cycles, 0, 0);
      random_traffic("writer resets in traffic", cycles, 1, 0);
      random_traffic("reader resets in traffic", cycles, 0, 1);
      random_traffic("resets of both sides in traffic", cycles, 1, 1);
      frozen_reader_free_space("write_free against a stopped reader", 30);
      writer_finishes("writer finishes its unit during a reader reset");
      reader_finishes("reader finishes its unit during a writer reset");
      first_cycle_access("unit offered from the first cycle after a writer reset", 1);
      first_cycle_access("unit offered from the first cycle after a reader reset", 0);
      short_writer_resets("writer resets of two cycles just after a unit end", 40);
      one_cycle_reader_resets("reader resets shorter than one read cycle", 40);
    end

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(failed != 0);
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
