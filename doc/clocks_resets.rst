Clock and reset plan
====================

The design runs in six clock domains. The two receive domains take their
clocks from the PHYs, the bridge domain takes a copy of the FT601 clock from
a PLL, and two PLLs fed by the 25 MHz board oscillator make the other three.
Every pair of domains is treated as asynchronous, including the two outputs
of PLL A, so every signal that passes between domains goes through one of
the crossing primitives in ``rtl/cdc/``. The one exception is the HyperRAM
clock enable, which passes from hram_clk to its 90 degree copy on the same
PLL as a timed path. Every crossing is listed in Clock crossings below.

Clocks
------

============  ==============================  =========  =======  ================================================
Clock         Source                          Frequency  Period   Contents
============  ==============================  =========  =======  ================================================
rx_a_clk      rgmii_a_rx_clk on PCLKT2_0      125 MHz    8 ns     port A receive, MAC, filter, converter
rx_b_clk      rgmii_b_rx_clk on PCLKT2_1      125 MHz    8 ns     port B receive, MAC, filter, converter
tx_clk        PLL A CLKOP                     125 MHz    8 ns     RGMII transmit of both ports
search_clk    PLL A CLKOS                     75 MHz     13.3 ns  scan writer, build, search, packer, registers,
                                                                  reset controller, clock monitors, MDIO master
hram_clk      PLL B CLKOP, with hram_clk_90   100 MHz    10 ns    HyperRAM controller
              from CLKOS
bridge_clk    PLL C CLKOS, from ft_clk on     100 MHz    10 ns    bridge port
              PCLKT3_0
============  ==============================  =========  =======  ================================================

The constraints give the frequency of the four clock inputs (clk25 at 25
MHz, both receive clocks at 125 MHz and ft_clk at 100 MHz). nextpnr-ecp5
derives the PLL output frequencies from the PLL parameters. Each receive
clock passes an explicit DCCA from its pin, which is the buffer nextpnr
would insert, so that the testbench can give the receive domain the clock
network delay of the device. hram_clk_90 lags hram_clk by 90 degrees and
drives only the DDR output cell of hr_ck, so the HyperRAM clock edges fall
in the middle of the write data bits that hram_clk launches.

PLLs
----

PLL A and PLL B are EHXPLLL cells fed by clk25 with CLKOP as the feedback
output, so the CLKOP frequency is 25 MHz x CLKFB_DIV / CLKI_DIV and the VCO
runs at the CLKOP frequency times CLKOP_DIV. PLL C is fed by ft_clk and
retimes the bridge (see Bridge clock below).

==============  ========================  ========================  ===========================
Parameter       PLL A                     PLL B                     PLL C
==============  ========================  ========================  ===========================
Site            EHXPLL_LR                 EHXPLL_UL                 EHXPLL_UR
CLKI            clk25, dedicated input    clk25, fabric routing     ft_clk, fabric routing
CLKI_DIV        1                         1                         1
CLKFB_DIV       5                         4                         1
FEEDBK_PATH     CLKOP                     CLKOP                     CLKOP, through a DCCA
VCO             750 MHz                   800 MHz                   700 MHz
CLKOP_DIV       6 (tx_clk, 125 MHz)       8 (hram_clk, 100 MHz)     7 (feedback, 100 MHz)
CLKOP_CPHASE    2                         3                         2
CLKOP_FPHASE    0                         0                         0
CLKOS_DIV       10 (search_clk, 75 MHz)   8 (hram_clk_90, 100 MHz)  7 (bridge_clk, 100 MHz)
CLKOS_CPHASE    4                         5                         6
CLKOS_FPHASE    0                         0                         7
==============  ========================  ========================  ===========================

CPHASE counts whole VCO cycles and FPHASE eighths of one. An output at zero
phase has CPHASE = DIV / 2 - 1, the value that ecppll writes, and an output's
phase relative to CLKOP is CPHASE - CLKOP_CPHASE + FPHASE / 8 VCO cycles. At 800 MHz two VCO
cycles are 2.5 ns, which is 90 degrees at 100 MHz, so PLL B needs no fine
phase step.

