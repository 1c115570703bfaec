`timescale 1ns / 1ps

module ft601_host #(
  parameter string NAME = "ft601"
) (
  output logic ft_clk,
  inout wire [31:0] ft_data,
  inout wire [3:0] ft_be,
  output logic ft_txe_n,
  output logic ft_rxf_n,
  input logic ft_wr_n,
  input logic ft_rd_n,
  input logic ft_oe_n,
  input logic ft_siwu_n,
  input logic ft_rst_n,
  input logic bridge_in_reset
);

  // The chip buffers upstream words in a FIFO that the host empties at its
  // read rate, a USB packet of 1 KB at a time. ft_txe_n goes high when the
  // FIFO is full and low again once a packet's worth is free, so the rate
  // and the stalls of the host reach the FPGA only through ft_txe_n.
  //
  // The device models have no pad or routing delays, so the board and the
  // FPGA's own delays are lumped here. output_delay runs from the chip's clock
  // edge to the FPGA's input registers, input_delay from the FPGA's registers
  // to the chip's pins, and clock_delay from the chip's edge to the bridge
  // PLL's input (board trace, pad buffer and the routing to the PLL).
  real period = 10.0;
  real ppm = 0.0;
  real output_delay = 2.0;
  real input_delay = 3.0;
  real clock_delay = 3.9;
  int fifo_words = 1024;
  real read_rate = 400.0;
  int burst_words = 256;
  realtime stall_until = 0;
  bit full = 1'b0;
  bit hold = 1'b0;

  // ft_txe_n patterns: after every pattern_every words taken, ft_txe_n follows the next pattern at the edges
  // that follow the last of them. Levels are 0 low, 1 high, R high at an edge with a word offered, N high at
  // an edge without one and T low at an edge with a word offered. A trigger counts as aimed when every R, N
  // and T met its edge.
  string patterns [$];
  int pattern_levels [$];
  int pattern_start [$];
  int pattern_length [$];
  int pattern_every = 37;
  int pattern_least [$];
  longint pattern_triggers [$];
  longint pattern_aimed [$];
  int pattern_next = 0;
  int pattern_index = -1;
  int pattern_step = 0;
  bit pattern_hit = 1'b0;
  int words_since_pattern = 0;
  bit pattern_level = 1'b0;
  longint refused_words = 0;

  // the first offer after power-up and after every bridge reset is refused for one edge
  bit refuse_first = 1'b0;
  bit first_armed = 1'b0;
  bit first_due = 1'b0;
  bit late_level = 1'b0;
  longint first_refusals = 0;
  real decide_delay = 6.0;

  int errors = 0;
  longint upstream_count = 0;
  longint downstream_count = 0;
  longint full_cycles = 0;

  task automatic report(input string message);
    errors++;
    $display("%0t ERROR %s: %s", $time, NAME, message);
  endtask

  // Edges are placed from a base time, so that rounding to the time
  // precision never adds up to an offset of its own.
  realtime clock_base = 0.0;
  longint half_cycles = 0;

  logic chip_clock = 1'b0;

  // A held clock stays high for whole periods, so its edges keep their grid when it runs again. The chip's
  // outputs change only at its edges, so they hold their levels meanwhile.
  int hold_periods = 0;
  bit clock_held = 1'b0;

  initial begin : bridge_clock
    realtime target;
    forever begin
      half_cycles++;
      target = clock_base + half_cycles * period / 2.0;
      if (target > $realtime)
        #(target - $realtime);
      if (chip_clock && hold_periods > 0) begin
        clock_base = clock_base + hold_periods * period;
        hold_periods = 0;
        clock_held = 1'b1;
        #(clock_base + half_cycles * period / 2.0 - $realtime);
        clock_held = 1'b0;
      end
      chip_clock = ~chip_clock;
    end
  end

  // holds the clock high from the falling edge after the current rising one
  task automatic hold_clock(input real duration);
    hold_periods = $rtoi(duration / period + 0.5);
  endtask

  initial ft_clk = 1'b0;

  always @(chip_clock)
    ft_clk <= #(clock_delay) chip_clock;

  // the FPGA's outputs as the chip sees them
  logic [31:0] data_seen;
  logic [3:0] be_seen;
  logic wr_n_seen = 1'b1;
  logic rd_n_seen = 1'b1;
  logic oe_n_seen = 1'b1;

  always @(ft_data) data_seen <= #(input_delay) ft_data;
  always @(ft_be) be_seen <= #(input_delay) ft_be;
  always @(ft_wr_n) wr_n_seen <= #(input_delay) ft_wr_n;
  always @(ft_rd_n) rd_n_seen <= #(input_delay) ft_rd_n;
  always @(ft_oe_n) oe_n_seen <= #(input_delay) ft_oe_n;

  // settings from plusargs, or from lines "#ft601 NAME VALUE..." of the scenario
  localparam int LEVEL_LOW = 0;
  localparam int LEVEL_HIGH = 1;
  localparam int LEVEL_REFUSE = 2;
  localparam int LEVEL_IDLE = 3;
  localparam int LEVEL_TAKE = 4;

  // Icarus takes neither getc nor a case on string characters, so the levels are compared one by one
  task automatic add_pattern(input string levels, input int every, input int least);
    byte character;
    pattern_start.push_back(pattern_levels.size());
    for (int i = 0; i < levels.len(); i++) begin
      character = levels[i];
      if (character == "0")
        pattern_levels.push_back(LEVEL_LOW);
      else if (character == "1")
        pattern_levels.push_back(LEVEL_HIGH);
      else if (character == "R")
        pattern_levels.push_back(LEVEL_REFUSE);
      else if (character == "N")
        pattern_levels.push_back(LEVEL_IDLE);
      else if (character == "T")
        pattern_levels.push_back(LEVEL_TAKE);
      else
        report($sformatf("ft_txe_n pattern %s has a level other than 0, 1, R, N and T", levels));
    end
    patterns.push_back(levels);
    pattern_length.push_back(pattern_levels.size() - pattern_start[pattern_start.size() - 1]);
    pattern_least.push_back(least);
    pattern_triggers.push_back(0);
    pattern_aimed.push_back(0);
    pattern_every = every > 0 ? every : 1;
  endtask

  task automatic refuse(input int clocks, input int every);
    string levels;
    levels = "";
    for (int i = 0; i < clocks; i++)
      levels = {levels, "1"};
    if (clocks > 0)
      add_pattern(levels, every, 0);
  endtask

  initial begin : settings
    string path;
    string line;
    string key;
    string name;
    string levels;
    int file;
    int first;
    int second;
    int refuse_clocks;
    int refuse_every;
    real value;
    void'($value$plusargs("ft601_clock_delay_ns=%f", clock_delay));
    void'($value$plusargs("ft601_output_delay_ns=%f", output_delay));
    void'($value$plusargs("ft601_input_delay_ns=%f", input_delay));
    refuse_every = 37;
    if ($value$plusargs("ft601_refuse_clocks=%d", refuse_clocks)) begin
      void'($value$plusargs("ft601_refuse_every=%d", refuse_every));
      refuse(refuse_clocks, refuse_every);
    end
    if ($value$plusargs("scenario=%s", path)) begin
      file = $fopen(path, "r");
      while (file != 0 && !$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        key = "";
        name = "";
        if ($sscanf(line, "%s %s", key, name) != 2 || key != "#ft601")
          continue;
        if (name == "refuse" && $sscanf(line, "%s %s %d %d", key, name, first, second) == 4)
          refuse(first, second);
        else if (name == "pattern" && $sscanf(line, "%s %s %d %s %d", key, name, first, levels, second) == 5)
          add_pattern(levels, first, second);
        else if (name == "pattern" && $sscanf(line, "%s %s %d %s", key, name, first, levels) == 4)
          add_pattern(levels, first, 0);
        else if (name == "refuse_first")
          refuse_first = 1'b1;
        else if (name == "clock_delay" && $sscanf(line, "%s %s %f", key, name, value) == 3)
          clock_delay = value;
        else
          report($sformatf("unknown setting in the scenario: %s", line));
      end
      if (file != 0)
        $fclose(file);
    end
    first_armed = refuse_first;
  end

  task automatic set_ppm(input real value);
    clock_base = clock_base + half_cycles * period / 2.0;
    half_cycles = 0;
    ppm = value;
    period = 10.0 / (1.0 + value * 1.0e-6);
  endtask

  // upstream, FPGA to host
  logic [31:0] upstream [$];
  int fifo_level = 0;
  real credit = 0.0;
  logic txe_n = 1'b0;

  task automatic set_rate(input real megabytes_per_second);
    read_rate = megabytes_per_second;
  endtask

  task automatic stall(input real duration);
    stall_until = $realtime + duration;
  endtask

  // the chip refuses words from the next clock edge on, as with a full FIFO
  task automatic hold_upstream(input bit on);
    hold = on;
  endtask

  // downstream, host to FPGA
  logic [31:0] commands [$];
  logic [31:0] last_moved = '0;
  logic bus_driven = 1'b0;
  logic [31:0] bus_value = 32'h0;
  logic oe_seen = 1'b0;
  bit reset_seen = 1'b0;

  assign ft_data = bus_driven ? bus_value : 32'bz;
  assign ft_be = bus_driven ? 4'hF : 4'bz;

  task automatic send(input logic [31:0] word);
    commands.push_back(word);
  endtask

  function automatic int pending_commands();
    return commands.size();
  endfunction

  // upstream words reach the harness with the count of bridge resets that the chip had seen when it took them
  int upstream_epochs [$];
  int epoch = 0;
  realtime reset_arrivals [$];

  // the rules of the offer, judged at the chip's pins
  real setup_time = 1.0;
  real hold_time = 1.0;
  longint edge_count = 0;
  logic [31:0] last_taken = '0;
  bit offered_before = 1'b0;
  bit refused_waiting = 1'b0;
  logic [31:0] refused_word;
  longint refused_edge = 0;
  bit read_since_refusal = 1'b0;
  bit reoffer_missed = 1'b0;
  bit quiet = 1'b0;
  longint reoffers = 0;
  longint reoffer_takes = 0;
  longint window_offers = 0;
  realtime wr_n_rise = -100.0;
  int rule_reports = 0;

  // the checks below can fail at every edge, so only the first reports are printed
  task automatic rule_broken(input string message);
    errors++;
    rule_reports++;
    if (rule_reports <= 20)
      $display("%0t ERROR %s: %s", $time, NAME, message);
    else if (rule_reports == 21)
      $display("%0t ERROR %s: further offer rule reports are counted but not printed", $time, NAME);
  endtask

  // from a RESET_CONTROL write of the bridge bit until that reset starts the bridge offers no word
  task automatic expect_quiet();
    quiet = 1'b1;
  endtask

  always @(posedge wr_n_seen)
    wr_n_rise = $realtime;

  // the pins one setup time before each edge and one hold time after it
  logic [31:0] data_early;
  logic wr_n_early = 1'b1;
  bit take_pending = 1'b0;
  logic [31:0] take_data;

  always @(posedge chip_clock) begin
    #(period - setup_time);
    data_early = data_seen;
    wr_n_early = wr_n_seen;
  end

  always @(posedge chip_clock) begin
    #(hold_time);
    if (take_pending && data_seen !== take_data)
      rule_broken("ft_data changed within the hold time after the edge of a word the chip may take");
    take_pending = 1'b0;
  end

  always @(posedge bridge_in_reset) begin
    reset_arrivals.push_back($realtime + input_delay);
    first_armed = refuse_first;
  end

  logic txe_flag;

  initial begin
    txe_flag = 1'b1;
    ft_rxf_n = 1'b1;
  end

  assign ft_txe_n = txe_flag || late_level;

  // The refusal of the first offer is decided when the strobe for the coming edge is already at the pins,
  // 6 ns after the edge, within the chip's assumed output delay of 1 to 7 ns.
  always @(posedge chip_clock) begin
    #(decide_delay);
    late_level = 1'b0;
    if (first_armed && bridge_in_reset !== 1'b1 && wr_n_seen === 1'b0 && oe_n_seen !== 1'b0) begin
      late_level = 1'b1;
      first_armed = 1'b0;
      first_due = 1'b1;
    end
  end

  always @(posedge chip_clock) begin
    bit offer;
    bit taken;
    int level;
    edge_count++;

    // a bridge reset counts once its strobes have reached the chip and passed its setup window
    while (reset_arrivals.size() != 0 && reset_arrivals[0] <= $realtime - setup_time) begin
      void'(reset_arrivals.pop_front());
      epoch++;
      refused_waiting = 1'b0;
      offered_before = 1'b0;
      quiet = 1'b0;
    end

    // A strobe that rose inside the setup window may still be taken, so the chip takes it, as the worse case.
    offer = wr_n_seen === 1'b0 || (wr_n_early === 1'b0 && wr_n_seen === 1'b1);
    if (offer && wr_n_seen !== 1'b0)
      window_offers++;
    taken = offer && ft_txe_n === 1'b0;
    if (taken && data_seen !== data_early)
      rule_broken("ft_data changed within the setup time before the edge of a word the chip may take");
    take_pending = taken;
    take_data = data_seen;

    // a word at most every second edge, and a refused word offered again two edges later, before any other
    if (offer && offered_before)
      rule_broken("ft_wr_n low at two consecutive edges");
    // the bus turning to read releases ft_data one edge before ft_oe_n falls, so a missed re-offer is judged
    // an edge later
    if (oe_n_seen === 1'b0)
      read_since_refusal = 1'b1;
    if (reoffer_missed && !read_since_refusal && reset_arrivals.size() == 0 && bridge_in_reset !== 1'b1)
      rule_broken($sformatf("word %08x refused at edge %0d is not offered again at edge %0d", refused_word,
                            refused_edge, refused_edge + 2));
    reoffer_missed = refused_waiting && !quiet && !read_since_refusal && edge_count == refused_edge + 2 && !offer
                     && reset_arrivals.size() == 0 && bridge_in_reset !== 1'b1;
    if (refused_waiting && offer && data_seen !== refused_word)
      rule_broken($sformatf("word %08x offered while the refused word %08x waits", data_seen, refused_word));
    if (refused_waiting && offer && edge_count == refused_edge + 2)
      reoffers++;
    if (refused_waiting && taken && edge_count == refused_edge + 2)
      reoffer_takes++;
    if (first_due && offer && data_seen !== 32'hF000_0000)
      rule_broken($sformatf("the first word offered after power-up or a bridge reset is %08x, not 0xF0000000", data_seen));
    if (first_due && offer && ft_txe_n === 1'b1)
      first_refusals++;
    first_due = 1'b0;
    offered_before = offer;

    // ft_txe_n pattern in progress
    if (pattern_index >= 0) begin
      level = pattern_levels[pattern_start[pattern_index] + pattern_step];
      if ((level == LEVEL_REFUSE || level == LEVEL_TAKE) && !offer)
        pattern_hit = 1'b0;
      if (level == LEVEL_IDLE && offer)
        pattern_hit = 1'b0;
      pattern_step++;
      if (pattern_step == pattern_length[pattern_index]) begin
        if (pattern_hit)
          pattern_aimed[pattern_index]++;
        pattern_index = -1;
      end
    end

    // a word moves upstream when both ft_txe_n and ft_wr_n are low at the edge
    if (taken) begin
      if (oe_n_seen === 1'b0)
        report("ft_wr_n asserted while ft_oe_n is asserted");
      if (be_seen !== 4'hF)
        report($sformatf("upstream byte enables %b", be_seen));
      if ($isunknown(data_seen))
        report("upstream data unknown");
      upstream.push_back(data_seen);
      upstream_epochs.push_back(epoch);
      last_taken = data_seen;
      upstream_count++;
      fifo_level++;
      refused_waiting = 1'b0;
      if (pattern_index < 0)
        words_since_pattern++;
      if (pattern_index < 0 && patterns.size() != 0 && words_since_pattern >= pattern_every) begin
        words_since_pattern = 0;
        pattern_index = pattern_next;
        pattern_next = (pattern_next + 1) % patterns.size();
        pattern_step = 0;
        pattern_hit = 1'b1;
        pattern_triggers[pattern_index]++;
      end
    end
    else if (offer && ft_txe_n === 1'b1) begin
      refused_words++;
      if (!refused_waiting)
        refused_word = data_seen;
      refused_waiting = 1'b1;
      refused_edge = edge_count;
      read_since_refusal = 1'b0;
    end
    if (bridge_in_reset === 1'b1 && reset_seen && (wr_n_seen !== 1'b1 || rd_n_seen !== 1'b1 || oe_n_seen !== 1'b1))
      report("bridge strobes asserted while the bridge domain is in reset");
    reset_seen = bridge_in_reset === 1'b1;
    if (rd_n_seen === 1'b0 && oe_n_seen !== 1'b0)
      report("ft_rd_n asserted without ft_oe_n");
    // Icarus 13 can give $isunknown of a concatenation of known nets as 1, so the reduction is used
    if (bridge_in_reset !== 1'b1 && ^{wr_n_seen, rd_n_seen, oe_n_seen, ft_siwu_n} === 1'bx)
      report("bridge strobes unknown");

    // a word moves downstream once ft_oe_n has been low for a cycle
    if (rd_n_seen === 1'b0 && oe_n_seen === 1'b0 && oe_seen && ft_rxf_n === 1'b0) begin
      last_moved = commands.pop_front();
      downstream_count++;
    end

    // the host empties the chip at its read rate, in bursts
    if ($realtime >= stall_until) begin
      credit += read_rate * period / 4000.0;
      if (credit > burst_words)
        credit = burst_words;
      if (credit >= burst_words || credit >= fifo_level && fifo_level > 0) begin
        credit -= fifo_level < burst_words ? fifo_level : burst_words;
        fifo_level -= fifo_level < burst_words ? fifo_level : burst_words;
      end
    end
    if (fifo_level >= fifo_words)
      full = 1'b1;
    else if (fifo_level <= fifo_words - burst_words)
      full = 1'b0;
    if (full)
      full_cycles++;

    level = pattern_index >= 0 ? pattern_levels[pattern_start[pattern_index] + pattern_step] : LEVEL_LOW;
    pattern_level = level == LEVEL_HIGH || level == LEVEL_REFUSE || level == LEVEL_IDLE;
    oe_seen = oe_n_seen === 1'b0;
    txe_flag <= #(output_delay) full || hold || pattern_level;
    ft_rxf_n <= #(output_delay) commands.size() == 0;
    bus_driven <= #(output_delay) oe_n_seen === 1'b0;
    bus_value <= #(output_delay) commands.size() != 0 ? commands[0] : 32'h0;
  end

  // the patterns must have met their edges as often as the scenario asks
  task automatic check_patterns();
    for (int i = 0; i < patterns.size(); i++) begin
      $display("%s: ft_txe_n pattern %s after every %0d words: %0d times, %0d as aimed", NAME, patterns[i],
               pattern_every, pattern_triggers[i], pattern_aimed[i]);
      if (pattern_aimed[i] < pattern_least[i])
        report($sformatf("ft_txe_n pattern %s met its edges %0d times, fewer than %0d", patterns[i],
                         pattern_aimed[i], pattern_least[i]));
    end
    if (refuse_first)
      $display("%s: first offer after power-up or a bridge reset refused %0d times", NAME, first_refusals);
    if (refuse_first && first_refusals == 0)
      report("no first offer after power-up or a bridge reset was refused");
    if (refused_words != 0)
      $display("%s: %0d offers refused, %0d offered again two edges later, %0d taken there, %0d words taken", NAME,
               refused_words, reoffers, reoffer_takes, upstream_count);
  endtask

endmodule
