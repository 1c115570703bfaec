Interface timing budgets
========================

Every external interface of ``knn_top`` is timed from the pins of the part
at the other end of the board to the register that takes or drives the
signal inside the FPGA. A budget adds up, for each edge of the data valid
window, what the device guarantees, what the board trace takes, what the
FPGA's pad buffers, routing and registers need, and what the clock needs to
reach the register. What is left is the margin at that edge. A margin is
also the amount by which an assumed figure may turn out worse before the
interface fails.

The project holds no datasheet of the PHYs, the FT601, the HyperRAM or the
LFE5U-85F, so every device and board figure below is assumed and marked so.
The FPGA figures come from two tools. nextpnr gives the routed delay of every
connection and the cell arcs of the fabric registers and LUTs (marked
routed). The Trellis timing database of speed grade 7, which nextpnr-ecp5
ships but does not apply to pads and I/O cells, gives the pad buffers and the
IDDRX1F and ODDRX1F cells (marked Trellis). Neither holds a delay for the
primary clock network between a clock buffer and the registers, so that delay
is an assumed figure of its own and is shown last in each budget.

Interfaces
----------

===============  ======================  ===========  ============================================
Interface        Clock                   Registers    Kind
===============  ======================  ===========  ============================================
RGMII receive    rgmii_x_rx_clk from     IDDRX1F      source synchronous, DDR, the PHY centres
                 its pin                              RXC in the data with its internal delay
RGMII transmit   tx_clock, PLL A         ODDRX1F      source synchronous, DDR, TXC edge-aligned
                                                      with the data, the PHY adds the delay
FT601            ft_clk from its pin     fabric       system synchronous, SDR, 100 MHz, clock
                                                      from the FT601
HyperRAM         hram_clock and          ODDRX1F,     source synchronous, DDR, CK 90 degrees
                 hram_clock_90, PLL B    IDDRX1F      after the data; reads trained
                                         behind
                                         DELAYF
MDIO             search_clock, PLL A     fabric       MDC divided from the search clock, 2.5 MHz
===============  ======================  ===========  ============================================

phy_a_rst_n, phy_b_rst_n, ft_siwu_n and ft_rst_n are static or follow a
reset and have no budget.

Assumed figures
---------------

================================================  =====================  ====================================
Figure                                            Value                  Used for
================================================  =====================  ====================================
primary clock network, clock buffer to register   1.5 to 2.5 ns          every pin clocked from ft_clk or an
                                                                         RGMII receive clock
clock skew between two I/O cells or between       0.2 ns                 RGMII transmit, HyperRAM, MDIO
fabric and I/O cells of one PLL's clocks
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
and the range is an estimate chosen so that each budget shows how much of
its margin rests on it. It must be replaced by a datasheet figure or a
measurement on the board. The RGMII figures are those of the timing table
for integrated delays in *Reduced Gigabit Media Independent Interface
(RGMII)*, version 2.0, and the testbench's PHY model accepts more than they
do (*Verification*, section RGMII PHY). The MDIO figures are those of
*IEEE 802.3*, clause 22. Of the specification's HyperRAM setup and hold of
0.6 to 1.0 ns the budget takes 1.0 ns.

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
greatest delay, the LUTs on the way and the clock. An input that ends in an
IDDRX1F cell takes that cell's setup and hold from the Trellis database, and
an output that leaves an ODDRX1F cell takes its clock-to-out from there,
because nextpnr gives the pad connection of an I/O cell a fixed 0.05 or
0.1 ns and no arc. The clock path runs from the clock pad or PLL output
through the clock buffer to the register's clock pin.

The script fails when a pin of the table has no pad, when an input reaches
no register or an output is driven by none, when a pin is taken or driven on
another clock than the table's, when a pin reaches anything other than a
register or an I/O cell, when the Trellis database is missing, and on any
error of the timing graph. With ``--delays-only`` it stops there. Otherwise
it computes the budgets below and fails when a margin is below zero.
``--assume NAME=VALUE`` replaces an assumed figure, ``--out`` writes the
tables as markdown and ``--rst`` as reStructuredText. *Implementation flow*,
section Tests, lists the cases that show it failing.

