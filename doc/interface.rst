Interface specification
=======================

This document gives everything that is seen at the ports and registers of
``knn_top``. Record formats are in *kNN accelerator specification*, section
Data formats.

Ports
-----

=====================  =====  =====  ====================================================
Port                   Dir    Width  Function
=====================  =====  =====  ====================================================
clk25                  in     1      25 MHz oscillator
rst_n                  in     1      board reset, active low, asynchronous
rgmii_a_rx_clk         in     1      PHY A receive clock, 125 MHz
rgmii_a_rx_ctl         in     1      PHY A RX_CTL, DDR
rgmii_a_rxd            in     4      PHY A receive data, DDR
rgmii_a_tx_clk         out    1      PHY A transmit clock, 125 MHz
rgmii_a_tx_ctl         out    1      PHY A TX_CTL, DDR
rgmii_a_txd            out    4      PHY A transmit data, DDR
rgmii_b_*              ...    ...    PHY B, as for PHY A
mdc                    out    1      MDIO clock, 2.34 MHz, shared by both PHYs
mdio                   inout  1      MDIO data, shared
phy_a_rst_n            out    1      PHY A reset, active low
phy_b_rst_n            out    1      PHY B reset, active low
hr_dq                  inout  8      HyperRAM data, DDR
hr_rwds                inout  1      HyperRAM read-write data strobe
hr_cs_n                out    1      HyperRAM chip select
hr_ck                  out    1      HyperRAM clock, 100 MHz, a differential LVCMOS18D output
                                     whose complement pin carries CK#
ft_clk                 in     1      bridge clock, 100 MHz
ft_data                inout  32     bridge data
ft_be                  inout  4      bridge byte enables
ft_txe_n               in     1      bridge can accept data from the FPGA
ft_rxf_n               in     1      bridge holds data for the FPGA
ft_wr_n                out    1      write strobe
ft_rd_n                out    1      read strobe
ft_oe_n                out    1      bus turnaround, drives the bridge's data onto the bus
ft_siwu_n              out    1      send immediate, held high
ft_rst_n               out    1      bridge reset, follows rst_n
=====================  =====  =====  ====================================================

Bridge bus
~~~~~~~~~~

The bridge runs in 245 synchronous FIFO mode, and every transfer uses all
four byte enables. Every bridge output leaves an output register in its I/O
cell, and ft_data, ft_txe_n and ft_rxf_n enter through input registers in
theirs. In this section edge k is a rising edge of ft_clk, and the level of
ft_txe_n or ft_rxf_n at edge k is the level that the chip presents at that
edge. The bridge holds that level in the cycle after edge k, so the first
outputs that can depend on it are those the chip samples at edge k + 2.

A word moves upstream at an edge at which ft_wr_n and ft_txe_n are both low.
The bridge offers a word by holding it on ft_data with ft_wr_n low at an
edge, and ft_wr_n is never low at two consecutive edges. A word offered at
edge k is taken when ft_txe_n is low at edge k and refused when it is high.
The bridge knows which in the cycle after edge k, before it loads the outputs
for edge k + 2, so the next word it offers is always the oldest word that
the chip has not taken: the following word after a word taken at edge k, the
same word again after a refusal. A refused word is offered at every second
edge until the chip takes it, whatever ft_txe_n does in between, and the
bridge never waits for ft_txe_n to fall before an offer. No word is offered
while an earlier one is untaken, so the host receives the words in order and
each of them once, for any pattern of ft_txe_n.

While a word has waited in the replay buffer since edge k and the bus is in
the write direction, ft_wr_n is low at edge k + 2 unless it is low at edge
k + 1. Of two consecutive edges with ft_txe_n low, a word that waits through
both is taken at one of them, unless the bus turns to read. At one word every
second edge the upstream rate is at most 50 M words/s (200 MB/s), above the
host rate of 150 MB/s that *kNN accelerator specification*, section Pass
time bound, assumes.
ft_data and ft_be are driven in every cycle of the write direction, and the
value of ft_data at an edge with ft_wr_n high is not specified. The bridge
counts a word as delivered two cycles after the edge that took it, from its
ft_txe_n sample of that edge, once its next sample has shown that the edge
came (see Stopped ft_clk below).

