kNN accelerator specification
=============================

The accelerator answers nearest-neighbor queries for a lidar odometry host.
Two lidars stream point packets into two gigabit Ethernet ports. Each port
converts the points to 16-bit fixed point and the scan writer places them in
the fill buffer of two scan buffers in HyperRAM. A commit turns the fill
buffer into the search buffer. A build bins the search scan into a hashed
voxel directory and a banked reference store in block RAM, and the result is
the keyframe. A pass transforms every point of the search scan with a rigid
transform from the host, searches the query's own voxel and the 26 around it
in the keyframe, and returns the eight nearest reference points with their
squared distances. Results leave through a 32-bit FT601-style FIFO bridge,
which also carries the host's register accesses.

The device is the LFE5U-85F, speed grade 7, in the CABGA554 package. The
design is written in SystemVerilog. The pin plan is in *Pin and bank plan*,
the clocks and resets in *Clock and reset plan*, and everything visible at
the ports and registers in *Interface specification*.

Data formats
------------

Coordinates
~~~~~~~~~~~

A coordinate is a 16-bit two's complement number with an LSB of 2^-8 m
(3.906 mm), so the range is -128 m to +127.996 m. A point holds x, y and z
in this format.

Point packet
~~~~~~~~~~~~

Each lidar sends its points as UDP datagrams in the module's own format.
Ethernet, IPv4 and UDP header fields are big-endian as usual. The payload
fields are little-endian.

=========  =====  ===================================================
Offset     Bytes  Field
=========  =====  ===================================================
0          2      magic, 0x4B50
2          1      version, 1
3          1      point count N, 1 to 90
4          4      frame number
8          4      sequence number
12         4      reserved, ignored
16 + 13i   4      x of point i, IEEE-754 single precision, metres
20 + 13i   4      y of point i
24 + 13i   4      z of point i
28 + 13i   1      intensity of point i
=========  =====  ===================================================

A datagram of N points must have a UDP length of 24 + 13N bytes, an IPv4
total length of 44 + 13N bytes and exactly 58 + 13N frame bytes before the
frame check sequence, so it is never padded. A datagram with a wrong magic,
version, count or length is dropped whole and counted as malformed.

A sequence number that is not the previous one plus one is counted as a
sequence gap, and the packet is still accepted. The previous one is that of
the last packet of the port that reached the search domain since the last
search reset, so the first packet after that reset is never a gap. The frame
number is kept only in the port's last-frame register.

Point conversion
~~~~~~~~~~~~~~~~

A coordinate f becomes c = round(f x 256), rounded to nearest with ties to
even. The converter works on the exponent and mantissa with shifts only.
Subnormal inputs and both zeros give 0. A point is dropped and counted when
any of its three coordinates is a NaN or an infinity, or when a rounded value
lies outside -32,768 to 32,767. Note that 127.998046875 m (32,767.5 units)
rounds to the even 32,768 and is therefore dropped.

Scan slots and HyperRAM layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan has 32,768 slots of 64 bits. Port A fills slots 0 to 16,383 and port
B fills slots 16,384 to 32,767, each in arrival order. The slot index is the
point index used everywhere else. A port that delivers more than 16,384
points to one scan has the excess dropped and counted.

=======  ======================================
Bits     Field
=======  ======================================
15:0     x
31:16    y
47:32    z
55:48    intensity
63:56    flags: bit 56 is the port (1 for B), the rest are zero
=======  ======================================

Scan buffer b occupies HyperRAM bytes b x 0x40000 to b x 0x40000 + 0x3FFFF.
Slot i of buffer b is at byte address b x 0x40000 + 8i, and its 64-bit word
is stored least significant byte first. Write bursts and the read bursts of
builds, passes and dumps move up to 16 slots (128 bytes) of one port inside
one group of 16 slots that starts at a multiple of 16. A census sample is one
read burst of up to four slots (32 bytes) that starts at a multiple of four
slots.

Each commit latches a fill count per port, nA and nB (0 to 16,384). The
filled slots of a scan are 0 to nA - 1 and 16,384 to 16,384 + nB - 1. Every
reader of a scan reads filled slots only.

Voxel key and hash
~~~~~~~~~~~~~~~~~~

