Pin and bank plan
=================

The design uses four I/O banks of the LFE5U-85F in the CABGA554 package. The
two RGMII PHYs and their management signals are in bank 2 on the right side
at 2.5 V, the HyperRAM is in bank 7 on the left side at 1.8 V, and the FT601
bridge is in bank 4 on the bottom and bank 3 on the lower right at 3.3 V. The
25 MHz oscillator and the board reset also enter in bank 3. Every pin, bank,
DQS group and clock function below is taken from the Trellis I/O database for
the CABGA554 package. The constraints are in ``constraints/knn_top.lpf``, and
the pinout does not change after its first release.

Banks
-----

=====  ============  =====  ======  =====  ==========================================
Bank   Side          VCCIO  Bonded  Used   Contents
=====  ============  =====  ======  =====  ==========================================
0, 1   top           3.3 V  72      0      unused
2      right, upper  2.5 V  32      28     both RGMII PHYs, MDC, MDIO, PHY resets
3      right, lower  3.3 V  48      32     30 bridge signals with ft_clk, clk25, rst_n
4      bottom        3.3 V  14      14     14 bridge signals
6      left, lower   3.3 V  48      0      unused
7      left, upper   1.8 V  32      12     HyperRAM, in DQS group L17
8      bottom        3.3 V  13      0      SPI configuration flash only
=====  ============  =====  ======  =====  ==========================================

The 12 HyperRAM pins carry 11 port bits, because hr_ck and hr_ck_n share
one differential output buffer (see HyperRAM below).

The bottom edge bonds 27 user pins, 14 in bank 4 and 13 in bank 8. The 13
pins of bank 8 are the configuration pins of the SPI flash (data, chip select
and the configuration control pins), so at most 14 bottom pins are free for
the 44 bridge signals. The bridge therefore fills bank 4 and puts its other
30 signals in bank 3, which runs at 3.3 V for this reason.

Ethernet PHYs
-------------

Both receive clocks enter on the primary clock pins of bank 2 so that they
reach the global clock network directly. The receive signals of both ports
sit in DQS group R41 next to their clocks, port A on the C and D cells of
rows 38 to 44 and port B on the A and B cells. The transmit signals sit in
DQS group R17, and the management signals in row 35 between the two groups.

===============  ====  ======  ========================================
Port             Pin   Site    Note
===============  ====  ======  ========================================
rgmii_a_rx_clk   N21   PR44C   PCLKT2_0
rgmii_a_rx_ctl   N22   PR44D
rgmii_a_rxd[0]   M21   PR41C
rgmii_a_rxd[1]   M23   PR41D
rgmii_a_rxd[2]   L22   PR38D
rgmii_a_rxd[3]   H23   PR38C
rgmii_b_rx_clk   K23   PR44A   PCLKT2_1
rgmii_b_rx_ctl   L23   PR44B
rgmii_b_rxd[0]   K22   PR41A
rgmii_b_rxd[1]   J23   PR41B
rgmii_b_rxd[2]   J21   PR38A
rgmii_b_rxd[3]   K21   PR38B
rgmii_a_tx_clk   C23   PR11C
rgmii_a_tx_ctl   C24   PR11D
rgmii_a_txd[0]   D23   PR14A
rgmii_a_txd[1]   D24   PR14B
rgmii_a_txd[2]   B26   PR14C
rgmii_a_txd[3]   B24   PR14D
rgmii_b_tx_clk   E24   PR17C
rgmii_b_tx_ctl   D26   PR17D
rgmii_b_txd[0]   F25   PR20A
rgmii_b_txd[1]   F26   PR20B
rgmii_b_txd[2]   E23   PR20C
rgmii_b_txd[3]   F24   PR20D
mdc              F22   PR35A
mdio             F23   PR35B   internal pull-up
phy_a_rst_n      H21   PR35D
phy_b_rst_n      H22   PR35C   VREF1_2, used as ordinary I/O
===============  ====  ======  ========================================

All bank 2 pins are LVCMOS25. The transmit outputs use the fast slew rate
for the 125 MHz DDR data. MDC, MDIO and the PHY resets use the slow slew
rate. The internal pull-up on mdio only holds the line while no PHY drives
it, and the board carries the usual external MDIO pull-up. The open flow
programs drive strength only on 3.3 V pins, so the 2.5 V and 1.8 V outputs
run at the device's default drive strength and the constraints set no DRIVE
for them.

The spare pins of bank 2 are C25, C26, D25 and E26.

HyperRAM
--------

All HyperRAM signals are in DQS group L17 of bank 7, with RWDS on the
group's DQS pin. The clock is a complementary LVCMOS18D output. Its true
output is the top-level port hr_ck on F2, and the same buffer drives the
complement hr_ck_n on F1, the B cell of the pair. knn_top therefore has no
port named hr_ck_n, and F1 has no entry of its own in the constraints.
LVCMOS18D was chosen over SSTL18D_I because it swings rail to rail into the
HyperRAM's CMOS clock input and needs neither termination nor VREF. Both
standards were accepted by nextpnr-ecp5 and ecppack on this pin.

===========  ====  ======  ========================================
Port         Pin   Site    Note
===========  ====  ======  ========================================
hr_ck        F2    PL20A   LVCMOS18D, true output
(hr_ck_n)    F1    PL20B   complement of hr_ck
hr_cs_n      E4    PL20C
hr_rwds      D2    PL17A   LDQS17
hr_dq[0]     C4    PL11C
hr_dq[1]     C3    PL11D
hr_dq[2]     D4    PL14A
hr_dq[3]     D3    PL14B
hr_dq[4]     B1    PL14C
hr_dq[5]     B3    PL14D
hr_dq[6]     E3    PL17C
hr_dq[7]     D1    PL17D
===========  ====  ======  ========================================

