Interface timing budgets
========================

Every external interface of ``knn_top`` is timed from the pins of the part
at the other end of the board to the register that takes or drives the
signal inside the FPGA. A budget adds up, for each edge of the data valid
window, what the device guarantees, what the board trace takes, what the
FPGA's pad buffers, routing and registers need, and what the clock needs to
reach the register. What is left is the margin at that edge. A margin is
also the amount by which an assumed figure may turn out worse before the
interface fails. Every budget must hold at both ends of the assumed range of
the clock network delay, and each is evaluated at both ends.

The project holds no datasheet of the PHYs, the FT601, the HyperRAM or the
LFE5U-85F, so every device and board figure below is assumed and marked so.
The FPGA figures come from two tools. nextpnr gives the routed delay of every
connection and the cell arcs of the fabric registers and LUTs (marked
routed). The Trellis timing database of speed grade 7, which nextpnr-ecp5
ships but does not apply to pads and I/O cells, gives the pad buffers and the
I/O cell registers (marked Trellis). Neither holds a delay for the primary
clock network between a clock buffer and the registers, so that delay is an
assumed figure of its own.

Interfaces
----------

===============  ======================  ===========  ============================================
Interface        Clock                   Registers    Kind
===============  ======================  ===========  ============================================
RGMII receive    rgmii_x_rx_clk from     IDDRX1F      source synchronous, DDR, the PHY centres
                 its pin                 behind       RXC in the data with its internal delay
                                         DELAYG
RGMII transmit   tx_clock, PLL A         ODDRX1F      source synchronous, DDR, TXC edge-aligned
                                                      with the data, the PHY adds the delay
FT601            bridge_clk, PLL C on    I/O cell     system synchronous, SDR, 100 MHz, clock
                 ft_clk                  registers,   from the FT601, retimed by a PLL with
                                         the enables  feedback through the clock network
                                         in fabric
HyperRAM         hram_clock and          ODDRX1F,     source synchronous, DDR, CK 90 degrees
                 hram_clock_90, PLL B    IDDRX1F      after the data; reads trained
                                         behind
                                         DELAYF
MDIO             search_clock, PLL A     fabric       MDC divided from the search clock, 2.34 MHz
===============  ======================  ===========  ============================================

phy_a_rst_n, phy_b_rst_n, ft_siwu_n and ft_rst_n are static or follow a
reset and have no budget.

Assumed figures
---------------

================================================  =====================  ====================================
Figure                                            Value                  Used for
================================================  =====================  ====================================
primary clock network, clock buffer to register   1.5 to 2.5 ns          every budget, at both ends
clock skew between two I/O cells, between         0.2 ns                 RGMII transmit, FT601, HyperRAM,
fabric and I/O cells, or between a register and                          MDIO
a PLL's feedback pin, on clocks of one PLL
PLL C, CLKFB against CLKI                         -0.1 to 0.1 ns         FT601
input delay cell step                             25 ps                  RGMII receive
RGMII PHY data valid before and after RXC, at     1.2 ns each            RGMII receive
its pins, internal receive delay on
data-to-TXC skew that the PHY accepts at its      0.5 ns either way      RGMII transmit
pins, internal transmit delay on
board skew between an RGMII clock and its data    0.2 ns                 RGMII receive and transmit
FT601 output delay after ft_clk rises             1.0 to 7.0 ns          ft_data, ft_txe_n, ft_rxf_n
FT601 input setup and hold to ft_clk              1.0 ns and 1.0 ns      ft_data, ft_wr_n, ft_rd_n, ft_oe_n
FT601 bus release after ft_oe_n rises             at most 7.0 ns         bus turnaround
FT601 board trace, each signal and ft_clk         0.2 to 0.5 ns          FT601
HyperRAM device, board, PLL and duty cycle        as *kNN accelerator    HyperRAM
                                                  specification*,
                                                  section Timing budget
HyperRAM CS# hold after the last CK edge          0 ns                   HyperRAM CS#
MDIO setup and hold at the PHY                    10 ns each             MDIO
MDIO output delay of the PHY after MDC rises      0 to 300 ns            MDIO
MDC period and high or low time, at least         400 ns and 160 ns      MDC
MDIO board trace                                  0.1 to 0.5 ns          MDIO
================================================  =====================  ====================================

The clock network figure stands for the insertion delay of a global clock
from the clock buffer to a register. No document of the project gives it,
and the range is an estimate. It must be replaced by a datasheet figure or a
measurement on the board. The RGMII figures are those of the timing table
for integrated delays in *Reduced Gigabit Media Independent Interface
(RGMII)*, version 2.0, and the testbench's PHY model accepts more than they
do (*Verification*, section RGMII PHY). The MDIO figures are those of
*IEEE 802.3*, clause 22. Of the specification's HyperRAM setup and hold of
0.6 to 1.0 ns the budget takes 1.0 ns. The delay cell step is the figure that
the specification gives for the HyperRAM read capture.

How the budgets are made
------------------------

