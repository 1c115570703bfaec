# Unit testbenches

These testbenches check the crossing primitives in `rtl/cdc/`, the search core
(`search_front` with `search_back`), the distance lane, the reference store,
the bridge bus, the register slice and the scan reader against *Unit boundaries*, *Interface*
and the *kNN accelerator specification*. They were written from those
documents, not from the RTL, except for the ports of `distance_lane`,
`reference_store` and `ft601_bus`. No document describes those ports, so their
testbenches drive them as `bucket_streamer`, `result_collector` and
`upstream_multiplexer` do and take only the expected values from the
documents. Every testbench prints one line per test and ends with the line
`N passed, M failed`, and its exit status is non-zero when a test fails.

## Running

`make test BUILD=<dir>` builds every testbench into `<dir>`, runs them all and
lists each run with its summary line. A run counts as passed only when it exits
with status zero and its last line reads `N passed, 0 failed` with N above zero,
so a crash, a time-out or a missing summary fails. The whole set takes about three
minutes with `-j4`.

`make planted BUILD=<dir>` runs each testbench on one or more bad inputs and
passes only when every one of those runs fails with the expected message.
The top-level `make unit-test`, and so CI, runs both targets.

The Verilator testbenches are built with `--binary --timing` and exit through
the DPI function in `tb_exit.cpp`. They share the xorshift random numbers of
`random_numbers.svh`, which each includes inside its module. The search core's expected results are
written by `search_cases.cpp`, which is compiled with `model/knn_model.cpp`.
The search core, lane and store testbenches use the DP16KD and MULT18X18D
models in `tb/primitives`. The lane and store testbenches run seed 1, and
`+seeds=N` repeats every test for N seeds from `+seed`. The lane testbench
runs 3,000 batches in its longer tests and a sixth of that in the others,
which `+batches=N` changes. The slice testbench runs seeds 1 and 2, and
`+phases=N` sets its number of random phases of 5,000 cycles (40). The
reader testbench runs seeds 1 and 2, `+reads=N` sets the reads of its random
reset test (3,000, and a tenth of that without resets), and `READER=<file>`
builds it with another copy of `scan_reader.sv`.

## Testbenches