====  ========  =======  =======  ===========
Edge  ft_txe_n  ft_wr_n  ft_data  Chip
====  ========  =======  =======  ===========
4     0         0        w4       takes w4
5     0         1
6     1         0        w5       refuses w5
7     0         1
8     0         0        w5       takes w5
9     1         1
10    1         0        w6       refuses w6
11    1         1
12    0         0        w6       takes w6
====  ========  =======  =======  ===========

A word at every edge is not possible with ft_wr_n in its output register,
because the outputs for edge k + 1 are loaded before the ft_txe_n sample of
edge k arrives. With words w4, w5 and w6 offered at edges 4 to 6 and
ft_txe_n high at edge 5 alone, w6 is taken ahead of w5, and the host receives
w4 w6 w5, or w4 w6 w6 when the bridge counts the acceptance of w6 as that of
w5. The pointer logic of release 1.1 without its mask on ft_wr_n, which
offers at every edge while the last ft_txe_n sample was low and returns to
the oldest untaken word after a refusal, keeps the order only when every rise
of ft_txe_n lasts two edges or more. The FT601 figures that this
specification assumes give no such minimum, so the bridge does not use it.

Command words waiting in the chip are read before upstream words are
offered whenever the command FIFO has room to enter a read. The bridge
releases ft_data one cycle before ft_oe_n falls. With ft_oe_n low from edge
j, ft_rd_n can be low from edge j + 1, and the chip drives ft_data from the
edge after it sees ft_oe_n low. A word moves downstream at each edge at
which ft_oe_n is low and was low at the edge before, ft_rd_n is low and
ft_rxf_n is low. The bridge sets ft_rd_n for edge k + 2 from the
ft_rxf_n sample of edge k, so ft_rd_n can stay low for up to two edges after
ft_rxf_n rises, and those edges move no word. The bridge takes the word
sampled at edge k exactly when its own ft_rd_n and its ft_rxf_n sample were
both low at edge k, and passes it to its command FIFO a cycle later, once its
sample of edge k + 1 has shown that edge k came. After a read ft_oe_n rises,
and ft_data is driven again from the second edge after that at the earliest.

The command FIFO holds 16 words. Let n be its level after the word that
enters it and the word that leaves it in a cycle. The bridge enters a read
only when n + 4 is at most 16, and it goes on reading only while n + r + 2 is
at most 16, where r is 1 when ft_rd_n is low at the coming edge. Both
decisions are registered, and the margins cover the words that the pins can
still take after each decision. A word waiting for the sample of the next
edge counts in n.

Stopped ft_clk
~~~~~~~~~~~~~~

PLL C can go on clocking the bridge after ft_clk stops, and the pins then
hold what the chip drove at its last edge. The bridge samples a flip-flop
that toggles at every edge of ft_clk together with its pins (*Clock and
reset plan*, section Bridge clock). Let edge k be the last edge of ft_clk
before it stops, and let the bridge clock edges that follow stand for edges
k + 1, k + 2 and so on. The sample of edge k + 2 is the first that finds the
flip-flop unchanged, which shows that edge k + 1 did not come. From then on
the bridge takes no command word, counts no word as delivered, offers no
word and enters no read, and ft_wr_n, ft_rd_n and ft_oe_n are high from the
bridge clock edge that stands for edge k + 3. A word taken at edge k is
counted as delivered, and a command word moved at edge k is passed on. A
word offered for a later edge is not counted, and a command word sampled at
a later edge is dropped. When PLL C stops within three of its periods after
ft_clk, the chip can see at its first edges after the stop the strobes that
the bridge set for edges k + 1 to k + 3. A word that it takes then is not
counted, and the reset that follows realigns the host.

The bridge domain is then reset. When ft_clk stays stopped, the watch of
*Clock and reset plan*, section Clock monitors, resets it after 2 us and
holds it until ft_clk has run for 100 us. When ft_clk returns before that,
the bridge starts a reset of its own domain one bridge clock edge after the
first sample that has changed again. Either reset acts as every bridge reset
does.

