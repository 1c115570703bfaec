Verification
============

The design is verified at its pins. ``tb/tb_top.sv`` instantiates ``knn_top``
with models of the two RGMII PHYs, the HyperRAM and the host side of the
FT601 bridge, and behavioural models of the ECP5 cells it uses. A C++
harness reads a scenario file, has the pin models carry out each of its lines
and compares every upstream word with the bit-exact model of *Bit-exact
model*, which is linked into the same program and run step by step beside
the simulation.

The testbench runs in Verilator with ``--binary --timing``. The pin models
are written in SystemVerilog with real delays, because DDR sampling,
centre-aligned data and drifting clocks are timing questions and the same
models then also serve the four-state runs in Icarus. Reading scenarios,
building frames, splitting records and comparing them is data handling, so
it is done in C++ through DPI, where the model library can be called
directly and can be evaluated again when a reset changes what the hardware
did.

Testbench structure
-------------------

===============================  ===========================================================
File                             Content
===============================  ===========================================================
tb/tb_top.sv                     top level, clocks, the director that executes actions,
                                 probes of the domain resets and job events
tb/harness/harness.cpp           scenario and directive reader, model stepping, record
                                 parser and checks, counters at the end of a run
tb/harness/frames.cpp            Ethernet, IPv4, UDP and ARP frame building and the ARP
                                 reply check
tb/models/rgmii_phy.sv           RGMII PHY with its MDIO registers
tb/models/hyperram.sv            64 Mbit HyperRAM
tb/models/ft601_host.sv          FT601 chip and host reader in 245 synchronous FIFO mode
tb/primitives/                   ECP5 cell models, one module a file
tb/smoke_top.sv                  top level of the four-state run of the RTL and of the run of
                                 the netlist, director that reads an action file, pin checks
tb/harness/smoke_replay.cpp      ``knn_smoke``, which writes the action file of a scenario and
                                 replays a smoke run's log through the harness
tb/cells/                        check of the gate cell models against yosys' own mapping
tb/make_cases.py                 generator of the directed scenarios in
                                 ``tests/cases/testbench``
tb/tests.txt                     test list with its sets, time limits and options
tb/run_tests.py                  runs a set in parallel and prints ``N passed, N failed``
tb/known_misses.txt              tests that fail on the design as it stands, each with its
                                 reason
tb/line_coverage.py              RTL line coverage from the merged ``verilator_coverage`` data
===============================  ===========================================================

The director in ``tb_top.sv`` asks the harness for one action at a time.
Point packets go to a queue per port, so both PHYs send at the same time,
and host commands go to the FT601 model. Frames of one port start at least
20 us apart, so that no point FIFO overflows, as the model assumes. Jobs are
written only when the job queue has room, which the director learns from
STATUS. Before a commit it
waits until FILL_LEVEL shows the counts that the model expects, and it sends
no later packet until the commit has finished, so the hardware sees the
scenario in the model's order. Reads predicted by the model are sent once
every earlier job has returned its last record. The rules a scenario must
keep are listed in *Bit-exact model*, section Scenario files.

Every upstream word goes to the harness as it arrives. The harness splits
the stream into records by the type in bits 31:28 of each header word and
matches them against the expected jobs and reads in order. Result records
of a pass are collected by query index. When the end-of-pass record
arrives, the harness checks that every query has exactly one record, that no
record came after it, that every record equals the model's word for word and
that the end-of-pass words equal the model's except words 5 and 7, which the
model only estimates, word 16, which is checked against the testbench's own
view of the last query, and the words of the pass time bound and the tail
bound, which section Pass time bound and tail bound gives. Build, dump and
read response records are compared whole. A word that is not a known header fails the run. At the end of every
run the harness reads the port counters, JOBS_REFUSED, BRIDGE_ERRORS,
RESULTS_DROPPED and PASS_SEQUENCE and compares them with the model and with
its own count of the frames it sent.

Every ARP request of a run names a different requester IP address, so each
reply the PHY models receive is matched to its own request, and a later reply
never stands in for an earlier one.

The oscillator clk25 and the bridge clock can be offset by a given number of
ppm, the oscillator from power-up so that the PLLs measure the offset.
``tb_top`` measures the search clock and ft_clk over the run and fails when
either differs from its setting by more than 1 ppm. When the two settings
differ, it also fails unless rising edges of ft_clk have fallen in every
tenth of the search clock period, since with equal settings they meet it at
three fixed phases only.

Pin models
----------

Each model counts protocol errors, and any error fails the run. The timing
figures below are assumed figures for the parts and are set in one place in
each model.

RGMII PHY
~~~~~~~~~

The PHY sends frames with seven preamble bytes, the SFD and the FCS, with at
least 12 idle byte times between frames and the in-band status (link up,
1000 Mb/s, full duplex) on RXD while idle. Its receive clock is delayed by
2 ns against the data, as in a PHY with internal RGMII delays, so the data
are centre-aligned at the FPGA pins. The clock can drift by a given number of
ppm, and it can stop for a given time, which loses the frame in progress. A
frame can be sent with a corrupted FCS or with RX_ER on one byte. While
``phy_x_rst_n`` is low the PHY stops its clock.

On the transmit side the PHY samples TXD and TX_CTL 2 ns after each edge of
the forwarded clock, as its internal transmit delay does, and checks that the
data do not change within 1.0 ns before or 0.8 ns after that point while
TX_CTL is high or changing. It checks
the 8 ns clock period, the preamble and SFD, the inter-frame gap, the FCS and
the length of every frame, and hands each frame to the harness with the time
its first byte was sampled. The harness expects only ARP replies.

The MDIO side answers clause 22 reads and writes to its own PHY address, 1
for PHY A and 2 for PHY B. It checks every MDC period against 400 ns and
every high and low time against 160 ns, the clause 22 figures of *Timing
budgets*, timing only edges between 0 and 1. A frame that the master stops
in mid-frame is completed with the ones of the pulled-up line. ``tb_top``
reads the 32 registers of both models directly.

HyperRAM
~~~~~~~~

The model holds 8 MB and follows the HyperBus transaction: a 48-bit command
on the first six CK edges, with bit 47 for a read, bit 46 for register space
and bit 45 for a linear burst, then the latency, then data on both edges of
CK. It keeps the power-on configuration, an initial latency of six clocks
with fixed double latency. The latency counts from the third command clock,
so the first data byte is taken or driven on the fifteenth rising edge of CK
after CS# falls, as the vendor's simulation model and working open
controllers do. The device drives RWDS high during the command phase. Read
data and RWDS follow each CK edge after 3.0 ns, with RWDS high for the first
byte of every 16-bit word. Write data are taken on CK edges, and a byte is
written only when RWDS is low.

=================================  =========
Assumed figure                     Value
=================================  =========
CK to read data and RWDS           3.0 ns
DQ and RWDS setup and hold to CK   1.0 ns
CS# high between transactions      10 ns
CS# high after a read              40 ns
CS# low at most                    4 us
CK high or low while CS# is low    4.5 ns at least
first access after power-up        150 us
=================================  =========

The model reports an access before the power-up time, CS# moving while CK is
high, a CK period below 10 ns, a CK pulse shorter than 4.5 ns while CS# is
low, unknown command or data bytes, register space accesses and wrapped
bursts (the configuration is never changed), reserved command bits,
addresses beyond 64 Mbit, a burst that crosses a 128-byte boundary, a
transaction whose data are not whole 8-byte slots, setup and hold violations
and a pin driven from both ends. The end of a transaction that a reset of
the HyperRAM domain cuts short is not checked, but its CK pulses are. Bytes
never written read as a pattern of their address. ``tb_top`` compares the
search buffer in the model's memory with the model's scan on request, slot
by slot at the address given in *kNN accelerator specification*, section
Scan slots and HyperRAM layout.

FT601 host
~~~~~~~~~~

The model drives ft_clk at 100 MHz and stands for the chip and the host
program together. Upstream words go into a FIFO of 1,024 words (4 KB), which
the host empties at its read rate in USB packets of 1 KB. ft_txe_n goes high
when the FIFO is full and low again once a packet's worth is free, and a word
moves at each rising edge where both ft_txe_n and ft_wr_n are low. A stall
stops the host reading for a given time. Downstream, ft_rxf_n is low while
the host has command words, the model drives the bus from the edge after it
sees ft_oe_n low, and a word moves at each edge with ft_oe_n low for a cycle
already, ft_rd_n low and ft_rxf_n low.

The testbench can also hold ft_txe_n high from the next clock edge on, as a
full FIFO does, to keep the rest of a record in the bridge. ft_clk can be
offset by a given number of ppm, and its edges are placed from a base time,
so that rounding to the simulation precision adds no offset of its own.

ft_clk can be held high from the falling edge after a chosen rising edge for
a whole number of periods, so the edges that follow keep their grid. The
chip's outputs change only at its edges, so ft_txe_n, ft_rxf_n and ft_data
keep the levels that the last edge set, and with ft_rxf_n low the bus shows
the next command word. The measurement of the ft_clk rate starts again after
such a stop.

The model reports ft_wr_n together with ft_oe_n, ft_rd_n without ft_oe_n,
byte enables other than all four, unknown data on an accepted word and any
strobe while the bridge domain has been in reset for a cycle.

It also judges the offer rule of *Interface specification*, section Bridge
bus, at its pins in every test. An offer is an edge with ft_wr_n low, and
the model reports:

- ft_wr_n low at two consecutive edges,
- a refused word that is not offered again two edges after the refusal,
  unless ft_oe_n falls by the edge after that (the bus turns to read), a
  bridge reset intervenes or a RESET_CONTROL write of the bridge bit is
  pending, whose quiet period holds offers back,
- any other word offered while a refused word waits,
- ft_data changing within 1.0 ns before or after the edge of a word that
  the chip takes, the assumed setup and hold time of the FT601.

A strobe that rises inside the setup window of an edge may or may not be
seen by a real chip. The model then takes the word, the worse case, because
the bridge must keep that word whole. Each upstream word is passed on with
the number of bridge resets whose strobes had reached the chip and passed
its setup window when it was taken, so the harness knows which words came
before a reset and which after.

Patterns drive ft_txe_n at given edges. ``#ft601 pattern <n> <levels>
[<least>]`` in the scenario starts the next pattern of the list after every
n words taken, at the edge after the n-th word. Each level covers one edge:
``0`` low, ``1`` high, ``R`` high at an edge that must carry an offer, ``N``
high at an edge that must not, and ``T`` low at an edge that must carry an
offer. The bridge offers the next word two edges after a word is taken at
the earliest, so ``0R`` refuses that next offer. A trigger counts as aimed
when every ``R``, ``N`` and ``T`` met its edge, and the run fails when fewer
than least triggers of a pattern were aimed. ``#ft601 refuse_first``
refuses the first offer after power-up and after every bridge reset for one
edge, and the model reports that offer unless it carries 0xF0000000. For it
the model sets ft_txe_n 6 ns after the edge before, when the strobe of the
coming edge is already at its pins, which the assumed output delay of 1.0 to
7.0 ns allows. ``#ft601 refuse <clocks> <n>`` is the pattern of that many
``1`` levels.

ECP5 cells
----------

``tb/primitives`` holds the cells that ``knn_top`` instantiates (EHXPLLL,
IDDRX1F, ODDRX1F, BB, DELAYF, DELAYG, DCCA, IB, OB, OBZ, the reference
store's DP16KD with their output registers and the lanes' MULT18X18D with
their input and output registers) and the cells
of a netlist from ``synth_ecp5`` (LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF,
TRELLIS_DPR16X4, DP16KD, MULT18X18D and TRELLIS_IO, and yosys' tristate
buffer). The simulation build uses them in place of
``rtl/primitives/ecp5_cells.sv``.

The EHXPLLL model measures CLKI, runs the VCO at CLKI / CLKI_DIV x
CLKFB_DIV times the feedback output's divider, reports a VCO outside 400 to
800 MHz and aligns the feedback output with CLKI. Every other output lags it
by its CPHASE and FPHASE difference in VCO cycles, as *Clock and reset plan*,
section PLLs, gives. LOCK rises 64 CLKI cycles after the input is stable, a
simulation value that ``+pll_lock_cycles`` changes. When CLKI stops, the
outputs stop and LOCK falls at the first of the model's checks, made every
four CLKI periods, that finds no edge for 3.5 periods, which is 4 to 7
periods after the last edge. With ``+pll_run_on`` the outputs run on at the
last measured period and LOCK stays high, which *Clock and reset plan*,
section Bridge clock, allows. An edge that comes more than 1.5 periods after
the one before then anchors the outputs again at that edge without a new
period measurement, so they step to its phase at once, with one period
around the step shorter or longer than the others, and LOCK stays high. The
plusarg applies to all three PLLs, of which only PLL C ever loses its input.
IDDRX1F registers D on both edges and presents the rising-edge bit on Q0 and
the following falling-edge bit on Q1 at the next rising edge. ODDRX1F registers D0 and D1
on the rising edge and drives D0 while SCLK is high and D1 while it is low.
DELAYF and DELAYG add 25 ps a step.

The input registers of ODDRX1F have an assumed capture window from 0.2 ns
before to 0.2 ns after the rising edge of SCLK. An input that changes inside
it, other than in the simulation step of the edge itself, which is the launch
from the same clock, leaves the register undecided. The half that it feeds
then starts at the other value and takes the captured one after 2 ns, so
that the pin shows a short pulse. A reset on RST clears the cell at once.

Register and memory cells power up at their set or reset value and block
RAMs at their INITVAL, as the configuration leaves them. ``make -C tb
cells`` synthesizes ``tb/cells/cells_probe.sv`` (multipliers, block RAMs of
every width with initial contents and byte enables, LUT RAMs, adders,
comparators and registers of each kind) with ``synth_ecp5`` and compares the
netlist on the cell models with the RTL for 12,000 random cycles. It passed.
Runs with the DP16KD halves of the 36-bit mode swapped, with the x4 bit
mapping changed and with the carry generate inputs of CCU2C swapped each
failed, so the check sees such faults.

