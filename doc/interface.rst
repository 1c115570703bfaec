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
mdc                    out    1      MDIO clock, 2.5 MHz, shared by both PHYs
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

The bridge runs in 245 synchronous FIFO mode, and every transfer uses all four
byte enables. Downstream words are taken after ft_oe_n has been low for one
cycle, on each rising edge of ft_clk with ft_rd_n low and ft_rxf_n low.
Command words waiting in the bridge chip are read before upstream words are
sent.

An upstream word moves at each rising edge of ft_clk with ft_wr_n and
ft_txe_n low. The bridge registers ft_txe_n at the pin and decides each word
from that register, so ft_wr_n is low at a rising edge only if ft_txe_n was
low at the rising edge two cycles earlier, and up to two words can be on the
bus after ft_txe_n rises. A word driven while ft_txe_n is high is not taken.
The word behind it is already on the pins by then, so ft_wr_n is the OR of
its register and the registered ft_txe_n, and that word is driven with
ft_wr_n high. The bridge then leaves the bus idle for at least one cycle and
drives the oldest word not taken again once it has seen ft_txe_n low. Upstream
order therefore holds for any pattern of ft_txe_n, including a single high
edge between two low ones.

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
register access reaches the registers. The parser takes the word after it as
a command. Register accesses are executed one at a time in the order
received, and each completes before the next command is taken. A read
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
0x0001     VERSION           RO      0x00010001    major 31:16, minor 15:0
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
0x0010     R00               RW      0x10000       rotation, 18-bit signed, 1.0 = 65,536
0x0011     R01               RW      0
0x0012     R02               RW      0
0x0013     R10               RW      0
0x0014     R11               RW      0x10000
0x0015     R12               RW      0
0x0016     R20               RW      0
0x0017     R21               RW      0
0x0018     R22               RW      0x10000
0x0019     TX                RW      0             offset, 16-bit signed, coordinate units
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
command, because command words that the bridge has read and not executed
are lost in the reset.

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
any TAIL_LIMIT up to 68,386 and any value of the other two, which change
only which records are raised, stopped or unsearched. Bits above 16 read as
zero. They are captured with the transform when a pass is queued.

MDIO_COMMAND holds the register (4:0), the PHY address (9:5), read (10) and
the write data (31:16). A command written while MDIO_STATUS shows busy is
ignored.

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
out of reset. The bridge holds ft_wr_n, ft_rd_n and ft_oe_n high, the
HyperRAM controller stops CK and raises CS#, the receiver discards what
arrives and the transmitter holds TX_CTL low.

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
       that reply to end is lost with it. The transmitters of both ports are
       reset. The forwarded transmit clock keeps running. A request that
       reaches the transmit domain during the reset is answered after it.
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
       whole records only (see below).
     - cleared
     - every register and counter returns to its reset value, PASS_SEQUENCE
       included. The clock monitors keep their state.
     - register accesses and JOB writes when the reset ends, HyperRAM
       traffic 128 search cycles later
   * - hram
     - The burst on the bus is cut. While CS# is low, hr_ck gives only
       whole pulses, the last of them ending at most 15 ns after the reset
       starts. CS# rises on the third rising edge of the HyperRAM clock after
       the reset starts (the fourth when the reset starts in the setup window
       of the first), at least 7.5 ns after the last falling edge of hr_ck.
       The HyperRAM queues are emptied. A write burst that has not completed
       is lost and clears the fill buffer's valid flag. A scan read in
       progress ends with an error, and the running build, pass or dump ends
       with status 1.
     - unchanged, and they run afterwards
     - unchanged, and STATUS shows the HyperRAM not ready
     - 16 HyperRAM clocks after the reset ends, without a new power-up wait
       or training
   * - bridge
     - The result FIFO and the words on their way to the pins are lost, and
       so are result records produced while the bridge domain is in reset,
       all counted as in *kNN accelerator specification*, section End-of-pass
       record. A closing record that the bridge chip has not taken is
       written again after the reset. A dump loses its block in progress and
       every later block. Command words read and not executed are lost, and a
       read executed in the search domain is not answered.
     - unchanged
     - unchanged, except that command errors not yet counted are lost
     - when the reset ends, starting with the resynchronization record

A search reset leaves the bridge domain running. The upstream words that
have left the result FIFO are sent, the FIFO hands out the rest of a record
whose first word the bridge has already taken, and every record behind that
one is lost whole. The FIFO sees the reset by the third rising edge of ft_clk
after the reset starts, so a record that the bridge starts to take until then
still arrives. At most six upstream words wait beyond the FIFO (four in the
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
