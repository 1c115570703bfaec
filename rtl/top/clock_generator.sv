/* verilator lint_off PINCONNECTEMPTY */
module clock_generator #(
  parameter int BRIDGE_PHASE_COARSE = 4,
  parameter int BRIDGE_PHASE_FINE = 7,
  parameter int BRIDGE_SILENT_CYCLES = 150,
  parameter int BRIDGE_RUN_CYCLES = 7500
) (
  input  logic clk25,
  input  logic ft_clk,
  input  logic global_reset,
  output logic tx_clock,
  output logic search_clock,
  output logic search_locked,
  output logic hram_clock,
  output logic hram_clock_90,
  output logic hram_locked,
  output logic bridge_clock,
  output logic bridge_locked,
  output logic bridge_clock_lost,
  output logic ft_clk_toggle
);

  // pll a: vco 750 MHz, 125 MHz on CLKOP for transmit and feedback, 75 MHz on CLKOS
  // nextpnr ignores LOCATE on a PLL, so the corner is given as a BEL
  (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "75", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(10),
    .CLKOS_CPHASE(4),
    .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP"),
    .CLKFB_DIV(5)
  ) pll_a (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(clk25),
    .CLKOP(tx_clock),
    .CLKOS(search_clock),
    .CLKFB(tx_clock),
    .CLKINTFB(),
    .CLKOS2(),
    .CLKOS3(),
    .INTLOCK(),
    .REFCLK(),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(search_locked)
  );

  // pll b: vco 800 MHz, 100 MHz on CLKOP and a copy two vco periods later (90 degrees) on CLKOS
  (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP"),
    .CLKFB_DIV(4)
  ) pll_b (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(clk25),
    .CLKOP(hram_clock),
    .CLKOS(hram_clock_90),
    .CLKFB(hram_clock),
    .CLKINTFB(),
    .CLKOS2(),
    .CLKOS3(),
    .INTLOCK(),
    .REFCLK(),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(hram_locked)
  );

  // pll c: vco 700 MHz, feedback on CLKOP, bridge clock on CLKOS
  // CLKOP returns to CLKFB through a primary clock net of its own, so the PLL
  // cancels the network delay to the bridge I/O cells. The CLKOS phase places
  // their edge close to that of ft_clk at the FT601. The 700 MHz VCO gives
  // phase steps of 0.18 ns, which split the room between setup and hold of
  // the bridge inputs more evenly than the steps of 800 MHz.
  logic bridge_feedback_pll;
  logic bridge_feedback;
  logic bridge_clock_pll;

  (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(7),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(7),
    .CLKOS_CPHASE(2 + BRIDGE_PHASE_COARSE),
    .CLKOS_FPHASE(BRIDGE_PHASE_FINE),
    .FEEDBK_PATH("CLKOP"),
    .CLKFB_DIV(1)
  ) pll_c (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(ft_clk),
    .CLKOP(bridge_feedback_pll),
    .CLKOS(bridge_clock_pll),
    .CLKFB(bridge_feedback),
    .CLKINTFB(),
    .CLKOS2(),
    .CLKOS3(),
    .INTLOCK(),
    .REFCLK(),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(bridge_locked)
  );

  DCCA bridge_feedback_buffer (.CLKI(bridge_feedback_pll), .CE(1'b1), .CLKO(bridge_feedback));
  DCCA bridge_clock_buffer (.CLKI(bridge_clock_pll), .CE(1'b1), .CLKO(bridge_clock));

  // ft_clk edge marker
  // A flip-flop on ft_clk itself toggles at every edge, and the bridge samples it beside its pins, so that it
  // can tell its own clock edges after ft_clk has stopped. It has no reset because nothing compares it
  // across a reset, and it starts at zero for the simulation.
  logic ft_clk_buffered;

  DCCA ft_clk_buffer (.CLKI(ft_clk), .CE(1'b1), .CLKO(ft_clk_buffered));

  initial ft_clk_toggle = 1'b0;

  always_ff @(posedge ft_clk_buffered)
    ft_clk_toggle <= !ft_clk_toggle;

  // ft_clk watch
  // ft_clk is sampled as data in the search domain, because the PLL may hold
  // LOCK or keep running when its reference stops. At 100 MHz against 75 MHz
  // any three samples span 6.7 ns of the 10 ns period, so a running clock
  // changes the sample at least once in three cycles.
  localparam int SILENT_WIDTH = $clog2(BRIDGE_SILENT_CYCLES + 1);
  localparam int RUN_WIDTH = $clog2(BRIDGE_RUN_CYCLES + 1);

  logic ft_clk_seen;
  logic ft_clk_previous;
  logic [SILENT_WIDTH-1:0] silent;
  logic [RUN_WIDTH-1:0] running;

  cdc_sync ft_clk_sync (
    .clock(search_clock), .reset(global_reset),
    .data_in(ft_clk), .data_out(ft_clk_seen)
  );

  always_ff @(posedge search_clock or posedge global_reset) begin
    if (global_reset) begin
      ft_clk_previous <= 1'b0;
      silent <= '0;
      running <= '0;
      bridge_clock_lost <= 1'b0;
    end else begin
      ft_clk_previous <= ft_clk_seen;

      if (ft_clk_seen != ft_clk_previous) silent <= '0;
      else if (silent != SILENT_WIDTH'(BRIDGE_SILENT_CYCLES)) silent <= silent + 1'b1;

      if (!bridge_clock_lost || silent > SILENT_WIDTH'(2)) running <= '0;
      else if (running != RUN_WIDTH'(BRIDGE_RUN_CYCLES)) running <= running + 1'b1;

      if (silent == SILENT_WIDTH'(BRIDGE_SILENT_CYCLES)) bridge_clock_lost <= 1'b1;
      else if (running == RUN_WIDTH'(BRIDGE_RUN_CYCLES)) bridge_clock_lost <= 1'b0;
    end
  end

endmodule