The DP16KD model keeps its memory in rows of 18 bits, so in the 9-, 4-, 2-
and 1-bit modes several words share a row. It writes each bit of a word
alone, because the two ports can write different words of one row in the
same edge, as the voxel directory does. The probe has such a memory: two
ports on one 9-bit block RAM that write neighbouring words in the same edge.
``make -C tb cells`` passes with it in 32 s. The same check on the earlier
model, which wrote a port's word by writing its whole row back, failed on
2,609 of the 12,000 cycles, and each of the ten mismatches it printed lay in
the two reads of that memory.

Scenarios and directives
------------------------

Tests are scenario files in the format of *Bit-exact model*, section
Scenario files. Lines that start with ``#tb`` are comments to the model and
directives to the testbench, carried out in file order between the model's
lines.

===========================================  ==================================================
Directive                                    Effect
===========================================  ==================================================
``host_rate <MB/s>``                         host read rate from here on
``host_pause <cycles>``                      from here on the host stops reading for that many
                                             search cycles from the last query of each pass
``stall <time>``                             the host stops reading for that time
``ppm <A|B> <ppm>``                          receive clock offset of one PHY
``ppm bridge <ppm>``                         offset of ft_clk from here on
``ppm oscillator <ppm>``                     offset of clk25 from power-up, before every
                                             model line of the scenario
``wait <time>``, ``idle``, ``sync``          wait a time, until both ports are idle, or until
                                             every expected record has arrived
``reset <domain> [packet <port> <byte>]``    a RESET_CONTROL pulse of rx_a, rx_b, tx, search,
                                             hram or bridge, at once or when the next frame
                                             of the port reaches that byte
``reset <domain> records <n>``               the pulse once n result records of the running
                                             pass have arrived
``reset <domain> after <time>``              the pulse that time after the directive
``reset <domain> words <n>``                 the pulse once n more upstream words have arrived
``reset <domain> job_done``                  the pulse once the search domain has finished the
                                             running job, failing the run if the reset starts
                                             after its closing record has arrived
``reset hram write_burst <time>``            the pulse that time after a HyperRAM write burst
                                             enters its data, failing the run if the reset
                                             then misses every transaction
``reset hram build_read <n> inside``         the pulse in the next read burst of the build
                                             once n of its bursts have passed, failing the run
                                             unless it starts in the data of a read burst of
                                             a running build
``reset hram build_read <n> between``        the same between two read bursts of the build,
                                             with CS# high and more bursts to come
``reset tx reply <A|B>``                     the pulse in the middle of the reply to the next
                                             frame of the port, failing the run unless the
                                             PHY is receiving a frame when it starts
``reset hram ck_edge <time>``                a HyperRAM reset forced on its synchronizer that
                                             time before a rising edge of hram_clk_90 in a read
                                             burst, after it when negative, for 64 search
                                             cycles
``reset search end_record <n> [<closing>]``  the pulse once n words of an end-of-pass record
                                             have reached the host, with ft_txe_n held high
                                             until 2 us after the reset, failing the run
                                             unless part of the record is still on its way.
                                             With closing any (the default), required or
                                             none, a closing record with status 1 may, must
                                             or must not follow the whole record
``reset search dump_end <n>``                with ft_txe_n held high once n blocks of the
                                             running dump have arrived, the pulse once the
                                             dump has ended in the search domain
``reset search last_query <n> [stopping]``   the pulse n search cycles after the next last query
                                             of a pass, aimed as in section Resets, failing
                                             the run unless it starts within 3 cycles of that
                                             and, with stopping, unless a stopped batch is
                                             still ending at the last search cycle before it
``reset bridge lock <aim> [<n>]``            PLL C's lock output forced low for 1 us, once n
                                             more upstream words have arrived and then at the
                                             aim: ``refusal``, 2 ns after the next refused
                                             offer, ``word <value>``, 2 ns after the chip takes
                                             that word, ``end_record``, 1 ns after it takes the
                                             last word of an end-of-pass record, which must
                                             then arrive twice, or ``edge <time>``, so that
                                             ft_wr_n of an offer that the chip takes rises at
                                             its pins that time before the edge, failing the
                                             run unless it rises inside the setup window
``reset hram read_start <n>``                a HyperRAM reset forced on its synchronizer so
                                             that the read of the next dump starts n search
                                             cycles after cycle F, failing the run when it
                                             starts at another cycle
``reset board [<time>]``                     a board reset, rst_n held low for that time
                                             (1 us unless given)
``reset <search|board> mdc <phase>``         a search reset through RESET_CONTROL or a 1 us
                                             board reset that starts that time after an MDC
                                             falling edge with no MDIO access on the wire,
                                             then the checks of section Resets
``reset <search|board> mdio ...``            the same in a chosen bit of an MDIO access, as
                                             section Resets gives
``reset_twice <domains> <cycles>``           a RESET_CONTROL write for the domains, separated
                                             by commas, and a second one sent that many search
                                             cycles after the first
``pace <time>``                              least time between the starts of two frames of
                                             one port, 20 us unless set
``stop_clock <A|B> <time> [packet <byte>]``  the PHY stops its clock, at once or in its next
                                             frame
``stop_clock bridge <time> result <n> <w>``  ft_clk held high for that time right after the
                                             edge at which the chip takes word w (1 to 8) of
                                             result record n of the running pass
``stop_clock bridge <time> command <word>``  the same after the edge at which the chip hands
                                             over that command word, failing the run unless
                                             another command word still waits in the chip
``resync [<time>]``                          waits until the ft_clk of the last bridge stop
                                             runs again and a resynchronization record has
                                             arrived after that, failing the run when the
                                             stop never came or no record came within the
                                             time (400 us unless given)
``port_back <A|B>``                          waits until the port is out of reset again
``frame_at_release <A|B>``                   the next frame starts on the first receive clock
                                             edge after the port's domain leaves reset
``read_at_release <domain> <address> <v>``   a register read that waits in the bridge chip
                                             while the domain is in reset and must return v
``frame <A|B> <kind>``                       a frame the filter must drop or count, by kind
``arp <A|B> [optional|cut|release]``         an ARP request for the port's IP address, which
                                             must be answered within 100 us unless optional,
                                             must not be answered when cut, and whose reply
                                             must start within 16 transmit cycles after the
                                             transmit reset ends when release
``expect <address> <value> [<mask>]``        a register read with its expected value
``write <address> <value>``                  a register write the model does not follow
``command <word>``                           a raw command word for the bridge
``mdio <read|write> <phy> <reg> <value>``    an MDIO access through MDIO_COMMAND and
                                             MDIO_STATUS. A write must leave its value in
                                             the PHY model and the read data of MDIO_STATUS
                                             unchanged
``check_memory``                             compares the search buffer in the HyperRAM model
                                             with the model's scan
``expect_pass <key>=<amount> ...``           what the next pass must show: census, raised and
                                             unsearched in-range records none, some or all,
                                             census_cut 0 or 1, tail_raised, tail_unsearched and
                                             stopped (words 14 and 15) none or any,
                                             stopped_mid_bucket (the stops that tb_top saw)
                                             none or any, pass_switches (words 12 and 13)
                                             none or any, rung (the census rung of word 6
                                             and the rung of every record received) and
                                             dropped (word 3)
===========================================  ==================================================

Frame kinds are wrong_mac, broadcast_points, wrong_ethertype, wrong_ip,
bad_ip_checksum, fragment, wrong_udp_port, ip_options (all counted in
FILTERED), runt and oversize (counted in CRC) and arp_other (ignored).

Resets
------

A reset changes results that the model cannot foresee, so the harness
follows the hardware. A frame that a receive reset or a stopped clock cuts
is not given to the model, and the director makes sure that the earlier
frames have reached the fill buffer before the reset, so that only the cut
frame is lost. A HyperRAM or search reset marks the job that was running as
aborted. A build or pass runs until the bridge chip has taken the last word
of its closing record, so a search reset also aborts one that the search
domain has already finished. A HyperRAM reset aborts only a build or pass
that the search domain has not finished. A dump's outcome follows its scan
read, which ``tb_top`` watches at the scan store's output: a read that ends
with the error word must leave the dump with its header and only whole,
exact blocks in order and fewer slots than the header announces, and any
other read must deliver the whole dump. A dump has ended once its last
record is in the result FIFO. The end-of-pass or build record of an aborted job must
then carry a status other than complete, every result record it did send
must still be exact and the counts in the end-of-pass record must agree with
the records received. After a search reset, words 4 to 7 of the end-of-pass
record and words 1 to 5 of the build record must be zero, and the build
record must keep the requested k. The
passes queued behind an aborted build are evaluated again on a model whose
keyframe is invalid, and must not end with normal status. A search reset
also clears the queued jobs, the registers and the counters and leaves no
valid scan or keyframe, so the harness starts the model again from its
power-up state. Before each commit the harness reads the fill buffer's valid
flag from STATUS, which only a HyperRAM reset since the last commit may have
cleared.

After power-up and after every bridge reset that the FT601 model has seen,
the first two words must be 0xF0000000 and 0x5AC3E10F. The words the chip
took before it saw the reset, including one taken at the edge of the reset,
are parsed as before, and from the first word after it the harness discards
words until the resynchronization record, which drops the record cut by the
reset. A pass in progress must account for every missing record in
end-of-pass word 3. The number of resynchronization records, together with
those that a later reset cut before their second word, must equal the number
of bridge resets. Later jobs are compared exactly again. A closing record
whose last word the chip took at the edge of the reset or the edge before
it (the record ended at most 11 ns before the reset started) may arrive a
second time, as the first record after the resynchronization record, and
the harness then judges the later copy in place of the first. A copy that
arrives twice without such a reset fails the run. A result record in that
position may also be counted in end-of-pass word 3 although it arrived, so
word 3 may exceed the missing records by one for each such reset.

The host never receives part of a record. When a search reset comes while
the end-of-pass record of a pass is on its way from the result FIFO to the
bridge chip, that record must arrive whole and equal the model's, or not at
all, and the directive says whether a closing record with status 1 may, must
or must not follow it. When a search reset comes after a dump has ended and
before all its blocks have reached the host, the blocks that still arrive
must be whole, exact and in order, and the dump ends at the first record of
another kind.

Aimed resets land at a set point of the traffic, and the run fails when
they miss it. A RESET_CONTROL write takes about 0.55 us from the host to
the start of the pulse. Without ppm settings every clock of the testbench
repeats its phases every 40 ns, so the testbench measures that latency on
each write that starts a reset and sends a later write a whole number of
40 ns after the measured one, which then takes exactly as long. A reset
between two read bursts, whose gap is 40 ns, and a reset in the middle of an
ARP reply are aimed this way, so an earlier write must have been measured.
After a reset aimed at a build, the access waiting at the release (a dump's
first read) must not reach the pins before 16 HyperRAM clocks and must reach
them within 48, the 16 clocks after which the controller accepts transfers
plus the crossings of its ready flag to the search domain and of the read
request back.

A board reset holds rst_n low. The design resets every domain, and the
harness follows it as a reset of each domain that ``tb_top`` reports, with
no rule of its own. A RESET_CONTROL write still on its way at a board reset
gives no write latency. The harness does not follow the reset of the FT601
chip, since the model ignores ft_rst_n and keeps the words in its FIFOs, and
board resets are given only with no job, frame or register access in
flight. What a board reset does to such traffic is therefore not checked.

Resets aimed at MDIO count the frame at the pins. A frame starts at the
first MDC rising edge at which the chip drives mdio, and bit k runs from the
MDC falling edge before its k-th rising edge. The first opcode bit (bit 35)
tells a write, which the chip drives for all 64 bits, from a read, driven for
46. The directive ``reset <search|board> mdio <read|write> <phy> <reg>
<value> <bit> <phase>`` writes MDIO_COMMAND, takes the MDC falling edge
before the chip first drives mdio and places the reset bit - 1 measured MDC
periods and the phase after it. A board reset starts exactly there. A search
reset is a RESET_CONTROL write on the 40 ns grid of the last measured write.
Its latency differed from the measured one by up to 2.4 search cycles in
this test, so it must land within 3 search cycles (40 ns) of its aim, and
the generator keeps search resets 45 ns clear of the MDC edges. The run fails
when a reset lands further off or when the bit on the wire at its start is
not the bit aimed at. With ``mdc <phase>`` no frame may be on the wire when
the reset starts. After the reset ``tb_top`` checks:

- MDIO_STATUS, read every microsecond from the end of the reset: read data 0
  in every read, busy clear in a read sent at most 28 us after the reset
  started, and busy never clear while a frame bit is on the wire or a PHY
  model is inside a frame,
- a write to the other PHY, sent while busy with 12 or more frame bits to
  go, which must be ignored. Were it taken, busy would last past 28 us,
- 28 us after the reset started, neither PHY model inside a frame, the
  register that a cut write addressed holding its old value or the value
  written, and every other register of both models as before the access,