A bridge reset starts asynchronously, from RESET_CONTROL, from PLL C losing
lock, from a lost ft_clk, from ft_clk returning after a missing edge or from
a reset of the whole design, and it sets
ft_wr_n, ft_rd_n and ft_oe_n high at once. ft_data, ft_be and their output
enables keep their values until the first rising edge of the bridge clock in
reset, so the word on ft_data at the edge at which the reset starts is whole.
The chip may take that word or not. After every bridge reset, and after
power-up, the first upstream unit is the resynchronization record
(0xF0000000, then 0x5AC3E10F), offered under the rules above. The host
discards words until it sees that pair, wherever in a record the pair
arrives, and drops the part of a record it received before it.

A word taken at the edge at which a reset starts, or at one of the two edges
before it, can reach the host without being counted as delivered. When it is the last
word of a closing record, that record is written again after the reset, and
the host receives it twice with one sequence number, before and after the
resynchronization record. The host keeps the later copy, which carries the
counts that the reset changed. When it is the last word of a result record,
the host receives that record although word 3 of the end-of-pass record
counts it as lost to the reset.

The rules of this section were checked in the Murphi models of
*Verification*, section Bridge protocol model, before their RTL was written.
The models found the following, and the rules above are the decisions taken
on it.

- Offers at every second edge keep order, data and the delivery count for
  any pattern of ft_txe_n, with refusals of one, two, three and more edges,
  with reads between offers and with a reset at any cycle, and a waiting
  word is never left while the chip is willing.
- A word at every edge fails on a refusal of one edge, as above. Offering at
  every edge without looking at the ft_txe_n sample fails on refusals of
  one, two and three edges alike, whenever a word is offered at the last
  high edge. Offering the next word right behind a re-offered one fails on
  a second refusal of the re-offered word.
- A reset that clears ft_data at once can start inside the chip's setup
  window while ft_wr_n still reads low, and the chip takes a word of mixed
  bits. ft_data is therefore held until the first edge in reset.
- A reset can cut a record at any word, so the host realigns on the
  resynchronization record anywhere, not only at a record boundary. A record
  whose data hold 0xF0000000 followed by 0x5AC3E10F would mislead such a
  host. The models' data words never equal the pair.
- A reset can come between a word taken and its delivery count, and a
  record written again after the reset then reaches the host twice. The
  result record counted as lost follows from the same window and the
  counting of *kNN accelerator specification*, section End-of-pass record,
  which the models leave out.
- The read rule overflows the command FIFO when its margin of two words in
  flight is cut to one.

Host commands
-------------

The host sends 32-bit words. A write is two words, a read is one.

============  =======================================================
Word          Meaning
============  =======================================================
0x1000_AAAA   write register 0xAAAA, the next word is the data
0x2000_AAAA   read register 0xAAAA
============  =======================================================

Any other command word is dropped and counted in BRIDGE_ERRORS when the next
register access reaches the registers, before that access executes, so a
read of BRIDGE_ERRORS that follows the bad word returns the new count. The
parser takes the word after it as a command. Register accesses are executed
one at a time in the order received, and each completes before the next
command is taken. A read
answers with a register read response on the upstream stream, placed between
two records and never inside one.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read zero and
ignore writes. A read of an undefined address returns 0xDEADBEEF, and a read
of a write-only register returns 0. Counters are 32 bits and wrap, except the
match counts of section Distance limit and match counters. A port counter
can lag its event by up to 0.3 us while the count crosses from the receive
domain.

=========  ================  ======  ============  ==========================================
Address    Name              Access  Reset         Content
=========  ================  ======  ============  ==========================================
0x0000     ID                RO      0x4B4E4E31    identifies the design
0x0001     VERSION           RO      0x00010005    major 31:16, minor 15:0
0x0002     STATUS            RO      see below     state summary
0x0003     RESET_CONTROL     WO                    a 1 pulses the domain's reset
0x0004     JOB               WO                    queues a job
0x0005     JOBS_REFUSED      RO      0             JOB writes refused
0x0006     PASS_SEQUENCE     RO      0             sequence number the next queued pass gets
0x0007     LAST_JOB          RO      0             last finished job, operation 3:0, status 7:4
0x0008     TIME_LO           RO      0             search clock cycle count 31:0, latches TIME_HI
0x0009     TIME_HI           RO      0             count 63:32 as latched by the last TIME_LO read
0x000A     BRIDGE_ERRORS     RO      0             command words dropped by the parser
0x000B     RESULTS_DROPPED   RO      0             result records lost to bridge resets
0x0010     R00               RW      0x10000       rotation, 18-bit signed in 17:0,
                                                   1.0 = 65,536, bits 31:18 read zero