The VCO range of the EHXPLLL is 400 to 800 MHz. 750 MHz is the only
frequency in that range that divides to both 125 MHz and 75 MHz. ecppll
(``ecppll -i 25 -o 125 --clkout1 75``) prefers the VCO closest to 600 MHz,
chooses 625 MHz and offers 78.125 MHz on the second output, so the PLL A
parameters are set by hand. For PLL B, ``ecppll -i 25 -o 100 --clkout1 100
--phase1 90`` chooses a 600 MHz VCO with a 90 degree output of 1.5 VCO
cycles (CPHASE one above CLKOP and FPHASE 4), which agrees with the phase
arithmetic above. PLL B keeps the 800 MHz VCO, the top of the range, for the
whole-cycle phase step. PLL C runs at 700 MHz, whose phase steps of 0.18 ns
place the bridge edge where setup and hold of the bridge inputs both keep a
margin (*Interface timing budgets*, section FT601). With these parameters
nextpnr-ecp5 derived 125 MHz for tx_clk, 75 MHz for search_clk and 100 MHz
for both HyperRAM clocks and both outputs of PLL C.

PLL A is placed at the lower right corner because clk25 enters on
LRC_GPLL0T_IN, the dedicated input of that PLL. PLL B is placed at the upper
left corner, next to bank 7, so that the HyperRAM clocks start beside the
HyperRAM pins. PLL C takes the upper right corner, which is as far from
ft_clk as the lower right one. clk25
reaches PLL B through fabric routing, which adds input jitter. No phase
relation between the outputs of PLL A and PLL B is assumed, because every
crossing between their domains is asynchronous.

nextpnr-ecp5 ignores LOCATE constraints on PLL cells and otherwise gives the
first PLL it visits the corner nearest clk25. Each EHXPLLL instance
therefore carries its site as a BEL attribute, ``X124/Y94/EHXPLL_LR`` for
PLL A, ``X1/Y4/EHXPLL_UL`` for PLL B and ``X125/Y4/EHXPLL_UR`` for PLL C.
The fourth PLL, at the lower left corner, is free.

Bridge clock
~~~~~~~~~~~~

ft_clk enters on PCLKT3_0, which is not a dedicated input of any PLL, and
reaches the CLKI pin of PLL C through fabric routing. CLKOP goes through a
DCCA onto a primary clock net whose only load is CLKFB, and CLKOS goes
through a second DCCA onto the bridge clock net. The PLL aligns CLKOP at
CLKFB with ft_clk at CLKI, so the network delay from CLKOS to the bridge I/O
cells cancels against the equal delay from CLKOP to CLKFB, whatever that
delay is. CLKOS lags CLKOP by four VCO periods and seven eighths (6.96 ns
at 700 MHz), which places the edge of the bridge registers close to the next
edge of ft_clk at the FT601 pin. *Interface timing budgets*, section FT601,
derives the phase from a sweep over the routed seeds. Every bridge input and
output, the three strobes included, is registered in its I/O cell, and only
the output enables of ft_data and ft_be leave fabric registers. The three
strobes rise as soon as a bridge reset starts. The ft_data registers have no
reset, and the output enables take it at the first clock edge in reset, so
the word on ft_data stays whole while the strobes rise.

The bridge domain is held in reset while PLL C is not locked. A PLL whose
reference stops may keep its lock output or run on, so the search domain also
watches ft_clk itself (see Clock monitors). A stopped ft_clk therefore
resets the bridge domain as a bridge reset through RESET_CONTROL does, and
the domain leaves reset once ft_clk has run for 100 us and PLL C has locked
again.

The watch takes 2 us, and PLL C can clock the bridge for all of that time
with no edge of ft_clk behind its edges. ft_clk therefore also drives a DCCA
and one flip-flop, the edge marker, which toggles at every rising edge of
ft_clk. The bridge samples the marker at the same edges as its pins, and an
unchanged sample tells it that its edge has no edge of ft_clk behind it. What
the bridge then does is given in *Interface specification*, section Bridge
bus. The marker crosses into the bridge domain at a fixed phase, as the
FT601 flags do, and its budget is in *Interface timing budgets*, section
FT601. When ft_clk returns before the watch has declared it lost, the
bridge requests a reset of its own domain from a register clocked by the
bridge clock, which the reset clears at the next edge, so the request is
one cycle long and never a runt pulse.

Resets
------

Every domain has its own reset. It is asserted asynchronously and released
synchronously by a ``reset_sync`` chain of three flops clocked by the
domain's own clock, so every reset lasts at least three cycles of that clock.
The input of each chain is a registered reset request from the reset
controller, which combines the domain's reset sources. The bridge chain also
takes the lock output of PLL C and the ft_clk watch directly, through one
LUT, because neither may wait for a bridge clock edge.