The voxel shift k, 7 to 10, is set for each build (0.5 m to 4 m voxels). A
coordinate c has the axis key c >>> k (arithmetic shift), a signed value of
16 - k bits. The three axis keys are sign-extended to 9 bits and packed into
the 27-bit key K = {kx, ky, kz}, with kx in bits 26:18 and kz in bits 8:0.

The voxel with axis keys (kx, ky, kz) contains every point whose coordinates
satisfy kx x 2^k <= x <= kx x 2^k + 2^k - 1, and likewise for y and z. This
is the voxel's box.

The home slot of a key is the 13-bit value h(K), the exclusive OR of the
constants Q[i] for every bit i that is set in K.

====  ======  ====  ======  ====  ======
i     Q[i]    i     Q[i]    i     Q[i]
====  ======  ====  ======  ====  ======
0     0x1C24  9     0x08DD  18    0x0257
1     0x1173  10    0x027A  19    0x1539
2     0x0C9C  11    0x13B6  20    0x1F92
3     0x0002  12    0x11C1  21    0x0798
4     0x1E55  13    0x13C8  22    0x111B
5     0x1FDA  14    0x04D1  23    0x0F1A
6     0x1152  15    0x1CFC  24    0x11A4
7     0x024E  16    0x1DD8  25    0x0C6D
8     0x12CA  17    0x0951  26    0x00D9
====  ======  ====  ======  ====  ======

The constants are bits 31:19 of 27 successive states of the xorshift32
generator (shifts 13, 17, 5) started from 0x2545F491, first state after one
step. Each axis' nine constants are linearly independent, so two keys that
differ on one axis only never share a home slot.

A neighbor of key (kx, ky, kz) is (kx + dx, ky + dy, kz + dz) with dx, dy
and dz in -1 to 1. A neighbor whose axis key on any axis leaves the range
-2^(15-k) to 2^(15-k) - 1 is absent, so the search never wraps from +128 m to
-128 m.

Directory slot
~~~~~~~~~~~~~~

The directory has 8,192 slots of 64 bits.

=======  ============================================================
Bits     Field
=======  ============================================================
26:0     key
41:27    start address of the voxel's bucket in the reference store
57:42    point count n of the voxel, 1 to 32,768
62:58    longest displacement of the keys whose home is this slot
63       valid
=======  ============================================================

The displacement field belongs to the slot as a home, whatever key occupies
the slot. An invalid slot has count, start and displacement zero after a
build.

Reference word
~~~~~~~~~~~~~~

The reference store has 32,768 words of 54 bits, of which 46 are used. Word
address a sits at row a div 32 of bank (a + a div 32 + a div 1024) mod 32,
so that a capped bucket whose stride is a multiple of 32 still moves to a
new bank with every word.

=======  =================================================
Bits     Field
=======  =================================================
9:0      x offset inside the voxel, x - kx x 2^k (k bits)
19:10    y offset
29:20    z offset
44:30    point index
45       valid
53:46    zero
=======  =================================================

Offsets narrower than 10 bits are zero-extended. A lane rebuilds a reference
coordinate as (axis key << k) + offset.

Result record
~~~~~~~~~~~~~

Every upstream unit on the bridge starts with a header word whose bits 31:28
give its type. A pass emits one result record of nine words per query of its
scan.

=======  ============================================================
Bits     Header word 0
=======  ============================================================
14:0     query index
18:15    neighbor count, 0 to 8
19       capped: the pass ran with a cap below the top rung
20       out of range: the transformed query left the coordinate range
21       reserved, zero
24:22    pass number, bits 2:0 of the pass sequence number
27:25    reserved, zero
31:28    type, 0x1
=======  ============================================================

Words 1 to 8 hold the neighbors in order, nearest first. A neighbor word
holds the reference index in bits 31:17 and the scaled squared distance in
bits 16:0. The scaled distance is d^2 >> (2k - 13), which is below 98,304
for every point of the 27 searched voxels. A word after the last neighbor is
0xFFFFFFFF.

End-of-pass record
~~~~~~~~~~~~~~~~~~

Each pass ends with one end-of-pass record of eight words, after every result
record of the pass.