The routed delays and the results below come from seed 1, the committed
seed, of the release run (``make seeds`` at commit 845b0f7, nextpnr-0.11.1,
runs/2026-12-21-closure), through

::

    python3 scripts/interface_budget.py build/pnr/seed1 --rst budgets.rst

which prints 160 pin paths in 23 groups and eight margins below zero. The
term tables of each interface were first written from seed 1 of commit
e155cac. Their I/O cell terms are the same on the release seed, and their
fabric terms moved by up to 1.3 ns; the Results table gives the margins of
the release seed, and the script's output holds every term.

Routed delays
-------------

Clock path runs from the clock pad or PLL output to the register's clock pin,
the clock buffer included. Routed is pad to register for inputs and clock
edge to pad for outputs, with the register's clock-to-out, which for an
ODDRX1F cell is the Trellis figure of 0.86 ns. Buffer is the pad
buffer of the I/O type from the Trellis database, PAD to PADDI for inputs,
PADDO to PAD for outputs and PADDT to PAD for enables. hr_ck is a
complementary LVCMOS18D output, for which the database has no entry, so it
takes the LVCMOS18 figures.

==============  ====  =========  ==============  =========  ===============  ============  ============  =================  ====  ========
Group           Pins  Direction  Clock           I/O type   Clock path (ns)  Routed (ns)   Buffer (ns)   Setup / hold (ns)  LUTs  Register
==============  ====  =========  ==============  =========  ===============  ============  ============  =================  ====  ========
rgmii_a_rx      5     in         rgmii_a_rx_clk  LVCMOS25   0.25             0.05          0.86 to 0.94  0.35 / 0.21        0     I/O cell
rgmii_b_rx      5     in         rgmii_b_rx_clk  LVCMOS25   0.25             0.05          0.86 to 0.94  0.35 / 0.21        0     I/O cell
rgmii_a_tx      5     out        tx_clock        LVCMOS25   0.15             0.96          1.84                             0     I/O cell
rgmii_a_tx_clk  1     out        tx_clock        LVCMOS25   0.15             0.96          1.84                             0     I/O cell
rgmii_b_tx      5     out        tx_clock        LVCMOS25   0.15             0.96          1.84                             0     I/O cell
rgmii_b_tx_clk  1     out        tx_clock        LVCMOS25   0.15             0.96          1.84                             0     I/O cell
ft_data         32    in         ft_clk          LVCMOS33   0.25             0.79 to 2.83  0.96 to 1.05  0.00 / 0.27        0     fabric
ft_data         32    out        ft_clk          LVCMOS33   0.25             1.07 to 2.81  1.90 to 2.43                     0     fabric
ft_data         32    enable     ft_clk          LVCMOS33   0.25             1.72 to 4.69  2.16 to 2.78                     1     fabric
ft_be           4     enable     ft_clk          LVCMOS33   0.25             1.94 to 4.92  2.16 to 2.78                     1     fabric
ft_flags        2     in         ft_clk          LVCMOS33   0.25             1.51 to 3.08  0.96 to 1.05  0.00 / 0.27        0     fabric
ft_wr_n         1     out        ft_clk          LVCMOS33   0.25             2.76 to 3.73  1.90 to 2.43                     1     fabric
ft_rd_n         1     out        ft_clk          LVCMOS33   0.25             2.06 to 2.53  1.90 to 2.43                     0     fabric
ft_oe_n         1     out        ft_clk          LVCMOS33   0.25             2.17 to 2.66  1.90 to 2.43                     0     fabric
hr_dq           9     in         hram_clock      LVCMOS18   0.15             0.05          1.23 to 1.35  0.35 / 0.21        0     I/O cell
hr_dq           9     out        hram_clock      LVCMOS18   0.15             0.96          1.52 to 1.79                     0     I/O cell
hr_dq           9     enable     hram_clock      LVCMOS18   0.15             1.21 to 2.36  1.80 to 2.10                     0     fabric
hr_cs_n         1     out        hram_clock      LVCMOS18   0.15             1.65 to 2.06  1.52 to 1.79                     0     fabric
hr_ck           1     out        hram_clock_90   LVCMOS18D  0.15             0.96          1.52 to 1.79                     0     I/O cell
mdc             1     out        search_clock    LVCMOS25   0.15             1.31 to 1.69  1.84                             0     fabric
mdio            1     in         search_clock    LVCMOS25   0.15             0.97 to 1.17  0.86 to 0.94  0.00 / 0.27        0     fabric
mdio            1     out        search_clock    LVCMOS25   0.15             1.35 to 1.72  1.84                             0     fabric
mdio            1     enable     search_clock    LVCMOS25   0.15             1.81 to 2.35  1.79 to 2.05                     1     fabric
rgmii_a_rx_clk  1     clock      rgmii_a_rx_clk  LVCMOS25                                  0.86 to 0.94
rgmii_b_rx_clk  1     clock      rgmii_b_rx_clk  LVCMOS25                                  0.86 to 0.94
ft_clk          1     clock      ft_clk          LVCMOS33                                  0.96 to 1.05
==============  ====  =========  ==============  =========  ===============  ============  ============  =================  ====  ========