0x0011     R01               RW      0
0x0012     R02               RW      0
0x0013     R10               RW      0
0x0014     R11               RW      0x10000
0x0015     R12               RW      0
0x0016     R20               RW      0
0x0017     R21               RW      0
0x0018     R22               RW      0x10000
0x0019     TX                RW      0             offset, 16-bit signed in 15:0, coordinate
                                                   units, bits 31:16 read zero
0x001A     TY                RW      0
0x001B     TZ                RW      0
0x001C     MATCH_LIMIT       RW      0             distance limit R 15:0, enable 16
0x0020     CAP_MIN_RUNG      RW      0             lowest census rung, 2:0
0x0021     PASS_BUDGET       RW      0x89B20       pass budget in search cycles, 23:0 (564,000)
0x0022     CENSUS_SCALE      RW      0x6CC         census scale, 15:0 (1,740)
0x0023     KEYFRAME          RO      0             k 3:0, valid 4, voxels 28:16
0x0024     SEARCH_FILL       RO      0             search scan nA 14:0, nB 30:16
0x0025     FILL_LEVEL        RO      0             fill buffer counts, nA 14:0, nB 30:16
0x0026     COMMIT_TIME_A     RO      0             TIME_LO when the scan writer started port
                                                   A's first packet of the search scan
0x0027     COMMIT_TIME_B     RO      0             the same for port B
0x0028     RAISE_LIMIT       RW      0xA4CB8       monitor value from which batches run at
                                                   rung 7, 19:0 (675,000)
0x0029     CUTOFF_LIMIT      RW      0xB3718       monitor value from which batches are not
                                                   searched, 19:0 (735,000)
0x002A     CENSUS_LIMIT      RW      0xC000        pass cycles in which the census takes
                                                   sampled slots, 19:0 (49,152)
0x002B     TAIL_RAISE_LIMIT  RW      0x7530        tail monitor value from which batches run
                                                   at rung 7, 16:0 (30,000)
0x002C     TAIL_LIMIT        RW      0x101D0       tail monitor value from which batches are
                                                   not searched, and the stop limit, 16:0
                                                   (66,000)
0x002D     TAIL_PACE_LIMIT   RW      0x8000        held words of a stream, doubled, up to
                                                   which the last query is read, 16:0 (32,768)
0x0030     PORT_A_MAC_HI     RW      0x0000024B    MAC address bits 47:32 in 15:0
0x0031     PORT_A_MAC_LO     RW      0x4E4E0001    MAC address bits 31:0
0x0032     PORT_A_IP         RW      0xC0A80A02    IPv4 address
0x0033     PORT_A_UDP        RW      0x00001CE8    point port, UDP destination port 15:0
0x0034     PORT_A_PACKETS    RO      0             point datagrams committed
0x0035     PORT_A_CRC        RO      0             frames with a bad FCS, RX_ER or bad length
0x0036     PORT_A_FILTERED   RO      0             good frames that are not point datagrams
                                                   for the port or answered ARP requests
0x0037     PORT_A_MALFORMED  RO      0             point datagrams with a bad payload
0x0038     PORT_A_INVALID    RO      0             points of committed datagrams dropped as
                                                   NaN, infinite or out of range
0x0039     PORT_A_EXCESS     RO      0             points dropped beyond 16,384 in a scan
0x003A     PORT_A_OVERFLOW   RO      0             point datagrams dropped for lack of FIFO
                                                   space
0x003B     PORT_A_GAPS       RO      0             sequence gaps
0x003C     PORT_A_FRAME      RO      0             frame number of the last datagram that
                                                   reached the search domain
0x003D     PORT_A_LOSSES     RO      0             falling edges of the port's clock-present
                                                   bit in STATUS