====  =======================================================================
Word  Content
====  =======================================================================
0     type 0x2 in bits 31:28, pass number in 24:22, status in 3:0
1     pass sequence number (32 bits)
2     result records emitted
3     result records lost to bridge resets
4     queries out of range
5     pass cycle count
6     cap rung in bits 2:0, census sample size in bits 31:16
7     reference words streamed in the census and the pass, saturating
====  =======================================================================

Word 2 counts the result records of the pass that reached the host or were
lost to a bridge reset, and word 3 counts those lost to a bridge reset, so
the host receives word 2 less word 3 result records of the pass. Unless a
search reset cuts the pass, word 2 counts a record for every query the pass
read, which is every filled slot of the scan when the pass completes. A
record is lost to a bridge reset when it is in the result FIFO or on its way
to the pins at the reset, or when the pass produces it while the bridge
domain is in reset. When a search reset cuts the pass, the records still in
the result FIFO at that reset are counted in neither word. RESULTS_DROPPED
adds up word 3 of every end-of-pass record that is not a refusal.

The host receives exactly one end-of-pass record for every pass. When a
search reset comes after the pass has written its end-of-pass record to the
result FIFO, that record still arrives if it has left the FIFO, and the
closing record with status 1 of section Resets takes its place otherwise. The
boundary between the two is given in *Interface specification*, section
Reset of one domain.

The pass cycle count runs from the cycle after the pass starts to the cycle
in which word 0 of the end-of-pass record that reaches the host enters the
result FIFO, in search clock cycles. The time to the last word leaving the
bridge is measured by the testbench.

==========  ==============================================================
Status      Meaning
==========  ==============================================================
0           complete
1           aborted by a reset of the HyperRAM or search domain
2           refused, the keyframe is not valid
3           refused, the search scan is not valid
==========  ==============================================================

Build record
~~~~~~~~~~~~

A build ends with one build record of six words.

====  =======================================================================
Word  Content
====  =======================================================================
0     type 0x3 in bits 31:28, k in bits 7:4, status in 3:0 (0, 1 or 3 as above)
1     voxels inserted
2     points placed
3     points dropped because 4,096 voxels were already in use
4     points dropped because no slot was found within 32 probes
5     longest displacement seen in bits 4:0, probes used in bits 31:8
====  =======================================================================

Scan dump records
~~~~~~~~~~~~~~~~~

A dump streams the search scan's filled slots in index order, port A's
first. It starts with a dump header record of two words and continues with
one dump block record for every read burst. A block holds up to 16
consecutive filled slots of one port, starting at a multiple of 16, and never
holds slots of both ports.

=======  =====================================================================
Word     Dump header record
=======  =====================================================================
0        type 0x4 in bits 31:28, status in bits 3:0
1        nA in bits 14:0, nB in bits 30:16
=======  =====================================================================

=======  =====================================================================
Word     Dump block record
=======  =====================================================================
0        type 0x6 in bits 31:28, slot count (1 to 16) in bits 20:16, first
         slot index in bits 14:0
1 + 2j   bits 31:0 of slot word j (y in 31:16, x in 15:0)
2 + 2j   bits 63:32 of slot word j
=======  =====================================================================

A refused dump (status 3) sends the header record only. Every record fits in
the result FIFO as one unit.

Register read response and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read answers with two words: 0x5 in bits 31:28 and the register
address in bits 15:0, then the data. After a reset of the bridge domain the
bridge sends the resynchronization record, two words 0xF0000000 and
0x5AC3E10F, before anything else. The host discards words until it sees this
pair.

Point input
-----------

Each port samples RGMII with IDDRX1F cells on its own receive clock. The PHYs
add the receive clock delay internally. The MAC takes a frame from the start
frame delimiter 0xD5, which may follow any number of 0x55 bytes. Any other
byte before the delimiter discards the burst without counting it. The MAC
checks the frame check sequence, RX_ER and the length, 64 to 1,522 bytes with
the frame check sequence, and passes the bytes to the filter.

A frame is a point datagram for the port when the destination MAC is the
port's address, the EtherType is 0x0800, the IPv4 header has version 4 and
IHL 5, the more-fragments flag and the fragment offset are zero, the protocol
is 17, the header checksum is correct, the destination address is the port's
IP address and the UDP destination port is the port's point port. The UDP
checksum is not checked. A VLAN tag makes the EtherType 0x8100, so a tagged
frame is filtered.