| Testbench | What it checks | Rules covered | Seen to fail by |
| --- | --- | --- | --- |
| `cdc_unit_fifo_tb.sv`, depths 16, 64 and 1,024 | Random units of 1 to DEPTH words with random valid and ready stalls and `write_discard`, on a 125 MHz and a 75 MHz clock in both directions with 3 % period jitter. Resets of the writer alone, the reader alone and both, asserted at random times including mid-unit on either side. Units arrive whole, in order and at most once, a unit is lost only to a reset, no unit is read across a reset, a word offered during `write_reset` is never delivered, `write_free` never exceeds the depth or the words the writer can then write, each side is not ready while the other is in reset, the writer finishes its unit while the reader is held in reset, the reader finishes its unit while the writer is held in reset, and a unit offered from the first cycle after a reset is delivered. | *Unit boundaries*, Crossing primitives | `+corrupt` flips one bit in the first word of one unit in 64 and the run reports corrupted words. |
| `fifo_ram_check.py` | Synthesis with `synth_ecp5` maps the FIFO RAM to 4 DP16KD at WIDTH 64, DEPTH_LOG2 10 and to 16 DP16KD at WIDTH 32, DEPTH_LOG2 13, with no distributed RAM and no unmapped cell. | *Clock and reset plan*, FIFO depths | `--blocks 3` for the 64 x 1,024 FIFO fails on the count. |
| `cdc_handshake_tb.sv` | Every transfer is delivered exactly once with its data and in order, with resets of the destination, of the source and of both at random times. A transfer cut by a source reset may be lost but never doubled. A transfer offered from the first cycle after a source reset is delivered once. A value offered while the source is in reset is never delivered. | *Unit boundaries*, Crossing primitives | `+corrupt` flips one bit of one transfer in 64 and the run reports corrupted transfers. |
| `cdc_pulse_tb.sv` | 5,000 events at the smallest source spacing that keeps them four destination cycles apart, and 5,000 at random larger spacing, are all counted, in both clock directions. | *Unit boundaries*, Crossing primitives | `+corrupt` sends events one source cycle apart with the fast source, and only a fifth of them are counted. |
| `cdc_unknown_tb.sv` (Icarus) | No control output of `cdc_unit_fifo`, `cdc_handshake` or `cdc_pulse` is unknown from the second clock edge of the first reset on, through traffic, a reset of each side alone and an access right after each reset. | *Clock and reset plan*, Resets | `+corrupt` forces `write_ready` to X for three cycles. |
| `search_tb.sv` with `search_cases.cpp` | A behavioural scan store serves index order, pass order and the census sample from generated scans with random stalls and latency. Builds and passes are started as jobs, and every result (query, count, out-of-range flag, eight neighbors with index and full 24-bit d²) is compared with the bit-exact model, in any order and exactly once. Job status, the build report, the keyframe flag and voxel count, the pass report and the census sums are checked too. Each case is also run with the result consumer ready 15 % of the time. | *kNN accelerator specification*, Keyframe build, Search pass and Jobs, *Unit boundaries*, Scan store and Search front to search back | `search_cases --corrupt` changes the expected d² of some results by one and the run reports the neighbor mismatch. |
| `lane_tb.sv` | The seven `distance_lane` instances of one stream get a batch of one to seven queries as load words, one a query for positions 0 to n - 1 in order, each with its query's point, index and out-of-range flag and the lane bit of its position. Then come points of the 27 voxels around one voxel at k = 7 to 10 with keys at both ends of the coordinate range, headers once eight points have streamed and an end word, which waits, as in `bucket_streamer`, until lane 0 has answered the previous end word and no shadow copy is valid. The next batch follows the end word at once, so its words meet the results that are still leaving the sorter. Every need answer is compared with the need rule, and every result read from a shadow copy (query, out-of-range flag, count, eight neighbors with index and full 24-bit d²) with the best eight by (d², index). A lane must drive a zero result word while it is not read. Directed batches put the eighth entry at a box's nearest point, one step from it toward the query or one step from it along the box's face, so that the box lies at, beyond or short of the eighth entry's d², and half of the entries at the box's d² have index 0. Census batches, out-of-range batches, slow result reads, and resets of 3 to 5 cycles that cut a batch (also among its load words), a drain or a waiting shadow copy, each followed by a load word in the first cycle after it. Three tests aim at the load words: idle words between them, queries of one batch that differ in index and on every axis, so that a lane which takes a later lane's load word gives other results, and batches of one to six queries, which leave the upper lanes without a query. | *kNN accelerator specification*, Neighbor search | `+corrupt` raises the expected d² of the nearest neighbor of one result in 64 by one and the run reports the neighbor mismatch. `+plant_loads` expects lane 0 of one batch in 16 to hold the query of the next load word, and the run reports the need or result mismatch. |
| `store_tb.sv` | The package's bank group table (`group_of` in `back_pkg`) equals the table below, has eight banks a group, never puts banks 1, 2, 4, 8 or 16 apart in one group, and moves to another group at every step of a stride of 32 words under the package's `bank_of`. `reference_store` with four streams against a shadow copy. Every request carries its bank in `read_bank`, formed by the bank rule given below. The builder writes all 32,768 words once in a random order and each stream then reads every word. Then every word of 16 rows (rows 0, 1, 31, 32, 33, 992, 1023 and nine random rows) is written once, with its address in its low bits so that no two words are equal, and each stream reads all 512 back, so that a write placed in another bank than its reads use returns a wrong word. Runs of bucket reads at strides of 1 to 8, reads that aim every stream at one bank, and reads of one half beside builder writes to the other half follow. Every granted word is compared 5 cycles (READ_LATENCY) after the cycle in which the store took its request. The grants are compared every cycle with the group rule given below. Resets of 3 to 5 cycles in mid-traffic, with a request on every stream in the first cycle after each. Four tests aim at the group rule: both streams of each port on one group, the two streams of each port on different groups with each stream of port B on the group or the bank of a stream of port A, strides from random starts, and single builder writes beside a request on every stream in every cycle. Each of the 40 stride rounds leaves out one of the strides 1, 4, 16, 32 and 96 in turn and gives the other four to the streams in a random order, and every stream must return each of its 256 words once within two cycles a word. | *kNN accelerator specification*, Reference word, and the port sharing of `reference_store` | `+corrupt` flips one bit in one word in 64 of the shadow copy and the run reports the word mismatch. `+plant_group` takes the expected groups from the fold b[1:0] ^ b[3:2] ^ {b[4], b[4]} instead of the table, and `+plant_priority` never turns the expected priority, and each run reports a grant mismatch. `+plant_bank` drives `read_bank` with a mod 32 and expects the groups of those banks, so the row test reads other words than it wrote and reports the word mismatch. `+plant_table` swaps the groups of banks 3 and 4 in the table under check, which then puts banks 0 and 4 in one group, and the run reports the rule and the table mismatch. A copy of `back_pkg` with the table of bank mod 4 failed the table test with 120 errors. |
| `bridge_tb.sv` | `ft601_bus` sends 6,000 numbered words, every fifth marked, from a source with random gaps, and takes command words from a chip model that raises ft_rxf_n while it holds none. ft_txe_n stays low, goes high for single edges, goes high for pairs of edges, goes high at random edges with random quiet cycles, or follows a 64-word chip FIFO emptied 16 words at a time. Every word the chip takes (ft_wr_n and ft_txe_n low at an edge) must be the next one in order, every word must arrive once, each delivery mark must follow a marked word taken two edges before, with the ft_clk marker toggling at every edge, the command words must arrive in order, and ft_wr_n, ft_rd_n and the data enable must never meet ft_oe_n in the wrong state. | *Interface*, Bridge bus | `+corrupt` changes the expected value of one word in 64 and the run reports the word mismatch. |
| `slice_tb.sv` | `register_slice` at WIDTH 37 against a scoreboard of random words. The source changes in_valid and in_data at random, in 40 phases of 5,000 cycles with in_valid and out_ready each high in a random 10 to 100 percent of cycles, then for 20,000 cycles with out_ready always high. Every word taken (in_valid and in_ready high at an edge) must leave once and in order, out_valid and out_data must hold while out_ready is low, and in_ready may be low at no more than two edges in a row at which out_ready is high. With both held high, from an empty and from a full slice, a word must enter and leave at each of 2,000 edges after the first four. 300 resets of 1 to 4 cycles fall in mid-traffic, each followed by an offer with out_ready high in its first cycle. No word may be taken or given at an edge in reset, and after a reset only words taken after it may leave. | *Unit boundaries*, streams, and *Interface*, Reset of one domain | `+corrupt` flips the top bit of the expected value of one word in 64 and the run reports the word mismatch. |
| `reader_tb.sv` | `scan_reader` alone. A model of the HyperRAM behind the request and read data queues serves requests in order as whole units after 1 to 50 cycles, and the queues and the consumer refuse and stall at random. Every read in index order, pass order and the census sample is compared slot by slot (index, word and read_last) with the order that the testbench computes from nA and nB, empty reads and ports of 16,345 to 16,384 slots included, and every request must name the read's buffer and stay in one group of 16 slots. HyperRAM resets: the ready that the reader sees falls 1 to 4 cycles after the controller's reset starts, requests waiting or taken from then on are lost, the request queue refuses, and the read data queue drops every unit it has not begun by the cycle after the fall and delivers a begun unit whole. A read started before the fall that still had three or more words to give at it must end with the error word after a correct prefix of its words, and a read started in the cycle of the fall or later, or in no fall at all, must deliver every word. No request may leave after a cycle of low ready. Sweeps start 8 rounds of reads at every cycle from six before to six after the fall in each read order, and 3,000 reads follow with random resets, a third of them within 8 cycles of a start. | *kNN accelerator specification*, Scan slots and HyperRAM layout, Census, Query order and transform, and Power-up and resets, *Unit boundaries*, Scan store | `+corrupt` flips one bit of the expected word of one word in 64 and the run reports the word mismatch. `+plant_boundary` expects a read started in the cycle before the fall to wait, and the run reports that read's error word. The reader of commit 694e21a, which aborted a read started in the cycle of the fall, failed the three sweeps and the random test on seeds 1, 2 and 4, every error a read started in the cycle of the fall that ended with the error word. |