0x003E     PORT_A_ARP        RO      0             ARP replies whose last FCS byte was sent
0x0040     PORT_B_*          ...     ...           as 0x0030 to 0x003E, IP 0xC0A80B02, MAC ...0002
0x0050     MDIO_COMMAND      WO                    starts an MDIO access
0x0051     MDIO_STATUS       RO      0             busy 16, read data 15:0
0x0052     PHY_RESET         RW      0             1 in bit 0 or 1 holds phy_a_rst_n or phy_b_rst_n low
0x0060     MATCHED_QUERIES   RO      0             queries with at least one neighbor, 15:0
0x0061     FULL_QUERIES      RO      0             queries with eight neighbors, 15:0
0x0062     NEIGHBOR_PAIRS    RO      0             neighbor pairs returned, 18:0
0x0063     MATCH_SEQUENCE    RO      0xFFFFFFFF    pass sequence number of the counts
0x0064     BOUND_RECORDS     RO      0             raised records 15:0, unsearched records 31:16
=========  ================  ======  ============  ==========================================

STATUS holds: job running (0), jobs waiting (3:1), keyframe valid (4), search
scan valid (5), fill scan valid (6), search buffer index (7), port A receive
clock present (8), port B receive clock present (9), HyperRAM ready (10).
The search buffer index is 0 after power-up and after a search reset.

RESET_CONTROL bits are rx_a (0), rx_b (1), tx (2), search (3), hram (4) and
bridge (5). The write is answered first, and it reaches the reset controller
when the bridge domain has acknowledged that answer. A reset pulse starts 16
search cycles after that and lasts 64 search cycles (853 ns). A second write
that reaches the reset controller before the pulses of the first have started
moves their start to 16 search cycles after the second write. A write that
reaches it while the pulse of a domain it names is running starts a new
pulse for that domain as usual, and the domain stays in reset without a
break until the new pulse ends, 80 search cycles after that write. A write
that reaches it after the pulse has ended gives a separate pulse. After a
write of the search bit, the bridge takes the next command only once that
reset is over. From the answer to a write of the
bridge bit until that reset starts, the bridge sends no upstream word, so no
word is on the pins when the reset starts. After a write of the bridge bit, the
host waits for the resynchronization record before it sends the next
command, because command words that the bridge has read and not yet passed
to the register crossing are lost in the reset.

JOB holds the operation in bits 3:0: 1 commit, 2 build with k in bits 7:4,
3 pass, 4 dump. The job queue holds four waiting jobs besides the running
one. A build with k outside 7 to 10, an unknown operation and any job
written while four jobs wait are refused and counted in JOBS_REFUSED.

COMMIT_TIME_A and COMMIT_TIME_B are 0 for a port that delivered no packet to
the search scan.

RAISE_LIMIT, CUTOFF_LIMIT and CENSUS_LIMIT set the pass time bound of *kNN
accelerator specification*, section Pass time bound, which derives their
reset values and the condition that other values must meet to keep every
pass within 10 ms. They are captured with the transform when a pass is
queued.

TAIL_RAISE_LIMIT, TAIL_LIMIT and TAIL_PACE_LIMIT set the tail bound of *kNN
accelerator specification*, section Tail bound, which derives their reset
values. The last word of a pass leaves within 1 ms of its last query for
any TAIL_LIMIT up to 68,368 and any value of the other two, which change
only which records are raised, stopped or unsearched. Bits above 16 read as
zero. They are captured with the transform when a pass is queued.

MDIO_COMMAND holds the register (4:0), the PHY address (9:5), read (10) and
the write data (31:16). A command written while MDIO_STATUS shows busy is
ignored. Bits 15:0 of MDIO_STATUS hold the data of the last read once busy
is clear, and a write leaves them unchanged.

Distance limit and match counters
---------------------------------

