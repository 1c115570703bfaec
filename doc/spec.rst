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
19       capped: the record's rung (bits 27:25) is not 0
20       out of range: the transformed query left the coordinate range
21       unsearched: answered with zero neighbors by the pass time
         bound, without a search
24:22    pass number, bits 2:0 of the pass sequence number
27:25    rung at which the query's batch was searched, 0 to 7
31:28    type, 0x1
=======  ============================================================

An out-of-range query has bit 20 set, zero neighbors, bit 21 clear and the
rung of its batch. An unsearched query has bit 21 set, zero neighbors and
rung 0, so bit 19 is clear. Section Pass time bound gives the rung of each
batch and the queries that are unsearched.

Words 1 to 8 hold the neighbors in order, nearest first. A neighbor word
holds the reference index in bits 31:17 and the scaled squared distance in
bits 16:0. The scaled distance is d^2 >> (2k - 13), which is below 98,304
for every point of the 27 searched voxels. A word after the last neighbor is
0xFFFFFFFF.

End-of-pass record
~~~~~~~~~~~~~~~~~~

Each pass ends with one end-of-pass record of 17 words, after every result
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
6     census rung in bits 2:0, census cut short by CENSUS_LIMIT in bit 3,
      census sample size in bits 31:16
7     reference words streamed in the census and the pass, saturating
8     queries answered with at least one neighbor
9     queries answered with eight neighbors
10    neighbor pairs returned
11    raised result records in bits 15:0, unsearched result records in
      bits 31:16
12    pass cycle of the raise in bits 19:0, saturating, 0 without a raise
13    pass cycle of the cutoff in bits 19:0, saturating, 0 without a cutoff
14    records raised by tail_raise in bits 15:0, records unsearched by
      tail_cutoff in bits 31:16
15    unsearched records of stopped batches in bits 15:0
16    pass cycle of Q in bits 19:0, saturating, 0 for an empty scan
====  =======================================================================

Words 8 to 10 are the match counts of *Interface specification*, section
Distance limit and match counters, which defines them. Word 11 counts the
raised and unsearched records among those of word 2, and words 12 and 13
give the cycles in which pass_raise and pass_cutoff first went high, as in
section Pass time bound. Words 14 to 16 are those of section Tail bound, and
the records they count are among those of word 11. Unused bits are zero.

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
hardware address. Bytes 42 to 59 of the reply are padded with zero bytes.
Requests that arrive faster than the replies leave are handled as in
*Interface specification*, section Requests that meet.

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

Each batch streams every one of its buckets under one cap C, that of its
rung in the ladder below. The census chooses the census rung at the start of
the pass, and a batch runs at that rung unless the pass time bound raises it
to rung 7.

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
at most 64 points. Each lane then decides, as in a pass and with the pass's
distance seed, which of the other present buckets it would need. When the
own voxel is absent or holds more than 64 points, it is not streamed, the
lanes hold no entry, and a bucket counts as needed when its box distance is
at most the seed's bound, which without a limit is every present bucket.
The census sums over the sampled queries

  S(0) = sum of n_own + sum over needed buckets u of n_u

  S(r) = sum over every present bucket u, own included, of min(n_u, C_r), for r = 1 to 7

where n_own is zero when the own voxel is absent. Below the top rung every
present bucket is counted, because a capped own voxel leaves the eighth
neighbor farther away and more buckets are then needed. The predicted pass
cycles are P(r) = (S(r) x CENSUS_SCALE) >> 12. The census rung is the lowest
rung r at or above CAP_MIN_RUNG with P(r) <= PASS_BUDGET, or rung 7 when none
qualifies. The census time counts in the pass time, and PASS_BUDGET leaves
room for it.

The census takes sampled slots for CENSUS_LIMIT cycles. A sampled slot is
taken when the search front takes its word from the scan reader within
CENSUS_LIMIT cycles of the census start, a few cycles after the pass start.
From then on the census takes no further slot. The scan reader's
remaining words are taken and dropped until its last word. The batches
that the probe engine accepts from then on get no lookups and no buckets,
as under the cutoff of section Pass time bound, so the sampled queries still
in the scheduler add nothing to the sums. The batches accepted before the
limit are searched to the end, and the census rung is chosen from the sums.
End-of-pass word 6 bit 3 is set when the limit dropped at least one sampled
filled slot, at the scan reader or at the probe engine. The census sample size counts every sampled filled
slot that the census took, out-of-range queries included. With CENSUS_LIMIT
at 0 the census takes no slot, every sum is zero and the census rung is
CAP_MIN_RUNG.

Pass time bound
~~~~~~~~~~~~~~~