``scripts/interface_budget.py BUILD_DIR`` reads one seed's routed.json,
routed.sdf, report.json and nextpnr.log through the timing graph of
``scripts/crossing_check.py`` (*Implementation flow*, section Routed timing
model). It first checks that the graph agrees with every ``Max delay`` line
of the log, including the pad-to-register and register-to-pad lines. For
each pin of the table in the script it follows the routed connections from
the pad to every register that takes the pin, or back from the pad to every
register that drives it or its output enable, and records the least and
greatest delay, the LUTs on the way and the clock. nextpnr gives the pad
connection of an I/O cell a fixed 0.05 or 0.1 ns and no arc, so an input
that ends in an I/O cell register takes that register's setup and hold from
the Trellis database (IDDRX1F, or IREG for an SDR register), and an output
that leaves an I/O cell register takes its clock-to-out from there (ODDRX1F,
or OREG). An input delay cell adds its number of steps, read from the routed
I/O cell, at the assumed step. The clock path runs from the clock pad or PLL
output through the clock buffer to the register's clock pin. For the bridge
the script also reads the routed path from the ft_clk pad to the PLL's
CLKI, the path of the feedback clock from CLKOP to CLKFB, and the phase of
CLKOS against CLKOP from the PLL's parameters.

The script fails when a pin of the table has no pad, when an input reaches
no register or an output is driven by none, when a pin is taken or driven on
another clock than the table's, when a pin reaches anything other than a
register or an I/O cell, when ft_data, ft_wr_n, ft_rd_n or ft_oe_n is driven
otherwise than from its I/O cell register alone, when the bridge PLL takes
its feedback otherwise than from its own output through one clock buffer,
when the pins of one
RGMII port have different delays, when the Trellis database is missing, and
on any error of the timing graph. With ``--delays-only`` it stops there.
Otherwise it computes the budgets below at both ends of the clock network
range and fails when a margin is below zero at either end. ``--assume
NAME=VALUE`` replaces an assumed figure, ``--out`` writes the tables as
markdown and ``--rst`` as reStructuredText. ``--bridge-phase STEPS`` times
the bridge with CLKOS that many eighths of a VCO period after CLKOP in place
of the phase in the PLL's parameters. ``--phase-sweep`` prints the worst
setup and hold margin of the FT601 budgets at every phase step of one
period, marks the phase of the design, names the phase whose worse margin of
the two is the largest and stops. *Implementation flow*, section Tests, lists
the cases that show the script failing.

The routed delays and the results below come from seed 1 of commit
9b708fb, which ``make seeds`` placed and routed on seeds 1 to 4 with
nextpnr-0.11.1. Seed 1 was the committed seed then, and the run is recorded in
runs/2026-12-22-bridge-strobe. A release repeats them on its own seeds,
whose netlist holds every later change. The tables were made through

::

    python3 scripts/interface_budget.py build/pnr/seed1 --rst budgets.rst

which prints 160 pin paths in 23 groups, 17 budgets and 0 margins below
zero. The seed table under Phase comes from the same command on each of
the four seeds, with and without ``--phase-sweep``.

Routed delays
-------------

Clock path runs from the clock pad or PLL output to the register's clock pin,
the clock buffer included. Routed is pad to register for inputs and clock
edge to pad for outputs, with the register's clock-to-out, which for an
I/O cell register is the Trellis figure (0.86 ns for ODDRX1F, 1.11 ns for
OREG). Buffer is the pad buffer of the I/O type from the Trellis database,
PAD to PADDI for inputs, PADDO to PAD for outputs and PADDT to PAD for
enables. hr_ck is a complementary LVCMOS18D output, for which the database
has no entry, so it takes the LVCMOS18 figures. The ft_clk row gives the
routed path from its pad to the CLKI pin of PLL C.