hr_dq includes hr_rwds. The ft_be pins carry the constant 0xF and are timed
only through their enable.

RGMII receive
-------------

The PHY delays RXC by about 2 ns inside, so the data are centred around each
clock edge at the pins. RXD and RX_CTL enter IDDRX1F cells directly, and the
cells sample on the clock from the receive clock pin through the primary
network. Both edges of RXC have the same budget. Ports A and B have the same
figures.

===============================================  ==========  =========  =======
Term                                             Setup (ns)  Hold (ns)  Source
===============================================  ==========  =========  =======
PHY data valid before and after RXC              1.20        1.20       assumed
board skew between RXC and the data              -0.20       -0.20      assumed
data input buffer                                -0.94       0.86       Trellis
data, pad to IDDRX1F                             -0.05       0.05       routed
clock input buffer                               0.86        -0.94      Trellis
clock, pad to register through the clock buffer  0.25        -0.25      routed
IDDRX1F setup and hold                           -0.35       -0.21      Trellis
margin without clock network delay               0.76        0.50
clock network                                    1.50        -2.50      assumed
margin                                           2.26        -2.00
===============================================  ==========  =========  =======

The hold margin is met only while the clock network delays the sampling
clock by less than 0.50 ns. With the assumed network the cells sample after
the data have changed, so this budget is missed at the hold edge on both
ports.

RGMII transmit
--------------

TXC, TX_CTL and TXD leave ODDRX1F cells on tx_clock, so the clock network
delay is common to all of them, and the PHY delays TXC by about 2 ns inside.
Ports A and B have the same figures.

===================================  ==========  =========  ==================
Term                                 Setup (ns)  Hold (ns)  Source
===================================  ==========  =========  ==================
data-to-TXC skew the PHY accepts     0.50        0.50       assumed
board skew between TXC and the data  -0.20       -0.20      assumed
data, ODDRX1F to pad                 -0.96       0.96       routed and Trellis
data output buffer                   -1.84       1.84       Trellis
TXC, ODDRX1F to pad                  0.96        -0.96      routed and Trellis
TXC output buffer                    1.84        -1.84      Trellis
clock skew between the I/O cells     -0.20       -0.20      assumed
margin                               0.09        0.09
===================================  ==========  =========  ==================

FT601
-----

The FT601 drives ft_clk and changes its outputs on the rising edge, and the
bridge domain runs on ft_clk from its pin. A word from the FT601 is taken on
the next rising edge, and a word or strobe from the FPGA must reach the FT601
before the next rising edge.

FT601 to FPGA
~~~~~~~~~~~~~