The store testbench expects these banks and grants. Word address a is
placed at row a div 32 of bank (a[4:0] + a[9:5] + a[14:10]) mod 32. A read
gives that bank in `read_bank` next to its address, and a builder write gives
only its address. Stream s reads through port s mod 2 (port A serves streams 0
and 2, port B streams 1 and 3), and the banks form four groups of eight.

| Group | Banks |
| --- | --- |
| 0 | 0, 3, 6, 9, 12, 15, 26, 29 |
| 1 | 1, 4, 7, 18, 21, 24, 27, 30 |
| 2 | 2, 5, 8, 11, 14, 17, 20, 23 |
| 3 | 10, 13, 16, 19, 22, 25, 28, 31 |

| Case | Grants |
| --- | --- |
| A builder write | No read of port A in the write's cycle. Port B is not affected. |
| The streams of a port ask for different groups | Both |
| The streams of a port ask for one group | Exactly one, the stream that lost the port's previous conflict. After a reset either stream may win the first conflict. |
| Streams of different ports | Each as its own port allows, whatever their banks |

A conflict is a cycle in which both streams of a port ask for one group and
no write holds the port. A stream that does not ask takes part in no conflict,
whatever address it leaves on its bus, so it never turns the priority.

The store registers its grants, so the grant of a request is seen on
`read_grant` in the cycle after the store takes it. A refused request is
taken again in that cycle from the store's own copy, in place of the request
then on the bus. The driver therefore puts its next request on the bus
without waiting for the grant and holds it there while the grant it sees is
a refusal, as `bucket_streamer` does, and the rules above apply to the
requests the store takes.