==============  ====  =========  =======================  =========  ===============  ============  ============  =================  ====  ========
Group           Pins  Direction  Clock                    I/O type   Clock path (ns)  Routed (ns)   Buffer (ns)   Setup / hold (ns)  LUTs  Register
==============  ====  =========  =======================  =========  ===============  ============  ============  =================  ====  ========
rgmii_a_rx      5     in         rgmii_a_rx_clk           LVCMOS25   0.25             0.05          0.86 to 0.94  0.35 / 0.21        0     I/O cell
rgmii_b_rx      5     in         rgmii_b_rx_clk           LVCMOS25   0.25             0.05          0.86 to 0.94  0.35 / 0.21        0     I/O cell
rgmii_a_tx      5     out        tx_clock                 LVCMOS25   0.15             0.96          1.84                             0     I/O cell
rgmii_a_tx_clk  1     out        tx_clock                 LVCMOS25   0.15             0.96          1.84                             0     I/O cell
rgmii_b_tx      5     out        tx_clock                 LVCMOS25   0.15             0.96          1.84                             0     I/O cell
rgmii_b_tx_clk  1     out        tx_clock                 LVCMOS25   0.15             0.96          1.84                             0     I/O cell
ft_data         32    in         clocks.bridge_clock_pll  LVCMOS33   0.15             0.05          0.96 to 1.05  0.38 / 0.28        0     I/O cell
ft_data         32    out        clocks.bridge_clock_pll  LVCMOS33   0.15             1.21          1.90 to 2.43                     0     I/O cell
ft_data         32    enable     clocks.bridge_clock_pll  LVCMOS33   0.15             1.68 to 3.87  2.16 to 2.78                     1     fabric
ft_be           4     enable     clocks.bridge_clock_pll  LVCMOS33   0.15             1.96 to 3.16  2.16 to 2.78                     1     fabric
ft_flags        2     in         clocks.bridge_clock_pll  LVCMOS33   0.15             0.05          0.96 to 1.05  0.38 / 0.28        0     I/O cell
ft_wr_n         1     out        clocks.bridge_clock_pll  LVCMOS33   0.15             1.21          1.90 to 2.43                     0     I/O cell
ft_rd_n         1     out        clocks.bridge_clock_pll  LVCMOS33   0.15             1.21          1.90 to 2.43                     0     I/O cell
ft_oe_n         1     out        clocks.bridge_clock_pll  LVCMOS33   0.15             1.21          1.90 to 2.43                     0     I/O cell
hr_dq           9     in         hram_clock               LVCMOS18   0.15             0.05          1.23 to 1.35  0.35 / 0.21        0     I/O cell
hr_dq           9     out        hram_clock               LVCMOS18   0.15             0.96          1.52 to 1.79                     0     I/O cell
hr_dq           9     enable     hram_clock               LVCMOS18   0.15             1.03 to 2.47  1.80 to 2.10                     0     fabric
hr_cs_n         1     out        hram_clock               LVCMOS18   0.15             1.50 to 1.92  1.52 to 1.79                     0     fabric
hr_ck           1     out        hram_clock_90            LVCMOS18D  0.15             0.96          1.52 to 1.79                     0     I/O cell
mdc             1     out        search_clock             LVCMOS25   0.15             2.46 to 3.11  1.84                             0     fabric
mdio            1     in         search_clock             LVCMOS25   0.15             1.85 to 2.25  0.86 to 0.94  0.00 / 0.27        0     fabric
mdio            1     out        search_clock             LVCMOS25   0.15             2.36 to 2.95  1.84                             0     fabric
mdio            1     enable     search_clock             LVCMOS25   0.15             3.36 to 4.28  1.79 to 2.05                     1     fabric
rgmii_a_rx_clk  1     clock      rgmii_a_rx_clk           LVCMOS25                                  0.86 to 0.94
rgmii_b_rx_clk  1     clock      rgmii_b_rx_clk           LVCMOS25                                  0.86 to 0.94
ft_clk          1     clock      ft_clk                   LVCMOS33                    2.03 to 2.40  0.96 to 1.05                     0     PLL
==============  ====  =========  =======================  =========  ===============  ============  ============  =================  ====  ========

hr_dq includes hr_rwds. The ft_be pins carry the constant 0xF and are timed
only through their enable.

RGMII receive
-------------

The PHY delays RXC by about 2 ns inside, so the data are centred around each
clock edge at the pins. RXC reaches the IDDRX1F cells through its pad
buffer, the clock buffer and the primary clock network, which together delay
it by more than the data's half window, so each data pin and RX_CTL waits in
the fixed input delay cell (DELAYG) of its I/O cell before the IDDRX1F cell
samples it. Both edges of RXC have the same budget, and ports A and B have
the same figures.

Without the delay cell and the clock network delay the margins are 0.76 ns
at setup and 0.50 ns at hold. With a data delay d and a network delay n,
setup gains n and loses d, and hold loses n and gains d. Both hold for n
from 1.5 to 2.5 ns when d lies between 2.5 ns less the hold margin and 1.5
ns plus the setup margin, a window of 2.00 to 2.26 ns. The cell's step is 25
ps, so the fixed value is 85 steps (2.125 ns), the middle of the window.

===============================================  ==========  =========  ====================
Term                                             Setup (ns)  Hold (ns)  Source
===============================================  ==========  =========  ====================
PHY data valid before and after RXC              1.20        1.20       assumed
board skew between RXC and the data              -0.20       -0.20      assumed
data input buffer                                -0.94       0.86       Trellis
data, pad to IDDRX1F                             -0.05       0.05       routed
data delay cell, 85 steps                        -2.12       2.12       design, assumed step
clock input buffer                               0.86        -0.94      Trellis
clock, pad to register through the clock buffer  0.25        -0.25      routed
IDDRX1F setup and hold                           -0.35       -0.21      Trellis
margin without clock network delay               -1.36       2.63
clock network, 1.50 ns                           1.50        -1.50      assumed
margin at 1.50 ns                                0.14        1.13
clock network, 2.50 ns                           2.50        -2.50      assumed
margin at 2.50 ns                                1.14        0.13
===============================================  ==========  =========  ====================

The margins are about 0.13 ns at the setup end and the hold end, so 85 steps
hold only while a step stays within 1.5 ps of 25 ps. A device whose step
differs by more needs the delay trained at link-up, as the HyperRAM capture
is trained.

RGMII transmit
--------------

TXC, TX_CTL and TXD leave ODDRX1F cells on tx_clock, so the clock network
delay is common to all of them, and the PHY delays TXC by about 2 ns inside.
Ports A and B have the same figures.