- phy_a_rst_n and phy_b_rst_n high throughout, and both PHY models timing
  MDC edges, whose period and high and low times they check themselves.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Test
     - Drives
     - Checks
     - Covers
   * - basic
     - 480 points on two ports, a build at k = 8, a second scan in packets
       of 64 and 77 points, three passes with rotation and offset, a dump,
       host at 150 MB/s
     - every record exact, SEARCH_FILL and KEYFRAME, the HyperRAM layout of
       the search buffer, the dump against the points sent
     - Search pass, Jobs, Scan slots and HyperRAM layout, review case of the
       scan dump
   * - slow_host
     - host at 80 MB/s with stalls of 40 us and 60 us during a pass and a
       dump
     - every record exact and in order despite back pressure
     - bridge flow control, review case of the host read rate
   * - drift
     - receive clocks at +100 ppm and -100 ppm, then swapped, frames back to
       back on both ports, ft_clk at +150 ppm and clk25 at -100 ppm
     - no point lost or reordered across the point FIFOs, records exact,
       both clock offsets measured, ft_clk edges in every tenth of the
       search clock period
     - Point input, point FIFO crossing, search to bridge crossings
   * - short_frame
     - 500 points on port A, then a scan with 90 points on port A
     - the second scan's records, SEARCH_FILL and dump use only the 90 filled
       slots
     - review case of the short frame after a full one
   * - edges
     - points at and beyond +128 m and -128 m, 127.998046875 m, NaN,
       infinities, subnormals, negative zero, ties; builds at k = 7, 8 and
       10, passes with offsets and a half turn
     - conversion and drops, no neighbor across the key range, out-of-range
       queries
     - Point conversion, Voxel key and hash, review case of the key range
   * - faults
     - CRC errors, malformed datagrams, eleven filtered or damaged frame
       kinds, a sequence gap, ARP on both ports and ARP for another address
     - counters of both ports, ARP replies, points of good packets only
     - Point input, ARP, review cases of bad packets
   * - registers
     - register reads and writes, undefined addresses, bad command words,
       refused builds and passes, a dump with no scan, changed MAC and IP,
       MDIO reads and writes
     - read values, refusal statuses, JOBS_REFUSED, BRIDGE_ERRORS, ARP reply
       from the new addresses, MDIO data
     - Interface specification, Registers and Host commands
   * - reset_rx
     - RESET_CONTROL rx_a and rx_b in the middle of a frame, and a frame that
       starts on the first clock edge after rx_b leaves reset
     - the cut frame is lost whole, the frame at the release and all later
       ones arrive, records exact
     - review case of per-domain resets (rx), access after a reset
   * - clock_stop
     - PHY B stops its clock for 5 us in the middle of a frame while port A
       sends and a pass runs
     - port A and the pass are not held, port B returns after 1 ms of clock,
       PORT_B_LOSSES, records exact
     - Clock monitors, review case of the monitor without reset
   * - reset_tx
     - a RESET_CONTROL tx write alone, then one aimed at the middle of an
       ARP reply, with a second request back to back that reaches the
       transmit domain during the reset, then a request on each port
     - the reset starts while the PHY receives the reply, that reply is cut
       and its request never answered, the second reply starts within 16
       transmit cycles of the release, every reply matched to its request
     - per-domain resets (tx), access after a reset
   * - arp_burst
     - two ARP requests back to back at line rate on port A
     - both answered, each reply matched to its request
     - ARP, review case of the request dropped by a busy responder
   * - reset_double
     - a RESET_CONTROL write for rx_a, rx_b, tx and hram, and a second one
       that reaches the reset controller 66 to 82 search cycles after the
       first, then frames on both ports, an ARP request, a build and a pass
     - the second write lands in that window, and each domain, probed at its
       reset net, leaves reset once and not before 80 search cycles after
       the second write; later traffic exact
     - review case of the second reset write during a pulse
   * - reset_search
     - RESET_CONTROL search after 100 records of a pass with another queued,
       a register read waiting at the release, then a new scan, build and
       pass
     - aborted pass never complete, the read answered, later jobs exact
     - per-domain resets (search), access after a reset
   * - reset_search_end
     - RESET_CONTROL search once the search domain has finished a pass of
       600 queries while the host is stalled, so that the end-of-pass record
       still waits in the result FIFO, a read of PASS_SEQUENCE waiting at the
       release, then a new scan, build and pass
     - the pass closes with status 1, zero in words 4 to 7 and word 2 equal
       to the records received, the read returns 0, later jobs exact
     - end of a pass in Jobs, per-domain resets (search), access after a
       reset
   * - reset_search_record
     - RESET_CONTROL search once 4 words of the end-of-pass record of a pass
       have reached the host, with ft_txe_n held high, then a new scan,
       build and pass
     - that record arrives whole and exact or not at all, a closing record
       with status 1 may follow, no record arrives in part, later jobs exact
     - end of a pass in Jobs, per-domain resets (search)
   * - reset_search_dump
     - ft_txe_n held high after 8 blocks of a dump of 600 slots, RESET_CONTROL
       search once the dump has ended in the search domain, then a new scan,
       build and pass
     - the blocks that still arrive are whole, exact and in order, later jobs
       exact
     - dump in Jobs, per-domain resets (search)
   * - reset_hram_build
     - RESET_CONTROL hram aimed at a build's own traffic, in the data of its
       21st read burst and, timed from the first write, in the gap after its
       22nd, each with a dump and a pass queued, then a new build and pass
     - each reset lands where aimed while the build runs, the builds end
       aborted, the dump's first read reaches the pins 16 to 48 HyperRAM
       clocks after the release and the dumps are exact, the passes end
       refused, then exact
     - review case of the HyperRAM reset during a build, access after a
       reset
   * - reset_hram_pass
     - RESET_CONTROL hram after 40 records of a pass, during its read bursts
     - the pass is aborted, the next pass exact
     - per-domain resets (hram) mid-burst
   * - reset_hram_write
     - RESET_CONTROL hram while points are written
     - the scan is refused or complete as the fill valid flag says, the next
       scan exact
     - review case of the lost write burst
   * - hram_reset_ck
     - HyperRAM resets forced on the synchronizer 0.1 ns before and 0.1 ns
       after a rising edge of hram_clk_90 in a pass's read burst, then a
       clean pass
     - no CK pulse shorter than 4.5 ns while CS# is low, the passes aborted,
       the last pass exact
     - review case of the CK enable cleared inside the capture window
   * - reset_hram_ready
     - a dump of 80 slots, then six dumps whose reads start 2 cycles before
       to 3 cycles after cycle F of a HyperRAM reset forced on its
       synchronizer, then a dump
     - each read starts at its aimed cycle, the reads started before F end
       with the error word, their dumps send the header and no block and
       LAST_JOB reads 0x14, the others deliver every word and block and
       LAST_JOB reads 0x04
     - *kNN accelerator specification*, section Power-up and resets, review
       case of the scan read started in the cycle in which the HyperRAM
       becomes not ready
   * - reset_bridge
     - RESET_CONTROL bridge after 200 records of a pass with the host at
       60 MB/s, and during a dump, a read waiting at the release
     - resynchronization record, dropped records counted in word 3 and
       RESULTS_DROPPED, the read answered, later jobs exact
     - review cases of the record cut by a bridge reset and of the dump
   * - match_edge
     - reference points at squared distances R^2 - 1, R^2 and R^2 + 1 and at
       R - 1 and R + 1, eight passes queued back to back with R = 101, 100, 0,
       the limit off, 4,096, 4,095, 0xFFFF and 1, MATCH_LIMIT read back
     - the comparison at exactly R, the seed and its clamp
     - review case of the seed at exactly R
   * - match_street
     - a street scan against itself with R = 0 and R = 1, with offsets of one
       unit, then R = 1 m
     - R = 0, R below every distance (MATCHED_QUERIES 0), counters
     - Distance limit and match counters
   * - match_counters
     - the match registers read before, during and after passes, MATCH_LIMIT
       written while a pass runs
     - capture at queueing, register updates at each end-of-pass record
     - Distance limit and match counters
   * - match_reset
     - a search reset in mid-pass, 0x0060 read in the first cycle after it
     - counters and MATCH_SEQUENCE after the reset, the closing record
     - per-domain resets (search), access after a reset
   * - bound_forced
     - RAISE_LIMIT and CUTOFF_LIMIT low enough that the raise and the cutoff
       come at the pass start and during a pass, a census cut at 600 cycles,
       cap rung 7, out-of-range queries
     - every record exact at its stated rung or flag, words 11 to 13, the
       monitor's switch cycles, the census limit
     - review cases of the census limit, the cutoff seen by the probe engine
       and a stream, and a switch stuck high
   * - census_empty
     - ports of 12 slots, all before the first sampled slot
     - an empty census, word 6
     - Census
   * - census_limit
     - ten keyframe points in voxel (1, 0, 0) at k = 8 and 64 queries at
       (128, 128, 128), in the absent voxel (0, 0, 0), with R = 50,
       CAP_MIN_RUNG 0, PASS_BUDGET 0 and CENSUS_SCALE 4,096
     - census rung 0 in word 6 and every record at rung 0, as the model
       chooses from S(0) = 0, because the box distance of 16,384 of every
       sampled query exceeds the seed of 2,501, every record exact
     - Census, a sampled query whose own voxel is absent under a distance
       limit
   * - refuse_one
     - after every 11 upstream words in turn: ft_txe_n high for the edge
       after the word, between two offers, or for the next offer alone,
       through a build, two passes and a dump
     - at least 20 of each pattern aimed, the refused word offered again
       and taken two edges later, every record exact
     - section Bridge protocol model, refusal of one edge, review case of
       the refusal overtaken by the next word
   * - refuse_two
     - ft_txe_n high for two edges, the second at an offer edge, right
       after a word taken and one edge later
     - as refuse_one, with at least 20 and 15 triggers aimed
     - section Bridge protocol model, refusal of two edges
   * - refuse_three
     - ft_txe_n high for three edges, the first and last at offers, and for
       three edges with an offer in the middle
     - as refuse_one
     - section Bridge protocol model, refusal of three edges
   * - refuse_patterns
     - the first offer after power-up and after each bridge reset refused,
       a word refused at two offers with one low edge between, refusals of
       one edge and of nine edges after every 13 words, two RESET_CONTROL
       bridge resets in mid-record during a pass and a dump
     - the refused first word is 0xF0000000, each refused word is offered
       again at the edge two after its refusal, at least 40 of each pattern
       aimed, every word arrives in order, later records exact
     - section Bridge protocol model, first word refused, the same word
       refused twice, re-offer, nine edges high
   * - reset_bridge_record
     - PLL C's lock forced low with ft_txe_n toggling after every 7 words:
       2 ns after a refused offer in mid-pass, 2 ns after the chip takes the
       first word of the resynchronization record that follows, 1 ns after
       it takes the last word of an end-of-pass record, and so that ft_wr_n
       of an offer rises 0.5 ns before the chip's edge
     - each reset epoch starts with the resynchronization pair, the cut
       record dropped, the end-of-pass record arrives twice and the later
       copy is exact, the word taken at the reset edge is whole, later
       records exact
     - section Bridge protocol model, the three reset rows, review cases of
       the bridge reset from PLL C and of the reset in the setup window
   * - ft_stop_upstream, ft_stop_upstream_run_on
     - ft_clk held high for 6 us right after the edge at which the chip
       takes word 8 of the 51st result record of a pass of 200 queries, with
       ft_txe_n low throughout, the PLL model in its default mode and with
       ``+pll_run_on``, then a second pass
     - the host keeps 50 whole records, then the resynchronization record,
       end-of-pass word 2 is 200 and word 3 is 150, RESULTS_DROPPED agrees,
       the second pass exact
     - Bridge bus and Reset of one domain for a stopped ft_clk, Bridge clock
   * - ft_stop_downstream, ft_stop_downstream_run_on
     - a write of R01 (0x1000_0011, then 0x0000_2345) with ft_clk held high
       for 6 us right after the edge that moves its command word, in both PLL
       modes, then R01 read after the resynchronization record and a scan,
       build and pass
     - R01 reads 0 because its data word never moved, LAST_JOB reads 0 and
       STATUS shows no job, no record of a job the host did not send,
       BRIDGE_ERRORS 1 for the data word read as a command after the reset,
       later jobs exact
     - Bridge bus and Reset of one domain for a stopped ft_clk, Bridge clock
   * - ft_stop_short_run_on
     - ft_clk held high for 1 us, shorter than the 2 us of the ft_clk watch,
       after word 4 of the 101st result record of a pass of 200 queries, with
       ``+pll_run_on``, then a second pass
     - a resynchronization record after ft_clk runs again, every record kept
       exact, word 3 equal to the records not received whole, the second
       pass exact
     - Bridge bus for a stop that the ft_clk watch does not see
   * - mdio_reset
     - a plain search reset, which times the RESET_CONTROL write, and a
       plain board reset, then 20 resets from a fixed seed of the generator:
       2 search and 2 board resets at random MDC phases with no MDIO
       access, 7 of each in writes
       to PHY A and B, registers 0, 4, 9, 16 and 31, one each in the
       preamble, start and opcode, PHY address, register address,
       turnaround, first five and last six data bits, and one of each in
       the data of a read, each reset followed by an MDIO write and read
     - each reset at its bit and phase, MDC period and high and low times,
       MDIO_STATUS busy and read data after the reset, a command written
       while busy ignored, every register of both PHYs old or as written,
       the write and read after the reset
     - Interface specification, MDIO_COMMAND and Reset of one domain
       (search row and board reset)
   * - command_burst
     - twice a RESET_CONTROL search write followed at once by 12 register
       writes and 12 reads (38 command words)
     - every read returns the value written, no response missing or extra,
       BRIDGE_ERRORS 0, the words read while the parser waits noted
     - section Bridge protocol model, command FIFO overflow
   * - skew_early, skew_late
     - the basic scenario with the PHY's clock-to-data skew and the clock
       network delay at 1.2 and 1.5 ns, and at 2.8 and 2.5 ns
     - the fixed receive data delay at both ends of its range
     - review case of the RGMII receive window
   * - tail_forced
     - a street scan of 1,500 queries, TAIL_RAISE_LIMIT at 0 with TAIL_LIMIT
       at its largest value, then TAIL_LIMIT at 0, the three tail limits
       written with bits above 16 set and read back
     - every record exact at its stated rung or flag, records raised by
       tail_raise and unsearched by tail_cutoff (word 14) with the pass
       switches low, the limits read back as 17 bits
     - tail switches, review case of the run-time rung on a thinned bucket
   * - tail_stop
     - TAIL_PACE_LIMIT at 0x1FFFF and TAIL_LIMIT at 4,000 at rung 0. The
       seven queries of a voxel of 4,000 points come just before one query
       in an empty voxel whose 26 neighbors hold 40 points each, all at least
       1.25 m from it, and that query comes just before the last, so that
       its stream holds back the last read while the crowd batch streams
     - a batch stopped in mid-bucket (word 15 and the stop watch), every
       record exact at its stated rung or flag
     - stop of a batch that can no longer fit
   * - tail_stop_reset
     - the tail_stop pass, then the same pass with a search reset aimed 60
       search cycles after its last query and a read of TAIL_LIMIT waiting
       at the release, then a new scan, build and pass
     - the reset lands within 3 cycles of its aim while the stopped batch
       is still ending, the pass closes with status 1 and zero in words 4 to
       16, TAIL_LIMIT reads its reset value, later jobs exact
     - per-domain resets (search) during a stop, access after a reset
   * - tail_small_crowd
     - 640 queries, which the scheduler holds at once, of which the 40 that
       the census samples lie on a street and the others in a crowd of 2,000
       points in eight voxels
     - tail within 1 ms, every record exact at its stated rung or flag
     - pacing of the last read, a crowd that the census never samples
   * - tail_crowd_28
     - 28 queries in a voxel of 16,384 points, half the store, at rung 0 and
       the default limits
     - every record exact at its stated rung, none unsearched or stopped,
       tail within 1 ms
     - review case of the 28-query pass in a crowd at rung 0
   * - tail_pause
     - two street passes of 1,500 queries with the host at 150 MB/s pausing
       512 search cycles from each last query
     - tail within 1 ms, pass within its bound, no record raised, unsearched
       or stopped
     - review case of the host pausing from Q

