`timescale 1ns / 1ps

module cells_check;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic enable = 1'b0;
  logic [31:0] stimulus_a = '0;
  logic [31:0] stimulus_b = '0;
  logic [31:0] stimulus_c = '0;
  wire [511:0] rtl_observed;
  wire [511:0] gate_observed;
  integer cycle;
  integer mismatches = 0;
  logic [511:0] known;

  cells_probe rtl (.clock, .reset, .enable, .stimulus_a, .stimulus_b, .stimulus_c, .observed(rtl_observed));
  cells_probe_gate gate (.clock, .reset, .enable, .stimulus_a, .stimulus_b, .stimulus_c, .observed(gate_observed));

  always #5 clock = ~clock;

  initial begin
    for (cycle = 0; cycle < 12000; cycle = cycle + 1) begin
      @(negedge clock);
      known = '0;
      for (int bit_index = 0; bit_index < 512; bit_index++)
        known[bit_index] = rtl_observed[bit_index] === 1'b0 || rtl_observed[bit_index] === 1'b1;
      // a word read before it is written is unknown in the RTL and zero in the device
      if (cycle > 3 && ((rtl_observed ^ gate_observed) & known) !== 512'h0) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10)
          $display("cycle %0d: rtl %h gate %h difference %h", cycle, rtl_observed, gate_observed,
                   rtl_observed ^ gate_observed);
      end
      reset = cycle < 2 || ($urandom % 997) == 0;
      enable = $urandom;
      stimulus_a = $urandom;
      stimulus_b = $urandom;
      stimulus_c = $urandom;
      // concentrate addresses so that reads often hit written words
      if (cycle % 3 != 0) begin
        stimulus_a[29:0] = stimulus_a[29:0] & 30'h0303_0303;
        stimulus_b[29:0] = stimulus_b[29:0] & 30'h0303_0303;
        stimulus_c[29:0] = stimulus_c[29:0] & 30'h0303_0303;
      end
    end
    if (mismatches == 0)
      $display("PASS cells: synthesized probe matches its RTL for %0d cycles", cycle);
    else
      $display("FAIL cells: %0d mismatching cycles", mismatches);
    $finish;
  end

endmodule