===============================================  ============  ==================  ==========
Term                                             ft_data       ft_txe_n, ft_rxf_n  Source
===============================================  ============  ==================  ==========
ft_clk period                                    10.00 / 0.00  10.00 / 0.00        constraint
FT601 output delay                               -7.00 / 1.00  -7.00 / 1.00        assumed
board trace, data                                -0.50 / 0.20  -0.50 / 0.20        assumed
board trace, ft_clk                              0.20 / -0.50  0.20 / -0.50        assumed
data input buffer                                -1.05 / 0.96  -1.05 / 0.96        Trellis
data, pad to register                            -1.79 / 0.42  -2.64 / 1.74        routed
clock input buffer                               0.96 / -1.05  0.96 / -1.05        Trellis
clock, pad to register through the clock buffer  0.25 / -0.25  0.25 / -0.25        routed
register setup and hold                          0.00 / -0.27  0.00 / -0.27        routed
margin without clock network delay               1.06 / 0.50   0.21 / 1.82
clock network                                    1.50 / -2.50  1.50 / -2.50        assumed
margin                                           2.56 / -2.00  1.71 / -0.68
===============================================  ============  ==================  ==========

Each cell gives the setup and the hold figure.

FPGA to FT601
~~~~~~~~~~~~~

ft_wr_n passes through one LUT after its register, because it is the OR of
the strobe register and the registered ft_txe_n (*Interface specification*,
section Bridge bus). Its path from the clock edge to the pad is 3.24 to
4.22 ns against 1.98 to 2.42 ns for ft_rd_n, which has no LUT.

===============================================  =============  =============  =============  =============  ==========
Term                                             ft_data        ft_wr_n        ft_rd_n        ft_oe_n        Source
===============================================  =============  =============  =============  =============  ==========
ft_clk period                                    10.00 / 0.00   10.00 / 0.00   10.00 / 0.00   10.00 / 0.00   constraint
board trace, ft_clk                              -0.50 / 0.20   -0.50 / 0.20   -0.50 / 0.20   -0.50 / 0.20   assumed
clock input buffer                               -1.05 / 0.96   -1.05 / 0.96   -1.05 / 0.96   -1.05 / 0.96   Trellis
clock, pad to register through the clock buffer  -0.25 / 0.25   -0.25 / 0.25   -0.25 / 0.25   -0.25 / 0.25   routed
register clock-to-out and route to the pad       -2.53 / 1.11   -4.22 / 3.24   -2.42 / 1.98   -2.81 / 2.27   routed
output buffer                                    -2.43 / 1.90   -2.43 / 1.90   -2.43 / 1.90   -2.43 / 1.90   Trellis
board trace                                      -0.50 / 0.20   -0.50 / 0.20   -0.50 / 0.20   -0.50 / 0.20   assumed
FT601 setup and hold                             -1.00 / -1.00  -1.00 / -1.00  -1.00 / -1.00  -1.00 / -1.00  assumed
margin without clock network delay               1.73 / 3.62    0.04 / 5.75    1.84 / 4.49    1.45 / 4.78
clock network                                    -2.50 / 1.50   -2.50 / 1.50   -2.50 / 1.50   -2.50 / 1.50   assumed
margin                                           -0.77 / 5.12   -2.46 / 7.25   -0.66 / 5.99   -1.05 / 6.28
===============================================  =============  =============  =============  =============  ==========

On seed 1 of commit e155cac, from which this table was written, the ft_wr_n
setup margin was 0.04 ns even without any clock network delay. On the
release seed it is 0.54 ns without and -1.96 ns with the assumed network
(Results).

Bus turnaround
~~~~~~~~~~~~~~

The FPGA releases ft_data one cycle before ft_oe_n falls and drives it again
two cycles after ft_oe_n rises, and the FT601 is taken to drive the bus as
soon as it sees ft_oe_n low. The enable paths pass through one LUT.