Pass time bound and tail bound
------------------------------

Every short test except bound_forced and the tail tests runs with
``no_bound``, which fails a pass in which any record is raised or
unsearched or any of end-of-pass words 11 to 15 is not zero. tail_pause
runs with it as well. ``tb_top`` recomputes the monitor of *kNN accelerator
specification*, section Pass time bound, in every cycle of every pass, with
its virtual drain, from hierarchical probes of the search front (pass start,
records taken, packer_waiting), and fails a switch that rises before, after
or outside the cycle that the specification gives, and a census that takes a
query after its limit. The harness checks every record at the rung or
unsearched flag it states, words 8 to 10 against the checked records, word
11 against their flags, words 12 and 13 against the monitor, and the limits
that the front used against those written before the pass was queued.

The tail bound of *kNN accelerator specification*, section Tail bound, is
judged from the testbench's own view of Q. ``tb_top`` takes Q from the probes
that section Full-length runs gives for the last query, inside its watch of
the monitor, so it has the pass cycle T of Q as well as its time. For every
complete pass over a scan with records the harness requires exactly one Q, and end-of-pass word
16 must equal its pass cycle, saturated at 0xFFFFF. A pass over an empty scan
must show no Q and zero in words 14 to 16. Words 14 and 15 count records
among those of word 11. The raised records of word 14 may not exceed those
of word 11, the unsearched records of word 14 and those of word 15 together
may not exceed the unsearched records of word 11, and each must equal word
11's count when the pass switch of its kind stayed low. A record raised or
unsearched beyond the tail counts needs a pass switch of its kind. Where no
record of the pass is raised or unsearched, words 14 and 15 must equal the
model's, which are zero. Bits 31:16 of word 15 and 31:20 of word 16 must be
zero, which also fails an end-of-pass record that is shorter than 17 words,
because the next record's words then fill them.

The records of a stopped batch and of a batch cut off by tail_cutoff are
unsearched records and are checked as such, with zero neighbors, header bit
21 and rung 0. A record does not tell which switch or stop touched it, so
words 14 and 15 are judged against word 11 and the switch words only, and a
scenario states with ``expect_pass`` which of them its pass must show. A
replayed run (``make -C tb smoke`` and ``gate``) has no probe of the front,
so there word 16 must only lie inside the pass (above 0 and below word 5).

Where a stream stops its batch is seen from probes of the streams.
``tb_top`` notes every stop with its pass cycle, the words that the stream
has issued of its current bucket and the batch's remaining words. A stop is
in mid-bucket when the stream has a bucket streaming, has issued at least
one of its words and has not reached its last one. ``stopped_mid_bucket``
of ``expect_pass`` judges these stops. A stopped batch is still ending from
its stop until its end word has been sent and the collector has read the
last of its lanes, which the stream's held cause of the batch tells apart
from a later batch's. ``reset search last_query <n> stopping`` takes that
state from the last search cycle before the reset.

Planted faults of the monitors
------------------------------

Each check that judges the pass time bound or the tail bound is seen to fail
on a planted fault of its own input. ``run_tests.py --planted
tb/planted.txt`` runs a test of the list with the harness option
``plant=<fault>`` and the plusarg ``+plant=<fault>``, and a fault counts as
caught only when its run fails with a message that matches every pattern
that the table gives for it. A failure that the harness has printed fails
the run, and so does an error that a model prints, so the runner stops a run
once all its patterns have appeared. The
faults q_*, raise_*, cutoff_outside, census_late, census_count, limit_read,
bound_*, aim_late, stop_edge and stop_ended change what ``tb_top`` sees or reports: the pass cycle or
time of Q, the level of pass_raise, the census limit it compares with, the census count or a limit
that it reports, the report itself, the aim of the reset, the place of a stop in its bucket or a
stopped batch still ending at the reset. The others
change a record after it has arrived and before the harness checks it: the
query index, rung, flags or first neighbor word of a result record, or a
word of the end-of-pass record. end_record_short drops words 14 to 16 of
every end-of-pass record as they arrive, as a design that sends 14 words
would. ``make -C tb test`` runs the table after the short set, and a fault
name that the harness does not know fails the run.

The table lists every check of the testbench's watch of the pass time bound,
of the harness checks that take its report, and of the tail bound. The
second column says whether the check had been seen to fail before: yes where
the earlier text of this section named it as seen to fail on a copy of the
RTL with a planted fault, not tried where it named it as not tried, not
recorded where it did not name it, changed for the two checks whose rule now
allows for the tail counts, and new for the checks of the tail bound. The
messages are those of the run named in section Results, Tail bound.

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 38

   * - Check
     - Seen to fail before
     - Planted fault
     - Message seen
   * - pass_raise or pass_cutoff high before the pass phase
     - not recorded
     - ``raise_in_census`` on census_empty
     - pass_raise rose at pass cycle 0, before the pass phase
   * - a switch falling before the job ends
     - not recorded
     - ``raise_in_census`` on census_empty
     - pass_raise fell at pass cycle 1063, before the job ended
   * - a switch rising before M reaches its limit
     - yes
     - ``raise_early`` on basic
     - pass_raise rose at pass cycle 1545, before M reached its limit of 675000 (M is 10185)
   * - a switch still low in the cycle after M reached its limit
     - not recorded
     - ``raise_late`` on bound_forced
     - pass_raise is still low at pass cycle 2676, 1 cycle after M reached its limit of 0
   * - a switch rising late
     - yes
     - ``raise_late`` on bound_forced
     - pass_raise rose at pass cycle 2677, 1 cycles late
   * - a switch high outside a pass
     - yes
     - ``cutoff_outside`` on census_empty
     - pass_raise or pass_cutoff is high outside a pass
   * - a census query taken past CENSUS_LIMIT
     - yes
     - ``census_late`` on basic
     - the census took a query 51 cycles after it started, past its limit of 49152
   * - census queries taken by the front against word 6
     - not tried
     - ``census_count`` on census_empty
     - pass 0: the front took 1 census queries, end-of-pass word 6 counts 0
   * - the limits a pass ran with against those at its queueing
     - yes
     - ``limit_read`` on census_empty
     - pass 0 ran with RAISE_LIMIT 675001, the value at its queueing was 675000
   * - a pass whose switch cycles the watch never reported
     - not recorded
     - ``bound_unreported`` on census_empty
     - pass 0: the testbench reported no switch cycles for it
   * - a pass end reported while no pass runs
     - not recorded
     - ``bound_on_build`` on census_empty
     - a pass ended in the search domain while the harness expected no pass
   * - switches in a run that does not watch them
     - not recorded
     - ``bound_unwatched`` on bound_forced
     - pass 0: switches at cycles 2676 and 0 in a run that does not watch them
   * - census sample count of word 6 against the model
     - not tried
     - ``word_6_count`` on basic
     - pass 0: the census took 29 queries without being cut, the model samples 28
   * - reserved bits of word 6
     - not tried
     - ``word_6_reserved`` on census_empty
     - pass 0: end-of-pass word 6 is 00000010, with reserved bits set
   * - census rung of word 6 against the model
     - not recorded
     - ``word_6_rung`` on basic
     - pass 0 ran at rung 1, the model chose rung 0 from 28 census queries
   * - sample count of a cut census against the model
     - not tried
     - ``word_6_cut_count`` on bound_forced
     - pass 4: the cut census took 65535 queries, the model samples only 96
   * - rung of a cut census within its allowed range
     - not recorded
     - ``word_6_cut_rung`` on bound_forced
     - pass 4 ran at rung 7 after a cut census of 16 queries, which allows rungs 0 to 0
   * - words 8 to 11 within their ranges after a bridge reset
     - not tried
     - ``word_8_dropped`` on reset_bridge
     - pass 0: end-of-pass word 8 (queries with a neighbor) is 942, the checked records give 859
       before the records dropped
   * - word 11 against the records
     - yes
     - ``word_11`` on census_empty
     - pass 0: end-of-pass word 11 (raised records, unsearched records) is 1, 0, the records
       received give 0, 0
   * - no_bound, words 11 to 13
     - not recorded
     - ``word_11`` on census_empty
     - pass 0: 0 records raised and 0 unsearched (words 11 to 13 00000001 00000000 00000000), where
       the pass must keep its rung
   * - words 12 and 13 within 20 bits
     - not tried
     - ``word_12_wide`` on bound_forced
     - pass 0: switch cycles 00100a74 and 00000000 are wider than 20 bits
   * - word 12 against the watch
     - yes
     - ``word_12_13_zero`` on bound_forced
     - pass 0: end-of-pass word 12 gives the raise at cycle 0, pass_raise rose at cycle 2676
   * - word 13 against the watch
     - yes
     - ``word_12_13_zero`` on bound_forced
     - pass 1: end-of-pass word 13 gives the cutoff at cycle 0, pass_cutoff rose at cycle 2676
   * - raised records beyond word 14's need a raise
     - changed
     - ``word_12_13_zero`` on bound_forced
     - pass 0: 1500 records raised with no raise, 0 of them by tail_raise
   * - unsearched records beyond words 14 and 15 need a cutoff
     - changed
     - ``word_12_13_zero`` on bound_forced
     - pass 1: 1496 records unsearched with no cutoff, 0 of them by tail_cutoff or a stop
   * - zero words of a refused pass
     - not recorded
     - ``refused_words`` on registers
     - pass 0 with status 2: end-of-pass word 9 is 00000001, expected 0
   * - a record of a query the model does not have
     - not recorded
     - ``result_query`` on census_empty
     - pass 0: result record for query 8192 that the model does not have
   * - a record at neither the census rung nor rung 7
     - yes
     - ``result_rung`` on census_empty
     - pass 0 query 0 at rung 3 was searched at rung 3, the pass ran at rung 0
   * - a record that differs from the model at its rung
     - yes
     - ``result_word`` on census_empty
     - pass 0 query 0 at rung 0 differs (got/expected) ...
   * - the count of wrong records
     - not recorded
     - ``result_word`` on census_empty
     - pass 0: 24 result records are wrong in all
   * - an out-of-range record marked unsearched
     - not tried
     - ``result_flags`` on bound_forced
     - pass 0 query 17130 at rung 7 unsearched is out of range but marked unsearched
   * - an unsearched record with neighbors
     - not recorded
     - ``result_flags`` on bound_forced
     - pass 1 query 0 at rung 0 unsearched is unsearched with 1 neighbors
   * - records at the census rung, raised or unsearched as the scenario states
     - not recorded
     - ``expect_pass_flip`` on bound_forced
     - pass 0: 1496 of 1496 in-range records raised, the scenario wants none
   * - a census cut as the scenario states
     - not recorded
     - ``expect_pass_flip`` on bound_forced
     - pass 4: census cut is 1, the scenario wants 0
   * - Q outside a pass (tb_top)
     - new
     - ``q_outside`` on census_empty
     - the front took a last query outside a pass
   * - Q while no pass job runs (harness)
     - new
     - ``q_outside`` on census_empty
     - the front took a last query while no pass was running
   * - the tail within 1 ms
     - yes
     - ``q_early`` on tail_pause
     - pass 0: 1.054 ms from its last query to its end-of-pass record on the bridge, limit 1 ms
   * - a Q seen for every pass with records
     - new
     - ``q_lost`` on tail_pause
     - pass 0: the front was never seen to take its last query, so word 16 and the tail cannot be
       checked
   * - Q seen under the tail option
     - not recorded
     - ``q_lost`` on tail_pause
     - pass 0: the last query was never seen
   * - word 16 against the pass cycle of Q
     - new
     - ``q_cycle`` on census_empty
     - pass 0: end-of-pass word 16 gives Q at pass cycle 2459, the front took the last query at pass
       cycle 2460
   * - one Q a pass
     - new
     - ``q_twice`` on census_empty
     - pass 0: the front took a last query 2 times
   * - word 14's raised records against word 11
     - new
     - ``word_14_raised`` on tail_forced
     - pass 0: end-of-pass word 14 counts 1 records raised by tail_raise, word 11 counts 0 raised
       with pass_raise low
   * - words 14 and 15 against the model
     - new
     - ``word_14_unsearched`` on census_empty
     - pass 0: end-of-pass word 14 is 00010000, expected 00000000
   * - word 14's and word 15's unsearched records against word 11
     - new
     - ``word_14_unsearched`` on census_empty
     - pass 0: end-of-pass words 14 and 15 count 1 records unsearched by tail_cutoff and 0 by stops,
       word 11 counts 0 unsearched with pass_cutoff low
   * - no_bound, words 14 and 15
     - new
     - ``word_14_unsearched`` on census_empty
     - pass 0: end-of-pass words 14 and 15 are 00010000 00000000, where no tail switch or stop may
       act
   * - word 15's stopped records against word 11
     - new
     - ``word_15`` on tail_stop
     - pass 0: end-of-pass words 14 and 15 count 1 records unsearched by tail_cutoff and 8 by stops,
       word 11 counts 8 unsearched with pass_cutoff low
   * - unused bits of words 15 and 16
     - new
     - ``word_16_unused`` on census_empty
     - pass 0: end-of-pass words 15 and 16 are 00000000 0010099b, with unused bits set
   * - an end-of-pass record shorter than 17 words
     - new
     - ``end_record_short`` on basic
     - pass 0: end-of-pass words 15 and 16 are 00000770 50000002, with unused bits set
   * - tail counts as the scenario states
     - new
     - ``expect_pass_flip`` on tail_forced
     - pass 0: tail_unsearched is 0, the scenario wants any
   * - pass switches as the scenario states
     - new
     - ``expect_pass_flip`` on tail_forced
     - pass 0: pass switches at cycles 0 and 0, the scenario wants any
   * - a reset aimed from Q within 3 cycles
     - new
     - ``aim_late`` on tail_stop_reset
     - the search reset aimed 60 cycles after the last query came 69.2 cycles after it
   * - a pass over an empty scan, no Q and words 14 to 16 zero
     - new
     - ``word_16_one`` on tail_forced
     - pass 2 over an empty scan: 0 last queries seen, end-of-pass words 14 to 16 00000000 00000000
       00000001
   * - word 16 against the pass cycle of Q, with the word changed
     - new
     - ``word_16_one`` on tail_forced
     - pass 0: end-of-pass word 16 gives Q at pass cycle 25143, the front took the last query at
       pass cycle 25142
   * - a stop in mid-bucket as the scenario states
     - new
     - ``stop_edge`` on tail_stop
     - pass 0: 0 of 1 stopped batches stopped in mid-bucket, the scenario wants any
   * - a reset aimed from Q while a stopped batch is ending
     - new
     - ``stop_ended`` on tail_stop_reset
     - the search reset 60.2 cycles after the last query came while no stopped batch was ending