hr_dq, hr_rwds and hr_cs_n are LVCMOS18 with the fast slew rate. The
HyperRAM reset input has no FPGA pin and is held inactive on the board,
which the controller relies on because it never writes the device's
configuration registers. The spare pins of group L17 are C1, C2, E1 (the
DQS complement pin) and F3. Group L41 of bank 7 is unused.

Bridge
------

The bridge keeps each data byte next to its byte enable. Byte lane 0 shares
DQS group R53 with ft_clk and the two flags, lanes 1 and 2 fill groups R77
and R89, and lane 3 continues into bank 4 next to lane 2. The bridge's five
strobe and control outputs complete bank 4.

============  ====  ======  =============================
Port          Pin   Site    Note
============  ====  ======  =============================
ft_clk        H25   PR47C   PCLKT3_0
ft_txe_n      H24   PR47A   internal pull-up
ft_rxf_n      J24   PR47B   internal pull-up
ft_data[0]    K25   PR50A
ft_data[1]    J26   PR50B
ft_data[2]    K24   PR50C
ft_data[3]    L24   PR50D
ft_data[4]    L25   PR53A
ft_data[5]    M26   PR53B
ft_data[6]    K26   PR53C
ft_data[7]    L26   PR53D
ft_be[0]      N26   PR56A
ft_data[8]    P23   PR71A
ft_data[9]    P22   PR71B
ft_data[10]   P21   PR71C
ft_data[11]   N23   PR71D
ft_data[12]   R23   PR74A
ft_data[13]   T22   PR74B
ft_data[14]   R21   PR74C
ft_data[15]   T23   PR74D
ft_be[1]      V23   PR77A
ft_data[16]   P25   PR86A
ft_data[17]   P26   PR86B
ft_data[18]   T25   PR86C
ft_data[19]   R26   PR86D
ft_data[20]   V26   PR89A
ft_data[21]   U25   PR89B
ft_data[22]   U26   PR89C
ft_data[23]   T26   PR89D
ft_be[2]      V24   PR92A
ft_data[24]   AB26  PB121A  bank 4
ft_data[25]   AA26  PB121B  bank 4
ft_data[26]   AD26  PB119A  bank 4
ft_data[27]   AC26  PB119B  bank 4
ft_data[28]   AF25  PB116A  bank 4
ft_data[29]   AE26  PB116B  bank 4
ft_data[30]   AE25  PB114A  bank 4
ft_data[31]   AD25  PB114B  bank 4
ft_be[3]      AB25  PB112A  bank 4
ft_wr_n       AA25  PB112B  bank 4
ft_rd_n       AB24  PB110A  bank 4
ft_oe_n       AA24  PB110B  bank 4
ft_siwu_n     AA22  PB107A  bank 4
ft_rst_n      AA23  PB107B  bank 4
============  ====  ======  =============================

ft_clk clocks one register, the edge marker of the bridge. Its pin is a
primary clock input and no dedicated PLL input, so it reaches the upper
right PLL through fabric routing, and the PLL's copy clocks the bridge
(*Clock and reset plan*, section Bridge clock). ft_data, ft_txe_n, ft_rxf_n and the three strobes
are registered in their own I/O cells.

All bridge pins are LVCMOS33. Data, byte enables and the three strobes drive
8 mA with the fast slew rate. ft_siwu_n and ft_rst_n are static and drive
4 mA with the slow slew rate. The pull-ups on ft_txe_n and ft_rxf_n keep the
bridge idle while the FT601 is unpowered or in reset.

The spare pins of bank 3 are H26, M24, N24, N25 (VREF1_3), P24, R24, U21,
U22, U23, U24, V21, W21, W22, W23, W24 and W26.

Board clock and reset
---------------------

========  ====  ======  ====================================
Port      Pin   Site    Note
========  ====  ======  ====================================
clk25     W25   PR92C   LRC_GPLL0T_IN, LVCMOS33
rst_n     T24   PR83A   LVCMOS33, internal pull-up
========  ====  ======  ====================================

clk25 enters on the dedicated input of the lower right PLL, which is PLL A
in *Clock and reset plan*. rst_n is asynchronous and is synchronized in every
domain.

Checks
------

``scripts/check_pins.py constraints/knn_top.lpf`` reads the constraints and
the Trellis I/O database and fails unless the following hold.

- Every bit of every top-level port has exactly one LOCATE and one IOBUF, and
  no constraint names an unknown port.
- No pin is used twice, counting the complement pin of a differential
  output.
- Every pin is in the bank of this plan, and no pin is in bank 8.
- Every IO_TYPE needs the VCCIO of its bank, no bank mixes VCCIO levels, and
  DRIVE appears only on 3.3 V outputs.
- clk25, both receive clocks and ft_clk are on their named clock pins and
  carry a FREQUENCY of 25, 125, 125 and 100 MHz.
- The HyperRAM pins lie in one DQS group with hr_rwds on its DQS pin, and a
  differential output sits on the true pin of a pair.

``tests/cases/pins/run_mutants.py`` runs the check on the constraints, which
must pass, on each broken copy described in ``tests/cases/pins/mutants.txt``
(for example one receive data bit moved into bank 3), which must fail with
the expected message, and with a missing I/O database, which must fail.

The constraints were also placed and routed against a top level with the
same ports, using yosys synth_ecp5 and nextpnr-ecp5 for the 85k device in
the CABGA554 package at speed grade 7, and the result was packed with
ecppack. Every LOCATE and IO_TYPE was accepted without a warning. That run
showed that the open flow ignores DRIVE on 2.5 V and 1.8 V pins with a
warning, which is why those constraints set none. Board signal integrity of
the chosen drive strengths and slew rates has not been simulated.
