`timescale 1ps / 1ps

module cdc_pulse_tb;

  localparam int MIN_SPACING_CYCLES = 4;

  logic source_clock = 1'b0;
  logic destination_clock = 1'b0;
  logic source_pulse = 1'b0;
  logic destination_pulse;

  cdc_pulse dut (.*);

  // random numbers
  `include "random_numbers.svh"

  // clocks, each period may stretch or shrink by up to 1 percent
  int source_half = 4000;
  int destination_half = 6667;
  localparam int JITTER_PERCENT = 1;

  initial forever begin
    #(source_half + source_half * random_range(-JITTER_PERCENT, JITTER_PERCENT) / 100);
    source_clock = ~source_clock;
  end

  initial forever begin
    #(destination_half + destination_half * random_range(-JITTER_PERCENT, JITTER_PERCENT) / 100);
    destination_clock = ~destination_clock;
  end

  // counts
  int sent = 0;
  int received = 0;
  realtime last_sent = -1.0e12;
  realtime closest = 1.0e12;

  always @(posedge source_clock) if (source_pulse) begin
    sent++;
    if ($realtime - last_sent < closest) closest = $realtime - last_sent;
    last_sent = $realtime;
  end

  always @(posedge destination_clock) if (destination_pulse) received++;

  // spacing in source cycles that keeps events four slow destination cycles apart
  int minimum_gap;

  int to_send = 0;
  int extra_spacing = 0;
  int wait_cycles = 0;

  always @(posedge source_clock) begin
    if (to_send > 0 && wait_cycles == 0) begin
      source_pulse <= 1'b1;
      to_send--;
      wait_cycles = minimum_gap - 1 + random_range(0, extra_spacing);
    end else begin
      source_pulse <= 1'b0;
      if (wait_cycles > 0) wait_cycles--;
    end
  end

  task automatic send_events(int count, int extra);
    extra_spacing = extra;
    to_send = count;
    wait (to_send == 0);
    @(posedge source_clock);
  endtask

  int passed = 0;
  int failed = 0;

  task automatic run(string name, int count, int extra);
    sent = 0;
    received = 0;
    closest = 1.0e12;
    send_events(count, extra);
    repeat (8) @(posedge destination_clock);
    if (sent == received && sent == count) begin
      $display("PASS %s (%0d events, closest %0.1f ns apart)", name, sent, closest / 1000.0);
      passed++;
    end else begin
      $display("FAIL %s: %0d events sent, %0d counted, closest %0.1f ns apart", name, sent, received, closest / 1000.0);
      failed++;
    end
  endtask

  initial begin
    int seed;
    real slow_destination_period;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("source_half=%d", source_half));
    void'($value$plusargs("destination_half=%d", destination_half));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;

    slow_destination_period = 2.0 * destination_half * (100 + JITTER_PERCENT) / 100.0;
    minimum_gap = int'($ceil(MIN_SPACING_CYCLES * slow_destination_period / (2.0 * source_half * (100 - JITTER_PERCENT) / 100.0)));

    // planted fault, events one source cycle apart are closer than the primitive allows
    if ($test$plusargs("corrupt")) minimum_gap = 1;

    $display("cdc_pulse, source period %0d ps, destination period %0d ps, seed %0d, events %0d source cycles apart",
             2 * source_half, 2 * destination_half, seed, minimum_gap);

    repeat (10) @(posedge destination_clock);
    run("events at the minimum spacing", 5000, 0);
    run("events at random spacing", 5000, 6);

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