The PHY models' MDC checks have two faults of their own, run on the
registers test. mdc_high_short gives both PHY models an MDC that is high
for only the search cycle after each rising edge, and mdc_low_short one that
is low for only the search cycle before each rising edge. Both keep every
rising edge of the design's mdc, so the period check still passes and only
the high time or the low time check can fail. The design's own mdc port is
unchanged. mdio_data_high, run on mdio_reset, forces mdio high at the PHY
models from the start of bit 57 to the end of bit 64 of the first write that
a reset is aimed at, as a PHY sees the pulled-up line after a master that
stops in mid-frame. The PHY then takes the value with its last eight bits
set, and the register check of mdio_reset must fail.

The three checks of the registered pass settings and clears (a stream that
takes a query while its pass settings change, a query that reaches the
cleared scheduler, a census contribution while the census is cleared) are
checks of the registered unit interfaces, not of the monitor, and have no
planted fault here. The guards of the reset aimed from Q and the reading of
the new numbers were seen to fail on copies of census_empty made outside the
repository: with no earlier RESET_CONTROL write the run fails with "a search
reset aimed from the last query needs an earlier RESET_CONTROL write to time
it", an aim of 0 cycles fails with "the search reset cannot reach 0 cycles
after the last query", ``host_pause 5x`` and ``reset search last_query ten``
fail on their lines, and the option ``host_pause=abc`` is refused as an
unknown option. On copies of tail_stop_reset, ``reset search last_query 60
stoping`` fails on its line, and an aim of 200 cycles with ``stopping``
fails with "the search reset 201.2 cycles after the last query came while
no stopped batch was ending". In a traced copy of the RTL the collector
read the stopped batch's seven records from 40 to 124 cycles after Q.

Full-length runs
----------------

The street scenes and the full scan run with ``no_bound``, so that they
keep the results of a pass without the bound. The full set runs every scene of the study's scene table at full size
through the pins, as *Bit-exact model*, section Scene generators, writes
them: a commit and a build of a 32,000-point keyframe (32,768 points in
tail_late_u), a commit of the second scan and eight passes over it, with the
host at 150 MB/s unless the table gives another rate. Every
record is compared with the model as in the short set. One more run fills
both ports of the street_canyon scene's second scan to 16,384 slots, which
is the full scan of 32,768 queries.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Test
     - Scene
     - Covers
   * - street_150
     - street_canyon
     - pass time and tail, review case of the host read rate
   * - street_80
     - street_canyon, host at 80 MB/s, pass time recorded, not checked
     - review case of the drain-limited pass
   * - street_suburb, street_boulevard, street_junction, street_sparse,
       street_canyon_b
     - the other street scenes
     - pass time and tail on every street layout
   * - crowd_eight, crowd_block, crowd_centre, crowd_columns
     - scenes crowded into a few voxels near the sensor
     - crowded scene budget, capped rungs
   * - corner_150, corner_2000, corner_2000_b
     - corner_queries and the two corner scenes of 2,000 points a voxel
     - queries crowded at one corner
   * - two_port_150
     - two_port, an open yard on port A and racks on port B
     - uneven ports
   * - full_scan_150
     - street_canyon_full, 2 x 16,384 queries
     - a full scan, 512 census samples
   * - census_object
     - a crowd in the 60 slots of every 64 that the census does not read
     - census blind spot, the pass time bound's raise
   * - census_post
     - a 1 m x 1 m x 2 m post in slots that the census does not read
     - census blind spot, the pass time bound's raise
   * - voxel_spread
     - 4,096 voxels of 8 points, every scheduler window holding 1,024
       different voxels, so every batch has one query
     - the pass time bound's raise and cutoff, review case of one-query
       batches
   * - street_limit
     - street_canyon with MATCH_LIMIT at 1 m
     - the distance limit at full size, the counters
   * - census_ground
     - ground returns near the sensor in one slot of 16, none read by the census
     - census blind spot, pass budget
   * - tail_late_150, tail_late_200
     - tail_late_u, a full scan of 2 x 16,384 queries whose last 200 in pass
       order, none of them read by the census, lie in a 1 m block holding
       half of the keyframe, host at 150 and 200 MB/s
     - tail bound on a crowd at the end of the pass, pacing, the pass time
       bound's raise

The harness times each completed pass. Its pass time runs from
the search clock edge at which the pass job starts (``pass_start``) to the
ft_clk edge at which the FT601 model takes the last word of its end-of-pass
record. Its tail runs from its last query to that same edge. The last query
is the search clock edge at which ``search_front`` takes the scan reader's
word flagged last outside the census, which is the last filled slot in the
order of *kNN accelerator specification*, section Query order and
transform, and the cycle Q of *kNN accelerator specification*, section Tail
bound. ``tb_top`` reads it through a hierarchical probe of ``dut.front``
(``query_entering``, ``read_last`` and ``census_mode``), so the design is not
changed. The end-of-pass record follows every result record of the pass, so
the tail bounds the last result record as well. It also counts the queries
still waiting in the scheduler window, which a definition at the query's
entry into the search would leave out.

=====================  ===================================================================
Option                 Check
=====================  ===================================================================
``report_passes``      prints each pass and a table of all passes at the end of the run
``budget``             the specification's 10 ms for the pass time, and end-of-pass word 5
                       at most 750,000 cycles, failing a pass whose start was never seen
``tail``               the specification's 1 ms (75,000 search cycles) from Q to the last
                       word of the end-of-pass record, failing a pass whose Q was never seen
``no_bound``           no record raised, unsearched or stopped, words 11 to 15 zero
``host_rate=<MB/s>``   the host's read rate from the start of the run, 400 MB/s unless set
``host_pause=<J>``     the host stops reading for J search cycles from each Q, the
                       specification's host pause, 0 unless set
``plant=<fault>``      a planted fault of section Planted faults of the monitors
=====================  ===================================================================

Each row of the table gives the test, the pass number, the result records,
end-of-pass word 5, the model's estimate of it, the pass time, the tail, the
raised and unsearched records of word 11 with the pass switch cycles, the
records raised and unsearched by the tail switches and those of stopped
batches (words 14 and 15), and whether the limits were met. ``make -C tb
full`` collects the rows of every run in ``BUILD/full_passes.md``. Copies of the basic scenario made outside
the repository show that both checks see a miss. With the host at 10 MB/s
each of its three passes fails on the tail (1.211 to 1.691 ms), and at
1.5 MB/s passes 1 and 2 also fail on the pass time (11.601 and 11.605 ms).

Census and rung choice
----------------------

The census and the rung choice are tested below the top level as well. The
search core testbench in ``tests/unit`` runs ``search_front`` and
``search_back`` on scans from a behavioural scan store and compares the rung,
the census sample size, the eight census sums and every neighbor of every
query with the bit-exact model. ``tests/unit/search_cases.cpp`` writes the
expected values and checks the model's census sums, rung and neighbors against
a plain implementation of *kNN accelerator specification*, section Search
pass. Three of its cases aim at the census.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Drives and checks
   * - own voxels of 64 to 512 points
     - Own voxels of 64, 65, 96, 127, 128, 129, 200, 256, 257, 300, 400, 511
       and 512 points at k = 8, each with sparse neighbors, so the census
       streams only the voxel of 64 points and counts every present bucket
       of the others as needed. Passes at rung 0, at rung 0 with the queries
       one voxel up so that most own voxels are absent, and at CAP_MIN_RUNG 1
       to 7, which put buckets of n = C and n = C + 1 points on either side
       of the stride rule.
   * - pass budget at and just below the predicted work of each rung
     - For each rung r from 0 to 6, PASS_BUDGET equal to P(r), which must
       choose rung r, and P(r) - 1, which must choose rung r + 1, then P(1)
       under CAP_MIN_RUNG 3. CENSUS_SCALE is raised from 1,740 until the
       shift drops at least half a cycle, so a prediction rounded up would
       choose another rung.
   * - pass budget register at 0 and 0xFFFFFF
     - One voxel of 5,000 points at k = 10 with CENSUS_SCALE 0xFFFF, where
       P(0) needs more than 24 bits, so PASS_BUDGET 0xFFFFFF must choose
       rung 1 and PASS_BUDGET 0 rung 7. On the scene of the previous case, a
       budget of 0 must choose rung 6 with the largest scale that shifts P(6)
       to zero, and with a scale of 0 it must choose rung 0, or rung 2 under
       CAP_MIN_RUNG 2.

The search core testbench passes all 29 checks with and without back
pressure. Copies of ``rung_select`` made outside the repository that compare
only 24 bits of the prediction, round it up, or compare with < instead of <=
each fail the budget cases while every older case passes. Own voxel limits of 63
and 65 in ``probe_engine`` fail only the census sums of the own voxel case.
A copy of the case file with one budget, expected rung, census sum or
neighbor changed fails the run.

Four-state and netlist runs
---------------------------

``tb/smoke_top.sv`` runs ``knn_top`` with the same pin models as ``tb_top``
in two more settings: the RTL in Icarus with four-state logic, and the
synthesized netlist on the gate cell models in Verilator. Icarus has no DPI,
and the netlist keeps few of the internal names that ``tb_top`` probes, so
the harness works through files here. ``knn_smoke script`` (built from
``tb/harness/smoke_replay.cpp`` and the harness itself) plans a scenario as
the harness plans it for ``tb_top`` and writes every action, frame bytes
included, to a text file. ``smoke_top`` carries the actions out with the
director's rules and logs each action it takes, each read it sends, the end
of each frame, each domain reset edge, the end of the commit and every
upstream word with its time. ``knn_smoke check`` then feeds that log to the
harness in the same order, so every record is compared with the bit-exact
model exactly as in the top-level testbench, the counters are read and
compared at the end, and the pin models' protocol errors count. A log that
stops before the director's last action fails.

The scenario is ``tests/cases/testbench/smoke.scn``: 256 points on each port
in three packets, a commit, a read of SEARCH_FILL, a build at k = 8, a read
of KEYFRAME and one pass with a 0.5 degree turn and an offset, with the host
at 400 MB/s. The run starts at power-up, so it goes through the HyperRAM's
150 us wait and the read training before the first frame, and it ends at
628 us after the counter reads. The only nets that ``smoke_top`` reads inside
the design are the six domain resets, which keep their names in the
netlist. The commit is taken as done when the search buffer bit of STATUS
changes.

Each group of outputs is checked from the end of its own domain's reset on.
A value is judged 0.1 ns after it changes, so that zero-time steps between
two drivers are not reported, and once more when the window opens and at
the end of the run.

=====================  ============================================  =============  =====================
Group                  Pins                                          From the end   Must be
                                                                     of reset of
=====================  ============================================  =============  =====================
RGMII transmit         rgmii_x_tx_clk, rgmii_x_tx_ctl, rgmii_x_txd   tx             0 or 1
PHY management         mdc, phy_a_rst_n, phy_b_rst_n                 search         0 or 1
HyperRAM control       hr_cs_n, hr_ck                                hram           0 or 1
FT601 strobes          ft_wr_n, ft_rd_n, ft_oe_n, ft_siwu_n          bridge         0 or 1
board                  ft_rst_n                                      rst_n          0 or 1
HyperRAM data          hr_dq, hr_rwds                                hram           never X, may float
FT601 data             ft_data, ft_be                                bridge         never X, may float
PHY management data    mdio                                          search         never X, may float
=====================  ============================================  =============  =====================

Every HyperRAM transaction is also checked at each edge of CK, where the
device samples: DQ and RWDS are never unknown, and DQ, which the FPGA
drives through the command, is not floating on the six command edges
either. The run fails when a domain never leaves reset or when no HyperRAM
transaction is seen, and it prints the time of the first transaction and
the number of transactions and CK edges checked. Protocol errors of the pin
models count from the release of rst_n.

The RTL is elaborated by yosys for Icarus (``read_slang``, ``proc``). Two
more passes make the elaborated registers start as the device's
configuration leaves them: ``async2sync`` shows a register with an
asynchronous reset at its reset value while the reset is asserted, and
``zinit -all`` starts every other register at its initial value or at zero,
as TRELLIS_FF does. Without ``async2sync`` a reset that is asserted from
time zero has no edge in Icarus, so every such register stays unknown until
its first clock edge, and registers without reset that sample it there keep
the unknown (the HyperRAM controller's write completion count, the training
result and the two ``cdc_pulse`` toggles). With ``async2sync`` alone the run
fails at 534.5 us. A lane that holds no query streams the words of its
stream with its never-loaded query register, so its sorter entries are
unknown. After the end token marks them as results, each comparison with a
new key is decided by the result bit at the top of the compared word, but a
Verilog comparison with any unknown bit is unknown, so the result flags, the
copy address, shadow_valid and the result collector go unknown, and from
there the FT601 strobes and the HyperRAM pins. This is pessimism of the
simulation and not a use of a power-up value, because the marked entries
leave the sorter through the top bit alone. With every register started as
in the device, an unknown can only come from an undriven or contended net,
a memory word read before it is written, an index out of range or the pins.

On the netlist the run is two-state, so the pin checks always pass there
and unknown values are checked only on the RTL. Both runs use the same
actions, so the RTL run, the netlist run and the model must agree on every
record.