The census predicts a pass from a sample, and a sample can miss the work,
for example a crowd that lies only in the slots the census never reads. The
pass time bound ends a pass within 10 ms (750,000 search cycles) at the
specification's host rate of 150 MB/s whatever the census predicted, on any
scan except the census case of section Census term below. The search front keeps a monitor M, the earliest cycle at which
the pass could have drained. Once M reaches RAISE_LIMIT, every batch that a
stream starts runs at rung 7. Once it reaches CUTOFF_LIMIT, every batch that
is started is not searched, and its queries are answered at once with zero
neighbors and the unsearched flag.

Monitor
^^^^^^^

The pass clock T is 0 in the cycle after the pass job starts and grows by
one in every search cycle, so end-of-pass word 5 is T of the cycle in which
word 0 enters the result FIFO. N = nA + nB is the number of filled slots of
the search scan, and P is the number of result records of the pass that the
result packer has taken from the search back. A result record of 36 bytes
leaves the bridge in 240 ns at 150 MB/s, which is 18 search cycles
(DRAIN_CYCLES).

A virtual drain stands for a host that reads at exactly 150 MB/s. Its count
V holds every record taken and not yet drained. A record counts in V from
the cycle in which it is taken, the virtual drain works on one record for 18
cycles, and it starts on the next record at once while V is not zero, so a
record taken while V is zero leaves V at the end of its 18th cycle. The monitor clock T' counts every cycle
of the pass except a cycle in which the result packer waits for room in the
result FIFO (packer_waiting, registered in the host port) while V is zero.
The monitor is

  M = T' + 18 x (N - P)

M is the cycle at which a host reading at 150 MB/s would take the last record
of the pass if every record not yet taken were ready now. At 150 MB/s or
faster the result FIFO never fills while V is zero, so T' = T and a pass
held back by the host banks no time. A slower host fills the result FIFO
while the virtual drain has nothing left, and those cycles are left out, so
the host's own rate never raises or cuts off a pass.

M is an accumulator, loaded with 18 x N when the pass starts, which adds one
in every cycle that T' counts and subtracts 18 for every record_taken pulse
from the host port, so no multiplier is needed. It saturates at 2^20 - 1.
M_T is its value in cycle T. A record taken in cycle T is subtracted by
cycle T + 2 at the latest, and the lag only raises M.

The pass phase begins in the cycle after the census rung is chosen and lasts
until the job ends. The two switches are registered outputs of the search
front.

===========  ================================================  ============
Switch       High from                                         Until
===========  ================================================  ============
pass_raise   cycle T + 1, where T is the first cycle of the    the job ends
             pass phase with M_T >= RAISE_LIMIT
pass_cutoff  cycle T + 1, where T is the first cycle of the    the job ends
             pass phase with M_T >= CUTOFF_LIMIT
===========  ================================================  ============

Both switches are low during the census. End-of-pass word 12 gives the pass
cycle in which pass_raise is first high, and word 13 that of pass_cutoff,
each 0 when its switch stayed low and 0xFFFFF when it first went high at
cycle 1,048,575 or later. M grows by at most one a cycle, so the
cutoff comes at least CUTOFF_LIMIT - RAISE_LIMIT cycles after the raise
unless M is already above RAISE_LIMIT when the pass phase begins.

Rung and unsearched flag
^^^^^^^^^^^^^^^^^^^^^^^^

A batch takes its rung when its stream starts it, which is when the stream
takes the batch's first query. The rung is 7 if pass_raise is high and the
census rung is below 7, and the census rung otherwise. The batch keeps that
rung for every one of its buckets, and each of its result records carries it
in header bits 27:25. A stream sees each switch at most four cycles after
the cycle T + 1 of the table.

A batch that the probe engine accepts while pass_cutoff is high gets no
directory lookups, and a batch that a stream starts while pass_cutoff is
high streams no bucket. The probe engine marks the queries of a batch it
accepts under the cutoff, and a stream treats a batch whose first query is
marked as started under the cutoff, whatever its own copy of pass_cutoff
shows, so that the two never disagree. Each in-range query of such a batch is unsearched,
and its result record has zero neighbors, header bit 21 set and rung 0. An
out-of-range query keeps its out-of-range record with the rung of its batch.
A batch that the probe engine accepted before the cutoff and that its stream
starts after it has had its lookups, and the stream discards its buckets
without streaming them. The census is never raised or cut off.

A raised record is a result record whose rung is 7 while the census rung is
below 7, so the out-of-range records of a raised batch count as raised.
End-of-pass word 11 counts the raised and the unsearched records among those
of word 2, and word 6 keeps the census rung.