========================================================  ==================  ==================  =======
Term                                                      Write to read (ns)  Read to write (ns)  Source
========================================================  ==================  ==================  =======
cycles between the enable edge and the ft_oe_n edge       10.00               20.00               design
clock path to the enable register                         -0.25               0.25                routed
clock path to the ft_oe_n register                        0.25                -0.25               routed
enable, register to pad, 1 LUT                            -4.53               1.82                routed
enable of the output buffer                               -2.78               2.16                Trellis
ft_oe_n, register to pad                                  2.27                -2.81               routed
ft_oe_n output buffer                                     1.90                -2.43               Trellis
board trace there and back                                0.40                -1.00               assumed
FT601 drives after ft_oe_n falls, lets go after it rises  1.00                -7.00               assumed
margin without clock network delay                        8.26                10.74
clock network                                             -1.00               -1.00               assumed
margin                                                    7.26                9.74
========================================================  ==================  ==================  =======

The clock network row is the spread of the assumed network between the two
registers.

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
1.78 ns against the specification's 1.75 ns.

=======================================  ==========  =========  ==================
Term                                     Setup (ns)  Hold (ns)  Source
=======================================  ==========  =========  ==================
CK edge after the data edge, 90 degrees  2.50        2.50       design
DQ, ODDRX1F to pad                       -0.96       0.96       routed and Trellis
DQ output buffer                         -1.79       1.52       Trellis
CK, ODDRX1F to pad                       0.96        -0.96      routed and Trellis
CK output buffer                         1.52        -1.79      Trellis
clock skew between the I/O cells         -0.20       -0.20      assumed
board skew                               -0.10       -0.10      assumed
PLL output phase error                   -0.10       -0.10      assumed
duty cycle distortion                    -0.25       -0.25      assumed
device setup and hold                    -1.00       -1.00      assumed
margin                                   0.57        0.57
=======================================  ==========  =========  ==================

CS# leaves a fabric register on hram_clock. The design figures are those of
the specification's CS# table, between the launching edges of CS# and CK.

===========================  ==========  ================  ==================
Term                         Setup (ns)  Hold, write (ns)  Source
===========================  ==========  ================  ==================
launch edges apart           17.50       7.50              design
CS#, register to pad         -2.89       2.36              routed
CS# output buffer            -1.79       1.52              Trellis
CK, ODDRX1F to pad           0.96        -0.96             routed and Trellis
CK output buffer             1.52        -1.79             Trellis
clock skew, PLL phase error  -0.30       -0.30             assumed
device CS# setup and hold    -3.00       0.00              assumed
margin                       11.99       8.32
===========================  ==========  ================  ==================

The DQ and RWDS drivers are enabled by a fabric register on hram_clock. The
first byte of a write leaves in the second half of the cycle that turns the
drivers on, and the last byte in the first half of the cycle after the last
one with dq_drive, one cycle before the drivers turn off. This takes the
ODDRX1F cell to show D0 from the rising edge that takes it and D1 from the
falling edge after it, as the testbench's model of the cell does.

==========================================  =============================  ============================  ==================
Term                                        On before the first byte (ns)  Off after the last byte (ns)  Source
==========================================  =============================  ============================  ==================
time from the enable edge to the byte edge  5.00                           5.00                          design
enable, register to pad                     -2.71                          1.55                          routed
enable of the output buffer                 -2.10                          1.80                          Trellis
DQ, ODDRX1F to pad                          0.96                           -0.96                         routed and Trellis
DQ output buffer                            1.52                           -1.79                         Trellis
clock skew between fabric and I/O cells     -0.20                          -0.20                         assumed
margin                                      2.47                           5.39
==========================================  =============================  ============================  ==================

MDIO
----

MDC and MDIO leave search clock registers. MDIO changes one search cycle
after MDC falls, 14 cycles before MDC rises, and a read bit is taken from the
pin 28 cycles after the MDC rising edge, through the two flops of its
synchronizer (``mdio_master``, HALF_PERIOD 15).

===========================================================  ==========  =========  ==================
Term                                                         Setup (ns)  Hold (ns)  Source
===========================================================  ==========  =========  ==================
search cycles between the MDIO edge and the MDC rising edge  186.67      213.33     design
MDC, register to pad and output buffer                       4.99        -5.72      routed and Trellis
MDIO and its enable, register to pad and output buffer       -6.18       4.71       routed and Trellis
board skew                                                   -0.40       -0.40      assumed
clock skew                                                   -0.20       -0.20      assumed
PHY setup and hold                                           -10.00      -10.00     assumed
margin                                                       174.88      201.73
===========================================================  ==========  =========  ==================

