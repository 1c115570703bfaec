`timescale 1ns / 1ps

module slice_tb;

  parameter int WIDTH = 37;

  localparam int DRAIN_LIMIT = 20;
  localparam int READY_LOW_LIMIT = 2;
  localparam int WARM_UP = 4;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = ~clock;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  register_slice #(.WIDTH(WIDTH)) dut (.*);

  // random numbers
  `include "random_numbers.svh"

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({random(), random()});
  endfunction

  // planted fault, one expected word in 64 is changed
  bit corrupt = 0;

  function automatic logic [WIDTH-1:0] expected_value(logic [WIDTH-1:0] word, longint index);
    if (corrupt && index % 64 == 63) return word ^ (WIDTH'(1) << (WIDTH - 1));
    return word;
  endfunction

  // checks
  int errors = 0;
  string first_error = "";
  longint cycle = 0;

  task automatic fail(string message);
    if (errors == 0) first_error = $sformatf("%s at cycle %0d", message, cycle);
    errors++;
  endtask

  // stimulus settings
  int valid_percent = 0;
  int ready_percent = 100;
  int change_percent = 20;
  bit full_rate = 0;
  int reset_left = 3;

  // scoreboard and counters
  logic [WIDTH-1:0] expected [$];
  longint words_in = 0;
  longint words_out = 0;
  longint words_checked = 0;
  int resets = 0;
  int first_offers = 0;
  int first_offers_taken = 0;
  int stalls = 0;
  int ready_low = 0;
  int ready_low_longest = 0;
  bit held = 0;
  logic [WIDTH-1:0] held_data;
  bit releasing;
  bit first_cycle = 0;

  always @(posedge clock) begin
    logic [WIDTH-1:0] word;

    // monitor
    if (reset) begin
      if (in_valid && in_ready) fail("word taken while in reset");
      if (out_valid && out_ready) fail($sformatf("word %h given while in reset", out_data));
      expected.delete();
      held = 0;
      ready_low = 0;
    end else begin
      if ($isunknown({in_ready, out_valid})) fail("unknown in_ready or out_valid");

      // a stalled word must stay put
      if (held) begin
        if (out_valid !== 1'b1) fail("out_valid dropped while out_ready was low");
        else if (out_data !== held_data)
          fail($sformatf("out_data changed from %h to %h while out_ready was low", held_data, out_data));
      end
      held = out_valid && !out_ready;
      held_data = out_data;
      if (held) stalls++;

      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("word %h given, but none is due", out_data));
        end else begin
          word = expected_value(expected.pop_front(), words_checked);
          if (out_data !== word) fail($sformatf("word %0d is %h, expected %h", words_checked, out_data, word));
          words_checked++;
        end
        words_out++;
      end

      if (first_cycle && in_valid) begin
        first_offers++;
        if (in_ready) first_offers_taken++;
      end
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
        words_in++;
      end

      if (out_ready && !in_ready) ready_low++;
      else ready_low = 0;
      if (ready_low > ready_low_longest) ready_low_longest = ready_low;
      if (ready_low == READY_LOW_LIMIT + 1)
        fail($sformatf("in_ready low for more than %0d cycles with out_ready high", READY_LOW_LIMIT));
    end

    // reset, held for reset_left edges, with an offer and out_ready high in the cycle after it
    releasing = reset && reset_left == 0;
    first_cycle = releasing;
    reset <= reset_left != 0;
    if (reset_left != 0) reset_left--;

    // source and sink
    if (!in_valid || (in_ready && !reset) || chance(change_percent)) in_data <= random_word();
    in_valid <= full_rate || releasing || chance(valid_percent);
    out_ready <= full_rate || releasing || chance(ready_percent);

    cycle <= cycle + 1;
  end

  // tests
  int passed = 0;
  int failed = 0;
  longint start_in = 0;
  longint start_out = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clock);
    #1;
  endtask

  task automatic start();
    start_in = words_in;
    start_out = words_out;
    stalls = 0;
    resets = 0;
    first_offers = 0;
    first_offers_taken = 0;
    ready_low_longest = 0;
  endtask

  task automatic apply_reset(int cycles);
    reset_left = cycles;
    resets++;
    wait_cycles(cycles + 1);
  endtask

  // stop the source and take every word still due
  task automatic drain();
    full_rate = 0;
    valid_percent = 0;
    ready_percent = 100;
    wait_cycles(DRAIN_LIMIT);
    if (expected.size() != 0) fail($sformatf("%0d words still due after %0d cycles", expected.size(), DRAIN_LIMIT));
    if (out_valid) fail("out_valid high with no word due");
  endtask

  task automatic report(string name);
    if (errors == 0) begin
      $display("PASS %s (%0d words in, %0d out, %0d stalled cycles, %0d resets, %0d of %0d first offers taken, in_ready low at most %0d cycles)",
               name, words_in - start_in, words_out - start_out, stalls, resets, first_offers_taken, first_offers,
               ready_low_longest);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
      failed++;
    end
    errors = 0;
    first_error = "";
  endtask

  task automatic random_traffic(string name, int phases, int phase_cycles);
    int percents [7] = '{0, 10, 30, 50, 70, 90, 100};

    start();
    for (int phase = 0; phase < phases; phase++) begin
      valid_percent = percents[random_range(1, 6)];
      ready_percent = percents[random_range(1, 6)];
      wait_cycles(phase_cycles);
    end
    drain();
    report(name);
  endtask

  task automatic ready_high(string name, int cycles);
    start();
    ready_percent = 100;
    for (int phase = 0; phase < cycles / 1000; phase++) begin
      valid_percent = random_range(5, 95);
      wait_cycles(1000);
    end
    drain();
    report(name);
  endtask

  // both sides held high must move a word through in every cycle once the slice has started
  task automatic throughput(string name, bit fill, int cycles);
    longint taken;
    longint given;

    start();
    if (fill) begin
      valid_percent = 100;
      ready_percent = 0;
      wait_cycles(50);
    end else begin
      valid_percent = 0;
      apply_reset(2);
    end
    full_rate = 1;
    wait_cycles(WARM_UP);
    taken = words_in;
    given = words_out;
    wait_cycles(cycles);
    taken = words_in - taken;
    given = words_out - given;
    if (taken != cycles || given != cycles)
      fail($sformatf("%0d words in and %0d out in %0d cycles at full rate", taken, given, cycles));
    drain();
    report(name);
  endtask

  task automatic reset_traffic(string name, int count);
    int percents [7] = '{0, 10, 30, 50, 70, 90, 100};

    start();
    for (int index = 0; index < count; index++) begin
      valid_percent = percents[random_range(0, 6)];
      ready_percent = percents[random_range(0, 6)];
      wait_cycles(random_range(1, 300));
      apply_reset(random_range(1, 4));
      valid_percent = percents[random_range(1, 6)];
      ready_percent = percents[random_range(1, 6)];
      wait_cycles(random_range(0, 20));
    end
    drain();
    report(name);
  endtask

  initial begin
    int seed;
    int phases;

    seed = 1;
    phases = 40;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phases));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $display("slice_tb, width %0d, seed %0d", WIDTH, seed);

    wait_cycles(8);

    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
      random_traffic("planted fault, corrupted expected words", 4, 5000);
    end else begin
      random_traffic("random in_valid and out_ready", phases, 5000);
      ready_high("out_ready high, random in_valid", 20000);
      throughput("full rate from empty", 0, 2000);
      throughput("full rate from a full slice", 1, 2000);
      reset_traffic("resets in mid-traffic", 300);
    end

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