Every record is exact for what its header states. A record that is not
unsearched holds the result of section Neighbor search at the rung in its
bits 27:25. Which queries are raised or unsearched depends on timing, that
is on the host's read rate, on the HyperRAM traffic of the lidars' writes
and on the order in which batches reach the streams. The bit-exact model
therefore reproduces each record at the rung and flag that the record
states. It does not predict words 5, 7, 12, 13 and 16, and it predicts words
8 to 11 only for a pass in which no switch of this section or of section
Tail bound is taken and no batch is stopped, since they otherwise follow
from the records as they came. A census cut by CENSUS_LIMIT depends
on timing as well, so word 6 and the census rung are then not predicted
either.

A host that reads more slowly than 150 MB/s fills the result FIFO, and once
V is zero the cycles it then holds the packer are left out of T'. Before
that, M can run ahead of the 150 MB/s monitor by at most one result FIFO of
records (910 records, 16,380 cycles). A street pass of 32,000 queries at
80 MB/s (33.75 cycles a record) therefore keeps M at most 16,380 cycles above
its value at 150 MB/s, which stays below RAISE_LIMIT, so it is neither raised
nor cut off and takes about 14.6 ms, as its drain requires. The bound of 10
ms does not hold below 150 MB/s. A pass whose switches come at a slower host
ends at most 750,000 cycles after its start, plus every cycle left out of T'
in the pass, plus (c - 18) cycles for every record taken between the last
cycle with nothing for the bridge to send and the first cycle left out,
where c is the host's cycles a record (about 30,700 cycles at 80 MB/s for a
pass that ends on the cutoff term). A slow host also hides a slow search,
because the cycles it holds the packer are left out whatever the search is
doing, so a scene such as voxel_spread is neither raised nor cut off at
80 MB/s and its pass runs as long as its search.
A crowded scene such as corner_2000 can be raised below 150 MB/s.

Derivation of the bound
^^^^^^^^^^^^^^^^^^^^^^^

The derivation assumes a host that, from any cycle in which a word waits on
the bridge, takes at least n words within 2n + J cycles for every n, with a
pause J of at most 512 search cycles (about one USB packet), and that reads
at most one register every 10 us during a pass. Both figures are assumed.
The register reads cost at most 4,000 cycles of the bridge in 10 ms.

Let t be the last cycle of the pass in which the bridge has no word of the
pass to send. From t on, the bridge sends a word every two cycles until the
pass ends. The words still to be sent are those of the N - P records not yet
taken, of the record that the packer may be writing and of the end-of-pass
record, at most 9 x (N - P) + 26. With L cycles for the first of them to
reach the pins, the pass ends by M_t + 52 + L. The result FIFO's crossing
and the bridge take about ten bridge clocks (eight search cycles), the host's
pause J adds 512 cycles and its register reads 4,000, and the bound allows
E = 4,612 cycles for these terms, so the pass ends by M_t + E.

It remains to bound M_t. During the census M_t = t + 18 x N, at most C + 18
x N, where C is the pass cycle at which the pass phase begins. In the pass
phase before the cutoff, M_t is below CUTOFF_LIMIT + d, where d = 5 covers
the switch register and the streams' own copies. After the cutoff at t_c, M
grows by at most one a cycle. The bridge can still run out of words only
until the batches already under way have given their records, because from
then on every query is answered without a search, and the search back gives
a record at least every 14 cycles, faster than the 18 in which the bridge
sends one. For the batches started at rung 7 between the raise and the
cutoff, that takes H(7). A batch started at the census rung r before the
raise at t_r ends by t_r + H(r), and at that cycle M is at most RAISE_LIMIT +
d + H(r), because the cutoff came at least CUTOFF_LIMIT - RAISE_LIMIT cycles
after the raise. Every pass therefore ends by

  max(CUTOFF_LIMIT + H(7), RAISE_LIMIT + H(r), C + 18 x N + H(7)) + d + E

where the last term covers a pass whose M is above the limits as soon as its
pass phase begins.

H(r) is the longest time from a switch to the last record of the batches
that the probe engine had accepted before it, when the started batches run
at rung r. Each stream holds at most one started batch and one batch waiting
behind it, and at most two accepted batches are still in their lookups. In
the worst case a stream's started batch waits for the lookups of both
accepted batches, streams at rung r and ends, and then the batch behind it
runs at the new setting and ends:

  H(r) = 896 + 27 + B(r) + 413 + B' + 413

The lookups of the two accepted batches take 2 x 14 x 32 = 896 cycles, and
their 27 buckets leave the probe engine one a cycle. A started batch of up
to seven queries at rung r takes at most

  B(r) = 7 + 27 x (2 + 16) + 2 x w(r)