===========  ===================================================================
Domain       Reset sources
===========  ===================================================================
rx_a_clk     rst_n low, PLL A not locked, reset request rx_a, port A clock lost
rx_b_clk     rst_n low, PLL A not locked, reset request rx_b, port B clock lost
tx_clk       rst_n low, PLL A not locked, reset request tx
search_clk   rst_n low, PLL A not locked, reset request search
hram_clk     rst_n low, PLL A not locked, PLL B not locked, reset request hram
bridge_clk   rst_n low, PLL A not locked, reset request bridge, PLL C not locked,
             ft_clk lost, ft_clk returned after a missing edge
===========  ===================================================================

A receive domain whose clock has stopped enters reset at once but leaves it
only after its clock has returned, because the release needs clock edges.

The search reset reaches about 42,000 flip-flops across the whole die, which
fabric routing cannot reach within one search clock cycle of its release. Its
chain therefore drives a DCCA, and the reset is carried on a primary clock
net. nextpnr gives the net no delay, as it does for the clocks. In the device
its insertion delay is that of the search clock's own primary net, so the
release still meets the recovery time of every flip-flop one cycle after the
last flop of the chain switches. The other domains are small enough for
fabric routing.

Reset controller
~~~~~~~~~~~~~~~~

The reset controller runs on search_clk and has its own ``reset_sync``,
whose only sources are rst_n and PLL A lock. A search domain reset therefore
leaves the controller and the clock monitors running. The controller asserts
all six reset requests while it is in reset and releases them when it leaves
reset. A receive request is asserted again whenever its clock monitor holds
the port, and the HyperRAM request while PLL B is not locked.

A write to RESET_CONTROL pulses the reset requests of the domains it names.
The bit assignment and the timing of the pulse are given in *Interface
specification*, section Registers. The pulse waits until the bridge domain
has acknowledged the write, so that the answer is not lost in a bridge or
search reset.

MDIO master
~~~~~~~~~~~

The MDC divider and the frame shift register of the MDIO master, with its
bit count and the drive of the mdio pin, have no reset and start from
configuration. Only the request flag, busy, the read data and the flag that
lets a read fill it take the search reset. Because a reset from rst_n
clears the request flag at any phase of the search clock, the frame side
samples it through two flops without reset and takes the command from
registers without reset. These are loaded only when both flops are clear,
no frame is on the wire and no start came in the cycle before, so a command
is never taken with part of its bits changed, whatever the phase of the
reset.

Clock monitors
~~~~~~~~~~~~~~

Each receive domain has a free-running 3-bit counter without a reset. Bit 2
changes every 32 ns at 125 MHz and reaches the search domain through a
``cdc_sync`` level synchronizer, so every level is sampled at least twice.
The counter is kept out of the receive domain's reset because the monitor
itself holds that reset while the clock is lost.

When bit 2 has not changed for 150 search cycles (2 us), the monitor
declares the clock lost. It asserts the port's reset request and clears the
port's clock-present bit in STATUS, and the register file counts the falling
edge in PORT_A_LOSSES or PORT_B_LOSSES. When the clock returns, the
clock-present bit is set again at the first change of bit 2, while the port
stays in reset until bit 2 has kept changing, with no gap of 150 cycles, for
75,000 search cycles (1 ms).

The monitors are reset only with the reset controller. After that reset a
monitor reports the clock present and holds nothing, so a port whose PHY
clock runs leaves reset at once. A port without a clock is then declared
lost as above, and that loss is counted.

ft_clk feeds PLL C and only the bridge's edge marker, so its watch works
differently. The search domain samples the ft_clk pin through a ``cdc_sync``
as data. Three
samples at 75 MHz lie 3.3 ns apart in the 10 ns period of ft_clk, so a
running clock changes the sample at least once in any three cycles, at any
duty cycle between 33 and 67 percent. After 150 search cycles (2 us) without
a change the watch declares ft_clk lost and holds the bridge domain in
reset. It releases the domain after 7,500 search cycles (100 us) in which
the sample never stays put for more than two cycles. The watch is not
counted in a register.

Clock crossings
---------------

Every crossing is listed below with the primitive that carries it and the
bound that must be checked on routed delays. nextpnr-ecp5 reports paths
between different clocks without checking them, so these bounds are checked
separately on the routed design.

The kinds of crossing and their bounds are these.

- Asynchronous unit FIFO (``cdc_unit_fifo``). The reader's Gray-coded
  pointer passes to the writer through ``cdc_sync``, and the skew between
  its bits must stay below one writer period. The writer publishes its
  pointer as a snapshot register with a request and acknowledge pair, and
  every snapshot bit must arrive within one reader period of the request
  bit. The state levels between the two sides are independent bits with no
  bound. A FIFO in distributed RAM also needs its RAM write-to-read path
  below one reader period.
