`timescale 1ns / 1ps

module reader_tb;

  import knn_pkg::READ_INDEX_ORDER;
  import knn_pkg::READ_PASS_ORDER;
  import knn_pkg::READ_CENSUS;

  localparam int PORT_SLOTS = 16384;
  localparam int QUEUE_DEPTH = 16;
  localparam int HANG_LIMIT = 5000;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = ~clock;

  logic read_start = 1'b0;
  logic [1:0] read_mode = READ_INDEX_ORDER;
  logic read_valid;
  logic read_ready = 1'b0;
  logic [14:0] read_index;
  logic [63:0] read_data;
  logic read_last;
  logic read_error;
  logic settled = 1'b0;
  logic hram_ready = 1'b0;
  logic search_buffer = 1'b0;
  logic [14:0] search_count_a = '0;
  logic [14:0] search_count_b = '0;
  logic request_valid;
  logic request_ready = 1'b0;
  logic [26:0] request_data;
  logic response_valid = 1'b0;
  logic response_ready;
  logic [63:0] response_data = '0;
  logic response_end = 1'b0;

  scan_reader dut (.*);

  // random numbers
  `include "random_numbers.svh"

  // slot words, different in every slot of both buffers
  function automatic logic [63:0] slot_word(bit buffer, int slot);
    logic [63:0] word;
    word = 64'({buffer, 15'(slot)}) * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
    return word ^ (word >> 29);
  endfunction

  // expected slot order, from the specification
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // the bursts of one port, each a run of consecutive slots given by its first slot and its length
  task automatic port_bursts(int mode, int count, int first_slot, ref int starts[$], ref int lengths[$]);
    logic [15:0] state;
    int slot;

    starts.delete();
    lengths.delete();
    if (mode == READ_CENSUS) begin
      state = LFSR_SEED;
      for (int group = 0; group * 64 < count; group++) begin
        state = lfsr_step(state);
        slot = group * 64 + 4 * int'(state[3:0]);
        if (slot >= count) break;
        starts.push_back(first_slot + slot);
        lengths.push_back(slot + 4 <= count ? 4 : count - slot);
      end
    end else begin
      for (slot = 0; slot < count; slot += 16) begin
        starts.push_back(first_slot + slot);
        lengths.push_back(slot + 16 <= count ? 16 : count - slot);
      end
    end
  endtask

  task automatic expected_order(int mode, int count_a, int count_b, ref int order[$]);
    int starts_a[$];
    int lengths_a[$];
    int starts_b[$];
    int lengths_b[$];

    order.delete();
    port_bursts(mode, count_a, 0, starts_a, lengths_a);
    port_bursts(mode, count_b, PORT_SLOTS, starts_b, lengths_b);
    if (mode == READ_INDEX_ORDER) begin
      foreach (starts_a[burst]) for (int slot = 0; slot < lengths_a[burst]; slot++) order.push_back(starts_a[burst] + slot);
      foreach (starts_b[burst]) for (int slot = 0; slot < lengths_b[burst]; slot++) order.push_back(starts_b[burst] + slot);
    end else begin
      for (int burst = 0; burst < starts_a.size() || burst < starts_b.size(); burst++) begin
        if (burst < starts_a.size())
          for (int slot = 0; slot < lengths_a[burst]; slot++) order.push_back(starts_a[burst] + slot);
        if (burst < starts_b.size())
          for (int slot = 0; slot < lengths_b[burst]; slot++) order.push_back(starts_b[burst] + slot);
      end
    end
  endtask

  // planted faults
  bit corrupt = 0;
  bit plant_boundary = 0;

  // checks
  int errors = 0;
  string first_error = "";
  longint cycle = 0;

  bit verbose = 0;

  task automatic fail(string message);
    if (verbose) $display("  error: %s at cycle %0d", message, cycle);
    if (errors == 0) first_error = $sformatf("%s at cycle %0d", message, cycle);
    errors++;
  endtask

  function automatic string mode_name(int mode);
    return mode == READ_INDEX_ORDER ? "index order" : mode == READ_PASS_ORDER ? "pass order" : "census";
  endfunction

  function automatic string cycles(longint count);
    string text;

    text = $sformatf("%0d cycle", count);
    if (count != 1) text = {text, "s"};
    return text;
  endfunction

  function automatic string relative(longint start, longint fall);
    if (start == fall) return "in the cycle of the fall";
    if (start > fall) return {cycles(start - fall), " after the fall"};
    return {cycles(fall - start), " before the fall"};
  endfunction

  // HyperRAM reset plan
  // The controller is reset from reset_at to rise_at. Its ready, synchronized, is low from fall_at to
  // rise_at. Requests waiting at reset_at and requests taken in that time are lost, the request queue
  // refuses from request_stop_at, and the read data queue drops every unit it has not begun at
  // response_drop_at. A unit it has begun still comes whole. The data queue sees the reset through a
  // synchronizer of its own, so it can begin a unit up to the cycle after the fall, but not later.
  longint reset_at = -1;
  longint fall_at = -1;
  longint request_stop_at = -1;
  longint request_resume_at = -1;
  longint response_drop_at = -1;
  longint rise_at = 0;

  function automatic bit controller_down(longint at);
    return reset_at >= 0 && at >= reset_at && at < rise_at;
  endfunction

  function automatic bit ready_low(longint at);
    return at < rise_at && (fall_at < 0 || at >= fall_at);
  endfunction

  function automatic bit plan_done();
    return cycle > rise_at;
  endfunction

  task automatic plan_reset(longint fall, int sync_delay, int length);
    reset_at = fall - sync_delay;
    fall_at = fall;
    request_stop_at = reset_at + random_range(0, 4);
    response_drop_at = reset_at + random_range(0, 4);
    if (response_drop_at > fall + 1) response_drop_at = fall + 1;
    rise_at = fall + length;
    request_resume_at = rise_at - random_range(0, 8);
  endtask

  // HyperRAM side
  typedef struct {
    int slots;
    bit buffer;
    int base;
    longint due;
  } request_t;

  request_t requests [$];
  logic [64:0] response_words [$];
  bit unit_begun = 0;
  int request_percent = 80;
  int response_percent = 80;
  int ready_percent = 100;
  int latency_low = 3;
  int latency_high = 30;
  bit hold_response = 0;
  logic ready_before = 1'b0;

  // read under check
  bit read_open = 0;
  int reads = 0;
  longint read_started;
  int read_slots_a;
  int read_slots_b;
  int read_kind;
  bit read_from;
  int expected [$];
  int words_given;
  longint words_total = 0;
  bit may_cut;
  bit must_cut;
  longint fall_before;
  longint fall_during;
  longint cut_fall;
  int left_at_fall;
  bit last_cut;
  int quiet;
  longint last_fall = -1000000;

  // pending start
  longint start_at = -1;
  int start_mode;
  int start_a;
  int start_b;
  bit start_buffer;

  // the rule under check: a read is cut by a fall of ready when it started before the fall and is still
  // in progress at it. The reader holds at most two finished words (output and skid), so a read with three
  // or more words still to give at the fall was in progress then.
  function automatic bit started_before(longint start, longint fall);
    return plant_boundary ? start < fall - 1 : start < fall;
  endfunction

  task automatic open_read();
    read_open = 1;
    reads++;
    read_started = cycle;
    read_kind = int'(read_mode);
    read_slots_a = int'(search_count_a);
    read_slots_b = int'(search_count_b);
    read_from = search_buffer;
    expected_order(read_kind, read_slots_a, read_slots_b, expected);
    words_given = 0;
    quiet = 0;
    may_cut = 0;
    must_cut = 0;
    fall_before = last_fall;
    fall_during = -1;
  endtask

  task automatic note_fall();
    last_fall = cycle;
    if (!read_open) return;
    if (fall_during < 0) fall_during = cycle;
    if (started_before(read_started, cycle)) begin
      may_cut = 1;
      cut_fall = cycle;
      left_at_fall = (expected.size() == 0 ? 1 : expected.size()) - words_given;
      if (left_at_fall >= 3) must_cut = 1;
    end
  endtask

  function automatic string read_name();
    return $sformatf("read %0d (%s, %0d and %0d slots)", reads, mode_name(read_kind), read_slots_a, read_slots_b);
  endfunction

  task automatic close_read(bit cut);
    read_open = 0;
    last_cut = cut;
    words_total += longint'(words_given);
  endtask

  task automatic take_word();
    logic [63:0] word;
    int slot;

    if (!read_open) begin
      fail($sformatf("word %0d given with no read in progress", read_index));
      return;
    end
    if (read_error) begin
      if (!read_last) fail($sformatf("%s: error word without read_last", read_name()));
      if (!may_cut) begin
        if (fall_during >= 0)
          fail($sformatf("%s started %s ended with the error word", read_name(), relative(read_started, fall_during)));
        else if (fall_before >= 0 && read_started - fall_before < 1000)
          fail($sformatf("%s started %s ended with the error word", read_name(), relative(read_started, fall_before)));
        else
          fail($sformatf("%s ended with the error word, with no fall of ready during it", read_name()));
      end
      close_read(1);
      return;
    end
    words_given++;
    if (expected.size() == 0) begin
      if (!read_last || read_index != '0)
        fail($sformatf("%s: the word of an empty read has index %0d and read_last %0d", read_name(), read_index, read_last));
      close_read(0);
      return;
    end
    if (words_given > expected.size()) begin
      fail($sformatf("%s: word %0d given after the last", read_name(), words_given - 1));
      close_read(0);
      return;
    end
    slot = expected[words_given - 1];
    word = slot_word(read_from, slot);
    if (corrupt && (words_total + longint'(words_given)) % 64 == 63) word ^= 64'd1;
    if (int'(read_index) != slot)
      fail($sformatf("%s: word %0d has index %0d, expected %0d", read_name(), words_given - 1, read_index, slot));
    else if (read_data !== word)
      fail($sformatf("%s: word %0d is %h, expected %h", read_name(), words_given - 1, read_data, word));
    if (read_last != (words_given == expected.size()))
      fail($sformatf("%s: read_last %0d on word %0d of %0d", read_name(), read_last, words_given - 1, expected.size()));
    if (words_given == expected.size()) begin
      if (must_cut)
        fail($sformatf("%s started %s, with %0d words still to give at it, ended without the error word",
                       read_name(), relative(read_started, cut_fall), left_at_fall));
      close_read(0);
    end
  endtask

  task automatic take_request();
    request_t request;

    request.slots = int'(request_data[26:22]);
    request.buffer = request_data[17];
    request.base = int'(request_data[16:2]);
    request.due = cycle + longint'(random_range(latency_low, latency_high));
    if (!ready_before) fail($sformatf("request for slot %0d sent while the HyperRAM was not ready", request.base));
    if (!read_open) fail($sformatf("request for slot %0d with no read in progress", request.base));
    else if (request.buffer != read_from) fail($sformatf("%s: request for buffer %0d", read_name(), request.buffer));
    if (request.slots < 1 || request.slots > 16 || request.base % 16 + request.slots > 16)
      fail($sformatf("request for %0d slots from slot %0d", request.slots, request.base));
    if (!controller_down(cycle)) requests.push_back(request);
  endtask

  // model and monitor
  bit output_held = 0;
  logic [80:0] output_word;

  always @(posedge clock) begin
    request_t request;
    logic [64:0] arrived;

    if (reset) begin
      requests.delete();
      response_words.delete();
      unit_begun = 0;
      read_open = 0;
      output_held = 0;
      response_valid <= 1'b0;
    end else begin
      if ($isunknown({read_valid, request_valid, response_ready}))
        fail("unknown read_valid, request_valid or response_ready");

      // a stalled word must stay put
      if (output_held && (read_valid !== 1'b1 || {read_index, read_data, read_last, read_error} !== output_word))
        fail("output word changed while read_ready was low");
      output_held = read_valid && !read_ready;
      output_word = {read_index, read_data, read_last, read_error};

      if (!hram_ready && ready_before) note_fall();
      if (read_start) begin
        if (read_open) fail("read started before the previous one ended");
        open_read();
      end
      if (request_valid && request_ready) take_request();
      if (response_valid && response_ready) begin
        arrived = response_words.pop_front();
        unit_begun = !arrived[64];
      end
      if (read_valid && read_ready) quiet = 0;
      else if (hram_ready) quiet++;
      if (read_valid && read_ready) take_word();
    end
    ready_before = hram_ready;

    // HyperRAM reset
    if (cycle == reset_at) requests.delete();
    if (cycle == response_drop_at) drop_units();

    // a request becomes a whole unit of read data after its latency
    if (!reset && !controller_down(cycle) && requests.size() != 0 && requests[0].due <= cycle) begin
      request = requests.pop_front();
      for (int slot = 0; slot < request.slots; slot++)
        response_words.push_back({slot == request.slots - 1, slot_word(request.buffer, request.base + slot)});
    end

    // read data queue, which holds a word until it is taken
    if (reset) begin
      response_valid <= 1'b0;
    end else if (response_valid && !response_ready && response_words.size() != 0 && hold_response) begin
      response_valid <= 1'b1;
    end else if (response_words.size() != 0) begin
      hold_response = chance(response_percent);
      response_valid <= hold_response;
      {response_end, response_data} <= response_words[0];
    end else begin
      hold_response = 0;
      response_valid <= 1'b0;
    end

    request_ready <= !reset && !(cycle + 1 >= request_stop_at && cycle + 1 < request_resume_at)
                     && requests.size() < QUEUE_DEPTH && chance(request_percent);
    hram_ready <= !ready_low(cycle + 1);
    read_ready <= chance(ready_percent);
    read_start <= cycle + 1 == start_at;
    cycle <= cycle + 1;
  end

  // the read data queue keeps only the rest of a unit it has begun
  task automatic drop_units();
    int keep = 0;

    if (unit_begun) begin
      keep = response_words.size();
      for (int position = 0; position < response_words.size(); position++)
        if (response_words[position][64]) begin
          keep = position + 1;
          break;
        end
    end
    while (response_words.size() > keep) void'(response_words.pop_back());
  endtask

  // tests
  int passed = 0;
  int failed = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clock);
    #1;
  endtask

  task automatic search_reset();
    reset = 1'b1;
    settled = 1'b0;
    wait_cycles(3);
    reset = 1'b0;
    wait_cycles(4);
    settled = 1'b1;
  endtask

  task automatic start_read(int mode, int count_a, int count_b, bit buffer, longint at);
    read_mode = 2'(mode);
    search_count_a = 15'(count_a);
    search_count_b = 15'(count_b);
    search_buffer = buffer;
    start_at = at;
  endtask

  // wait until the read has given its last word, and recover with a search reset if it stops
  task automatic finish_read();
    while (cycle <= start_at || read_open) begin
      wait_cycles(1);
      if (read_open && quiet >= HANG_LIMIT) begin
        fail($sformatf("%s started in cycle %0d gave %0d of %0d words and none for %0d cycles with the HyperRAM ready",
                       read_name(), read_started, words_given, expected.size(), HANG_LIMIT));
        search_reset();
        return;
      end
    end
  endtask

  task automatic report(string name, string detail);
    if (errors == 0) begin
      $display("PASS %s (%s)", name, detail);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
      failed++;
    end
    errors = 0;
    first_error = "";
  endtask

  function automatic int random_count();
    case (random_range(0, 9))
      0: return 0;
      1: return random_range(1, 20);
      2: return PORT_SLOTS - random_range(0, 40);
      default: return random_range(1, 600);
    endcase
  endfunction

  task automatic random_settings();
    int percents [6] = '{10, 30, 50, 70, 90, 100};

    ready_percent = percents[random_range(0, 5)];
    request_percent = percents[random_range(0, 5)];
    response_percent = percents[random_range(0, 5)];
    latency_low = random_range(1, 10);
    latency_high = latency_low + random_range(0, 40);
  endtask

  task automatic plain_reads(string name, int count);
    longint words = words_total;

    for (int index = 0; index < count; index++) begin
      if (index % 20 == 0) random_settings();
      start_read(random_range(0, 2), random_count(), random_count(), random_range(0, 1), cycle + random_range(1, 5));
      finish_read();
    end
    report(name, $sformatf("%0d reads, %0d words", count, words_total - words));
  endtask

  // a read started at every cycle from six before to six after the fall of ready
  task automatic sweep(string name, int mode, int rounds);
    int cut_before = 0;
    int reads_before = 0;
    int whole_after = 0;
    int reads_after = 0;
    string outcome;
    longint fall;

    for (int round = 0; round < rounds; round++) begin
      random_settings();
      if (round % 2 == 0) ready_percent = 100;
      for (int offset = -6; offset <= 6; offset++) begin
        wait_cycles(5);
        fall = cycle + 20;
        plan_reset(fall, random_range(1, 4), random_range(10, 200));
        start_read(mode, random_range(40, 700), random_range(40, 700), random_range(0, 1), fall + offset);
        finish_read();
        if (offset < 0) begin
          reads_before++;
          cut_before += int'(last_cut);
        end else begin
          reads_after++;
          whole_after += int'(!last_cut);
        end
        if (round == 0) begin
          if (offset == 0) outcome = {outcome, " F"};
          else if (offset < 0) outcome = {outcome, $sformatf(" F-%0d", -offset)};
          else outcome = {outcome, $sformatf(" F+%0d", offset)};
          if (last_cut) outcome = {outcome, " cut"};
          else outcome = {outcome, " whole"};
        end
        while (!plan_done()) wait_cycles(1);
      end
    end
    if (cut_before != reads_before || whole_after != reads_after)
      fail($sformatf("%0d of %0d reads started before the fall cut, %0d of %0d started from it on whole",
                     cut_before, reads_before, whole_after, reads_after));
    report(name, $sformatf("%0d of %0d reads started before the fall cut, %0d of %0d started from it on whole, round 1:%s",
                           cut_before, reads_before, whole_after, reads_after, outcome));
  endtask

  // reads with resets of the HyperRAM at random times, a third of them timed near a start
  task automatic random_resets(string name, int count);
    int cut = 0;
    int near = 0;
    int plans = 0;
    int waiting = 0;
    longint at;

    for (int index = 0; index < count; index++) begin
      if (index % 20 == 0) random_settings();
      at = cycle + random_range(15, 30);
      if (plan_done() && chance(35)) begin
        plan_reset(at + random_range(-8, 8), random_range(1, 4), random_range(1, 300));
        near++;
        plans++;
      end else if (plan_done() && chance(30)) begin
        plan_reset(at + random_range(0, 3000), random_range(1, 4), random_range(1, 300));
        plans++;
      end
      waiting += int'(ready_low(at));
      start_read(random_range(0, 2), random_count(), random_count(), random_range(0, 1), at);
      finish_read();
      cut += int'(last_cut);
    end
    while (!plan_done()) wait_cycles(1);
    report(name, $sformatf("%0d reads, %0d cut, %0d started with ready low, %0d resets, %0d of them near a start",
                           count, cut, waiting, plans, near));
  endtask

  initial begin
    int seed;
    int count;

    seed = 1;
    count = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reads=%d", count));
    verbose = $test$plusargs("verbose");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $display("reader_tb, seed %0d", seed);

    fall_at = 0;
    rise_at = 30;
    search_reset();
    while (!plan_done()) wait_cycles(1);

    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
      plain_reads("planted fault, corrupted expected words", 40);
    end else if ($test$plusargs("plant_boundary")) begin
      plant_boundary = 1;
      sweep("planted fault, reads started a cycle before the fall expected whole", READ_PASS_ORDER, 2);
    end else begin
      plain_reads("reads without a reset", count / 10);
      sweep("start cycles around the fall, index order", READ_INDEX_ORDER, 8);
      sweep("start cycles around the fall, pass order", READ_PASS_ORDER, 8);
      sweep("start cycles around the fall, census", READ_CENSUS, 8);
      random_resets("HyperRAM resets at random times", count);
    end

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