cycles: seven load words, a header and a recheck for each of the 27 buckets
with up to 16 cycles for the lanes' answer, and two cycles for each of its
w(r) words. w(0) = 32,768, the whole store, and w(7) = 27 x 8 = 216, so B(0)
= 66,029 and B(7) = 925. An end word takes 21 cycles to reach the lanes'
results, and the collector then serves up to 27 other lanes first, at 14
cycles each, so each batch ends within 413 cycles of its last word. The
batch behind takes B' = B(7) after the raise and 34 cycles after the cutoff,
its seven load words and 27 buckets discarded one a cycle. This gives H(0) =
68,703 and H(7) = 2,708. H(r) is largest at rung 0, so H(0) stands for any
census rung.

The figures below were read from the RTL of commit 13fd5d8 and read again
in the RTL with registered unit interfaces. There a started batch takes at
most 2 W + 487 cycles for W words, 66,023 at rung 0 and 919 at rung 7, a
word still waits at most one cycle for its bank group because the store
retries a refused read in the next cycle, and the collector still gives a
record every 14 cycles, so the defaults keep their margins. The stream's
switch copies add one cycle, which d covers.

=======================================  ======  ==================================================
Figure                                   Value   Source
=======================================  ======  ==================================================
lookups of a batch on directory port A   14      probe_engine.sv, port A looks up the even bucket
                                                 positions 0 to 26
probes of a lookup, at most              32      PROBE_LIMIT, knn_pkg.sv
probes a cycle on each directory port    1       probe_engine.sv, four lookups share a four-stage
                                                 ring
accepted batches still in their lookups  2       probe_engine.sv, two result buffers
batches a stream holds                   2       bucket_streamer.sv query queue and probe_engine.sv
                                                 stream_free, which sends a batch only to a
                                                 stream whose query queue is empty
wait of a word for its bank group        1       reference_store.sv, the priority passes to the
                                                 stream that waited
header or recheck slot to the first      16      bucket_streamer.sv slot queue and need queue,
word of its bucket                               READ_LATENCY = 5, distance_lane.sv stages
end word to the lanes' results           21      bucket_streamer.sv, distance_lane.sv eight copy
                                                 tokens
record spacing of the collector          14      result_collector.sv, seek, eight reads and three
                                                 capture cycles
record spacing of the packer             9       result_packer.sv, one word a cycle
scheduler window and input queue         1,040   query_scheduler.sv, SCHEDULER_WINDOW and
                                                 QUEUE_DEPTH
scheduler, a batch of one query          6       query_scheduler.sv, from a window that holds
                                                 queries, two walk and three invalidate cycles
                                                 and the next walk's start
scheduler, a query through an empty      13      query_scheduler.sv, the pop, three insertion
window                                           stages, the oldest-query scan and the walk
switch delay d                           5       search_front register, stream copies, to be
                                                 confirmed at integration
=======================================  ======  ==================================================

The scan reader needs about 66 cycles for 16 queries (the study's costing
of a 128-byte read), well under 14 cycles a query even when the lidars'
writes take every other HyperRAM access. The scheduler passes a query every
6 cycles while its window holds queries and about every 13 once it has run
empty, and the probe engine passes a batch without lookups in a few cycles.
A stream ends an unsearched batch in about 33 cycles, its end word and the
release of its lanes' copies, so the four streams give a record about every
9 cycles. The collector's 14 cycles therefore set the pace after the cutoff,
4 cycles inside the 18 of the drain. A second cycle of wait for a bank group
would add 32,768 cycles to H(0), and a collector slower than 18 cycles a
record would leave the bound without its last step.

Census term
^^^^^^^^^^^

The census ends by C = max(CENSUS_LIMIT + 4,100 + 15 x 1,041, R), where R is
the time the scan reader needs for the census's 512 bursts of 32 bytes, at
most about 45,000 cycles when a 128-byte write of the lidars falls between
every two of them. The 4,100 cycles cover the lookups and buckets of the two
batches the probe engine has accepted (923 cycles), the census batches at
the streams (2 x (7 + 27 x 18 + 2 x 64) + 2 x 413 = 2,068 cycles), the
release of the lanes and the rung choice of 16 cycles. The scheduler then
still holds up to 1,041 sampled queries (its window of 1,024, its input
queue of 16 and its batch register), and it passes them, without lookups or
buckets, at one batch of one query in at most 15 cycles. With the default
CENSUS_LIMIT, C is at most 68,867 cycles. The bound needs C + 18 x N + H(7) +
d + E to stay within 750,000 cycles, which for N = 32,768 holds for C up to
152,851 and therefore for CENSUS_LIMIT up to 133,136.

Default limits
^^^^^^^^^^^^^^

The defaults follow from the bound with E = 4,612, d = 5, H(0) = 68,703 and
H(7) = 2,708. H(0) holds only while a word waits at most one cycle for its
bank group. Each further cycle of wait adds 32,768 cycles to H(0), so the
reference store must keep that limit.