An ARP request is answered when its frame check sequence is good, its
destination MAC is the broadcast address or the port's, its hardware type is
1, its protocol type 0x0800, its address sizes 6 and 4, its opcode 1 and its
target protocol address the port's IP address. The reply is an ARP reply of
60 bytes plus the frame check sequence, from the port's MAC and IP address to
the sender hardware and protocol addresses of the request, sent to the sender
hardware address. Requests that arrive faster than the replies leave are
handled as in *Interface specification*, section Requests that meet.

The port's MAC address, IP address and point port reach the receive domain
only between frames, so every frame is judged against one configuration.
Until the configuration has first reached the receive domain after power-up,
every good frame is filtered.

Frame counting
~~~~~~~~~~~~~~

Each frame is counted once, in the first class that applies. The counters
are those of *Interface specification*, section Registers, with x for the
port, A or B.

======================================================  ==================
Class                                                   Counter
======================================================  ==================
bad frame check sequence, RX_ER or a bad length         PORT_x_CRC
ARP request answered by the port                        none
ARP request not answered because another one waits      PORT_x_FILTERED
not a point datagram for the port, other ARP frames     PORT_x_FILTERED
point datagram with a bad payload                       PORT_x_MALFORMED
point datagram without room in the point FIFO           PORT_x_OVERFLOW
point datagram committed                                PORT_x_PACKETS
======================================================  ==================

The invalid points of a committed datagram are counted in PORT_x_INVALID. A
datagram whose points are all invalid is committed and counts in
PORT_x_PACKETS, PORT_x_INVALID and PORT_x_FRAME and in the sequence check, but
delivers no point.

Point FIFO
~~~~~~~~~~

Points are converted while the datagram arrives and are written to the port's
point FIFO behind a header word with the frame number in bits 31:0 and the
sequence number in bits 63:32. The datagram is committed to the FIFO only
after its frame check sequence passes, so a datagram cut short by a bad frame
check sequence, a malformed payload or a reset of the port leaves nothing
behind. The free space is tested when frame byte 53 arrives, counting the
first byte of the destination MAC as byte 0. A datagram that finds fewer than
91 free words then is dropped and counted as an overflow, and so is a
datagram that the FIFO refuses later because the search domain is in reset.

Scan writer
~~~~~~~~~~~

The scan writer takes whole packets from the two point FIFOs and alternates
between the ports when both have a packet waiting. It gives each point the
next slot of its port. When a port's slot count reaches a multiple of 16, the
group of 16 slots is written to the fill buffer as one burst. A burst that
the write queue cannot take whole, or that meets a HyperRAM that is not
ready, is sent again whole. A burst that the HyperRAM controller has taken
but not completed when the HyperRAM becomes not ready is lost, and it clears
the fill buffer's valid flag.

A commit waits for the packet in progress, writes both ports' partial bursts,
waits until every write burst is complete, latches nA and nB, swaps the
buffers and clears both fill counts. Packets that arrive meanwhile wait in
their point FIFOs and go into the new fill buffer. The new fill buffer starts
valid. The search scan is valid when its fill buffer was valid at the commit.

Keyframe build
--------------

A build reads the search scan's filled slots in index order twice and runs
three steps.

1. Count. For each point the builder forms the key and looks it up from its
   home slot, probing h, h + 1, and so on modulo 8,192. A matching key has
   its count incremented. At the first invalid slot the key is inserted with
   count 1, unless 4,096 voxels are already in use, in which case the point
   is dropped and counted. A key not placed within 32 probes (displacement 0
   to 31) is dropped and counted. An insertion at displacement d raises the
   home slot's longest displacement to d when it is larger.
2. Assign. The slots are visited in address order, and each valid slot gets
   the running sum of the counts before it as its start address.
3. Place. The scan is read again in index order. Each point whose key is
   found is written at the voxel's start plus the number of its points
   already placed. A point dropped in step 1 is dropped again.

A voxel's bucket therefore holds its points in index order. The keyframe is
marked invalid when a build starts and valid when it completes.

Search pass
-----------

Pass cap
~~~~~~~~

