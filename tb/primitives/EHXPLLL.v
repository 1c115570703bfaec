`timescale 1ns / 1ps

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI,
  input CLKFB,
  input PHASESEL1,
  input PHASESEL0,
  input PHASEDIR,
  input PHASESTEP,
  input PHASELOADREG,
  input STDBY,
  input PLLWAKESYNC,
  input RST,
  input ENCLKOP,
  input ENCLKOS,
  input ENCLKOS2,
  input ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // reference cycles from a stable input to LOCK, a simulation value
  integer lock_cycles;

  // +pll_run_on keeps the outputs and LOCK while the reference is stopped
  reg run_on;

  wire held = (RST === 1'b1 && PLLRST_ENA == "ENABLED") || (STDBY === 1'b1 && STDBY_ENABLE == "ENABLED");

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = feedback_clock(CLKOP, CLKOS, CLKOS2, CLKOS3);

  function integer feedback_divider(input integer dummy);
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      feedback_divider = CLKOS_DIV;
    else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      feedback_divider = CLKOS2_DIV;
    else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      feedback_divider = CLKOS3_DIV;
    else
      feedback_divider = CLKOP_DIV;
  endfunction

  function real feedback_phase(input integer dummy);
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      feedback_phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
    else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      feedback_phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
    else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      feedback_phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    else
      feedback_phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
  endfunction

  function feedback_clock(input op, input os, input os2, input os3);
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      feedback_clock = os;
    else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      feedback_clock = os2;
    else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      feedback_clock = os3;
    else
      feedback_clock = op;
  endfunction

  // an external feedback path comes back on CLKFB through the clock network
  localparam EXTERNAL_FEEDBACK = FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "CLKOS2"
                                 || FEEDBK_PATH == "CLKOS3";
  localparam integer FEEDBACK_STEPS = CLKFB_DIV * (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS" ? CLKOS_DIV :
                                      FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? CLKOS2_DIV :
                                      FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? CLKOS3_DIV : CLKOP_DIV);

  // The outputs are placed on a grid anchored at every CLKI_DIV-th reference
  // edge and follow the reference period as it is measured, so an input that
  // drifts keeps its outputs in phase. A feedback path that returns late
  // through the clock network moves every output earlier by its delay.
  real input_period;
  real anchor_time;
  real anchor_period;
  real feedback_delay;
  realtime last_input;
  realtime feedback_rise;
  integer input_edges;
  integer divider_count;
  integer generation;
  reg running;

  wire feedback_output = feedback_clock(CLKOP, CLKOS, CLKOS2, CLKOS3);

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    running = 1'b0;
    generation = 0;
    input_edges = 0;
    divider_count = 0;
    input_period = 0.0;
    anchor_time = 0.0;
    anchor_period = 0.0;
    feedback_delay = 0.0;
    last_input = 0.0;
    feedback_rise = 0.0;
    if (!$value$plusargs("pll_lock_cycles=%d", lock_cycles))
      lock_cycles = 64;
    run_on = $test$plusargs("pll_run_on") != 0;
    if (FEEDBK_PATH == "USERCLOCK")
      $display("ERROR: EHXPLLL %m: FEEDBK_PATH USERCLOCK is not modelled");
  end

  task stop;
    begin
      running = 1'b0;
      LOCK = 1'b0;
      input_edges = 0;
      divider_count = 0;
      feedback_delay = 0.0;
      generation = generation + 1;
    end
  endtask

  // acquire and lock
  always @(posedge CLKI or posedge held)
    if (held) begin
      stop;
    end else begin
      // A reference that returns after a gap re-anchors the outputs at this edge and keeps the last period,
      // so the outputs step to its phase at once and LOCK stays high.
      if (run_on && running && $realtime - last_input > 1.5 * input_period)
        divider_count = 0;
      else if (input_edges > 0)
        input_period = $realtime - last_input;
      last_input = $realtime;
      input_edges = input_edges + 1;
      if (input_edges == 2) begin
        if (1000.0 * FEEDBACK_STEPS / (input_period * CLKI_DIV) < 400.0
            || 1000.0 * FEEDBACK_STEPS / (input_period * CLKI_DIV) > 800.0)
          $display("ERROR: EHXPLLL %m: VCO at %0.3f MHz is outside 400 to 800 MHz",
                   1000.0 * FEEDBACK_STEPS / (input_period * CLKI_DIV));
        if (1000.0 / input_period / CLKI_DIV < 10.0)
          $display("ERROR: EHXPLLL %m: phase detector input below 10 MHz");
        running = 1'b1;
        generation = generation + 1;
      end
      if (running) begin
        if (divider_count == 0) begin
          anchor_period = input_period * CLKI_DIV;
          anchor_time = $realtime;
        end
        divider_count = (divider_count + 1) % CLKI_DIV;
        if (input_edges >= lock_cycles)
          LOCK = 1'b1;
      end
    end

  // a reference that stops for four of its periods loses the lock and stops the outputs, unless they run on
  initial forever begin
    wait (running);
    #(4.0 * input_period);
    if (running && !run_on && $realtime - last_input > 3.5 * input_period)
      stop;
  end

  always @(posedge feedback_output)
    feedback_rise = $realtime;

  always @(posedge CLKFB)
    if (EXTERNAL_FEEDBACK && running) begin
      if ($realtime - feedback_rise < 0.001)
        feedback_delay = 0.0;
      else if ($realtime - feedback_rise < anchor_period / (2.0 * CLKFB_DIV * CLKI_DIV))
        feedback_delay = $realtime - feedback_rise;
    end

  // output dividers
  genvar output_index;
  generate
    for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : divider
      localparam integer DIVIDE = output_index == 0 ? CLKOP_DIV : output_index == 1 ? CLKOS_DIV :
                                  output_index == 2 ? CLKOS2_DIV : CLKOS3_DIV;
      localparam real PHASE = output_index == 0 ? CLKOP_CPHASE + CLKOP_FPHASE / 8.0 :
                              output_index == 1 ? CLKOS_CPHASE + CLKOS_FPHASE / 8.0 :
                              output_index == 2 ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
                              CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
      localparam ENABLED = output_index == 0 ? CLKOP_ENABLE == "ENABLED" : output_index == 1 ? CLKOS_ENABLE == "ENABLED" :
                           output_index == 2 ? CLKOS2_ENABLE == "ENABLED" : CLKOS3_ENABLE == "ENABLED";
      // output periods in one anchor period
      localparam integer PERIODS = FEEDBACK_STEPS / DIVIDE;

      real half_period;
      real offset;
      real edge_time;
      integer index;
      integer my_generation;
      reg level;

      initial begin
        level = 1'b0;
        if (ENABLED && PERIODS * DIVIDE != FEEDBACK_STEPS)
          $display("ERROR: EHXPLLL %m: an output that is not a whole multiple of the reference is not modelled");
        forever begin
          wait (running && ENABLED);
          my_generation = generation;
          edge_time = $realtime;
          while (running && my_generation == generation) begin
            half_period = anchor_period / (2.0 * PERIODS);
            offset = (PHASE - feedback_phase(0)) * anchor_period / FEEDBACK_STEPS - feedback_delay;
            while (offset < 0.0)
              offset = offset + 2.0 * half_period;
            while (offset >= 2.0 * half_period)
              offset = offset - 2.0 * half_period;
            // the first edge of the grid more than a quarter period after the last one
            index = $rtoi($ceil((edge_time + 0.5 * half_period - anchor_time - offset) / half_period));
            if (index < 0)
              index = 0;
            edge_time = anchor_time + offset + index * half_period;
            if (edge_time > $realtime)
              #(edge_time - $realtime);
            if (running && my_generation == generation)
              level = index % 2 == 0;
          end
          level = 1'b0;
        end
      end

      if (output_index == 0) begin : op
        always @(level) CLKOP = level;
      end else if (output_index == 1) begin : os
        always @(level) CLKOS = level;
      end else if (output_index == 2) begin : os2
        always @(level) CLKOS2 = level;
      end else begin : os3
        always @(level) CLKOS3 = level;
      end
    end
  endgenerate

endmodule
