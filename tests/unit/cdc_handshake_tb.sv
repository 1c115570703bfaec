`timescale 1ps / 1ps

module cdc_handshake_tb;

  localparam int WIDTH = 32;
  localparam int MAX_TRANSFERS = 1 << 16;
  localparam int RELEASE_DELAY = 100;
  localparam int MIN_RESET_CYCLES = 2;
  localparam logic [15:0] POISON = 16'hFFFF;

  logic source_clock = 1'b0;
  logic destination_clock = 1'b0;
  logic source_reset = 1'b1;
  logic destination_reset = 1'b1;
  logic source_valid;
  logic [WIDTH-1:0] source_data;
  logic source_busy;
  logic destination_valid;
  logic [WIDTH-1:0] destination_data;

  cdc_handshake #(.WIDTH(WIDTH)) dut (.*);

  // random numbers
  `include "random_numbers.svh"

  // clocks
  int source_half = 4000;
  int destination_half = 6667;

  initial forever begin
    #(source_half + source_half * random_range(-3, 3) / 100);
    source_clock = ~source_clock;
  end

  initial forever begin
    #(destination_half + destination_half * random_range(-3, 3) / 100);
    destination_clock = ~destination_clock;
  end

  // the low half numbers the transfer, the high half checks it
  function automatic logic [WIDTH-1:0] make_word(logic [15:0] number);
    logic [31:0] check;
    check = {16'd0, number} * 32'h9E37_79B9;
    return {check[31:16], number};
  endfunction

  // scoreboard
  int errors = 0;
  string first_error = "";

  task automatic fail(string message);
    if (errors == 0) first_error = $sformatf("%s at %0t ps", message, $realtime);
    errors++;
  endtask

  bit accepted [MAX_TRANSFERS];
  bit may_be_lost [MAX_TRANSFERS];
  int delivered [MAX_TRANSFERS];
  int next_number = 0;
  int in_flight = -1;
  int last_delivered = -1;
  int deliveries = 0;
  int lost = 0;

  // source
  int offer_percent = 50;
  bit corrupt = 0;
  bit poison_enabled = 0;
  bit source_enabled = 0;
  logic drive_valid = 1'b0;
  logic [WIDTH-1:0] drive_data = '0;
  logic poison_valid = 1'b0;
  logic previous_busy = 1'b0;

  // values offered while the source is in reset are poison
  assign source_valid = source_reset ? poison_valid : drive_valid;
  assign source_data = source_reset ? make_word(POISON) : drive_data;

  always @(posedge source_clock) begin
    if (!source_reset && in_flight >= 0 && previous_busy && !source_busy) in_flight = -1;

    // a transfer cut by a source reset may be lost, but never delivered twice
    if (source_reset && in_flight >= 0) begin
      may_be_lost[in_flight] = 1;
      in_flight = -1;
    end

    if (!source_reset && drive_valid && !source_busy) begin
      accepted[next_number] = 1;
      in_flight = next_number;
      next_number++;
      if (next_number >= MAX_TRANSFERS - 1) $fatal(1, "transfer table exhausted");
    end
    previous_busy = source_busy;

    poison_valid <= poison_enabled && chance(50);
    if (source_reset || !drive_valid || !source_busy) begin
      drive_valid <= source_enabled && chance(offer_percent);
      drive_data <= make_word(16'(next_number));
      if (corrupt && next_number % 64 == 3) drive_data <= make_word(16'(next_number)) ^ 32'h8000_0000;
    end
  end

  // destination, a reset that begins in the cycle of a delivery is a race that no design can win
  logic previous_destination_reset = 1'b1;
  int raced = 0;

  always @(posedge destination_clock) begin
    int number;
    if (destination_valid && destination_reset) begin
      if (previous_destination_reset) fail("destination_valid high during destination_reset");
      else raced++;
    end
    previous_destination_reset = destination_reset;

    if (destination_valid) begin
      number = int'(destination_data[15:0]);
      if (destination_data[15:0] == POISON) fail("a value offered during source_reset was delivered");
      else if (destination_data != make_word(16'(number))) fail($sformatf("corrupted transfer %h", destination_data));
      else if (!accepted[number]) fail($sformatf("transfer %0d delivered before it was accepted", number));
      else if (delivered[number] > 0) fail($sformatf("transfer %0d delivered twice", number));
      else if (number <= last_delivered) fail($sformatf("transfer %0d delivered after %0d", number, last_delivered));
      else begin
        for (int skipped = last_delivered + 1; skipped < number; skipped++)
          if (!may_be_lost[skipped]) fail($sformatf("transfer %0d lost", skipped));
          else lost++;
        last_delivered = number;
      end
      if (destination_data[15:0] != POISON) delivered[number]++;
      deliveries++;
    end
  end

  // resets
  int source_resets = 0;
  int min_reset = MIN_RESET_CYCLES;
  int destination_resets = 0;

  task automatic pulse_source_reset(int cycles);
    #(random_range(1, 2 * source_half - 1));
    source_reset = 1'b1;
    source_resets++;
    repeat (cycles) @(posedge source_clock);
    #(RELEASE_DELAY) source_reset = 1'b0;
  endtask

  task automatic pulse_destination_reset(int cycles);
    #(random_range(1, 2 * destination_half - 1));
    destination_reset = 1'b1;
    destination_resets++;
    repeat (cycles) @(posedge destination_clock);
    #(RELEASE_DELAY) destination_reset = 1'b0;
  endtask

  // tests
  int passed = 0;
  int failed = 0;

  task automatic drain();
    source_enabled = 0;
    repeat (40) @(posedge destination_clock);
    repeat (40) @(posedge source_clock);
    for (int number = last_delivered + 1; number < next_number; number++)
      if (!may_be_lost[number]) fail($sformatf("transfer %0d never delivered", number));
      else lost++;
    last_delivered = next_number - 1;
  endtask

  task automatic report(string name);
    string counts;
    counts = $sformatf("%0d delivered, %0d as a destination reset began, %0d lost to source resets, %0d source and %0d destination resets",
                       deliveries, raced, lost, source_resets, destination_resets);
    deliveries = 0;
    raced = 0;
    lost = 0;
    source_resets = 0;
    destination_resets = 0;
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

  task automatic random_traffic(string name, int cycles, bit source_resets_on, bit destination_resets_on,
                                int min_reset);
    source_enabled = 1;
    fork
      repeat (cycles) @(posedge destination_clock);
      forever begin
        repeat (random_range(3, 60)) @(posedge source_clock);
        if (source_resets_on) pulse_source_reset(random_range(min_reset, min_reset + 10));
      end
      forever begin
        repeat (random_range(3, 60)) @(posedge destination_clock);
        if (destination_resets_on) pulse_destination_reset(random_range(min_reset, min_reset + 10));
      end
      forever begin
        repeat (random_range(50, 500)) @(posedge source_clock);
        offer_percent = chance(30) ? 100 : random_range(5, 90);
      end
    join_any
    disable fork;
    if (source_reset) begin
      @(posedge source_clock);
      #(RELEASE_DELAY) source_reset = 1'b0;
    end
    if (destination_reset) begin
      @(posedge destination_clock);
      #(RELEASE_DELAY) destination_reset = 1'b0;
    end
    drain();
    report(name);
  endtask

  // a transfer offered from the first cycle after a source reset is delivered once
  task automatic first_cycle_access(string name, int count);
    int number;
    for (int i = 0; i < count; i++) begin
      source_enabled = 0;
      repeat (20) @(posedge destination_clock);
      offer_percent = 100;
      #(random_range(1, 2 * source_half - 1));
      source_reset = 1'b1;
      source_resets++;
      source_enabled = 1;
      repeat (random_range(MIN_RESET_CYCLES, 6)) @(posedge source_clock);
      #(RELEASE_DELAY) source_reset = 1'b0;
      number = next_number;
      @(posedge source_clock);
      if (drive_valid !== 1'b1) fail("no transfer offered in the first cycle after the reset");
      source_enabled = 0;
      repeat (20) @(posedge destination_clock);
      if (delivered[number] != 1) fail($sformatf("transfer %0d offered after the reset delivered %0d times", number,
                                                 delivered[number]));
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
    void'($value$plusargs("source_half=%d", source_half));
    void'($value$plusargs("destination_half=%d", destination_half));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;

    $display("cdc_handshake, source period %0d ps, destination period %0d ps, seed %0d", 2 * source_half,
             2 * destination_half, seed);

    repeat (4) @(posedge source_clock);
    #(RELEASE_DELAY) source_reset = 1'b0;
    repeat (4) @(posedge destination_clock);
    #(RELEASE_DELAY) destination_reset = 1'b0;

    void'($value$plusargs("min_reset=%d", min_reset));

    // planted fault, one transfer in 64 has a flipped bit
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
      random_traffic("planted fault, corrupted transfers", cycles, 0, 0, min_reset);
    end else begin
      random_traffic("transfers with no reset", cycles, 0, 0, min_reset);
      random_traffic("transfers across destination resets", cycles, 0, 1, min_reset);
      random_traffic("transfers across source resets", cycles, 1, 0, min_reset);
      random_traffic("transfers across resets of both sides", cycles, 1, 1, min_reset);
      first_cycle_access("transfer offered from the first cycle after a source reset", 200);
      poison_enabled = 1;
      random_traffic("values offered during source resets never delivered", cycles, 1, 0, min_reset);
      poison_enabled = 0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