================================================  ==========  =========  ==================
Term                                              Setup (ns)  Hold (ns)  Source
================================================  ==========  =========  ==================
data-to-TXC skew the PHY accepts                  0.50        0.50       assumed
board skew between TXC and the data               -0.20       -0.20      assumed
data, ODDRX1F to pad                              -0.96       0.96       routed and Trellis
data output buffer                                -1.84       1.84       Trellis
TXC, ODDRX1F to pad                               0.96        -0.96      routed and Trellis
TXC output buffer                                 1.84        -1.84      Trellis
clock skew between the I/O cells                  -0.20       -0.20      assumed
margin, at either end of the clock network range  0.09        0.09
================================================  ==========  =========  ==================


FT601
-----

The FT601 drives ft_clk and changes its outputs on the rising edge. A word
from the FT601 is taken on the next rising edge, and a word or strobe from
the FPGA must reach the FT601 before the next rising edge.

ft_clk feeds PLL C through fabric routing, and the bridge domain runs on
CLKOS (*Clock and reset plan*, section Bridge clock). CLKOP returns to CLKFB
through a primary clock net of its own, so the PLL places CLKOP at CLKFB on
the edge of ft_clk at CLKI, and CLKOS reaches the bridge registers as much
later as its phase, whatever the network delay is. The clock terms of every
bridge budget therefore carry no network delay. What remains is the board
trace of ft_clk, its pad buffer and routing to CLKI, the PLL's own phase
error, the phase of CLKOS, the routed paths from the PLL to the register and
to CLKFB, and the skew between the two clock nets.

Every bridge input and output is registered in its I/O cell (IFS1P3BX and
IFS1P3DX in, OFS1P3BX and OFS1P3DX out), and only the output enables of
ft_data and ft_be leave fabric registers. ft_wr_n leaves an OFS1P3BX as
ft_rd_n and ft_oe_n do. The bridge offers a word at most every second clock
(*Interface specification*, section Bridge bus), so the strobe needs no mask
from the ft_txe_n sample. Every FT601 output therefore has the same path of
1.21 ns from the clock edge, and the route from the ft_clk pad to PLL C is
the one FT601 path that the router sets.

Phase
~~~~~

Let c be the time from the edge of ft_clk at the FT601 to the nearest edge
of the bridge registers. With the figures of the tables below, c spreads
over 1.36 ns whatever the network delay, from -0.15 to 1.22 ns at the phase
of the design. The phase of CLKOS enters as its lag less one period (-3.04
ns). Four bounds apply to c, and none depends on the phase in any other way.

- Input setup needs c of at least -1.02 ns, because the latest flag or data
  bit reaches its register 8.98 ns after the edge that launched it (7.0 ns
  output delay, 0.5 ns trace, 1.05 ns buffer, 0.05 ns routing and 0.38 ns
  setup).
- Input hold needs c of at most 1.92 ns, which is the 2.21 ns after that
  edge at which the earliest change reaches the register (1.0 ns output
  delay, 0.2 ns trace, 0.96 ns buffer and 0.05 ns routing) less the
  register's hold time of 0.285 ns.
- Output setup needs c of at most 4.86 ns, which is 10 ns less the 1.21 ns
  clock-to-out of the I/O cell register, 2.43 ns of pad buffer, 0.5 ns of
  trace and the 1.0 ns setup of the FT601. ft_wr_n has this bound as well.
- Output hold needs c of at least -2.31 ns, which is 1.21 ns, 1.90 ns and
  0.2 ns less the 1.0 ns hold of the FT601.

The inputs leave c a window of 2.94 ns for its spread of 1.36 ns, so their
setup and hold margins add up to about 1.58 ns whatever the phase, and the
phase decides how they are shared. The output bounds lie well outside that
window.

The route from the ft_clk pad to PLL C is set by the router, not by the
design, so every later netlist needs the phase sweep again. PLL C runs its
VCO at 700 MHz, so CLKOS moves in steps of 0.18 ns (an eighth of a VCO
period), 56 steps to a period of ft_clk. ``--phase-sweep`` is run on every
seed, and the phase whose worst FT601 margin is the largest on every seed is
taken. On the four seeds of commit 0de9ad3, which has ft_wr_n in its I/O
cell and still the phase of release 1.1 (35 steps), the inputs kept 0.16 ns
of setup and the sweep found 39 steps best on each. The design takes 39
steps (4 whole VCO periods and seven eighths, 6.96 ns, CLKOS_CPHASE 6 and
CLKOS_FPHASE 7 against CLKOP_CPHASE 2). Commit 9b708fb sets that phase, and
the sweep of its seed 1 runs as follows. Seeds 2 to 4 give the same figures
within 0.01 ns, and steps outside the table lose more.

===================  ======================  =====================
CLKOS phase (steps)  Worst FT601 setup (ns)  Worst FT601 hold (ns)
===================  ======================  =====================
33                   -0.20                   1.09
34                   -0.02                   1.27
35                   0.16                    1.42
36                   0.33                    1.24
37                   0.51                    1.06
38                   0.69                    0.88
39, the design       0.87                    0.70
40                   1.05                    0.53
41                   1.23                    0.35
42                   1.41                    0.17
43                   1.58                    -0.01
===================  ======================  =====================