============  =========  =====================================================================
Register      Default    Derivation
============  =========  =====================================================================
RAISE_LIMIT   675,000    at most 750,000 - E - d - H(0) - 500 = 676,180, which leaves 1,180
                         cycles for later changes of the RTL figures
CUTOFF_LIMIT  735,000    at most 750,000 - E - d - H(7) - 500 = 742,175, which leaves 7,175
                         cycles, and 60,000 cycles after RAISE_LIMIT, so that rung 7 runs for
                         at least 0.8 ms before the cutoff
CENSUS_LIMIT  49,152     above the longest census of the study, 35,555 cycles (street_sparse at
                         k = 7 with 32,768 queries), by 38 %, so that no street census is cut,
                         and low enough that C + 18 x 32,768 = 658,691 stays below
                         RAISE_LIMIT when C is at most CENSUS_LIMIT + 19,715. For a full scan,
                         a CENSUS_LIMIT above about 65,000 can raise the whole pass at its
                         start, and one above about 125,000 can cut it off there
============  =========  =====================================================================

With these defaults and C within its term, the bound gives max(735,000 +
2,708, 675,000 + 68,703) + 5 + 4,612 = 748,320 cycles (9.98 ms), and the
paced last query of section Tail bound adds at most 500 cycles to the
raise and cutoff terms, 748,820 cycles in all. A host that writes other
limits keeps the bound as long as RAISE_LIMIT + H(0) and CUTOFF_LIMIT + H(7)
stay within 744,883 cycles and CENSUS_LIMIT at most 133,136.

At 150 MB/s, M never exceeds the pass time in cycles by more than 8,
because the records not yet taken need at least 18 cycles each to leave. In
the run record *Full-length runs of every study scene and a full scan*
(commit e155cac) the street scenes' passes took at most 8.090 ms (606,750
cycles) and the full scan of 32,768 queries 8.163 ms (612,225 cycles), so
their M stays about 62,000 cycles (0.83 ms) below RAISE_LIMIT, and they keep
the results of a pass without the bound. The corner_2000 scenes took up to
8.838 ms (662,850 cycles) and stay only about 12,000 cycles below it. These
figures are those of release 1.0, and the full-length runs of this release
must show word 12 at 0 on every street pass.

Tail bound
^^^^^^^^^^

Q is the cycle in which the search front takes the pass's last query word
from the scan reader. A pass over an empty scan has no Q. The pass's last
word leaves on the bridge by Q + 75,000 search cycles (1 ms) for the
specification's host of section Derivation of the bound, whatever the scan
holds. Three mechanisms give the bound. The front paces the last read, so
that Q comes only once the work before it fits. From Q on, two tail switches
raise or cut off the batches that start late. A batch that is still
streaming when its remaining words can no longer fit is stopped.

Remaining words
"""""""""""""""

The remaining words W of a batch are the sum, over the buckets of the batch
that its stream has received from the probe engine and not yet finished, of
min(n, C), where n is the bucket's point count and C the cap of the batch's
rung, less the words already issued of the bucket being streamed. A skipped
bucket is finished when it is skipped. Because s = ceil(n / C) gives at most
C words, W is at least the number of words that the batch still streams. A
batch that waits behind a started batch counts at the census rung. The held
words of a stream are the remaining words of its started batch and of the
batch waiting behind it.

Pacing
""""""

In the pass phase the front takes the last query of the pass only in a
cycle in which both of the following hold, each as registered in the cycle
before:

- every earlier query of the pass has left the probe engine for a stream,
  so the transform, the scheduler and the probe engine hold no query, no
  lookup is under way and the probe engine's bucket queue toward each
  stream is empty
- every stream's held words W_h satisfy 2 x W_h <= TAIL_PACE_LIMIT

Until then the last query waits in the scan reader, and the scheduler
issues the queries of its window as usual. The time spent waiting counts in
the pass and is covered by the pass time bound. The census is not paced.

Tail monitor and switches
"""""""""""""""""""""""""

The tail clock U counts the cycles that the monitor clock T' counts from Q
on, so U is 0 in cycle Q. The tail monitor is

  G = U + 18 x (V_t + N - P)

with N and P as in section Monitor. V_t is a second virtual drain that
works as the one of V, except that a record taken while V_t is 910, the
records that the result FIFO can hold, is not added to it. G - U is the
drain still owed in cycles at 150 MB/s: the records taken that a host at
exactly 150 MB/s would not yet have drained, at most a result FIFO of them,
and the records not yet taken from the search back. A host faster than 150
MB/s takes records that the virtual drain still holds, so V runs above the
FIFO's fill. V_t never exceeds 910 and falls as the virtual drain works, so
it counts no drain that such a host has already done, and G stays within
one FIFO of the true drain. A slower host fills the FIFO, but V_t counts
only what a host at 150 MB/s would still hold, and the cycles in which it
holds the packer are left out of U as they are of T'. A cycle held by a
host slower than the specification's therefore never causes a switch.

===========  ================================================  ============
Switch       High from                                         Until
===========  ================================================  ============
tail_raise   cycle t + 1, where t is the first cycle at or     the job ends
             after Q with G_t >= TAIL_RAISE_LIMIT
tail_cutoff  cycle t + 1, where t is the first cycle at or     the job ends
             after Q with G_t >= TAIL_LIMIT
===========  ================================================  ============

A batch that a stream starts while pass_raise or tail_raise is high runs at
rung 7 when the census rung is below 7. A batch that the probe engine
accepts, or that a stream starts, while pass_cutoff or tail_cutoff is high
is unsearched, with every rule of section Rung and unsearched flag. The
streams and the probe engine see the OR of each pair, registered as the pass
switches are.

Stop
""""