- Request and acknowledge handshake (``cdc_handshake``). The data is loaded
  into a source register at the edge that raises the request and held until
  the acknowledge returns, and every data bit must arrive within one
  destination period of the request bit. The request and the acknowledge are
  single-bit levels.
- Two-flop level synchronizer (``cdc_sync``). A single bit carries an
  independent level with no routed bound, and a level must last longer than
  two destination periods to be seen. A multi-bit ``cdc_sync`` carries only
  a Gray count, whose bits must arrive with a skew below one destination
  period.
- Toggle event synchronizer (``cdc_pulse``). A single bit with no routed
  bound. Events of one source must be at least four destination cycles
  apart, which is a property of the source.
- Reset synchronizer (``reset_sync``). The reset input is asynchronous. The
  release path from the last flop of the chain to every flop of its domain
  must stay below one period of that domain.
- Related clocks. A path between two outputs of one PLL is timed against the
  edges of the two clocks.
- Fixed phase. A register on the reference of PLL C, sampled on its output,
  has a fixed phase to the sampling edge. The routed path must stay below one
  bridge period, and its setup and hold margins are budgeted as an FT601
  input in *Interface timing budgets*.

=================================  ================  =============  ============================================
Crossing                           From, to          Kind           Size and bound
=================================  ================  =============  ============================================
port A point FIFO                  rx_a, search      unit FIFO      64 bits x 1,024, pointer skew below 8 ns,
                                                                    snapshot within 13.3 ns
port B point FIFO                  rx_b, search      unit FIFO      as port A
port A event counts                rx_a, search      handshake      31 bits, within 13.3 ns
port B event counts                rx_b, search      handshake      as port A
port A configuration               search, rx_a      handshake      MAC, IP and point port, 96 bits,
                                                                    within 8 ns
port B configuration               search, rx_b      handshake      as port A
port A ARP request                 rx_a, tx          handshake      requester MAC and IP with the port's own
                                                                    MAC and IP, 160 bits, within 8 ns
port B ARP request                 rx_b, tx          handshake      as port A
port A ARP reply sent              tx, search        toggle         spacing 672 ns or more
port B ARP reply sent              tx, search        toggle         as port A
clock monitor A                    rx_a, search      level          counter bit 2, see Clock monitors
clock monitor B                    rx_b, search      level          as monitor A
HyperRAM write queue               search, hram      unit FIFO      64 bits x 512, pointer skew below 13.3 ns,
                                                                    snapshot within 10 ns
HyperRAM read request queue        search, hram      unit FIFO      27 bits x 16 in distributed RAM, pointer
                                                                    skew below 13.3 ns, snapshot and RAM
                                                                    within 10 ns
HyperRAM read data queue           hram, search      unit FIFO      64 bits x 512, pointer skew below 10 ns,
                                                                    snapshot within 13.3 ns
HyperRAM write completions         hram, search      Gray count     6 bits, skew below 13.3 ns
HyperRAM ready                     hram, search      level          one bit
HyperRAM clock enable              hram, hram_90     related        one flop on the falling edge of
                                                                    hram_clk_90, 7.5 ns
HyperRAM read capture              pins, hram        capture        DELAYF and IDDRX1F, see below
result FIFO                        search, bridge    unit FIFO      32 bits x 8,192, pointer skew below
                                                                    13.3 ns, snapshot within 10 ns
records delivered                  bridge, search    toggle         spacing 120 ns or more
upstream empty                     bridge, search    level          one bit
register request                   bridge, search    handshake      tag, error count, write flag, address and
                                                                    data, 85 bits, within 13.3 ns
register response                  search, bridge    handshake      tag and data, 36 bits, within 10 ns
bridge reset seen                  bridge, search    reset, level   ``reset_sync`` then ``cdc_sync``, one bit
search reset seen                  search, bridge    reset, level   ``reset_sync`` then ``cdc_sync``, one bit
MDIO input                         pin, search       level          one bit
PLL B lock                         PLL B, search     level          one bit, in the reset controller
ft_clk watch                       pin, search       level          ft_clk sampled as data, one bit
PLL C lock                         PLL C, bridge     reset          into the bridge ``reset_sync``
ft_clk edge marker                 ft_clk, bridge    fixed phase    one bit, see *Interface timing budgets*,
                                                                    section FT601