A pass applies one cap C to every bucket it streams. C is a rung of the
ladder below, chosen by the census at the start of the pass.

======  ===============
Rung    C
======  ===============
0       no cap
1       512
2       256
3       128
4       64
5       32
6       16
7       8
======  ===============

A bucket of n points with n > C is streamed with the stride s = ceil(n / C),
so it yields the words at offsets 0, s, 2s and so on below n. Otherwise s is
1. Because C is a power of two, s = (n + C - 1) >> log2(C).

Census
~~~~~~

The census runs at the start of every pass. It reads a sample of the search
scan, four consecutive filled slots in every group of 64, and runs the
sampled queries through the pass's own transform, scheduler, probe engine
and lanes without emitting results. Group j of a port holds the port's slots
64j to 64j + 63. Its sample is the four slots that start at
64j + 4 x (s_j & 15), where s_j is the state of a 16-bit Fibonacci LFSR with
taps 16, 14, 13 and 11 after j + 1 steps from 0xACE1 (each step shifts left
and feeds bit 15 ^ bit 13 ^ bit 12 ^ bit 10 into bit 0). Sampled slots that
are not filled are skipped. The two ports' groups are read alternately, as
in the query order below. Each sample is read as one HyperRAM burst, so a
full scan is sampled in 512 bursts of 32 bytes.

For a sampled query, the own voxel is streamed without a cap when it holds
at most 64 points. Each lane then decides, as in a pass, which of the other
present buckets it would need. When the own voxel is absent or holds more
than 64 points, it is not streamed and every present bucket counts as
needed. The census sums over the sampled queries

  S(0) = sum of n_own + sum over needed buckets u of n_u

  S(r) = sum over every present bucket u, own included, of min(n_u, C_r), for r = 1 to 7

where n_own is zero when the own voxel is absent. Below the top rung every
present bucket is counted, because a capped own voxel leaves the eighth
neighbor farther away and more buckets are then needed. The predicted pass
cycles are P(r) = (S(r) x CENSUS_SCALE) >> 12. The pass uses the lowest rung
r at or above CAP_MIN_RUNG with P(r) <= PASS_BUDGET, or rung 7 when none
qualifies. The census sample size counts every sampled filled slot,
out-of-range queries included. The census time counts in the pass time, and
PASS_BUDGET leaves room for it.

Progress check
~~~~~~~~~~~~~~

This subsection is proposed and is not in the RTL. The bit-exact model
applies it only when run with its progress-check option, and the records keep
the form given above. Its review found that the bound below does not hold as
written, because the schedule clock stops while the packer waits and a pass
can bank that credit (*Design review*, section Progress check review), so it
must change before any RTL is written.

The census reads the same slots in every pass, so a crowd that lies only in
the other 60 slots of each group of 64 is never sampled, and the pass runs at
the rung of the street around it. The progress check bounds the pass whatever
the census predicted. It compares the queries started with a schedule, and
from the first cycle in which the pass is behind it, every batch that a
stream starts runs at the fallback rung 7.

The schedule clock T counts search clock cycles from the first cycle after
the rung choice, except the cycles in which the result packer holds a record
for which the result FIFO has no room. A pass held back by the host's read
rate therefore never falls behind. The started count I counts the queries of
every batch that a stream has started, out-of-range queries included. With N
the number of filled slots of the search scan, the pass is behind in the
first cycle in which

  T x N > 32,768 x N + PASS_BUDGET x I

and it stays switched until it ends. Two accumulators form both sides, one
adding N in every cycle that T counts and one adding PASS_BUDGET for every
started query, so no multiplier is needed. The comparison uses the values of
the cycle before.

A batch takes its rung when its stream starts it. It runs at the census rung
before the switch and at rung 7 after it, for every one of its buckets. A
batch started before the switch ends at the census rung. The census, the
rung choice and the rung in end-of-pass word 6 are unchanged. Which queries
are raised depends on timing, so the model does not predict it, as with
words 5 and 7. Every record stays exact, because each result record names
its own rung.

=================  ==========================================================
Field              With the progress check
=================  ==========================================================
header bit 21      raised: the query was searched at rung 7 after the switch,
                   never set for an out-of-range query