====  ========================  =================  ============================  ===========================  ==================
Seed  ft_clk, pad to CLKI (ns)  ft_wr_n path (ns)  Worst FT601 setup at 39 (ns)  Worst FT601 hold at 39 (ns)  Best phase (steps)
====  ========================  =================  ============================  ===========================  ==================
1     2.03 to 2.40              1.21               0.87                          0.70                         39
2     2.03 to 2.40              1.21               0.87                          0.70                         39
3     2.03 to 2.40              1.21               0.87                          0.70                         39
4     2.03 to 2.40              1.21               0.87                          0.70                         39
====  ========================  =================  ============================  ===========================  ==================

The worst setup margin is that of the inputs, ft_data and the flags, on
every seed, and so is the worst hold margin. ft_wr_n keeps 3.64 ns of setup
and 2.17 ns of hold, as every other output does. Every phase from 37 to 40
steps keeps at least 0.5 ns on every FT601 budget of the four seeds, and 38
steps would leave 0.69 ns of setup and 0.88 ns of hold.

The four seeds of the release 1.2 run (commit 40b1870, recorded in
runs/2026-12-22-release-1.2) did not route ft_clk to PLL C the same way.
Seeds 2 and 3 took a longer route, which moves c later and takes the
difference from the inputs' hold margin.

====  ========================  ============================  ===========================  ==================
Seed  ft_clk, pad to CLKI (ns)  Worst FT601 setup at 39 (ns)  Worst FT601 hold at 39 (ns)  Best phase (steps)
====  ========================  ============================  ===========================  ==================
1     2.03 to 2.40              0.87                          0.70                         39
2     2.54 to 3.05              1.38                          0.05                         35
3     2.37 to 2.84              1.21                          0.26                         36
4     2.03 to 2.40              0.87                          0.70                         39
====  ========================  ============================  ===========================  ==================

Every budget keeps a margin of at least 0 on all four seeds at the phase
of the design, but the FT601 inputs keep less than 0.5 ns of hold on seeds
2 and 3. No single phase keeps 0.5 ns on all four, because the route spreads
over 0.65 ns and the inputs' window leaves about 1.43 ns for both margins.
The best common phase, 37 steps, keeps 0.41 ns on seed 2. The phase was
left at 39 steps. Holding 0.5 ns on every seed needs the route from the
ft_clk pad to the PLL fixed in the floorplan rather than a phase, which has
not been done.

All four seeds of the release 1.4 run (commit 1a3c7dc, recorded in
runs/2026-12-23-release-1.4) took the short route.

====  ========================  ============================  ===========================  ==================
Seed  ft_clk, pad to CLKI (ns)  Worst FT601 setup at 39 (ns)  Worst FT601 hold at 39 (ns)  Best phase (steps)
====  ========================  ============================  ===========================  ==================
1     2.03 to 2.40              0.87                          0.70                         39
2     2.03 to 2.40              0.87                          0.70                         39
3     2.03 to 2.40              0.87                          0.70                         39
4     2.03 to 2.40              0.87                          0.70                         39
====  ========================  ============================  ===========================  ==================

Each of the 18 budgets, the edge marker's included, keeps a margin of at
least 0 at both ends of the network range on these four seeds, and every
FT601 budget keeps at least 0.70 ns. The route is still the router's
choice, so a later netlist can again take a longer one.

In the release 1.5 run (commit 636b38b, recorded in
runs/2026-12-24-release-1.5) seeds 1 and 4 took longer routes.

====  ========================  ============================  ===========================  ==================
Seed  ft_clk, pad to CLKI (ns)  Worst FT601 setup at 39 (ns)  Worst FT601 hold at 39 (ns)  Best phase (steps)
====  ========================  ============================  ===========================  ==================
1     2.31 to 2.76              1.15                          0.34                         37
2     2.03 to 2.40              0.87                          0.70                         39
3     2.03 to 2.40              0.87                          0.70                         39
4     2.42 to 2.88              1.25                          0.22                         36
====  ========================  ============================  ===========================  ==================

Every budget keeps a margin of at least 0 on all four seeds, but the FT601
inputs of seeds 1 and 4 keep less than 0.5 ns of hold at 39 steps. At 37
steps the worst FT601 margin of the four seeds would be 0.51 ns. The phase
was left at 39 steps, which keeps 0.70 ns on the committed seed.

FT601 to FPGA
~~~~~~~~~~~~~