The search cases are a refused pass with no keyframe and a refused build with
no scan, a small random scene at k = 7, scenes at k = 9 and 10, a lattice with
repeated points where only the index breaks ties, points within 0.7 m of
+128 m and -128 m on each axis and at the corners at k = 8, a voxel of 1,500
points capped through CAP_MIN_RUNG (rungs 2 and 4), through a zero budget
(rung 7) and through an intermediate budget (rung 2), 4,200 occupied voxels
(104 points dropped at 4,096 voxels), 52 keys on one run of the directory (30
points dropped at 32 probes), queries moved out of range by an offset, a
quarter turn and a 1.5 scale, an empty scan, fill counts of 37 and 5, 0 and 21,
33 and 0, and builds and passes cut by `read_error` in the count step, the
place step, the census and the pass. Three cases aim at the census and the
rung choice: own voxels of 64 to 512 points, the pass budget at and just
below the predicted work of each rung, and the budget register at 0 and
0xFFFFFF. They are described in doc/verification.rst, section Census and
rung choice.

`search_cases.cpp` checks every expected result of the model against a second,
plain implementation of the specification (build, search over the 27 voxels
with the cap and the tie rule, census sample and sums) and stops when they
differ. Both were written from the same document, so a misreading shared by
both would not be found.

The FIFO testbench was also run against faulty copies of `cdc_unit_fifo.sv`
made outside the repository, six of an earlier version (pointer published
after every word, no sink state, no finish state, `write_discard` ignored, sink
state not left at the unit end, one free word too many) and one of the current
version (one free word too many). Each copy failed.

The lane testbench was run in the same way against eight faulty copies of
`distance_lane.sv`. Six failed: the need decision taken from entry 6 instead
of the top entry, the header's index used in the need comparison, a covered
axis cleared one cycle late, the shadow copy's write address starting at 6
instead of 7, the result bit left out of the inner comparisons, and a strict
comparison at the top entry, which skips a box at exactly the eighth d² when
that entry has index 0 and is caught only by the directed batches. Two
passed and change no output for any input the streamer sends: inner
comparisons at or above the key, which differ only for equal keys, and an idle
token with index zero, which differs only from empty entries. Of five faulty
copies of `reference_store.sv`, four failed: the word hit registered one
stage short, the arbitration priority never rotated, a port A grant during a
write, and the bank row taken from the first stream of each port. The fifth,
a write that also sets the hit of stream 0, only adds a word to stream 0's
read data in a cycle in which no word of stream 0 is due, which the streamer
ignores.

The load-word and group cases were written before the restructured
`distance_lane.sv` and `reference_store.sv`. They were run against copies of
the previous versions, changed outside the repository to take the query from
the load word and to arbitrate by group, on which every lane and store test
passed, and against sixteen faulty versions of those copies, each of which
failed. The six lane faults were a load on every load word, a lane made active
by every load word, the query point taken from every load word, a lane that
counts cycles from the batch's first load word instead of reading its lane bit,
the out-of-range flag dropped and the lane bit taken one word early. The ten
store faults were arbitration by bank, the fold of bank bit 4 dropped, a
priority that never turns, a priority turned by a stream that does not ask,
port B refused beside a port A read of the same group, a write holding port A
for two cycles, group words not gated by their read flags, the group select one
stage early, read data one stage late, and the select taken from the other
stream of the port.

The bank and group rules above were run in the same way against faulty
copies of the current `reference_store.sv` and `back_pkg.sv`, made outside the
repository. Each of the following 22 copies failed. A write placed in bank a
mod 32, in a bank that leaves out a[14:10], or in the bank that stream 0 gives
in `read_bank` failed the row test and the fill test with wrong words. Reads
arbitrated and read on bank a mod 32 instead of `read_bank` failed with grant
and word mismatches. The group table replaced by the fold above, the groups
of banks 0 and 1 swapped and the groups of banks 30 and 31 swapped failed
with grant mismatches in every test, the stride test included. The other
fifteen were arbitration by bank, a priority that never turns, a priority
turned whenever both streams of a port ask, a priority turned by a stream that
does not ask, a write holding port A for two cycles, a write holding port B
too, a port A grant during a write, port B refused beside a port A grant of the
same group, stream 3 refused while port B's priority is at stream 1, group
words not gated by their read flags, the group select one stage early or late,
the select taken from the other stream of the port, every group row taken from
the first stream of its port, and the row taken from the low address bits. A
23rd copy, which leaves stream 2 free during a write, changes no output,
because a write takes the place of both port A requests in the arbiter.