header bit 19      capped: the pass rung is not 0 or the query is raised
end word 4         queries out of range in bits 15:0, raised result records
                   counted in word 2 in bits 31:16
end word 6, bit 3  set when word 4 counts a raised record
=================  ==========================================================

The bound follows from three figures. A batch started before the switch
streams at most the 32,768 words of the store, with 27 headers and its load
words, so it ends within about 33,000 cycles, or 66,000 when the other stream
of its store port wants the same group on every word. A batch of b queries
started after the switch streams at most 27 x (8 + 1) + 7 + 2 = 252 cycles,
63 / b cycles a query over the four streams. For a full scan of 32,768
queries the schedule allows 17.2 cycles a query at the default PASS_BUDGET
of 564,000, and the drain at 150 MB/s takes 18 cycles a record.

Without a switch, the last batch starts by T = 32,768 + PASS_BUDGET =
596,768, so the pass ends within the census time (35,555 cycles at most in
the study), 16 cycles of rung choice, 596,768 and 66,000 cycles, about
698,000 cycles (9.3 ms). The cycles that T leaves out are cycles of the
drain. With a switch, the switch lies on the schedule, which is faster than
the drain, so the latest end follows a switch at the start: the census time,
32,768 cycles, the drain of 589,840 cycles and the 66,000 cycles of the
batches in flight, about 724,000 cycles (9.7 ms). This holds as long as the
batches started after the switch average at least 4 queries, or 7 when
every word waits for the other stream of its port. A crowd in a few voxels
fills every batch with 7 queries. A scan whose queries share no voxel
within the scheduler window is not bounded this way.

Query order and transform
~~~~~~~~~~~~~~~~~~~~~~~~~

The query reader reads the filled slots in bursts of up to 16 slots,
alternating between the ports: burst 0 of port A, burst 0 of port B, burst 1 of port A,
and so on, until one port runs out, then the rest of the other port.

The transform computes, per axis,

  q'_x = ((R00 x + R01 y + R02 z + 2^15) >>> 16) + tx

with 18-bit signed coefficients R (1.0 is 65,536) and 16-bit signed offsets
t in coordinate units, exactly, with no intermediate rounding. A query whose
result on any axis lies outside -32,768 to 32,767 is out of range. It gets a
result record with zero neighbors and the out-of-range flag, and is not
searched.

Neighbor search
~~~~~~~~~~~~~~~

For a query q the candidates are the points streamed from the buckets of the
27 voxels around q's voxel, each bucket under the pass cap. The result is the
eight candidates with the smallest (d^2, index), compared at full precision,
where d^2 is the exact squared Euclidean distance in coordinate units. Fewer
than eight candidates give fewer neighbors.

The buckets of a batch are visited in this order: the own voxel, the six
face neighbors, the twelve edge neighbors, the eight corner neighbors. Within
a group the order is by dz, then dy, then dx, each from -1 to +1. Absent
keys and keys not in the directory are skipped.

Before a bucket the streamer sends its box to the lanes. A lane needs the
bucket unless it already holds eight entries and the squared distance from
its query to the box is strictly greater than its eighth entry's d^2. The
bucket is streamed when any lane of the batch needs it. Every point of a
skipped box is strictly farther than that lane's eighth entry, so skipping
never changes a result.

Scheduling
~~~~~~~~~~

Results do not depend on scheduling. The scheduler keeps a window of up to
1,024 transformed queries. When a stream is free it issues the group of the
oldest query in the window: up to seven queries of that voxel, oldest first.
The four streams serve seven lanes each. The order of result records within
a pass is therefore free, and each query index appears exactly once.

Jobs
----

Commits, builds, passes and dumps are jobs. The queue holds four waiting jobs
besides the running one, and the jobs run one at a time in the order of
their JOB writes. A job starts only when the job before it has ended. A
commit ends when the buffers have flipped, a dump when its last record has
entered the result FIFO, and a build or pass when the bridge chip has taken
the last word of its closing record (a build record or an end-of-pass
record). The transform and the CAP_MIN_RUNG, PASS_BUDGET and CENSUS_SCALE
registers are captured when a pass is queued. A job that needs the keyframe
or the search scan checks the valid flag when it starts, and ends at once
with a refusal status when it is not set.