==============================================================  ==========  =========  ==========
Term                                                            Setup (ns)  Hold (ns)  Source
==============================================================  ==========  =========  ==========
ft_clk period                                                   10.00       0.00       constraint
FT601 output delay                                              -7.00       1.00       assumed
board trace, data                                               -0.50       0.20       assumed
data input buffer                                               -1.05       0.96       Trellis
data, pad to register                                           -0.05       0.05       routed
board trace, ft_clk                                             0.20        -0.50      assumed
clock input buffer                                              0.96        -1.05      Trellis
ft_clk, pad to the PLL input                                    2.03        -2.40      routed
PLL, CLKFB against CLKI                                         -0.10       -0.10      assumed
CLKOS after CLKOP, 39 eighths of a VCO period, less one period  -3.04       3.04       design
bridge clock, PLL to the register                               0.15        -0.15      routed
feedback, PLL to CLKFB                                          -0.15       0.15       routed
clock network to the register less that to CLKFB                -0.20       -0.20      assumed
register setup and hold                                         -0.38       -0.28      Trellis
margin without clock network delay                              0.87        0.70
clock network, cancelled by the feedback, 1.50 ns               0.00        0.00       design
margin at 1.50 ns                                               0.87        0.70
clock network, cancelled by the feedback, 2.50 ns               0.00        0.00       design
margin at 2.50 ns                                               0.87        0.70
==============================================================  ==========  =========  ==========

ft_data and the flags, ft_txe_n and ft_rxf_n, have this budget, with the same
terms and the same margins.

FPGA to FT601
~~~~~~~~~~~~~

==============================================================  ==========  =========  ==================
Term                                                            Setup (ns)  Hold (ns)  Source
==============================================================  ==========  =========  ==================
ft_clk period                                                   10.00       0.00       constraint
board trace, ft_clk                                             -0.50       0.20       assumed
clock input buffer                                              -1.05       0.96       Trellis
ft_clk, pad to the PLL input                                    -2.40       2.03       routed
PLL, CLKFB against CLKI                                         -0.10       -0.10      assumed
CLKOS after CLKOP, 39 eighths of a VCO period, less one period  3.04        -3.04      design
bridge clock, PLL to the register                               -0.15       0.15       routed
feedback, PLL to CLKFB                                          0.15        -0.15      routed
clock network to the register less that to CLKFB                -0.20       -0.20      assumed
register clock-to-out and route to the pad                      -1.21       1.21       routed and Trellis
output buffer                                                   -2.43       1.90       Trellis
board trace                                                     -0.50       0.20       assumed
FT601 setup and hold                                            -1.00       -1.00      assumed
margin without clock network delay                              3.64        2.17
clock network, cancelled by the feedback, 1.50 ns               0.00        0.00       design
margin at 1.50 ns                                               3.64        2.17
clock network, cancelled by the feedback, 2.50 ns               0.00        0.00       design
margin at 2.50 ns                                               3.64        2.17
==============================================================  ==========  =========  ==================

ft_data, ft_wr_n, ft_rd_n and ft_oe_n have this budget, with the same terms
and the same margins, since each of them leaves an OREG cell.

Bus turnaround
~~~~~~~~~~~~~~

The FPGA releases ft_data one cycle before ft_oe_n falls and drives it again
two cycles after ft_oe_n rises, and the FT601 is taken to drive the bus as
soon as it sees ft_oe_n low. The enable paths pass through one LUT and start
at a fabric register, and ft_oe_n leaves its I/O cell.

========================================================  ==================  ==================  ==================
Term                                                      Write to read (ns)  Read to write (ns)  Source
========================================================  ==================  ==================  ==================
cycles between the enable edge and the ft_oe_n edge       10.00               20.00               design
clock path to the enable register                         -0.15               0.15                routed
clock path to the ft_oe_n register                        0.15                -0.15               routed
enable, register to pad, 1 LUT                            -3.87               1.68                routed
enable of the output buffer                               -2.78               2.16                Trellis
ft_oe_n, register to pad                                  1.21                -1.21               routed and Trellis
ft_oe_n output buffer                                     1.90                -2.43               Trellis
board trace there and back                                0.40                -1.00               assumed
FT601 drives after ft_oe_n falls, lets go after it rises  1.00                -7.00               assumed
clock network spread between the two registers            -1.00               -1.00               assumed
margin, at either end of the clock network range          6.86                11.19
========================================================  ==================  ==================  ==================

The clock network row is the spread of the assumed network between the two
registers.

ft_clk edge marker
~~~~~~~~~~~~~~~~~~

The bridge samples the edge marker, a flip-flop that toggles at every edge
of ft_clk (*Clock and reset plan*, section Bridge clock), at the same bridge
clock edges as its pins. Its toggle from an edge of ft_clk must arrive after
the bridge edge near that same edge and before the next one, as a flag from
the FT601 must, so its budget takes the bridge clock terms of the FT601
inputs. Its own clock comes from the ft_clk pad through a DCCA and a
primary clock net whose delay nothing cancels, so the clock network delay
moves the toggle later, which takes from setup and gives to hold. The table
is seed 2 of commit 1a3c7dc (runs/2026-12-23-release-1.4).