From Q on, a stream stops its started batch in the first cycle t in which

  U_t + 2 x W_t + STOP_COST >= TAIL_LIMIT

where W_t is the batch's remaining words and STOP_COST is 1,536 cycles. A
batch that is already unsearched is never stopped, and neither is a batch
that has finished every one of its buckets and has only its end word left
to send. Its records are then complete, and a stop would end it no sooner,
because a stopped batch sends its end word and passes the collector in the
same way. A stopped batch issues no further word, header or recheck and
ends at once, its lanes' entries are discarded, and each of its in-range
queries is answered as an unsearched query: zero neighbors, header bit 21
set and rung 0. An out-of-range query
of a stopped batch keeps its out-of-range record with the rung of its batch.
No record of a stopped batch depends on where the stream stopped. The stream
compares with U and W as registered, so the stop comes at most d = 5 cycles
after cycle t.

STOP_COST covers what a batch still needs beside its words: the header and
recheck slots of 27 buckets (486 cycles), the wait for its lanes' shadow
copies (392 cycles), the end word and the collector (413 cycles), and its
seven load words and d, 1,303 cycles in all. A stream sends the end word
only when its lanes' shadow copies are free. The collector frees a copy
when it has read it, at 14 cycles a lane, and with every shadow copy full
it may read the other streams' 21 lanes first, 392 cycles with the
stream's own seven. A bucket whose lookup is still under way when the batch starts adds
its words to W when it arrives, and the stream compares again, so the
lookups of a batch accepted after Q need no allowance. A batch that is not
stopped therefore has its last record taken by the packer by T'_Q +
TAIL_LIMIT. A stopped batch waits for its lanes' shadow copies in the same
way, and then ends and has its records taken within K = 450 cycles: the
stream's reaction, the end word and the collector. While it waits, the
collector serves the other lanes and gives a record every 14 cycles.

Records
"""""""

A record names its cause as before: rung 7 for a raised batch, header bit 21
with rung 0 for an unsearched query. End-of-pass word 11 counts every raised
and every unsearched record, word 14 counts those that the tail switches
caused (a raise or cutoff while the pass switch of the same kind was low),
word 15 counts the unsearched records of stopped batches, and word 16 gives
the pass cycle T of Q. Which records are raised, stopped or unsearched
depends on timing, that is on the host's read rate, on the HyperRAM traffic
and on the order in which batches reach the streams. The bit-exact model
therefore reproduces each record at the rung and flag that it states, as in
section Rung and unsearched flag, and it predicts words 14 and 15 only for a
pass in which no switch is taken and no batch stopped, where they are zero.
Word 16 depends on timing even then, as word 5 does, and is never
predicted.