For a read the setup column runs to the sample 28 cycles after the MDC
rising edge, and the hold column to the next rising edge two cycles later.

================================================  ==========  =========  ==================
Term                                              Setup (ns)  Hold (ns)  Source
================================================  ==========  =========  ==================
search cycles from the MDC rising edge            373.33      26.67      design
MDC, register to pad and output buffer            -5.72       4.99       routed and Trellis
board traces, MDC and MDIO                        -1.00       0.20       assumed
PHY output delay                                  -300.00     0.00       assumed
MDIO input buffer                                 -0.94       0.86       Trellis
MDIO, pad to the synchronizer                     -1.05       0.79       routed
synchronizer setup and hold                       0.00        -0.27      routed
clock skew                                        -0.20       -0.20      assumed
margin                                            64.42       33.04
================================================  ==========  =========  ==================

MDC is 30 search cycles, 400.0 ns, with 200.0 ns high and low. That meets the
400 ns and 160 ns of clause 22 with no margin on the period, so an oscillator
that runs fast by its tolerance makes MDC slightly faster than the clause
allows.

Results
-------

==============================  ==========  =========  ==========================  ======
Budget                          Setup (ns)  Hold (ns)  Without the clock network   Result
==============================  ==========  =========  ==========================  ======
RGMII receive, ports A and B    2.26        -2.00      0.76 / 0.50                 missed
RGMII transmit, ports A and B   0.09        0.09                                   met
FT601 to FPGA, ft_data          1.52        -1.63      0.02 / 0.87                 missed
FT601 to FPGA, flags            1.27        -0.90      -0.23 / 1.60                missed
FPGA to FT601, ft_data          -1.05       5.08       1.45 / 3.58                 missed
FPGA to FT601, ft_wr_n          -1.96       6.77       0.54 / 5.27                 missed
FPGA to FT601, ft_rd_n          -0.77       6.07       1.73 / 4.57                 missed
FPGA to FT601, ft_oe_n          -0.90       6.18       1.60 / 4.68                 missed
ft_data turnaround              7.00        9.79                                   met
HyperRAM write data             0.57        0.57                                   met
HyperRAM CS#                    12.82       7.61                                   met
HyperRAM DQ and RWDS drivers    2.82        5.05                                   met
MDIO, FPGA to PHY               174.81      202.39                                 met
MDIO, PHY to FPGA               66.49       31.37                                  met
MDC period, high and low        0.00        40.00                                  met
==============================  ==========  =========  ==========================  ======

The eight misses are all budgets of pins timed on a clock from a pin. Seven
of them are met without the clock network delay. The FT601 flags ft_txe_n
and ft_rxf_n miss by 0.23 ns at setup even without it on the release seed,
because their route from the pads to the registers is 3.08 ns long. The
RGMII receive and FT601 input hold margins need a network delay below 0.50 ns
(0.87 ns for ft_data), and the FT601 output setup margins one below 0.54 to
1.73 ns. The usual cures are to delay the data
inputs in their input delay cells by about the network delay, to sample and
launch the bridge on a PLL copy of ft_clk whose feedback cancels the network
delay, or to move the bridge registers into the I/O cells. None of these is
built. ft_wr_n has the least margin of the bridge outputs because of its LUT,
and registering the masked strobe would give it the margin of ft_rd_n.

Not covered
-----------

- Clock jitter on ft_clk and the receive clocks, duty cycle distortion of the
  received clocks and of tx_clock, and simultaneous switching of the 36
  bridge outputs.
- Corners. nextpnr and the Trellis database give one corner of speed grade 7,
  and the budgets take the least and greatest figure of each arc.
- Drive strength and slew rate, which the Trellis pad delays do not depend
  on, and board signal integrity.
- The latency of the ODDRX1F and IDDRX1F cells in silicon, taken from the
  testbench's models.
- Other seeds than seeds 1 and 4 of the run above.