==============================================================  ==========  =========  ==========
Term                                                            Setup (ns)  Hold (ns)  Source
==============================================================  ==========  =========  ==========
ft_clk period                                                   10.00       0.00       constraint
board trace, ft_clk                                             -0.50       0.20       assumed
clock input buffer                                              -1.05       0.96       Trellis
ft_clk, pad to the marker through its clock buffer              -0.25       0.25       routed
marker clock-to-out and route to the sample                     -1.13       0.90       routed
board trace, ft_clk                                             0.20        -0.50      assumed
clock input buffer                                              0.96        -1.05      Trellis
ft_clk, pad to the PLL input                                    2.03        -2.40      routed
PLL, CLKFB against CLKI                                         -0.10       -0.10      assumed
CLKOS after CLKOP, 39 eighths of a VCO period, less one period  -3.04       3.04       design
bridge clock, PLL to the register                               0.15        -0.15      routed
feedback, PLL to CLKFB                                          -0.15       0.15       routed
clock network to the register less that to CLKFB                -0.20       -0.20      assumed
register setup and hold                                         0.00        -0.27      routed
margin without clock network delay                              6.92        0.82
clock network to the marker, 1.50 ns                            -1.50       1.50       assumed
margin at 1.50 ns                                               5.42        2.32
clock network to the marker, 2.50 ns                            -2.50       2.50       assumed
margin at 2.50 ns                                               4.42        3.32
==============================================================  ==========  =========  ==========

The marker keeps at least 4.42 ns of setup and 2.20 ns of hold on every
seed of that run, and at least 4.12 ns and 1.77 ns on every seed of the
release 1.5 run, so it leaves the choice of the bridge phase to the FT601
inputs.

HyperRAM
--------

The read capture is trained (*kNN accelerator specification*, section Read
capture). All nine inputs reach their IDDRX1F cells through their DELAYF
cells with the same routed 0.05 ns and the same buffer, 1.23 to 1.35 ns, so
their skew stays within the 0.2 ns of pin and delay cell skew that the
specification assumes, and the training absorbs the clock network delay
because it measures the whole path.

For write data the specification assumes 0.3 ns of skew between the CK and
DQ output paths. Both leave ODDRX1F cells with the same routed delay and the
same buffer, so the routed skew is the buffer's spread, 0.27 ns. The budget
below also carries 0.2 ns of clock skew between the I/O cells of the two
HyperRAM clocks, a term that the specification's budget does not have.
Without it the margin left each side before the device's setup and hold is
1.77 ns against the specification's 1.75 ns.

================================================  ==========  =========  ==================
Term                                              Setup (ns)  Hold (ns)  Source
================================================  ==========  =========  ==================
CK edge after the data edge, 90 degrees           2.50        2.50       design
DQ, ODDRX1F to pad                                -0.96       0.96       routed and Trellis
DQ output buffer                                  -1.79       1.52       Trellis
CK, ODDRX1F to pad                                0.96        -0.96      routed and Trellis
CK output buffer                                  1.52        -1.79      Trellis
clock skew between the I/O cells                  -0.20       -0.20      assumed
board skew                                        -0.10       -0.10      assumed
PLL output phase error                            -0.10       -0.10      assumed
duty cycle distortion                             -0.25       -0.25      assumed
device setup and hold                             -1.00       -1.00      assumed
margin, at either end of the clock network range  0.57        0.57
================================================  ==========  =========  ==================

CS# leaves a fabric register on hram_clock. The design figures are those of
the specification's CS# table, between the launching edges of CS# and CK.

================================================  ==========  ================  ==================
Term                                              Setup (ns)  Hold, write (ns)  Source
================================================  ==========  ================  ==================
launch edges apart                                17.50       7.50              design
CS#, register to pad                              -1.92       1.50              routed
CS# output buffer                                 -1.79       1.52              Trellis
CK, ODDRX1F to pad                                0.96        -0.96             routed and Trellis
CK output buffer                                  1.52        -1.79             Trellis
clock skew, PLL phase error                       -0.30       -0.30             assumed
device CS# setup and hold                         -3.00       0.00              assumed
margin, at either end of the clock network range  12.97       7.46
================================================  ==========  ================  ==================

The DQ and RWDS drivers are enabled by a fabric register on hram_clock. The
first byte of a write leaves in the second half of the cycle that turns the
drivers on, and the last byte in the first half of the cycle after the last
one with dq_drive, one cycle before the drivers turn off. This takes the
ODDRX1F cell to show D0 from the rising edge that takes it and D1 from the
falling edge after it, as the testbench's model of the cell does.

================================================  =============================  ============================  ==================
Term                                              On before the first byte (ns)  Off after the last byte (ns)  Source
================================================  =============================  ============================  ==================
time from the enable edge to the byte edge        5.00                           5.00                          design
enable, register to pad                           -2.47                          1.03                          routed
enable of the output buffer                       -2.10                          1.80                          Trellis
DQ, ODDRX1F to pad                                0.96                           -0.96                         routed and Trellis
DQ output buffer                                  1.52                           -1.79                         Trellis
clock skew between fabric and I/O cells           -0.20                          -0.20                         assumed
margin, at either end of the clock network range  2.71                           4.87
================================================  =============================  ============================  ==================

MDIO
----

MDC and MDIO leave search clock registers. MDIO changes one search cycle
after MDC falls, 15 cycles before MDC rises, and a read bit is taken from the
pin 30 cycles after the MDC rising edge, through the two flops of its
synchronizer (``mdio_master``, HALF_PERIOD 16).