MATCH_LIMIT holds a distance R in bits 15:0, in coordinate units of 2^-8 m
(256 is 1 m), and the enable in bit 16. With the enable set, a reference
point is a neighbor of a query only when its squared distance d^2 is at most
R^2, where d^2 is the exact squared Euclidean distance in coordinate units,
compared at full precision. A point at exactly R is therefore kept. Among the
points that remain, the neighbors are chosen as without the limit, so a query
can have fewer than eight neighbors or none. The record format does not
change, and the neighbor count of the result header says how many neighbor
words are valid. With R = 0 only points that coincide with the query are
kept. With the enable clear, or with R of 4,096 or more, the results are
those without a limit, because every point searched lies closer than 4,096
units.

MATCH_LIMIT is captured with the transform when a pass is queued, so the
host can write the value for the next pass while a pass runs. For a pass
with a limit of 1 m, the host writes 0x00010100 to MATCH_LIMIT and then
queues the pass.

The neighbor words carry the scaled distance d^2 >> (2k - 13), so a host can
check the limit only at that resolution. Every neighbor word of a pass with
the limit enabled has a scaled distance of at most R^2 >> (2k - 13).

The result packer counts, for every result record of the pass that it takes
from the search back, the following. These are the records that end-of-pass
word 2 counts, including those that a bridge reset then loses.

===============  =============================================  =================
Count            Adds                                           Range
===============  =============================================  =================
matched queries  one for a record with a neighbor count of 1    0 to 32,768
                 or more
full queries     one for a record with a neighbor count of 8    0 to 32,768
neighbor pairs   the record's neighbor count                    0 to 262,144
===============  =============================================  =================

Out-of-range and unsearched records have zero neighbors and add nothing. The
counts are cleared when a pass starts and never wrap within a pass. The
end-of-pass record reports them together with the records of the pass time
bound, and registers hold the last record's values.

========  ===============  ==================================================
Word      Register         Content
========  ===============  ==================================================
1         MATCH_SEQUENCE   pass sequence number
8         MATCHED_QUERIES  matched queries
9         FULL_QUERIES     full queries
10        NEIGHBOR_PAIRS   neighbor pairs
11        BOUND_RECORDS    raised records 15:0, unsearched records 31:16
========  ===============  ==================================================

The word numbers are those of the end-of-pass record in *kNN accelerator
specification*, section End-of-pass record, which also gives words 12 to 16.
The five registers take the values of an end-of-pass record in the cycle in
which the packer writes its word 0 into the result FIFO, and hold them until
the next end-of-pass record. A refused pass sets them to zero with its own
sequence number. A closing record that is written again after a bridge reset
sets the same values again.

MATCH_SEQUENCE reads 0xFFFFFFFF until the first end-of-pass record after
power-up or a search reset, which no pass sequence number reaches in practice,
so a host can tell counts that belong to no pass yet. A search reset clears
the running counts and the four count registers to zero and sets
MATCH_SEQUENCE to 0xFFFFFFFF, even when the host still receives the
end-of-pass record that had set them.
When the reset cuts a pass, the closing record with status 1 that takes the
pass's place carries zero in words 8 to 16, and the registers take its zeros
and its sequence number when it is written.

Reset of one domain
-------------------