Special cases
~~~~~~~~~~~~~

The search scan is not valid before the first commit. A commit of an empty
fill buffer gives a valid search scan with nA and nB zero. A dump of that scan
sends the header record alone, and a pass over it sends only its end-of-pass
record.

A build with k outside 7 to 10 is refused by the JOB register and sends no
record. A build refused because the search scan is not valid sends a build
record with the requested k, status 3 and zero in words 1 to 5, and leaves
the keyframe and the KEYFRAME register unchanged.

A refused pass still takes a sequence number. Its end-of-pass record carries
the status, the pass number and the sequence number, with zero in words 2,
3, 4, 6 and 7. The keyframe is checked before the search scan, so status 2
is reported when both are invalid.

The header record of a refused dump carries nA and nB of the search scan.

A point with a NaN, an infinity or an out-of-range coordinate is counted as
invalid and never counts toward the 16,384 points of its port. Every point
beyond those 16,384 is counted as excess.

The capped flag is set in every result record of a pass whose rung is not 0,
out-of-range records included.

An out-of-range sampled query counts in the census sample size and adds
nothing to the census sums. In the census, a lane decides which other
buckets it needs from the entries of the own voxel alone, because no other
bucket is streamed.

Build record word 5 counts the directory slots read by the count step. A
point that matches or is inserted at displacement d counts d + 1, as does a
point that finds an invalid slot at displacement d when 4,096 voxels are
already in use. A point dropped at the probe limit counts 32.

Resets
~~~~~~

What a reset of one domain does at the ports is given in *Interface
specification*, section Reset of one domain. Its effect on jobs and records
is given here.

A HyperRAM reset ends a scan read in progress with an error. The running
build, pass or dump then ends with status 1, and a build leaves the keyframe
invalid. A running commit completes. Jobs waiting in the queue stay there.

A search reset empties the job queue, sets PASS_SEQUENCE to 0, returns every
register to its reset value and leaves no valid search scan, no keyframe and
an empty fill buffer. A build or pass that was running gets a closing record
with status 1 once the reset has ended. It carries the build's k, or the
pass's pass number and sequence number with words 2 and 3 as in section
End-of-pass record, and zero in every other word. It follows every record of
the cut job that had left the result FIFO and precedes every record of a
later job. A build or pass runs until its closing record has left on the
bridge, so the reset can find that record already written. If it has left
the result FIFO it arrives as written and stands for the job, and no record
with status 1 follows. A dump cut by a search reset sends nothing more, so
the host sees only the blocks that had left the result FIFO, and the same
holds for the blocks still in the FIFO of a dump that has ended.

A bridge reset loses the result records that are in the result FIFO or on
their way to the pins, and every result record that a pass produces while
the bridge domain is in reset. A closing record that a bridge reset cuts or
loses before the bridge chip has taken it is written again whole once the
bridge domain is out of reset, with the counts that the reset changed.

A bridge reset during a dump drops the block in progress and every later
block. The dump still reads the scan to its end and finishes with status 0,
or 1 when a HyperRAM reset also cut the read. A HyperRAM reset during a dump
cuts the scan read, and the block that would hold the first slot not read is
discarded, so the dump ends with the blocks before it and LAST_JOB shows the
dump with status 1. The dump header record keeps status 0 in both cases.

HyperRAM
--------

The controller drives a 64 Mbit HyperRAM with an 8-bit DDR bus at 100 MHz.
It keeps the device's power-on configuration, an initial latency of six
clocks with fixed double latency, and wrapped bursts are not used. Each
access sends the 48-bit command with bit 47 set for a read, bit 46 clear for
the memory space and bit 45 set for a linear burst. The address in bits
44:16 and 2:0 counts 16-bit half-words. Write bursts drive RWDS low so that
every byte is written.

Transactions
~~~~~~~~~~~~

The command takes the first three clocks of CK after CS# falls. The twelve
latency clocks count from the third, so the first data byte is driven or
taken on the fifteenth rising edge of CK after CS# falls. Data move two bytes
a clock in ascending address order, the first on the rising edge. CK runs
only for the command, the latency and the burst's own bytes, and stops after
the last data clock. A burst moves whole 8-byte slots, at most 128 bytes,
and never crosses a 128-byte boundary.