===========================================================  ==========  =========  ==================
Term                                                         Setup (ns)  Hold (ns)  Source
===========================================================  ==========  =========  ==================
search cycles between the MDIO edge and the MDC rising edge  200.00      226.67     design
MDC, register to pad and output buffer                       4.31        -4.96      routed and Trellis
MDIO and its enable, register to pad and output buffer       -6.33       4.20       routed and Trellis
board skew                                                   -0.40       -0.40      assumed
clock skew                                                   -0.20       -0.20      assumed
PHY setup and hold                                           -10.00      -10.00     assumed
margin, at either end of the clock network range             187.37      215.31
===========================================================  ==========  =========  ==================

For a read the setup column runs to the sample 30 cycles after the MDC
rising edge, and the hold column to the next rising edge two cycles later.

================================================  ==========  =========  ==================
Term                                              Setup (ns)  Hold (ns)  Source
================================================  ==========  =========  ==================
search cycles from the MDC rising edge            400.00      26.67      design
MDC, register to pad and output buffer            -4.96       4.31       routed and Trellis
board traces, MDC and MDIO                        -1.00       0.20       assumed
PHY output delay                                  -300.00     0.00       assumed
MDIO input buffer                                 -0.94       0.86       Trellis
MDIO, pad to the synchronizer                     -2.25       1.85       routed
synchronizer setup and hold                       0.00        -0.27      routed
clock skew                                        -0.20       -0.20      assumed
margin, at either end of the clock network range  90.65       33.41
================================================  ==========  =========  ==================

MDC is 32 search cycles, 426.7 ns, with 213.3 ns high and low, which leaves
26.7 ns on the 400 ns period of clause 22 and 53.3 ns on each half. An
oscillator that runs fast by its tolerance of a few tens of ppm takes a few
hundredths of a nanosecond of that.

Results
-------

======================================  ================  ===============  ================  ===============  ======
Budget                                  Setup at 1.50 ns  Hold at 1.50 ns  Setup at 2.50 ns  Hold at 2.50 ns  Result
======================================  ================  ===============  ================  ===============  ======
RGMII receive, port A                   0.14              1.13             1.14              0.13             met
RGMII receive, port B                   0.14              1.13             1.14              0.13             met
RGMII transmit, port A                  0.09              0.09             0.09              0.09             met
RGMII transmit, port B                  0.09              0.09             0.09              0.09             met
FT601 to FPGA, ft_data                  0.87              0.70             0.87              0.70             met
FT601 to FPGA, ft_txe_n and ft_rxf_n    0.87              0.70             0.87              0.70             met
FPGA to FT601, ft_data                  3.64              2.17             3.64              2.17             met
FPGA to FT601, ft_wr_n                  3.64              2.17             3.64              2.17             met
FPGA to FT601, ft_rd_n                  3.64              2.17             3.64              2.17             met
FPGA to FT601, ft_oe_n                  3.64              2.17             3.64              2.17             met
ft_data turnaround                      6.86              11.19            6.86              11.19            met
HyperRAM write data, DQ and RWDS to CK  0.57              0.57             0.57              0.57             met
HyperRAM CS# to CK                      12.97             7.46             12.97             7.46             met
HyperRAM DQ and RWDS drivers            2.71              4.87             2.71              4.87             met
MDIO, FPGA to PHY                       187.37            215.31           187.37            215.31           met
MDIO, PHY to FPGA                       90.65             33.41            90.65             33.41            met
MDC                                     26.67             53.33            26.67             53.33            met
======================================  ================  ===============  ================  ===============  ======

Every budget holds at both ends of the clock network range. Release 1.0
missed eight budgets once the network delay was counted. The RGMII receive
budgets now hold at both ends through their delay cells, with about 0.13 ns
each way, and the FT601 inputs and the outputs from I/O cells no longer
depend on the network delay. The RGMII receive margins rest on the assumed
step of the delay cell, and the FT601 margins on the assumed skew between
the feedback and the bridge clock nets and on the assumed phase error of
PLL C. Seeds 2 to 4 of the same run also end with 0 margins below zero and
the same worst FT601 margins, 0.87 ns at setup and 0.70 ns at hold.

Not covered
-----------

- Clock jitter on ft_clk and the receive clocks, the jitter that PLL C adds
  to the bridge clock, duty cycle distortion of the received clocks and of
  tx_clock, and simultaneous switching of the 36 bridge outputs.
- Corners. nextpnr and the Trellis database give one corner of speed grade 7,
  and the budgets take the least and greatest figure of each arc.
- The spread of the input delay cell's step over process, voltage and
  temperature, which the RGMII receive budget tolerates only to 1.5 ps a
  step.
- Drive strength and slew rate, which the Trellis pad delays do not depend
  on, and board signal integrity.
- The latency of the ODDRX1F and IDDRX1F cells in silicon, taken from the
  testbench's models.
- Other placements than seeds 1 to 4 of the run above. The route from
  ft_clk to PLL C moves with the placement, and the setup and hold margins
  of the FT601 inputs move with it.