Each domain can be reset alone through RESET_CONTROL, and a receive domain is
also held in reset while its clock is lost. No port accepts a transfer while
the logic behind it is in reset. The point FIFOs, the HyperRAM queues and the
result FIFO report not ready while either of their sides is in reset. The
register crossings hold a request or an answer until the receiving side is
out of reset. A board reset (rst_n low) resets every domain at once, and an
access that has entered the register crossing is executed after it, with no
answer to a read. The bridge holds ft_wr_n, ft_rd_n and ft_oe_n high, the
HyperRAM controller stops CK and raises CS#, the receiver discards what
arrives and the transmitter holds TX_CTL low. MDC and an MDIO access in
flight go through a board reset as through a search reset.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 20 24

   * - Domain
     - Traffic in flight
     - Queued jobs
     - Registers and counters
     - Transfers accepted again
   * - rx_a, rx_b
     - The frame being received is lost and not counted, and so are counts
       gathered in the receive domain and not yet sent. The scan writer
       finishes the packet it is taking, and the other packets in the point
       FIFO are lost, although they were counted in PORT_x_PACKETS. An ARP
       request already handed to the transmitter is answered.
     - unchanged
     - unchanged, and the port's configuration is kept
     - from the first frame whose preamble starts after the reset ends
   * - tx
     - The ARP reply being sent is cut, so the PHY sees a short frame with a
       bad FCS, and it is not counted in PORT_x_ARP. A request waiting for
       that reply to end is lost with it and is not counted. The
       transmitters of both ports are reset. The forwarded transmit clock
       keeps running. A request that reaches the transmit domain during the
       reset is answered after it.
     - unchanged
     - unchanged
     - when the reset ends
   * - search
     - The point FIFOs, the write queue and the result FIFO are emptied. A
       side that is not in reset finishes the unit it has started, and a
       datagram that a port receives during the reset is counted as an
       overflow after it. The fill buffer, the search scan and the keyframe
       are lost. A register access that has not reached the registers is
       executed after the reset. A read whose answer the reset loses is
       answered with 0xDEADBEEF 256 bridge clocks after the reset ends, and
       a write that the reset loses has no effect. The running job closes as
       in *kNN accelerator specification*, section Resets. Upstream words
       that have left the result FIFO are sent, and the FIFO finishes the
       record it has started to hand to the bridge, so the host receives
       whole records only (see below). MDC keeps its period and its high and
       low times, and the PHYs see whole MDIO frames only. An MDIO access that
       has started on the wire is finished as written, and one that has not
       is either sent whole or dropped.
     - cleared
     - every register and counter returns to its reset value, PASS_SEQUENCE
       included. A port count that is still crossing from a receive domain
       is added after the reset, so an event from before the reset can
       appear in the count after it. The clock monitors keep their state.
       MDIO_STATUS shows busy until an access in flight has ended, at most
       28 us after the reset starts, and its read data is 0, since the data
       of a read that the reset finds in flight is dropped.
     - register accesses and JOB writes when the reset ends, HyperRAM
       traffic 128 search cycles later, an MDIO command once MDIO_STATUS
       shows busy clear
   * - hram
     - The burst on the bus is cut. While CS# is low, hr_ck gives only
       whole pulses, the last of them ending at most 15 ns after the reset
       starts. CS# rises on the third rising edge of the HyperRAM clock after
       the reset starts (the fourth when the reset starts in the setup window
       of the first), at least 7.5 ns after the last falling edge of hr_ck.
       The HyperRAM queues are emptied. A write burst that has not completed
       is lost and clears the fill buffer's valid flag. The scan reads and
       jobs that the reset cuts are given in *kNN accelerator
       specification*, section Power-up and resets.
     - unchanged, and they run afterwards
     - unchanged, and STATUS shows the HyperRAM not ready
     - 16 HyperRAM clocks after the reset ends, without a new power-up wait
       or training
   * - bridge
     - The result FIFO and the words on their way to the pins are lost, and
       so are result records produced while the bridge domain is in reset,
       all counted as in *kNN accelerator specification*, section End-of-pass
       record. A closing record that the bridge chip has not taken is
       written again after the reset, and so is one whose last word the chip
       took at the edge at which the reset started or at one of the two edges
       before,
       which the host then receives twice (section Bridge bus). A dump loses
       its block in progress and every later block. Command words not yet
       passed to the register crossing are lost. An access in the register
       crossing is executed, and a read executed in the search domain is not
       answered. A reset from PLL C losing lock, from a lost ft_clk or from
       ft_clk returning after a missing edge does the same.
     - unchanged
     - unchanged, except that command errors not yet counted are lost
     - when the reset ends, starting with the resynchronization record,
       whatever started the reset