The bridge testbench was also run against `ft601_bus.sv` of commit 36bc2d4,
which drove ft_wr_n from its register alone. There the word behind a refused
word is taken when ft_txe_n is high for a single edge, and the confirmation
counts it as the refused one. The tests with single high edges and with
random high edges failed with word n + 1 in place of word n (first: word 3 is
02020004, expected 02020003), and the other three passed.

The slice testbench found that the first version of `register_slice` took a
word offered during a reset, because its in_ready was the inverse of the
skid flag that reset clears. in_ready now has a flip-flop of its own, low in
reset, and both seeds pass. Two faults planted in copies of the module made
outside the repository failed both seeds: with the skid word dropped, four
of the five tests reported word mismatches, and with out_data loaded while
out_ready is low, three reported that out_data changed.

## Results

At commit ed2a87c, `make unit-test` from the top folder gives the results
below, and `make planted` catches all fifteen planted faults.

| Run | Result |
| --- | --- |
| `fifo_16_fast_writer`, `fifo_16_fast_reader`, `fifo_64`, `fifo_1024` | 11 passed, 0 failed each |
| `handshake_fast_source`, `handshake_fast_destination` | 6 passed, 0 failed each |
| `pulse_fast_source`, `pulse_fast_destination` | 2 passed, 0 failed each |
| `ram_64x1024`, `ram_32x8192` | 1 passed, 0 failed each |
| `unknown` | 1 passed, 0 failed |
| `search`, `search_backpressure` | 29 passed, 0 failed each |
| `lane` | 7 passed, 0 failed |
| `store` | 10 passed, 0 failed |
| `bridge` | 5 passed, 0 failed |
| `slice`, `slice_seed_2` | 5 passed, 0 failed each |

## Known misses

None at present. The crossing cases that failed on earlier versions (a
writer reset just after a unit end, reader resets shorter than one read
cycle, transfers across source resets and values offered during a source
reset) pass since the peer-state synchronizers of `cdc_unit_fifo` were left
without reset and `cdc_handshake` kept its transfer in flight across a reset.
The census sums for rungs 1 to 7 pass since `census_accumulator` adds the
batch's query count for every present bucket.

## Limits

- Verilator has no metastability, so the crossings see a clean two-flop delay
  with jittered clocks only. Routed skew bounds are not checked here.
- During traffic `write_free` is bounded by the unread words plus
  `READER_WORDS` (8), the words the read side may hold outside its RAM. The
  exact bound is measured only with the reader stopped.
- The destination reset that begins in the very cycle of a delivery is
  counted apart (as a race no design can win) and not as an error.
- `words_streamed` in the pass report is not checked, because it depends on
  bucket skipping and scheduling. Probe counts are compared with the model and
  reported as a note if they differ, since the specification does not define
  them exactly.
- The scan store is a behavioural model, so the census and pass orders come
  from this testbench's reading of the specification, not from the scan store
  RTL. A search domain reset in mid-pass, pass times and cycle counts are not
  tested. The largest scene has 4,200 points.
- The Icarus check is one directed sequence.
- The store testbench never checks `read_grant` of a stream that does not ask,
  and never sends a `read_bank` that differs from the bank of its address.
- The lane and store testbenches follow the port behaviour of
  `bucket_streamer`, `result_collector` and the builder's write port as their
  RTL shows it. The lane's end word arrives one cycle after the gate opens,
  sooner than through the streamer's read pipeline. Each lane has its own
  reader, while `result_collector` reads one lane at a time.
- The lane testbench sends every reference index at most once a batch, as
  the buckets of a keyframe hold every point once, so two points of equal
  distance and equal index never meet in a sorter.
- The reader testbench models the queues and the ready synchronizer around
  `scan_reader`. Its read data queue begins no unit after the cycle after the
  fall of ready. `cdc_unit_fifo` sees the controller's reset through a
  two-flop synchronizer, as the ready does, and both resolve in two or three
  search cycles, so it begins its last unit at the latest in the cycle in
  which the reader aborts. A unit begun later and delivered slowly would be
  taken by the next read. A probe that let the model's queue begin units up
  to four cycles after the controller's reset, with the fall one cycle after
  it, showed this on seed 4 with both the current reader and the reader
  before the fix.
- The store testbench never reads a word in the cycle in which it is written,
  because builds and passes never overlap. It expects the banks to keep their
  words across a reset, as block RAM does, and leaves `read_data` unchecked in
  cycles in which no word is due.