Line coverage
-------------

``make -C tb coverage`` builds the testbench with ``--coverage-line``, runs
the short set and merges the coverage points of every run with
``verilator_coverage``. ``tb/line_coverage.py`` reads the merged data and
counts a line of ``rtl/`` as covered only when every point on it was hit,
the branch points of a one-line ``if`` included. The annotation of
``verilator_coverage`` shows the highest count of a line, which makes such a
line look covered whenever its block runs, so the figure is not taken from
it. Verilator keeps one set of points for all instances with equal
parameters, and a point of such a set is hit when any of them hits it.
Continuous assignments carry no line points, so files of assignments and
instances only (reference_bank.sv, rgmii_transmit.sv) are listed without
points and count neither way. The script also gives the share of points
hit. It fails below 90 % of the lines, on a data file it cannot read or
parse and when no RTL line has a point.

``make -C tb coverage-test`` runs the script on
``tests/cases/coverage/coverage_case.sv``, in which one line holds an ``if``
that is never taken and another a branch that only one of two parameter sets
takes. The script must count 14 of 16 lines and fail the target. The earlier
count, which took the highest count of a line from the annotation, gave 16
of 16 lines on that case.

Bridge protocol model
---------------------

The offer, refusal and read rules of *Interface specification*, section
Bridge bus, were model-checked in Murphi with rumur before their RTL was
written. Two models in ``model/murphi`` take one rule step per rising edge of
ft_clk and hold the registers of the bridge as the specification places
them, with every field that holds no word left undefined.

``upstream.m`` holds the source of words (the resynchronization record, then
six data words in records of two), the replay buffer of four words with its
fill and accept pointers and its registered room flag, the strobe and data
registers of the I/O cells, the registered ft_txe_n and ft_rxf_n, the bus
direction and ft_oe_n. The chip chooses ft_txe_n at every edge, so refusals
of every length and pattern occur. The host takes every word the chip takes,
parses records and realigns on the resynchronization record. Up to two
bridge resets can come between any two edges, including during a refusal
and inside the resynchronization record. After a reset the source resumes at
the next record, or writes again the record of the oldest word not
confirmed, as it does for a closing record. One read burst can turn the bus
at any time, with room in the command FIFO.

``downstream.m`` holds the chip with ten command words that the host writes
at any time, ft_oe_n, ft_rd_n and the samples of ft_rd_n, ft_rxf_n and
ft_data, a command FIFO of eight words with the room rule scaled to it, a
command parser that takes a word or stalls in any cycle, and the bus
direction with upstream words waiting or not in any cycle and offered at
every second edge.

==========  ==============================================================
Model       Check
==========  ==============================================================
upstream    every word the chip takes is the next word of its reset epoch,
            starting with the resynchronization record, never repeated,
            overtaken or of mixed bits
upstream    the bridge counts a word as taken exactly when the chip took
            it at the edge before, and counts the word that was taken
upstream    once the replay buffer is empty, every word it received in the
            epoch has reached the chip
upstream    the host is aligned once the chip has taken the
            resynchronization record, and every record it accepts is whole
            and in order, repeated only right after a realignment
upstream    of two consecutive edges with ft_txe_n low and the bus free for
            writing, a waiting word is taken at one
upstream    from every state, every word can still reach the host
            (liveness)
both        no ft_wr_n low or ft_data driven at an edge with ft_oe_n low,
            no word offered on an undriven bus
downstream  no command FIFO overflow, the bridge and the chip agree on
            every word read, command words reach the parser in order,
            ft_rd_n low only with ft_oe_n low, and every command word can
            still reach the parser (liveness)
==========  ==============================================================

The models also carry cover statements: refusals of one, two, three and
four or more edges during an offer, a reset during a refusal with a word not
confirmed, a reset between a word taken and its confirmation, a reset inside
the resynchronization record, the host dropping a cut record, a record
reaching the host twice, the bus turning to read while a word waits, a full
command FIFO, a read ended for room and a read ended by ft_rxf_n. rumur
counts a cover that is never hit as an error and then skips the liveness
check, so a run that must pass fails on any cover not hit, and a run that
must fail has its covers removed.

``make model`` runs ``model/murphi/run_models.py``, which writes each run's
variant of a model with its constants set, generates the checker with
``rumur --threads 1``, compiles it with ``cc -std=c11 -O2 -mcx16`` and reads
its machine-readable output. It fails when rumur or the compiler is missing,
when a run that must pass finds an error or leaves a cover unhit, when a run
that must fail finds no error or another one, on output it cannot parse and
on a checker that runs past 240 s. Each counterexample is printed edge by
edge in ``build/murphi/report.txt``. ``make full`` runs the target with the
simulations. ``make model`` on commit 7da7335 took 63 s on one core, most
of it in the compiler, and gave the figures below.

=================================  =========================================  ==============================  =======
Run                                Constants                                  Outcome                         States
=================================  =========================================  ==============================  =======
upstream                           every second edge                          no error, 3.1 s                 72,262
upstream_long                      eight data words, three resets, two read   no error, 27.5 s                502,473
                                   bursts
upstream_full_rate                 every edge while the last ft_txe_n sample  word overtaken                  314
                                   was low
upstream_full_rate_data            the same, the first refusal after three    word overtaken                  1,356
                                   data words
upstream_full_rate_long_refusals   every edge while the last sample was low,  no error, 2.8 s                 71,951
                                   ft_txe_n high for two edges or more
upstream_blind_refuse_one          every edge whatever ft_txe_n, high for     word overtaken                  1,292
                                   one edge at a time
upstream_blind_refuse_two          the same, high for two edges at a time     word overtaken                  1,896
upstream_blind_refuse_three        the same, high for three edges at a time   word overtaken                  2,906
upstream_offer_behind_reoffer      planted: the next word right behind a      word overtaken                  6,267
                                   re-offered word
upstream_room_held                 planted: the room flag, high at reset,     liveness violated               80,347
                                   changes only when a word enters
upstream_data_cleared_by_reset     the reset clears ft_data at once           word of mixed bits taken        105
downstream                         the room rule n + r + 2                    no error, 0.1 s                 1,571
downstream_read_room_one           planted: n + r + 1                         command FIFO overflow           1,165
=================================  =========================================  ==============================  =======

The full-rate counterexample with data words runs as follows (from
``build/murphi/report.txt``). w4 is refused at edge 9 while w5 is already
loaded for edge 10, and the chip takes w5 ahead of w4.

====  ========  =======  ==========  ==========  ===============
edge  ft_txe_n  ft_wr_n  ft_data     chip takes  bridge confirms
====  ========  =======  ==========  ==========  ===============
4     0         0        0xF0000000  0xF0000000
5     0         0        0x5AC3E10F  0x5AC3E10F  0xF0000000
6     0         0        w1          w1          0x5AC3E10F
7     0         0        w2          w2          w1
8     0         0        w3          w3          w2
9     1         0        w4                      w3
10    0         0        w5          w5
====  ========  =======  ==========  ==========  ===============

The planted fault of the every-second-edge model offers the next word right
behind a re-offered one. It fails when the re-offered word is refused again:
w4 is refused at edges 14 and 16, and w5, offered at edge 17 behind it, is
taken. The blind runs and this planted fault let the chip refuse only after
three data words, so that their traces show data words.

While the models were written, copies made outside the repository showed the
other checks failing. A bridge that waits one more edge before a re-offer
broke the bound of one untaken edge (634 states). One that stops offering
after a refusal once the resets are used up, checked without that bound,
broke the liveness property (116,342 states). A source that leaves out the
resynchronization record after a reset broke the check of an empty replay
buffer, and a host that keeps a cut record when the resynchronization
header arrives lost its record alignment.

The models leave out the following.

- The command parser, the register file, the result FIFO and the record
  framing. Records are two words long, and the data words never equal the
  resynchronization pair.
- The quiet period before a reset through RESET_CONTROL, which only holds
  offers back, and the crossing of the delivery count to the search domain.
- The bridge clock while PLL C loses lock before its lock output falls. The
  models' reset comes between whole edges, and words on the bus in that time
  can be lost, repeated or of mixed bits.
- A stopped ft_clk and the edge marker. In the models every bridge edge is
  an edge of the chip, and a delivery counts at the sample of its own edge,
  where the RTL waits a cycle for the sample of the next edge.
- Resets on the read side. Command words read and not executed are lost in
  a reset, and after a reset from PLL C the second word of a write can be
  taken as a command.
- The room of the command FIFO in the upstream model, which takes the room
  as given, and a FIFO of 16 words, which the downstream model scales to 8
  with ten words so that it fills.
- Timing within a cycle, which *Interface timing budgets* covers.

Each counterexample and finding of the models is a top-level test on the
RTL. The FT601 model's checks of the offer rule (section FT601 host) run in
every test, so every refusal of every test also checks the edge of its
re-offer.

================================  ================================  ==========================================
Counterexample or finding         Murphi run                        Top-level test
================================  ================================  ==========================================
refusal of one edge at an offer   upstream_full_rate,               refuse_one
or between two offers             upstream_full_rate_data,
                                  upstream_blind_refuse_one
refusal of two edges, the         upstream_blind_refuse_two         refuse_two
second at an offer
refusal of three edges, the       upstream_blind_refuse_three       refuse_three
last at an offer
first word of the                 upstream (cover)                  refuse_patterns, reset_bridge_record
resynchronization record refused
the same word refused twice       upstream_offer_behind_reoffer     refuse_patterns
re-offer two edges after a        upstream, bound of one untaken    every test, pattern ``0R0T`` in
refusal                           edge                              refuse_one and refuse_patterns
ft_txe_n high for nine edges,     upstream_room_held                refuse_patterns
also after two bridge resets
bridge reset in mid-record, in a  upstream (covers)                 reset_bridge_record
refusal and inside the
resynchronization record
closing record taken just before  upstream (cover)                  reset_bridge_record
a reset arrives twice
reset inside the chip's setup     upstream_data_cleared_by_reset    reset_bridge_record
window
command FIFO overflow             downstream_read_room_one          command_burst
================================  ================================  ==========================================

Running
-------

==============================  =================================================================
Target                          Action
==============================  =================================================================
``make -C tb test``             builds the testbench, runs the short set in parallel and then
                                the planted faults of ``tb/planted.txt``
``make -C tb planted``          the planted faults of ``tb/planted.txt`` alone
``make -C tb full``             writes every scene of the scene table and the full scan, runs
                                the full set and writes ``BUILD/full_passes.md``
``make -C tb coverage``         runs the short set with line coverage and reports the RTL line
                                coverage against 90 %
``make -C tb coverage-test``    runs ``line_coverage.py`` on the case in ``tests/cases/coverage``
``make -C tb smoke``            four-state run of the RTL in Icarus, build to pass, 628 us
``make -C tb gate``             the same run on the synthesized netlist in Verilator, 628 us;
                                ``GATE_NETLIST`` names the netlist
``make -C tb cells``            check of the gate cell models
==============================  =================================================================

``BUILD`` selects the build folder. ``run_tests.py --only <name>`` runs single
tests, and each run's log is in ``BUILD/logs``. ``--plusarg`` passes a
plusarg to every run. ``+hyperram_trace`` prints every HyperRAM command and
write, ``+hyperram_latency_clocks=<n>`` and ``+hyperram_clock_to_data=<ns>``
change the HyperRAM model's timing, ``+pll_lock_cycles=<n>`` the PLL lock
time, ``+pll_run_on`` lets the PLLs run on without their input, and the
harness option ``trace_upstream`` in the test list prints every upstream
word. A test passes only when the simulation prints its own
PASS line and ``1 passed, 0 failed`` and exits with status 0. A run that
stops early, reaches its time limit or exceeds its wall-clock limit fails. A
failing test named in ``tb/known_misses.txt`` is reported as a listed miss
and does not fail the set, and one that passes while it is still named there
fails the set. A listed miss can give a pattern between slashes. Its run
then counts as a listed miss only when the harness fails on nothing but the
count of model errors and every model error matches the pattern, so that
every other check of the test still holds.

Results
-------

The cell check passed, and each of its three planted cell faults failed it.
The pin models were first run against the RTL's own receive, transmit,
HyperRAM and FT601 blocks in small drivers outside the repository, and the
FT601 model measured 80.0, 150.7 and 393.6 MB/s at the three rates it was
set to.

The first run of the short set failed all 15 tests. The faults it found are
listed in *Design review*, section Faults found by the tests, with their
fixes: the HyperRAM controller one clock late on the first data edge, a
HyperRAM reset between two transactions that left a build complete, and the
end-of-pass counts after a bridge or search reset. Two were testbench faults:
the DDR output cell model showed a zero-width pulse when D0 fell at a rising
edge, and the HyperRAM model evaluated its delayed read data late under
Verilator 5.046, so training failed from a clock-to-data delay of 5 ns. The
port counters were aligned with the specification's counting of foreign ARP
frames and all-invalid datagrams.

At commit f782904 the short set passes 15 of 15, and it passed in the same
way in a run of ``.ci/run`` on a clean clone. At commit aae1e44 the coverage
run gives 96.3 % of the RTL lines (3,381 of 3,512) and the four-state run
shows no unknown control output from 21 us to 60 us. The full set, built from
commit d94b37a, passes its three runs with every record exact. Its pass
times are recorded in ``runs/2026-12-20-full-length``.

With a line counted only when every point on it was hit, ``make coverage``
on the RTL of commit e155cac gives 94.6 % of the RTL lines (3,378 of 3,571)
and 2,830 of 2,995 points. The earlier count gives 96.3 % (3,440 lines) on
the same data. The least covered files are cdc_sync.sv (4 of 7 lines, the
reset branch of its 2-bit copy, whose reset the unit FIFOs tie low),
rung_select.sv (27 of 35), register_file.sv (157 of 184), cdc_unit_fifo.sv
(100 of 116), hram_capture.sv (48 of 55) and result_packer.sv (238 of 270).

The full set of sixteen runs passed on the RTL of commit e155cac, with every
record of its 128 passes exact. At 150 MB/s the passes take 7.869 to
8.838 ms and their tails 0.253 to 0.482 ms. At 80 MB/s the passes take
14.6 ms, as the drain of their records requires, and the tails at most
0.855 ms. The run took 60 minutes with six runs side by side, and its
figures are in ``runs/2026-12-21-full-length-scenes``.