A search reset leaves the bridge domain running. The upstream words that
have left the result FIFO are sent, the FIFO hands out the rest of a record
whose first word the bridge has already taken, and every record behind that
one is lost whole. The FIFO sees the reset by the third rising edge of ft_clk
after the reset starts, so a record that the bridge starts to take until then
still arrives. At most four upstream words wait beyond the FIFO (two in the
bridge's replay buffer and two ahead of it), however long ft_txe_n stays
high. The host therefore never receives part of a record, and it receives
exactly one closing record (end-of-pass or build record) for each build or
pass:

- When the closing record of the cut job has left the result FIFO, it
  arrives whole with the status and counts it was written with, and no other
  closing record follows for that job.
- Otherwise it is lost with the FIFO, and the closing record with status 1 of
  *kNN accelerator specification*, section Resets, is written once the reset
  has ended.

A dump has ended once its last record has entered the result FIFO, so its
last blocks can still wait there when a search reset starts. The blocks that
have left the FIFO arrive, and the others are lost with no record in their
place. The host sees that fewer slots arrived than nA plus nB of the dump
header record, and LAST_JOB returns to 0 with the other registers.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - a commit, build, pass or dump written while another job runs
     - It waits in the job queue and runs after every job written before
       it. A job written while four jobs wait is refused.
   * - a register write during a pass
     - The running pass keeps the transform, MATCH_LIMIT, the cap registers
       and the six limits captured when it was queued, and the write
       applies to passes queued after it.
       A new MAC address, IP address or point port applies to every frame
       that starts after it has reached the receive domain, and never to part
       of a frame.
   * - both ports at the scan writer
     - Whole packets alternate between the ports. Each port fills its own
       slots in arrival order, so results do not depend on the interleaving.
   * - a commit while a packet is being written
     - The packet goes into the old scan, and later packets into the new one.
   * - a counter read during an update
     - The read returns the count of the cycle in which it executes, and an
       event of that cycle may appear in this read or the next. TIME_HI
       returns the high word latched by the last TIME_LO read, so the two
       reads give one 64-bit time.
   * - a read of 0x0060 to 0x0064 while an end-of-pass record is written
     - Each read returns the value before or after the update. A host that
       reads MATCH_SEQUENCE before and after the counts and finds the same
       value has counts of that one pass.
   * - a read response and a record produced at the same time
     - The order is free. The response never enters a record.
   * - scan reads and write bursts at the HyperRAM controller
     - The order is free. The controller alternates between a waiting write
       and a waiting read, and they never address the same buffer.
   * - ARP requests at one port that arrive faster than its replies leave
     - The port sends one reply at a time, and the next starts right after
       the inter-frame gap of the one before, so replies leave back to back
       at line rate. One request waits while a reply is sent, so two
       requests back to back at line rate are both answered. A request whose
       frame ends while an earlier one still waits is not answered and is
       counted in PORT_x_FILTERED. For a frame that ends in the last 100 ns
       before the reply to the waiting request starts on TX_CTL, either
       outcome can occur.
   * - a RESET_CONTROL write while a reset pulse runs
     - As in section Registers, RESET_CONTROL. A domain named by both writes
       stays in reset without a break until the pulse of the later write
       ends.
   * - a reset during a transfer
     - As in section Reset of one domain. A unit that crosses a domain
       boundary arrives whole or not at all.

Configuration
-------------

The FPGA configures itself at power-up and at each PROGRAMN pulse from a
serial NOR flash on the configuration pins of bank 8 (VCCIO 3.3 V), in the
master SPI mode of the ECP5. The flash is the only device on those pins and
holds the flash image of *Release hand-off* from address 0. The settings
marked assumed are board figures.

===================  ==================================================  =======
Setting              Value                                               Assumed
===================  ==================================================  =======
SPI read mode        fast read (command 0x0B) on one data line           yes
Configuration clock  38.8 MHz (``ecppack --freq 38.8``)                  yes
Flash size           32 Mbit (4 MiB)                                     yes
USERCODE             the value of the VERSION register                   no
===================  ==================================================  =======

Fast read on one data line works on any serial NOR flash of this size without
a quad-enable bit in its status register, so a second-source part boots
without being prepared first. Dual and quad reads would shorten configuration
but depend on the part fitted. The flash must be rated for fast read at
38.8 MHz or more. The flash image of commit 3cc5292 holds 1,669,880 bytes and
is read in about 0.34 s at this clock.

The image needs 1.6 MiB, so a 16 Mbit (2 MiB) flash would hold it. The
uncompressed bitstream of the same configuration (``ecppack`` without
``--compress``) holds 2,307,877 bytes, more than 2 MiB, so the board takes a
32 Mbit flash, which holds either. ``make release`` fails when the flash image
is larger than 4 MiB (``FLASH_BYTES`` in the Makefile).