ft_clk returned                    bridge, bridge    reset          one-cycle request into the bridge
                                                                    ``reset_sync``
ft_clk lost                        search, bridge    reset          into the bridge ``reset_sync``
reset requests                     search, each      reset          release within one period of each domain
rst_n and PLL A lock               pins, search      reset          as reset requests
unit FIFO side states              both sides        level          inside every unit FIFO, independent bits
=================================  ================  =============  ============================================

Every unit FIFO stores one end-of-unit flag beside each word, so its width
in RAM is one bit more than the data width given.

The write completion count moves one Gray step when a write burst
completes. A write burst holds the bus for at least 20 HyperRAM clocks, so
one bit changes at a time and each value lasts far longer than two search
cycles.

The HyperRAM clock enable leaves a flop on hram_clk and is taken on the
falling edge of hram_clk_90. The clock cell then pulses hr_ck in the middle
of the bus cycle of the data cells. The flop on hram_clk_90 has no reset, so
its output changes only on that edge and the clock cell takes it half a
period later. A HyperRAM reset reaches it only through the asynchronous clear
of the hram_clk flop. When that clear meets the falling edge, the flop has
half a period (5 ns) to settle before the clock cell takes it, and either
value gives a whole pulse or none.

The HyperRAM read capture is not a crossing in the fabric. DQ and RWDS come
back from the device a CK to DQ delay after hr_ck, which is generated from
hram_clk_90, and are sampled by hram_clk after a trained delay. The window
and the assumed delays are in *kNN accelerator specification*, section
HyperRAM.

External inputs that are not in the table are sampled at their pins by the
clock they belong to. The RGMII receive signals are sampled by their own
receive clocks, and the bridge flags and data by the bridge clock in their
I/O cells. Their timing is covered by the interface budgets.

The event counts of a port are gathered in the receive domain and sent as
one snapshot whenever the crossing is free, so no bound on event spacing is
needed. The frame number of the last committed packet travels with the
packet in its header word through the point FIFO. ARP replies are whole
frames with the inter-frame gap. A delivery is reported for the last word of
every result, end-of-pass and build record. Each of these records has at
least six words, and the bridge offers a word at most every second bridge
cycle, so two deliveries lie at least 120 ns apart. This gives the spacings
in the table, above four search cycles (53.3 ns).

The configuration of a port is offered continuously, and the receive domain
takes each value that arrives between frames. The copy in the receive domain
has no reset and keeps its value through that domain's reset. The transmit
domain keeps no configuration, because each ARP request carries the port's
own MAC and IP address as seen by the receive domain. The transmit domain
keeps one request waiting while it sends a reply and holds the crossing's
acknowledge until that request starts, so the crossing stays busy. A receive
domain that finds it busy drops the request and counts it as filtered.

The reset of each side of the bridge crossing is stretched by a
``reset_sync`` in the other domain ahead of its ``cdc_sync``, so that even a
reset of one cycle is seen. The search side uses it to count records lost to
a bridge reset, and the bridge side to give up a register read whose answer
a search reset lost.

FIFO depths
-----------

The point FIFO holds 1,024 words, which is 11 packets of 91 words (a header
word and 90 points). A 90-point packet occupies at least 1,252 byte times on
the wire (preamble, Ethernet, IPv4 and UDP headers, a 1,186-byte payload, FCS
and the inter-frame gap), 10.0 us at 1 Gb/s, so the FIFO absorbs 110 us of
line-rate arrival with no draining. The average input is 1.3 MB/s per port
(16,384 points of 8 bytes every 100 ms). A packet that finds less than 91
free words is dropped and counted as an overflow.

The HyperRAM write queue and read data queue each hold 512 words, the depth
of a block RAM at 36 bits, which is 30 bursts of 17 words (an address word
and 16 slots). The scan writer needs only two bursts, one being filled and
one on the bus. The controller starts a read burst only when the read data
queue has room for the whole burst, because it never pauses a burst on the
HyperRAM bus. The query reader keeps at most 16 bursts requested and not yet
delivered, so the 16-entry read request queue never fills and the read data
queue always has room for every requested burst.

The result FIFO holds 8,192 words (32 KB) in 16 block RAMs, which is 910
result records. The last record of a pass reaches the bridge within 1 ms of
the last query if the host reads at least 32.8 MB/s, and at the assumed
150 MB/s a full FIFO drains in 0.22 ms. A unit larger than the FIFO could
never be published, so a scan dump moves as a two-word header record
followed by one unit for every dump block record of at most 16 slots
(33 words).