On the release RTL (commit 5274e68, from a clean checkout) the full set has
eighteen runs, the two census scenes included. Seventeen pass with every
record exact: at 150 MB/s every pass takes 7.869 to 8.832 ms and every tail
0.254 to 0.481 ms, and at 80 MB/s the tails stay within 0.854 ms.
census_object is the listed miss. Its figures are in
``runs/2026-12-21-release``.

With reset_search_end the short set passes 16 of 16 in 48 s on 15 threads,
24 s of which build the simulator. The new test was checked on copies of the
design and of its scenario made outside the repository. A design whose job
memory forgets a pass once it completes in the search domain sends no closing
record after the reset, and it fails reset_search_end alone while the other
15 tests pass. A design that fills end-of-pass word 5 of a pass cut by a
search reset fails reset_search and reset_search_end. Without the host stall
the reset comes after the end-of-pass record and the run fails on the missed
window, and an expected PASS_SEQUENCE of 1 at the release fails on the read.
With the harness's earlier rule, which ended a pass at the front's job_done,
the design fails reset_search_end with status 1 where status 0 was expected.

The gate-level run uses Verilator, because Icarus had not finished compiling
the netlist after 30 minutes. Verilator has two states, so on the netlist the
run checks that the ID register is read back through the pins and that the
pin models report no protocol error, and unknown outputs are checked only by
the Icarus run of the RTL. Building the netlist takes 10 to 14 minutes on 6
to 8 threads and the 40 us run a few seconds. It passed on the netlists of
commits 094c9b0 and 8834261. A copy of the first netlist with every register
of the bridge clock moved to clk25 failed with no answer to the ID read.

Reset and drift tests
~~~~~~~~~~~~~~~~~~~~~

With the tests of the reset and clock cases, ``make tb-test JOBS=3`` on
commit e155cac with the testbench changes of this section passes 17 tests
and fails the four listed in ``tb/known_misses.txt``, which the runner
reports as listed misses. It took 2.3 minutes, the build of the simulator
included.

=====================  =========  ===========================================================
Test                   Wall time  Outcome on the RTL as it stands
=====================  =========  ===========================================================
drift                  18.7 s     passes, search clock measured at -99.99 ppm and ft_clk at
                                  +150.00 ppm, ft_clk edges in 10 of 10 phase bins
reset_tx               3.2 s      fails, the reset starts 36 bytes into the reply, the reply
                                  is cut and the second reply starts 62 ns after the release,
                                  but the PHY model sees TX_CTL and TXD change 0.67 ns before its
                                  sampling point, because RST of the RGMII output cells clears
                                  them at once
arp_burst              7.8 s      fails, the second request gets no reply
reset_double           8.7 s      fails, the second write lands 72 search cycles after the
                                  first, and rx_a, rx_b, tx and hram leave reset for 71 ns
                                  between the pulses
reset_search_record    11.0 s     passes, the reset comes after 5 words of the end-of-pass
                                  record, which then arrives whole, and no closing record
                                  follows
reset_search_dump      7.5 s      passes, 8 blocks (128 slots) arrive before the reset and 1
                                  more after it, of 600 slots
reset_hram_build       11.2 s     passes, resets 77 data bytes into read burst 21 and 9.3 ns
                                  after read burst 22, the dump's first read 33 HyperRAM
                                  clocks after each release
hram_reset_ck          7.8 s      fails, CK high for 2.0 ns (reset 0.1 ns before the edge) and
                                  3.0 ns (0.1 ns after it) while CS# is low
=====================  =========  ===========================================================

Each new check was seen to fail on a bad input, in runs of copies of the
scenarios or of the testbench made outside the repository. An inside reset
aimed at burst 80, past the build, fails on no build running. Without the
dump behind the build the run fails on no access waiting at the release. A
between reset with no earlier write fails for want of a latency, and one
aimed 300 ns late lands in a read burst and fails. Without the aimed
transmit reset, or with it 700 ns late, the cut request is answered and no
reply is cut, and a second request paced 3 us after the first starts its
reply 1,822 ns after the release and fails. An ft_clk offset of -99.99 ppm
against the oscillator's -100 ppm meets only 4 of 10 phase bins, and a
bridge model that ignores its ppm setting is measured at 0.00 ppm. A second
write aimed 40 cycles after the first lands 39 cycles after it and fails on
the window, while the domains then stay in reset, as they should. Without
the upstream hold both search resets come after the record or the dump has
left and fail, and a bridge model that drops one word after the hold fails
on a record left in part (reset_search_record) or on a word that is not a
header (reset_search_dump). The two ARP requests of arp_burst sent 20 us
apart pass, and so do resets forced 2.5 ns before and after the edge of
hram_clk_90.

The four-state run of the RTL (``make -C tb smoke``) still passes with the
changed cell and pin models. The gate-level run was not repeated.

The smoke runs were then carried through a build and a pass. On the netlist
of commit e155cac the first netlist run failed. The build record counted 434
voxels and 501 points placed where the model has 433 and 512, KEYFRAME
differed and 50 of the 512 result records lacked neighbors. A trace of the
keyframe builder, taken on the RTL and on the netlist with a probe module
outside the repository, parted at the first read of directory slot 0x1827,
which the netlist found empty. That slot and its home
slot 0x1826 had been written in one edge through the directory's two ports,
and in the netlist both lie in one row of a DP16KD in 9-bit mode. The DP16KD
model wrote a word by reading the row, merging the word and writing the
whole row back, so one port's write replaced the other's. In the device the
two writes are independent. With the model writing bit by bit the netlist
run passes with every record exact. The earlier netlist run, which read only
the ID register, passed with the faulty model, and the cell check did not
see it because no probe memory wrote both ports in one edge. The cell
check's result vector was 256 bits wide for 306 bits of results, so the
signed product and part of the unsigned one were never compared. It is 512
bits wide now.

The four-state run first showed three faults of the testbench, each fixed.
The FT601 model checked its strobes with ``$isunknown`` of a concatenation,
which Icarus 13 returns as 1 for known nets at some edges, so the model
reported unknown strobes that were not there. The six reports in the first
60 ns that the earlier run listed as a known issue were of this kind, and
none is reported now. Registers with an asynchronous reset stayed unknown
until their first clock edge, as section Four-state and netlist runs
describes. The earlier control vector was 21 bits wide for 22 pins, so
rgmii_a_tx_clk was never checked.

With the RTL and netlist of commit e155cac and the testbench of this change,
``make smoke`` passed in 7 min 4 s of wall time, elaboration and the Icarus
compile included, for 628.3 us of simulated time. Every domain left reset
between 2.68 us and 2.71 us, the first HyperRAM transaction (training) came
at 150.19 us, and 264 transactions with 26,080 CK edges were checked. The harness compared the
build record, 512 result records, the end-of-pass record (the pass took
9,499 search cycles) and 28 register reads with the model, out of 4,890
upstream words. ``make gate`` passed on the same actions in 13 min 29 s on
one thread of a shared machine, of which the run took 14.7 s and building
the netlist's simulator the rest (11 min on two threads).

Each check was seen to fail on a bad input. A module added to the Icarus
run outside the repository forced hr_dq[3] unknown for one phase of CK in
the first HyperRAM transaction (training, at 150.2 us). The run failed on
command edges 1 and 2 of that transaction and the HyperRAM model reported
unknown command bytes. A copy of the netlist run's log with one neighbor
word of query 14 changed from 0x81983042 to 0x81983043 failed ("pass 0 query
14 differs"). A copy of the netlist with the A0 and A1 inputs of one lane's
y-axis multiplier swapped failed on the four result records that lane
computed (queries 170, 218, 16,539 and 16,599). The four-state run's log, checked against a copy of the
scenario whose pass offset TX is 52 instead of 51, failed on all 512 result
records, and the same log cut after 3,000 lines failed with no final record
for the pass.

Tail bound
~~~~~~~~~~

The tail tests and the checks of words 14 to 16 were run on commit 952f434,
which holds the model and the search front's half of the tail bound (pacing,
the tail monitor and switches, the 17-word end-of-pass record) but not the
streams' half (remaining words, the stop, the tail switches at the streams
and the cause of each record). The streams' half does not merge cleanly with
the front's in ``rtl/knn_top.sv``, ``doc/units.rst`` and
``tests/unit/search_tb.sv``, so it was left out. ``make -C tb test JOBS=3``
took 10 min 13 s for the build, the short set and the planted faults. The
short set passed 34 of 37 tests, every earlier test among them with the
17-word record, its Q and its word 16 checked, in 978 s of simulator time.
The tail tests gave:

================  =======  ========  ========  =====================================================
Test              Result   Pass      Tail      Failure lines
================  =======  ========  ========  =====================================================
tail_forced       fails    0.384 ms  0.049 ms  "pass 0: tail_raised is 0, the scenario wants any",
                                               "pass 1: 1 records unsearched with no cutoff, 0 of
                                               them by tail_cutoff or a stop"
tail_stop         fails    0.357 ms  0.003 ms  "pass 0: stopped is 0, the scenario wants any"
tail_stop_reset   fails    0.357 ms  0.003 ms  "pass 0: stopped is 0, the scenario wants any", the
                                               reset landed 100.2 search cycles after Q and the
                                               read of TAIL_LIMIT returned 66,000
tail_small_crowd  passes   0.491 ms  0.023 ms
tail_crowd_28     passes   0.906 ms  0.438 ms
tail_pause        passes   0.389 ms  0.054 ms  the host paused 512 search cycles from each Q
================  =======  ========  ========  =====================================================

The failures are those the missing half explains: no batch is raised or
stopped by a stream, and the records unsearched by the probe engine under
tail_cutoff are not counted in word 14, which the check against word 11
reports. Without the streams' remaining words the front reads the last query
only when the streams are nearly done, so Q comes 101 to 154 cycles before
the end-of-pass record in the street tests, where the model's estimator
gives a tail of 11,317 to 12,866 cycles. The estimator predicts the forced
switches and the stop that the scenarios ask for: in tail_forced one record
raised by tail_raise, then one unsearched by tail_cutoff and three in
stopped batches, in tail_stop the crowd batch of seven queries stopped and
two records cut off, and in tail_crowd_28 no record moved with a tail of
16,658 cycles.

On commit e553e53, which merges the streams' half, ``make tb-test JOBS=8``
took 6 min 5 s. The short set passed 40 of 42 tests, and 38 planted faults
of the monitors were caught. tail_forced now passes: pass 0 raises one
record by the tail switches, and pass 1 answers one record unsearched by
tail_cutoff and two in a stopped batch, each matching the model. tail_stop
and tail_stop_reset still took no stop, with the seven crowd queries 60
queries before the last in the pass order. Q came at pass cycle 26,575 and
word 5 gives 26,729, 154 cycles later, with every record exact. A traced
copy of the RTL showed why. The probe engine sends a batch to the lowest
stream whose query queue is empty, so it sent the next batch to the crowd's
stream, where it waited behind the crowd batch for about 4,000 cycles with
its buckets in the probe engine's queue toward that stream. The front's
pacing waits for the probe engine to be idle, and that idle includes empty
bucket queues, so Q came only once the crowd batch had ended. The
specification's pacing rule and the estimator both allow Q while a batch
waits behind a started one, and the estimator put Q at cycle 15,278 with the
crowd batch stopped. The RTL is the stricter of the two and keeps the tail
bound, because a batch that holds Q back ends within H(r) as in section
Derivation of the bound, but a batch with another queued behind it can
never be stopped. Both tests were listed in tb/known_misses.txt.
tail_small_crowd, tail_crowd_28 and tail_pause pass with the figures above.

Both tests were then re-aimed so that Q waits for a stream other than the
crowd's. The crowd's seven queries come just before a single query L in an
empty voxel whose 26 neighbors each hold 40 points at least 1.25 m from it,
so the lanes skip none of them, and L comes just before the last query. The
crowd batch went to stream 1 and L to stream 0, the lowest stream with an
empty query queue. Stream 0 takes L's buckets a few at a time as it streams
them, and the front reads the last query only when L's last bucket has left
the probe engine, by then about 700 cycles into the crowd's bucket. The
choice of streams depends on the timing of the batches before them, and
had L gone behind the crowd batch, Q would again come after it.
``stopped_mid_bucket=any`` and ``stopping`` fail the tests if a later
change of the RTL's timing moves the stop or the reset out of place.
On commit 3b108f5 the tests gave:

================  ============  ===============================  ===========================  ==========
Test, pass        Q             Stop                             End-of-pass record           Result
================  ============  ===============================  ===========================  ==========
tail_stop         cycle 23,880  cycle 23,882, stream 1, 702 of   word 5 24,356, on the        passes
                                4,000 words issued, 3,300 left   bridge 0.039 ms after Q
tail_stop_reset,  cycle 23,880  cycle 23,882, as in tail_stop    word 5 24,356, on the        passes
pass 0                                                           bridge 0.039 ms after Q
tail_stop_reset,  cycle 23,880  cycle 23,882, as in pass 0, the  closes with status 1 and     passes
pass 1                          reset 60.2 cycles after Q with   zero words, TAIL_LIMIT read
                                the stopped batch still ending   as 66,000 at the release
================  ============  ===============================  ===========================  ==========

Each tail_stop pass answers the crowd's seven queries unsearched by the
stop (word 15) and the last query unsearched by tail_cutoff, since G was
already above TAIL_LIMIT at Q (4,914 in the traced copy). Every other record
is exact at rung 0. The write of RESET_CONTROL reaches the search reset
about 43 search cycles after it is sent, and the stop comes 2 cycles after Q
with its end word 3 cycles later, so no aim can land before the end word.
The aim of 60 cycles lands while the collector still holds five of the
stopped batch's seven records. The later pass of tail_stop_reset (300
records) is exact, with Q at cycle 6,603 and word 5 at 6,727. The model's
estimator on the re-aimed scene puts Q at cycle 15,324 with the crowd batch
stopped and one record cut off, as the RTL shows. Its Q and pass time (word
5 estimated at 16,428) stay below the RTL's, as on every short test.

