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

  // refusals: after every refuse_every words taken, ft_txe_n rises for refuse_clocks edges
  int refuse_clocks = 0;
  int refuse_every = 37;
  int refusing = 0;
  longint refusals = 0;
  longint refused_words = 0;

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

  initial begin : bridge_clock
    realtime target;
    forever begin
      half_cycles++;
      target = clock_base + half_cycles * period / 2.0;
      if (target > $realtime)
        #(target - $realtime);
      chip_clock = ~chip_clock;
    end
  end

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
  task automatic refuse(input int clocks, input int every);
    refuse_clocks = clocks;
    refuse_every = every > 0 ? every : 1;
  endtask

  initial begin : settings
    string path;
    string line;
    string key;
    string name;
    int file;
    int first;
    int second;
    real value;
    void'($value$plusargs("ft601_clock_delay_ns=%f", clock_delay));
    void'($value$plusargs("ft601_output_delay_ns=%f", output_delay));
    void'($value$plusargs("ft601_input_delay_ns=%f", input_delay));
    void'($value$plusargs("ft601_refuse_clocks=%d", refuse_clocks));
    void'($value$plusargs("ft601_refuse_every=%d", refuse_every));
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
        else if (name == "clock_delay" && $sscanf(line, "%s %s %f", key, name, value) == 3)
          clock_delay = value;
        else
          report($sformatf("unknown setting in the scenario: %s", line));
      end
      if (file != 0)
        $fclose(file);
    end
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

  initial begin
    ft_txe_n = 1'b1;
    ft_rxf_n = 1'b1;
  end

  always @(posedge chip_clock) begin
    if (refusing > 0)
      refusing--;

    // a word moves upstream when both ft_txe_n and ft_wr_n are low at the edge
    if (wr_n_seen === 1'b0 && ft_txe_n === 1'b0) begin
      if (oe_n_seen === 1'b0)
        report("ft_wr_n asserted while ft_oe_n is asserted");
      if (be_seen !== 4'hF)
        report($sformatf("upstream byte enables %b", be_seen));
      if ($isunknown(data_seen))
        report("upstream data unknown");
      upstream.push_back(data_seen);
      upstream_count++;
      fifo_level++;
      if (refuse_clocks > 0 && upstream_count % refuse_every == 0) begin
        refusing = refuse_clocks;
        refusals++;
        if (refusals == 1)
          $display("%0t %s: ft_txe_n raised for %0d clocks after every %0d words from word %0d on", $time, NAME,
                   refuse_clocks, refuse_every, upstream_count);
      end
    end
    else if (wr_n_seen === 1'b0 && ft_txe_n === 1'b1)
      refused_words++;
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
      void'(commands.pop_front());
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

    oe_seen = oe_n_seen === 1'b0;
    ft_txe_n <= #(output_delay) full || hold || refusing > 0;
    ft_rxf_n <= #(output_delay) commands.size() == 0;
    bus_driven <= #(output_delay) oe_n_seen === 1'b0;
    bus_value <= #(output_delay) commands.size() != 0 ? commands[0] : 32'h0;
  end

  // a summary for the run's log
  final
    if (refuse_clocks > 0)
      $display("%s: ft_txe_n raised for %0d clocks %0d times, %0d words refused, %0d words taken", NAME,
               refuse_clocks, refusals, refused_words, upstream_count);

endmodule
