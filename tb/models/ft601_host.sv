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
  real period = 10.0;
  real ppm = 0.0;
  real output_delay = 2.0;
  int fifo_words = 1024;
  real read_rate = 400.0;
  int burst_words = 256;
  realtime stall_until = 0;
  bit full = 1'b0;
  bit hold = 1'b0;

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

  initial begin : bridge_clock
    realtime target;
    ft_clk = 1'b0;
    forever begin
      half_cycles++;
      target = clock_base + half_cycles * period / 2.0;
      if (target > $realtime)
        #(target - $realtime);
      ft_clk = ~ft_clk;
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

  always @(posedge ft_clk) begin
    // a word moves upstream when both ft_txe_n and ft_wr_n are low at the edge
    if (ft_wr_n === 1'b0 && ft_txe_n === 1'b0) begin
      if (ft_oe_n === 1'b0)
        report("ft_wr_n asserted while ft_oe_n is asserted");
      if (ft_be !== 4'hF)
        report($sformatf("upstream byte enables %b", ft_be));
      if ($isunknown(ft_data))
        report("upstream data unknown");
      upstream.push_back(ft_data);
      upstream_count++;
      fifo_level++;
    end
    if (bridge_in_reset === 1'b1 && reset_seen && (ft_wr_n !== 1'b1 || ft_rd_n !== 1'b1 || ft_oe_n !== 1'b1))
      report("bridge strobes asserted while the bridge domain is in reset");
    reset_seen = bridge_in_reset === 1'b1;
    if (ft_rd_n === 1'b0 && ft_oe_n !== 1'b0)
      report("ft_rd_n asserted without ft_oe_n");
    // Icarus 13 can give $isunknown of a concatenation of known nets as 1, so the reduction is used
    if (bridge_in_reset !== 1'b1 && ^{ft_wr_n, ft_rd_n, ft_oe_n, ft_siwu_n} === 1'bx)
      report("bridge strobes unknown");

    // a word moves downstream once ft_oe_n has been low for a cycle
    if (ft_rd_n === 1'b0 && ft_oe_n === 1'b0 && oe_seen && ft_rxf_n === 1'b0) begin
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

    oe_seen = ft_oe_n === 1'b0;
    ft_txe_n <= #(output_delay) full || hold;
    ft_rxf_n <= #(output_delay) commands.size() == 0;
    bus_driven <= #(output_delay) ft_oe_n === 1'b0;
    bus_value <= #(output_delay) commands.size() != 0 ? commands[0] : 32'h0;
  end

endmodule