Derivation of the tail bound
""""""""""""""""""""""""""""

The derivation assumes the host of section Derivation of the bound (n words
within 2n + J cycles, J at most 512) and E = 4,612 cycles for the bridge
latency, the host's pause and register reads. At that rate T' = T, so U
counts every cycle from Q.

At Q, pacing leaves at most these records not yet taken by the packer: the
last query, two batches of seven in each of the four streams (56), one
result in the shadow copy of each of the 28 lanes and the record that the
result collector holds for the packer, 86 in all. The collector releases a
lane's shadow copy when it has read the lane, before the packer takes the
record, so the lane can take its next result meanwhile. The result FIFO
holds at most 910 records. So G_Q <= 18 x (910 + 86) = 17,928.

While V_t is not zero its virtual drain ends a record every 18 cycles and
takes 18 from G, and a record taken moves 18 from N - P to V_t or, with V_t
at 910, takes 18 from G. So G rises by at most 17 above its value in the
last cycle at or after Q in which V_t was zero, or above G_Q. Let t* be that last cycle
before the packer takes the pass's last result record. Two cases bound
G_t*:

- Before tail_cutoff, G_t* < TAIL_LIMIT.
- After tail_cutoff, every batch accepted or started from d cycles later on
  is unsearched, and the search back gives its records at least every 14
  cycles, faster than the 18 of the drain, so V_t falls to zero again only
  while a batch started earlier is still running. By the stop rule such a
  batch has its records taken by T'_Q + TAIL_LIMIT, or it is stopped at
  T'_Q + TAIL_LIMIT + d at the latest and has its records taken within K
  cycles once its lanes' shadow copies are free. While it waits for them,
  the collector gives a record every 14 cycles and each record taken takes
  18 from 18 x (N - P), so the wait does not raise U + 18 x (N - P), which
  is G in a cycle with V_t at zero. At t* at most the 86 records above are
  still owed, so G_t* <= TAIL_LIMIT + d + K + 18 x 86 = TAIL_LIMIT + 2,003.

As in section Derivation of the bound, the bridge then sends a word every
two cycles from the last cycle in which it has nothing to send, and the
pass's last word, the end-of-pass record of 17 words included, leaves by

  Q + max(G_Q, TAIL_LIMIT + 2,003) + 17 + E

which is Q + TAIL_LIMIT + 6,632 when TAIL_LIMIT is at least 15,925. The
bound of 75,000 cycles therefore holds for TAIL_LIMIT up to 68,368.

The figures of the plan for the worst input each enter once:

=======================================  ======================================================
Case                                     Where it is bounded
=======================================  ======================================================
a batch at rung 0 (66,023 cycles)        stopped by the stop rule unless it fits, so its own
started just before Q                    term is TAIL_LIMIT + K
a window of 1,041 one-query batches      emptied before Q by pacing, and the waiting counts in
with probes at their worst (about        the pass time bound
466,000 cycles of lookups)
the worst bank-group stall (a word       inside W, which counts two cycles a word
waits one cycle)
a full result FIFO at Q (910 records,    G_Q <= 17,928
16,380 cycles)
the host's pause J and register reads    E
the end-of-pass record (17 words)        52 cycles, inside E
=======================================  ======================================================

Default limits
""""""""""""""

================  =========  ==================================================================
Register          Default    Derivation
================  =========  ==================================================================
TAIL_LIMIT        66,000     at most 68,368, which leaves 2,368 cycles for later changes of the
                             RTL figures
TAIL_RAISE_LIMIT  30,000     above G_Q of a pass that ends with a full result FIFO (at most
                             17,928), so that a pass whose drain lags its search is not
                             raised, and far enough below TAIL_LIMIT that a rung 7 batch of at
                             most 925 cycles fits after it
TAIL_PACE_LIMIT   32,768     a batch held at Q ends within 32,768 + STOP_COST cycles, well
                             inside TAIL_LIMIT, so pacing alone keeps it from being stopped
================  =========  ==================================================================

A host that writes other values keeps the tail bound as long as TAIL_LIMIT
stays within 68,368. TAIL_RAISE_LIMIT and TAIL_PACE_LIMIT change only which
records are raised, stopped or unsearched. A TAIL_LIMIT of zero stops every
started batch that still has a bucket to finish at Q and cuts off every
later one.

The pass time bound still holds with pacing. After pass_cutoff the window
empties at the rate of unsearched batches and the streams' batches end
within H(r), as in section Derivation of the bound, and the last query then
needs at most 500 cycles to reach the packer as an unsearched record. The
pass therefore ends by 748,320 + 500 = 748,820 cycles with the default
limits, and RAISE_LIMIT keeps 1,180 cycles for later changes.

Below the specification's host rate the tail, like the pass time, is not
bounded: a slower host holds the drain of the records owed at Q for as long
as it takes them. Its cycles never cause a switch or a stop, so the search
itself still ends within TAIL_LIMIT + 392 + K cycles of the tail clock U.
A host that pauses for longer than J is outside both bounds as well. The
derivations then hold with E larger by the excess of its pause, and a pause
of 60,000 cycles (0.8 ms) at Q with a full result FIFO of 16,380 cycles
leaves the last word near Q + 76,380 cycles, beyond 1 ms.

The full-length runs of release 1.1 measured tails of 0.256 to 0.488 ms at
150 MB/s without these mechanisms.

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
27 voxels around q's voxel, each bucket under the cap of its batch's rung,
less the points that the distance limit of *Interface specification*,
section Distance limit and match counters, excludes. The result is the eight
candidates with the smallest (d^2, index), compared at full precision, where
d^2 is the exact squared Euclidean distance in coordinate units. Fewer than
eight candidates give fewer neighbors.

The buckets of a batch are visited in this order: the own voxel, the six
face neighbors, the twelve edge neighbors, the eight corner neighbors. Within
a group the order is by dz, then dy, then dx, each from -1 to +1. Absent
keys and keys not in the directory are skipped.

The lanes apply the distance limit through a seed that the search front
forms once per pass from MATCH_LIMIT:

  match_seed = R x R + 1 when the limit is enabled and R < 4,096, and
  0xFFFFFF otherwise (24 bits)

Every d^2 inside the 27 voxels is below 3 x 2,047^2 = 12,570,627, less than
0xFFFFFF, so R of 4,096 or more, or a disabled limit, changes nothing. Every
lane starts every batch, census batches included, with no entries and an
eighth-entry bound of (match_seed, index 0). A point enters the sorter only
when its (d^2, index) is below the eighth entry in (distance, index) order,
where an empty eighth entry stands for the bound. A point with d^2 = R^2
therefore enters and one with d^2 = R^2 + 1 never does. The neighbor count
counts the entries that points filled.

Before a bucket the streamer sends its box to the lanes. A lane needs the
bucket unless the squared distance from its query to the box is strictly
greater than the distance of its eighth entry, where an empty eighth entry
has the seed's distance. The bucket is streamed when any lane of the batch
needs it. Every point of a skipped box is strictly farther than that lane's
eighth entry or bound, so skipping never changes a result. With the limit
disabled the seed lies above every box distance, so a lane with fewer than
eight entries needs every bucket.

Scheduling
~~~~~~~~~~

Apart from the rung and the unsearched flag of section Pass time bound,
results do not depend on scheduling. The scheduler keeps a window of up to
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
record). The transform and the MATCH_LIMIT, CAP_MIN_RUNG, PASS_BUDGET,
CENSUS_SCALE, RAISE_LIMIT, CUTOFF_LIMIT, CENSUS_LIMIT, TAIL_RAISE_LIMIT,
TAIL_LIMIT and TAIL_PACE_LIMIT registers are
captured when a pass is queued. A job that needs the keyframe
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
3, 4 and 6 to 16. The keyframe is checked before the search scan, so status 2
is reported when both are invalid.

The header record of a refused dump carries nA and nB of the search scan.

A point with a NaN, an infinity or an out-of-range coordinate is counted as
invalid and never counts toward the 16,384 points of its port. Every point
beyond those 16,384 is counted as excess.

The capped flag is set in every result record whose rung is not 0,
out-of-range records included, and never in an unsearched record.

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
with status 1 follows. LAST_JOB shows the cut job with status 1 once the
bridge chip has taken its record with status 1, and keeps its reset value
when the job's own closing record stands for it. A dump cut by a search
reset sends nothing more, so the host sees only the blocks that had left the
result FIFO, and the same holds for the blocks still in the FIFO of a dump
that has ended.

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
device nor the delay cells are reset. A HyperRAM reset cuts the burst on the
bus with whole pulses of hr_ck, and CS# rises at least 7.5 ns after the last
of them, as given in *Interface specification*, section Reset of one domain.
The flop that enables hr_ck has no reset and follows only the falling edge of
the 90 degree clock, so the reset never changes the clock cell's input near
the edge that takes it. A write burst in progress is lost. After a search
reset the scan store waits before it sends anything to the HyperRAM, so that
a burst that the controller had started before the reset ends first. The
times are given in *Interface specification*, section Reset of one domain.

The search domain sees a HyperRAM reset as the fall of the controller's
ready, synchronized into the search clock domain, which is the value that
STATUS shows. The first search clock cycle in which it is low is called
cycle F here. A scan read starts in the cycle in which the scan store takes
read_start (*Unit boundaries*, section Scan store), a build or pass starts in
the cycle in which the search front takes it from the job queue, and a dump
starts with its read. Which reads and jobs the reset cuts depends only on
whether they started before cycle F:

- A scan read that started before cycle F and had not moved its last word
  into the scan reader's output registers by the end of cycle F ends with
  read_error, whether or not a burst was outstanding. The words it delivered
  before the error word are correct.
- A scan read that starts in cycle F or later waits until the ready is high
  again and then delivers every word, as does a read that starts before the
  first training has finished.
- A build or pass that started before cycle F and is still running ends with
  status 1, and a build leaves the keyframe invalid, also when its own read
  starts later and is not cut. The valid bit of KEYFRAME is then clear, and
  its k and voxel fields are not defined. Such a pass sends no result record
  when cycle F comes before its census has ended, and otherwise a record for
  every query that its query read delivered, which is every query when that
  read starts in cycle F or later.
- A dump ends with status 1 and sends only the blocks before the cut exactly
  when its read is cut. A dump that starts in cycle F or later sends every
  block and ends with status 0.
- A build or pass that starts in cycle F or later waits for the HyperRAM and
  ends as it would without the reset.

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