hr_ck comes from the second half of its DDR output cell on the 90 degree
copy of the HyperRAM clock, so it rises 7.5 ns after the HyperRAM clock edge
that starts its bus cycle. DQ, RWDS and CS# change only on edges of the
HyperRAM clock, 2.5 ns from the nearest edge of hr_ck. CS# stays low longer
after a read than after a write, so that the device has finished driving DQ,
and then stays high for four clocks. The times are in the CS# table of
section Timing budget.

Read capture
~~~~~~~~~~~~

Every DQ input and RWDS pass through a DELAYF cell into an IDDRX1F cell on
the HyperRAM clock, and the nine delays always move together. A delay cell
has 128 steps of 25 ps. The capture takes the first byte of a burst
at a trained position, counted in half clocks, and expects RWDS high with
every even byte and low with every odd one.

Training reads 16 bytes at each of the 128 delay steps and notes in which
half clock the first high sample of RWDS appears and whether RWDS alternates
over all 16 bytes. It sets the delay 80 steps (2 ns) inside the longest run
of clean steps with the same half clock, counted from the end where that half
clock changes, or to step 64 when all 128 steps agree. A sweep without 16
such steps starts again. Later reads take their bytes from the half clock
found. Training takes about 70 us.

Power-up and resets
~~~~~~~~~~~~~~~~~~~

After configuration the controller waits 150 us before its first access and
then trains the read capture. The HyperRAM is reported ready in STATUS when
both have finished. A HyperRAM reset repeats neither, because neither the
device nor the delay cells are reset. A read that starts while the HyperRAM
is not ready waits for it. A HyperRAM reset cuts the burst on the bus with
whole pulses of hr_ck, and CS# rises at least 7.5 ns after the last of them,
as given in *Interface specification*, section Reset of one domain. The flop
that enables hr_ck has no reset and follows only the falling edge of the 90
degree clock, so the reset never changes the clock cell's input near the edge
that takes it. A read in progress then ends with read_error, whether or not a
burst was outstanding, a write burst in progress is lost, and a build, pass or
dump that is running ends with status 1. After a search reset the scan store waits before
it sends anything to the HyperRAM, so that a burst that the controller had
started before the reset ends first. The times are given in *Interface
specification*, section Reset of one domain.

Timing budget
~~~~~~~~~~~~~

The figures of the device and the board are assumed, as marked. The read
window is one half clock, less the skews and the capture's setup and hold.

==========================================  =============  ========
Read capture                                Value          Assumed
==========================================  =============  ========
half clock at 100 MHz                       5.0 ns
device DQ to RWDS skew                      0.45 ns        yes
board skew between DQ and RWDS              0.1 ns         yes
pin and delay cell skew                     0.2 ns         yes
IDDRX1F setup and hold                      0.8 ns         yes
clock jitter                                0.2 ns         yes
window left                                 3.25 ns
device CK to DQ and RWDS delay              1.0 to 5.5 ns  yes
delay cell range                            3.2 ns
==========================================  =============  ========

Successive windows are one half clock apart with a gap of 1.75 ns between
them, which the delay range spans, so a sampling point exists at every CK to
DQ delay. The training must find it across the whole assumed range.

==========================================  =============  ========
Write data                                  Value          Assumed
==========================================  =============  ========
CK edge to data edge, 90 degrees            2.5 ns
CK and DQ output path skew                  0.3 ns         yes
board skew                                  0.1 ns         yes
PLL output phase error                      0.1 ns         yes
duty cycle distortion                       0.25 ns        yes
margin left each side                       1.75 ns
device setup and hold                       0.6 to 1.0 ns  yes
==========================================  =============  ========

==========================================  =============  ===============
CS#                                         Design         Device, assumed
==========================================  =============  ===============
setup to the first rising edge of CK        17.5 ns        at least 3 ns
hold after the last falling edge, write     7.5 ns
hold after the last falling edge, read      17.5 ns
high between transactions                   40 ns          36 to 40 ns
low at most, a 128-byte read                810 ns         4 us
==========================================  =============  ===============

The design figures are taken between the clock edges that launch CS# and CK.
The two output paths differ by the fabric delay of CS#, which the setup and
hold figures leave room for.