On the same commit ``run_tests.py --set short --jobs 4`` passed 42 of 42
tests, tb/known_misses.txt lists none, and ``make -C tb planted JOBS=4``
caught all 40 planted faults, stop_edge and stop_ended among them. Of the
other tests only tail_forced stops batches, two in pass 1 at pass cycle
25,144 (one a word into its bucket, one before its first word), as before.
The full-length runs, coverage and the netlist runs were not run.

Every row of the planted-fault table was caught in the same run, 38 runs
that stop at their last expected message. ``make -C tb smoke`` passed with
the 17-word record, its word 16 judged only as lying inside the pass, once
the harness stopped sending the host pause action, which the smoke director
does not know, to a run that sets no pause. The rows of the pass time bound were first
caught on the release RTL with the 14-word record, before the tail bound was
merged, and the short set then passed 31 of 31 with Q taken inside the
watch.

On the RTL of commit d347046 the full-length tests tail_late_150 and
tail_late_200 pass, each with every record of its eight passes exact. At
150 MB/s every pass takes 9.028 to 9.109 ms, pass_raise raises 65 to 70 crowd
records a pass, and the last query is taken 162 to 653 cycles before the
end-of-pass record, so the tails are 0.003 to 0.009 ms. At 200 MB/s the
passes take 8.197 to 8.420 ms and the tails 0.241 to 0.437 ms with nothing
raised. No record is moved by a tail switch or a stop in either run. The
model's estimator gives tails of 1.361 to 2.143 ms on the same scene without
pacing and the tail switches. The figures are in
``runs/2026-12-22-tail-late``.

Bridge offer rule and read-start tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests of the bridge rules of release 1.2 and reset_hram_ready were run
with ``make -C tb test JOBS=3`` on commit 2aa85f9, which holds the bridge
RTL with ft_wr_n in its I/O cell and the bridge PLL phase of 39 eighths
(commit f8379a9), and with ``run_tests.py --set short --jobs 3`` on the
testbench of commit 8db0831 with the RTL of commit 5d95135, whose bridge
offers at every edge while its last ft_txe_n sample was low.

===================  ===========  ==================================  ===================================
Test                 Wall time    Commit 2aa85f9                      RTL of commit 5d95135
===================  ===========  ==================================  ===================================
refuse_one           9.3 s        passes, 42 and 30 of 44 triggers    fails, ft_wr_n low at two
                                  aimed, 30 refusals, each word       consecutive edges, refused word not
                                  taken two edges after its refusal   offered again two edges later,
                                                                      no trigger aimed
refuse_two           7.8 s        passes, 42 of 43 and 24 of 42       fails as refuse_one
                                  triggers aimed, 67 refusals
refuse_three         8.4 s        passes, 43 and 30 of 44 triggers    fails as refuse_one
                                  aimed, 117 refusals
refuse_patterns      11.4 s       passes, 142 to 143 of 146 or 147    fails as refuse_one, word
                                  triggers aimed per pattern, the     0xF0000000 refused at edge 265 not
                                  first word refused 3 times, 1,144   offered again at edge 267
                                  refusals each offered again two
                                  edges later
reset_bridge_record  18.0 s       passes, the record cut after one    fails, ft_wr_n low at two
                                  word, the resynchronization record  consecutive edges
                                  cut after its first word, the
                                  end-of-pass record twice, ft_wr_n
                                  rising 0.50 ns before the edge
command_burst        3.9 s        passes, 19 words read while the     fails, ft_wr_n low at two
                                  parser waits                        consecutive edges
reset_hram_ready     4.7 s        passes, every read at its aimed     fails, ft_wr_n low at two
                                  cycle, cycle F 3 cycles after the   consecutive edges, every dump and
                                  force                               LAST_JOB as specified
===================  ===========  ==================================  ===================================

On the RTL of commit 5d95135 every other short test fails too, on ft_wr_n
low at two consecutive edges, which is the rule that release 1.2 changes.
On commit 2aa85f9 every other short test passes except reset_hram_build,
and the short set passes 35 of 36. ``make -C tb smoke`` passed on commit
48fe259 in 8 min 35 s, with the FT601 model's checks of the offer rule in
the Icarus run, and refuse_one and refuse_two passed again there. Its reset aimed into the 21st read burst of a build ends
the build, whose build record now takes 120 ns to leave at one word every
second edge, and the dump behind it starts its read only after the
HyperRAM reset has ended, so the check that a HyperRAM access waits at the
release fails ("no HyperRAM access was waiting when the HyperRAM reset
ended"). On the RTL of commit 5d95135 that dump was waiting.

Each new check was seen to fail on a copy of the RTL or of the testbench of
commit 8db0831 (with the bridge RTL of commit 0de9ad3) made outside the
repository.

=========================================  ===================  ============================================================
Fault planted in the copy                  Test                 Failure
=========================================  ===================  ============================================================
bridge RTL of commit 5d95135, offers at    every test           ft_wr_n low at two consecutive edges
every edge
drive also waits for the offered flag, so  refuse_one           ft_txe_n pattern 0R0T met its edges 0 times, fewer than 20
a word is offered every third edge
the same                                   refuse_patterns      word f0000000 refused at edge 265 is not offered again at
                                                                edge 267
after a refusal the pins load the word     refuse_one           word 000e2000 offered while the refused word 00060000
behind the refused one                                          waits
ft_data output registers cleared by the    reset_bridge_record  ft_data changed within the setup time before the edge of a
reset                                                           word the chip may take
upstream multiplexer leaves reset at the   refuse_patterns      upstream word 1 after power-up is 5ac3e10f, not f0000000
second resynchronization word                                   of the resynchronization record; the first word offered
                                                                after power-up or a bridge reset is 5ac3e10f, not
                                                                0xF0000000; 0 resynchronization records and 0 cut by a
                                                                later reset for 1 bridge resets
read room n + r + 1 instead of n + r + 2   command_burst        register 0x0010 (line 16) reads 0x00002788, expected
                                                                0x00001f00
delivery counted while the marked word is  reset_bridge_record  the lock loss after the last word of an end-of-pass record
loaded onto the pins                                            did not make that record arrive twice
delivery counted two cycles late, the      reset_bridge_record  the closing record of job 3 pass 1 arrived twice,
lock loss 21 ns after the last word                             although no bridge reset followed its last word within an
                                                                edge
scan reader with the abort term before     reset_hram_ready     the read that started 0 cycles after cycle F ended with the
commit bcec7c6                                                  error word; register 0x0007 (line 103) reads 0x00000014,
                                                                expected 0x00000004
testbench with cycle F taken as 2 cycles   reset_hram_ready     the read aimed at 0 cycles after cycle F started -1 after it
after the forced reset
scenario with the lock loss aimed 1.5 ns   reset_bridge_record  the lock loss aimed 1500 ps before an offer edge missed the
before the edge                                                 chip's setup window
=========================================  ===================  ============================================================

The reader before commit bcec7c6 fails only the read started in cycle F,
and its other five reads end as specified. The hold-time side of the
ft_data check, the check that a dump whose read was cut delivers fewer
slots than its header, and the check that refuse_first refused at least
one offer were not tried on a bad input.

Stopped ft_clk and census limit tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

census_limit and the five ft_stop tests are part of the short set. Their
checks (the census rung of word 6 and of every record, word 3 against the
records the host received, R01 after the stop and the wait for the
resynchronization record) were each seen to fail once, on the RTL before
the census asked the lanes under a limit and before the bridge watched the
edges of ft_clk (runs/2026-12-23-release-1.3).

From the edge that moves 0x1000_0011 the chip presents the next command
word, 0x0000_2345, with ft_rxf_n low, as after any read edge. The stopped
clock freezes those levels, and the bridge drops that word. The chip still
holds it when ft_clk runs again, and the bridge reads it as a command after
the reset, so BRIDGE_ERRORS reads 1 as the harness expects. In census_limit
every record has zero neighbors under R = 50, so the records are exact at
either rung, and only the rung checks tell the census apart.

The aims were run on copies of the scenarios outside the repository. A stop
aimed at result record 500 of a pass of 200 queries fails with "ft_clk was
never held as aimed", and one aimed after the last command word the host
sends fails with "found no later word waiting in the chip". The run-on mode
of the PLL model was checked in a small Icarus driver outside the
repository. Without a reference its outputs ran on at 10.000 ns with LOCK
high, and a reference that returned 3 ns off its old grid gave one period of
13 ns and then 10.000 ns again.

Bridge bus equivalence
----------------------

``make bridge-equivalence`` compares ``ft601_bus`` with its form in release
1.3 (commit 74ba9ad), which it takes from the repository's history, in one
formal model, ``tests/formal/bridge_equivalence.sv``, run by SymbiYosys. The
release 1.3 form applies the edge marker inside the next-state logic of each
register, and the present form applies it last, in the clock enable or the
one LUT in front of the register. Both copies see the same pins and unit
inputs, both start in reset, and their outputs are compared from the first
release of reset on. ft_data is compared only at edges with ft_wr_n low and
downstream_data only with downstream_valid high, because the present form
selects the offered word without the marker and the two forms can differ
only where nothing reads them.

=======  ======================  ==================================  ==================
Task     Engine                  Inputs                              Result
=======  ======================  ==================================  ==================
control  abc pdr, unbounded      every data word tied to zero        proved
data     smtbmc with yices,      bit 0 of every data word free, the  no difference
         20 cycles               other bits zero
planted  abc pdr                 a copy that drives ft_wr_n without  must fail, fails
                                 the marker                          at step 4
=======  ======================  ==================================  ==================

One data bit stands for all 32 because every bit passes through the same
registers and multiplexers. The data task is bounded at 20 cycles, which
does not reach a full command FIFO. The proof was run on commit 32300ec and
took about four minutes.

Limits
------

- tail_stop and tail_stop_reset reach their stop only through the streams
  that the probe engine picks near the end of the pass (section Results,
  Tail bound). Their checks fail when the stop or the reset moves, but a
  change of the RTL's timing can make the scenes need another re-aim.
- The place of a stop in its bucket and a stopped batch still ending are
  seen from probes of the streams, so a replayed run (``make -C tb smoke``
  and ``gate``) does not check them.
- The tail is measured in ns and judged against 1 ms, which is 75,000
  search cycles only without a ppm setting.
- The four-state run starts every register at the value the device's
  configuration gives it. Whether a register without reset is used before it
  is written after a later domain reset is therefore not shown. With such
  registers left unknown the run fails at 534.5 us through the comparison
  pessimism in lanes without a query that section Four-state and netlist
  runs describes.
- The smoke scenario has no reset, no clock drift and no host back pressure,
  so the netlist is exercised by one build and one pass of 512 queries only.
  The netlist run has no cell delays and two states, so it shows neither
  timing faults nor unknown values.
- The PHY, HyperRAM and FT601 models are written from the protocols, not
  from the parts' own simulation models. Their timing figures are assumed,
  and board delays are not modelled.
- Verilator has two-state logic, so a pin driven from both ends is seen only
  when the values differ. Icarus sees it as unknown in the four-state runs.
- A job queue filled past four jobs by JOB writes is not tested, because the
  director waits for room.
- The filters' handling of VLAN tags and of RX_ER inside a good frame is not
  tested.
- No test sends more than 16,384 points to one port's scan, so the excess
  rule and PORT_A_EXCESS are checked only at zero.
- PHY_RESET, TIME_LO and TIME_HI, COMMIT_TIME_A and COMMIT_TIME_B are not
  tested. An MDIO command written while MDIO_STATUS shows busy is tested
  only after a reset, in mdio_reset.
- mdio_reset aims no reset between the MDIO_COMMAND write and the first bit
  of its frame, where the specification lets the access be sent whole or
  dropped, because that window is inside the design. A cut read is aimed
  only in its data bits. The PHY models
  do not act on the values written, so register 0 holding 0xFFFF is caught
  by the register check and not by a PHY entering reset or isolate.
- The harness counts a sequence gap against the last datagram that reached
  the search domain and none for the first one after power-up, as
  *kNN accelerator specification*, section Point packet, gives it.
- A search reset after the end-of-pass record has left the result FIFO and
  before any of its words has reached the bridge chip is not tested.
- Aimed resets rely on the 40 ns pattern of the clocks, so they work only in
  scenarios without ppm settings. Both resets aimed at a build fall in its
  first read of the scan.
- hram_reset_ck forces the reset on the synchronizer of the HyperRAM domain,
  so the reset controller takes no part. Through RESET_CONTROL the reset
  starts on a search clock edge, which in this testbench lies 0.17, 3.5 or
  6.8 ns after a rising edge of hram_clk_90, the first inside the assumed
  capture window. The other HyperRAM reset tests land at 3.5 and 6.8 ns.
- The capture window and settling time of the ODDRX1F model are assumed
  figures.
- reset_bridge_record loses PLL C's lock by forcing the PLL model's lock
  output low. The PLL's clocks keep running there. The ft_stop tests stop
  ft_clk itself, with PLL C stopping or running on as the model's two modes
  give, but only right after a word of a result record or a command word
  moved, and for 1 us and 6 us. A stop while a word is refused, inside the
  resynchronization record or during the turnaround of the bus is not
  tested, and the model's step to the new phase when the reference returns
  is not what a real PLL does.
- When the strobe of an offer rises inside the chip's setup window, the
  FT601 model always takes the word. The other outcome, which the
  specification allows, is not run at that point.
- A result record whose last word the chip takes at the edge of a bridge
  reset may be counted in end-of-pass word 3, which the harness allows, but
  no test aims a reset there. Resets on the read side, with command words
  in flight, are not aimed either.
- The bridge's command FIFO level is not visible at the pins. command_burst
  judges an overflow by the effects of the commands, and the number of
  words read while the parser waits for the search reset is noted, not
  checked, because the specification gives the depth of the FIFO but not
  how many words the parser holds.
- reset_hram_ready aims at dumps only. Builds and passes whose reads start
  around cycle F are not aimed at the top level. The unit testbench of the
  scan reader starts reads at every cycle around the fall in each read
  order. The HyperRAM reset is forced on its synchronizer, as in
  hram_reset_ck, because a RESET_CONTROL write can only be aimed on the
  40 ns grid of a measured write, which reaches every third search cycle
  against a dump written on the same grid. The aim also takes cycle F as
  three search cycles after the edge before the forced reset, and fails
  when it is not.
