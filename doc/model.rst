Bit-exact model
===============

The model is a C++17 program that computes, bit for bit, every word the
accelerator sends to the host for a given sequence of point packets, jobs and
register writes. It is the reference of the top-level testbench, which drives
the same scenario file through the pins and compares what comes back. The
same library generates the full-size scenes, measures recall against brute
force and estimates the cycles of every pass, and the study that sets the
default k, the cap registers, the scheduler window and the lane count is
built on it. It uses the C++ standard library only and is built with g++ 12
at -O2.

The results follow *kNN accelerator specification*, sections Data formats,
Point input, Keyframe build, Search pass and Jobs, and where the
specification's main text leaves a result open the model follows its
subsection Special cases. The model searches all 27 voxels of every query
without skipping, because skipping never changes a result. The estimator
applies the skip decisions and checks that its lanes end with the model's
results.

Structure
---------

========================  ==================================================================
File                      Content
========================  ==================================================================
model/knn_model.h, .cpp   conversion, scans, keys and hash, keyframe build, transform, census,
                          rung choice, search and record packing
model/scenario.h, .cpp    scenario parser, job sequencing, predicted registers and the
                          expected output
model/estimate.h, .cpp    pass cycle estimator
model/scene.h, .cpp       scene generator
model/knn_driver.cpp      ``knn_model``, expected output of a scenario
model/knn_scenes.cpp      ``knn_scenes``, scenario files of the scene table
model/knn_study.cpp       ``knn_study``, recall and cycle study
model/tests/              unit tests
========================  ==================================================================

Building and running
--------------------

``make -C model`` builds into ``BUILD``, which defaults to ``../build/model``
relative to ``model/``. The project Makefile passes its own build folder.

========  ======================================================================
Target    Action
========  ======================================================================
all       builds ``knn_model``, ``knn_scenes``, ``knn_study`` and ``model_tests``
test      runs the unit tests, then runs ``knn_model`` on every scenario in
          ``tests/cases/scenarios`` and writes ``BUILD/scenarios/<name>.expected``
planted   runs the unit tests with a planted fault and succeeds only if they fail
scenes    writes the full-size scenario files of the scene table to ``BUILD/scenes``
study     runs the study and writes ``runs/study/figures.md``
========  ======================================================================

``knn_model [options] scenario [expected]`` writes the expected output to the
second file, or to standard output.

=====================  ===========================================================
Option                 Effect
=====================  ===========================================================
--host-rate MBPS       host read rate of the estimate, 150 by default
--host-pause J         the host reads nothing for J cycles from Q, 0 by default
--lanes N              lanes of the estimate, a multiple of seven, 28 by default
--no-estimate          writes zero for the end-of-pass words that depend on
                       timing (5, 7, 12, 13 and 16) and moves no record
--no-tail-bound        leaves pacing, the tail switches and the stop out of the
                       estimate, which still reports Q and G
--match-limit R        starts with MATCH_LIMIT enabled at R coordinate LSBs
--raise-limit N        starts with RAISE_LIMIT at N cycles
--cutoff-limit N       starts with CUTOFF_LIMIT at N cycles
--census-limit N       starts with CENSUS_LIMIT at N cycles
--tail-raise-limit N   starts with TAIL_RAISE_LIMIT at N
--tail-limit N         starts with TAIL_LIMIT at N
--tail-pace-limit N    starts with TAIL_PACE_LIMIT at N
--summary              prints two lines per pass. The first gives the census
                       rung, cycles and samples taken, the monitor M at the
                       search start and at its highest, the cycles left out of
                       T', the raise and cutoff cycles, the raised and
                       unsearched counts and the estimated pass cycles. The
                       second gives Q, the tail in cycles and ms, G at Q and at
                       its highest, the cycles left out of U, the tail_raise
                       and tail_cutoff cycles, the batches stopped, the records
                       raised by pass_raise and by tail_raise, those unsearched
                       by pass_cutoff, by tail_cutoff and in stopped batches,
                       and whether the tail bound (Q + 75,000 cycles) and the
                       pass bound (750,000 cycles) held
=====================  ===========================================================

The register options set the registers before the scenario starts, and a
``write`` line of the scenario still changes them.

The program exits with a nonzero status on a syntax error, on a register it
cannot take or predict, on a write error, and when the estimator's lanes
disagree with the model.

Scenario files
--------------

A scenario is a text file read line by line. A ``#`` starts a comment that
runs to the end of the line. Numbers are decimal, or hexadecimal with a
``0x`` prefix, except the coordinate bit patterns.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Meaning
   * - ``packet <port> <frame> <sequence> [crc_error | malformed]``
     - A point datagram on port ``A`` or ``B`` with the given frame and
       sequence numbers. The point lines that follow, 1 to 90, are its points.
   * - ``point <x> <y> <z> <intensity>``
     - One point. x, y and z are the eight hexadecimal digits of the IEEE-754
       single-precision bit pattern in metres, so NaN, infinities, subnormals
       and exact ties can be written. The intensity is 0 to 255.
   * - ``commit``
     - Queues a commit.
   * - ``build <k>``
     - Queues a build with voxel shift k, 0 to 15. A k outside 7 to 10 is
       refused by the JOB register.
   * - ``pass <r00> <r01> <r02> <r10> <r11> <r12> <r20> <r21> <r22> <tx> <ty> <tz> [<cap_min_rung> <pass_budget> <census_scale>]``
     - Writes R00 to R22 (18-bit signed, 65,536 is 1.0) and TX to TZ (16-bit
       signed, coordinate units), and the three cap registers when given, then
       queues a pass.
   * - ``dump``
     - Queues a dump.
   * - ``write <address> <value>``
     - A register write. The model takes R00 to TZ, MATCH_LIMIT, CAP_MIN_RUNG,
       PASS_BUDGET, CENSUS_SCALE, RAISE_LIMIT, CUTOFF_LIMIT, CENSUS_LIMIT,
       TAIL_RAISE_LIMIT, TAIL_LIMIT and TAIL_PACE_LIMIT, and rejects any other
       address.
   * - ``read <address>``
     - A register read whose answer the model predicts. It takes ID, VERSION,
       JOBS_REFUSED, PASS_SEQUENCE, LAST_JOB, the registers it takes writes
       to, KEYFRAME, SEARCH_FILL, FILL_LEVEL, each port's CRC, MALFORMED,
       INVALID and EXCESS counters, the match registers 0x0060 to 0x0064 and
       the undefined 0x0065 to 0x006F (0xDEADBEEF), and rejects any other
       address. MATCH_SEQUENCE reads 0xFFFFFFFF until the first end-of-pass
       record.

The lines take effect in file order, and the testbench keeps to these rules
so that the hardware sees the same sequence:

- Packets go to their port in file order, addressed to the port's reset MAC
  address, IP address and UDP port. A ``crc_error`` packet is sent with a
  corrupted frame check sequence, and a ``malformed`` one with a payload that
  fails one of the payload checks (the testbench chooses which). Neither
  stores a point.
- The packets are paced so that no port FIFO overflows. The model assumes
  that PORT_A_OVERFLOW and PORT_B_OVERFLOW stay zero.
- Before it writes a commit, the testbench waits until FILL_LEVEL shows the
  counts that the expected output gives for that commit, so that every
  earlier packet is in the fill buffer. Packets after a commit line are sent
  only after that commit has finished.
- Jobs and register writes can be issued while earlier jobs run, as long as
  no more than four jobs are queued.
- A read is issued after every earlier job has finished and every earlier
  packet has reached the fill buffer.
- A scenario contains no reset. Reset tests are outside the model.

Expected output
---------------

``knn_model`` writes one section per job and per read, in file order. A
section starts with a title line and continues with one upstream word per
line as eight hexadecimal digits.

====================================  =========================================================
Title line                            Words
====================================  =========================================================
``job <n> commit <nA> <nB>``          none. nA and nB are the fill counts latched by the commit
``job <n> build``                     the build record
``job <n> pass <sequence>``           a result record for every query, then the end-of-pass
                                      record
``job <n> dump``                      the dump header record and the dump block records
``refused build <k>``                 none, the JOB write is refused and counted
``read 0x<address>``                  the register read response
====================================  =========================================================

Jobs are numbered from 0 in the order they are queued. A refused JOB write
is not a job. The result records of a pass are written in query index order.
The hardware may send them in any order within the pass, so the testbench
sorts them by query index before it compares. Records of different jobs
arrive in job order, and a read response arrives between two records.

Words 5, 7 and 16 of the end-of-pass record, the pass cycle count, the
reference words streamed and the cycle of Q, depend on scheduling. So do the
pass time bound and the tail bound: which queries are searched at rung 7
after a raise, which are answered unsearched after a cutoff or in a stopped
batch, whether CENSUS_LIMIT cut the census, and words 11 to 15 and
BOUND_RECORDS. The model writes the estimator's choice there and the
testbench does not compare it. Words 11, 14 and 15 are zero, and so
predicted, when no switch is taken and no batch is stopped. A census cut by
CENSUS_LIMIT sums only the samples whose batches the probe engine accepted
before the limit, which the host cannot see, so when word 6 bit 3 is set the
testbench takes the census rung and the sample size from word 6 and runs the
pass again with them
(``run_pass`` with a ``CensusCut`` that states the rung). It then takes each
record's rung and unsearched flag from its header and computes the record at
that rung (``requery``). Words 8 to 11 and the match registers are then exact
over the records as they stand.

The model's interface for the testbench is in ``model/knn_model.h``:

=====================================  ============================================================
Function                               Result
=====================================  ============================================================
``match_seed(parameters)``             R x R + 1, or 0xFFFFFF when the limit is off or R >= 4,096
``search_query(keyframe, q, rung,      the eight nearest by (d^2, index) under the rung's cap, a
seed)``                                point entering only below (seed, 0) until eight are held
``run_pass(scan, keyframe,             every query at the census rung. A cut gives the samples taken
parameters, cut)``                     and those summed, or the samples taken and the stated rung
``requery(keyframe, parameters,        one query at a stated rung, or unsearched (zero neighbors,
base, rung, unsearched)``              rung 0), an out-of-range query keeping the stated rung
``apply_bound(...)``                   requery over lists of raised and unsearched queries
``count_matches(results)``             words 8 to 10
``count_bound(pass)``                  raised records (rung 7 with a census rung below 7,
                                       out-of-range records included) and
                                       unsearched records, word 11
``result_record(result, k,             a result record, bit 19 for rung not 0, bit 21 for
sequence)``                            unsearched, bits 27:25 the rung
``count_tail(pass, counts)``           words 14 and 15, the records of the tail lists of ``counts``
                                       that are raised or unsearched as the pass stands
``pass_end_record(pass, counts)``      the 17-word end-of-pass record
=====================================  ============================================================

A ``PassHook`` returns a ``PassCounts`` for every pass. Its raised and
unsearched lists hold every query that a switch or a stop moved, and the lists
``tail_raised_queries``, ``tail_unsearched_queries`` and ``stopped_queries``
repeat those that tail_raise, tail_cutoff and the stop moved. A stopped query
is answered through ``requery`` as unsearched, so its record is the one the
cutoff gives. ``pass_counts(estimate)`` in ``model/estimate.h`` fills a
``PassCounts`` from an estimate.

Short scenarios
---------------

``tests/cases/scenarios/make_scenarios.py`` writes the short scenarios that
``make -C model test`` runs. Each has a few hundred points at most, and the
files are committed with the script. Their expected outputs are not
committed. The target writes them to ``BUILD/scenarios``, and the top-level
testbench links the model library and computes the expected words of its own
cases while it runs.

================  ==========================================================================
Scenario          Content
================  ==========================================================================
short_frames      short frames on both ports, a build, two passes, a dump and two reads
fill_count        a frame of 45 points on port A after one of 270, a pass over each and a
                  build and dump of the short scan
key_edges         points near +128 m and -128 m on every axis, searched from the same scan
                  at k = 7 to 10, and transforms that leave the coordinate range
conversion        rounding ties, NaN, infinities, subnormals and range limits, a CRC error,
                  a malformed packet and a sequence gap, dumps and the port counters
ties              equal distances broken by index, duplicate points, rung 7 and k = 10
crowded_corner    eight crowded 0.5 m voxels at a corner, rungs forced by CAP_MIN_RUNG and
                  chosen by PASS_BUDGET and CENSUS_SCALE, register writes and reads
transforms        rotations about z and x, a half scale and translations over one scan, with
                  register writes between passes
refusals          jobs before the first commit, refused builds, empty scans
census            a port that ends inside a census sample and one that ends before its
                  second group, an out-of-range sample, own voxels of 64 and 65 points, and
                  budgets on either side of a prediction
================  ==========================================================================

Scene generators
----------------

``knn_scenes`` reads the scene table ``tests/cases/scenes/scenes.txt`` and
writes one scenario file per scene. A street scene is two scans of two
16-beam spinning lidars mounted on a vehicle, 1.9 m above the road, one at
the front left and one at the rear right. The beams are at -15 to +15
degrees in steps of 2 degrees, the range is 1 m to 100 m with 15 mm of range
noise, and rays that hit the vehicle itself give no return. The azimuth step
is chosen so that each lidar gives the table's point count (16,000) in one
revolution. Points are sent in the vehicle's frame, 90 to a packet, with the
two ports' packets interleaved. The second scan follows a motion of the
vehicle of 0.5 m to 1 m and 0.8 to 2 degrees.
With ``--full-scan`` it writes ``<scene>_full.scn`` instead, in which the
second scan fills every port to 16,384 slots by repeating the port's own
valid points from the first, as the study's full scan does.

A layout places the road, curbs, buildings, parked vehicles, poles, trees
with porous crowns and hedges from the table's seed. The layouts are canyon,
suburb, boulevard, junction and rural (the sparse one). yard_racks gives
each lidar half the circle, an open yard to port A and shelving racks from
2.5 m to 14 m to port B. A crowd replaces part of each scan by points spread
uniformly through a block of one-metre voxels in the keyframe's frame:

=========  ======================================================================
Crowd      Points
=========  ======================================================================
block      a share of every scan inside the block (2 x 2 x 2 and 3 x 3 x 3 voxels)
centre     a share in the centre voxel of a 3 x 3 x 3 block and a share in the
           26 around it
corner     voxel_points in each of the eight voxels that meet at a corner in
           the keyframe, and every query of the second scan within radius of it
columns    slots 16 to 255 of every 256 of each port inside the block, slots 0
           to 15 on the street
unsampled  inside the block, every spacing-th slot of each group of 64 from the
           fourth after the census sample, so the census never reads a crowd
           point, and the street in every other slot
spread     no street. voxel_points in every voxel of the block (of size k, not
           one metre) in the keyframe and in the scan. The scan visits the
           voxels in one shuffled order, round after round, so that every
           1,024 queries in pass order lie in 1,024 different voxels
late       a share of each port of the keyframe inside the block, and the last
           late queries of the pass order of the second scan, or with
           unsampled=1 the last late of those that the census never reads, the
           street in every other slot
=========  ======================================================================

Each line of the table names a scene and gives its fields as key=value.

============  =====================================================================
Field         Meaning
============  =====================================================================
layout        canyon, suburb, boulevard, junction, rural or yard_racks
seed          seed of the layout and of both scans
points        points per port and scan, 16,000 when not given
move, yaw     motion of the vehicle between the scans, dx,dy in metres and degrees
k             voxel shift of the build in the scenario file, 8 when not given
error         pose error of the first pass, dx,dy,dz in metres and yaw in degrees
crowd         none, block, centre, corner, columns, unsampled, spread or late
at, size      corner of the crowd block in metres and its size in one-metre voxels
              (in voxels of size k for spread)
fraction      share of each scan in the block (block), in the centre voxel
              (centre) or of the keyframe in the block (late)
neighbours    share in the 26 voxels around the centre (centre)
voxel_points  points in each voxel that meets at the corner ``at`` (corner), or in
              every voxel of the block (spread)
radius        radius around the corner that holds every query (corner)
spacing       1 for every slot that the census does not read, 16 for one slot in
              16 (unsampled)
late          queries at the end of the pass order that lie in the block, 200 when
              not given, and unsampled=1 to skip the slots the census reads (late)
============  =====================================================================

The scenario of a scene commits the first scan, builds it with k = 8, commits
the second scan and runs eight passes. The first pass starts from the true
motion with an error of (0.2 m, -0.1 m, 0.03 m, 0.5 degree), and each later
pass halves the error, as the iterations of a registration would. The
generator uses its own random number generator and double-precision
arithmetic, so the files are the same for the same compiler and C library.
They are about 2.5 MB each and are written to the build folder only. The
table and the generator are committed, the scene files are not.

Study
-----

``knn_study`` takes the scene files and, for every scene, builds the
keyframe at k = 7, 8, 9 and 10, runs the first and the last pass at every k
and all eight passes at the default k, with the default cap registers. At
every k it also runs the first and the last pass with every rung forced, and
with every port of the query scan filled to 16,384 slots by repeating the
port's own points from slot 0, which gives the full scan of 32,768 queries
and 512 census samples. At the default k it runs the first and the last
pass with the host at 80 MB/s, and the last pass with 35 and 42 lanes, with
scheduler windows of 256, 512 and 2,048, with two other bank group tables
(section Bank group tables of the figures) and with a host's pause of 512
cycles at Q. On the street scenes it runs the first and the last pass at the
default k with MATCH_LIMIT at 128, 256 and 512 LSBs. Every run has the pass
time bound and the tail bound at the default limits, except the forced
rungs, which are paced but take no switch of either bound. Section Tail
bound of the figures gives each scene's longest tail from Q, G, the
switches and stops, and the records that each moved. From the
census sums and the forced rungs it finds the range of CENSUS_SCALE that
keeps every pass within 10 ms and every street scene uncapped at the default
k, leaving out the scenes named ``census_``, whose crowd no scale can see,
and voxel_spread, which no rung thins. It reports the largest census time,
from which PASS_BUDGET follows. It writes ``runs/study/figures.md``.
``--jobs N`` (or ``JOBS=N`` to make) runs N scenes at a time.

Recall is measured against an unrestricted brute-force search over every
point of the keyframe scan, with ties broken by index as in the lanes. A
query's true neighbors are the brute force's eight nearest, and a miss is a
true neighbor that the pass does not return. Recall is the share of true
neighbors returned. Every miss is listed in
``BUILD/study/misses/<scene>_k<k>_pass<p>_default.txt`` with the query, the
rank, the reference, the distance in millimetres and the reason: dropped by
the build, outside the 27 voxels, or not streamed under the cap (which here
includes a query raised or answered unsearched by the pass time bound, and a
neighbor beyond the distance limit). With a limit the study also gives the
recall against the brute force's neighbors no farther than R.

The estimator follows one pass cycle by cycle. It is an approximation of
the hardware, not a definition of it.

- The census reads its samples one burst at a time, transforms them, and
  runs them through the scheduler, the probe engine and the streams. It
  streams an own voxel of at most 64 points and spends a header cycle on
  every other present bucket. The census time is the cycle in which its
  last batch leaves the lanes, plus the rung choice.
- The query reader reads 16-slot bursts in pass order into a buffer of two
  bursts, and the transform moves one query a cycle into the scheduler
  window.
- When a stream has no batch waiting, the scheduler forms one, at most one
  batch a cycle: the oldest query's voxel group, up to seven queries, oldest
  first. An out-of-range query is a batch of its own.
- The probe engine serves the batches in order at two probes a cycle. A
  lookup costs d + 1 probes when the key sits at displacement d and the home
  slot's longest displacement plus one when it misses.
- A stream first loads the batch's queries into its lanes, one query a
  cycle. The first two load cycles overlap the streamer's start-up, so a
  batch of n queries spends max(0, n - 2) cycles before its first header.
  It then sends a header cycle for every present bucket and, when a lane
  needs the bucket, one reference word a cycle under the pass cap. The skip
  decision uses the lanes' state after the previous bucket.
- Word address a is placed at row a div 32 of bank
  (a + a div 32 + a div 1024) mod 32. The 32 words of a row are in 32
  different banks, and a bucket capped to a stride of 32 moves to a new
  bank, one or two banks on, with every word. The banks form four groups of
  eight, as listed in the bank group table below, and banks 1, 2, 4, 8 or 16
  apart are never in the same group. Note that a step across a row boundary
  moves the bank by the stride plus one, and across a multiple of 1024 by
  the stride plus two, so two consecutive words at a stride of 1, 2, 4, 8 or
  16 can fall in one group there.
- Stream s reads through port s mod 2. A port serves at most one read in
  each group a cycle, so the two streams of a port are both granted when
  they read different groups. When both want the same group, the stream
  with priority is granted and the other waits a cycle, which counts as a
  bank stall, and the priority then passes to the other stream of the port.
  With more than two streams on a port, as in the lane study, the priority
  moves to the next stream of the port.
- At the end of a batch the stream hands its results to a shadow copy. It
  waits while the shadow still holds the previous batch's results.
- The packer takes whole records from the shadows, oldest first, and writes
  one word a cycle into the 8,192-word result FIFO. It starts a record only
  when nine words are free. The host reads the FIFO at the given rate and
  does not bank unused reads while the FIFO is empty. The end-of-pass record
  follows the last result record, and the pass ends when its last word
  leaves the FIFO.
- Every lane starts a batch with the seed of the distance limit, and the
  skip decisions use it.
- The census takes queries into its window for CENSUS_LIMIT cycles from its
  start and then drops the rest of its reads. A census batch that the probe
  engine accepts from then on gets no probes and one empty bucket, and its
  queries add nothing to the sums. When the limit dropped a sample, the rung
  comes from the sums of the samples whose batches were accepted before it.
- The monitor M = T' + 18 (N - P) is formed at the start of every cycle of
  the pass phase from the records taken before that cycle, so
  pass_raise and pass_cutoff go high in the cycle after the first cycle in
  which M reaches RAISE_LIMIT or CUTOFF_LIMIT. The virtual drain starts on a
  record in the cycle the packer takes it and lets it go 18 cycles later, so
  every record keeps V above zero for exactly 18 cycles. T' counts every
  cycle except one in which the packer has a record waiting and no room for
  it while V is zero. The monitor is followed until the end-of-pass record
  is written, because a later switch changes no record and no word of it.
  A batch takes its rung when its stream starts
  it, and one started while pass_raise is high is planned again at rung 7.
  A batch that the probe engine accepts while pass_cutoff is high gets no
  probes and one empty bucket, and one that a stream starts while
  pass_cutoff is high spends a header cycle on each of its buckets and
  streams none. Their in-range queries are unsearched. The estimator
  reports the queries moved, and the model computes their records again
  with ``requery``.
- The remaining words W of a started batch are min(n, C) summed over its
  buckets not yet finished, less the words issued of the current one, and a
  bucket that the lanes skip is finished at its header. A batch waiting
  behind it counts whole at the census rung once its lookups are done. The
  transform takes the pass's last query only in a cycle in which, as things
  stood at the end of the cycle before, the window and the probe queue are
  empty, every waiting batch has its lookups done and every stream holds
  2 (W of its started batch + W of its waiting batch) <= TAIL_PACE_LIMIT.
  That cycle is Q.
- From Q on, G = U + 18 (V_t + N - P), where U counts the cycles that T'
  counts from Q and N - P is that of the monitor M at the start of the
  cycle. V_t is a second virtual drain with its own 18-cycle timer, which
  adds no record taken while it holds 910. tail_raise and tail_cutoff go high in the cycle after
  G first reaches TAIL_RAISE_LIMIT or TAIL_LIMIT and act as pass_raise and
  pass_cutoff do. A batch moved while the pass switch of the same kind was
  low counts as moved by the tail switch. G is followed until the
  end-of-pass record is written.
- In the cycle after U + 2 W + 1,536 >= TAIL_LIMIT holds for a started batch
  that is not unsearched, its stream stops it. It issues nothing more, ends
  as if its last bucket were done, and its in-range queries are unsearched.
  A batch that has finished its last bucket and waits to hand its results
  to the shadow copy is never stopped.
- With a pause J the host reads nothing in the J cycles from Q and banks no
  credit for them.

==========================================  ========
Estimator parameter                         Value
==========================================  ========
job start to census start                   8 cycles
census read of a 4-slot sample              29 cycles
query read of a 16-slot burst               66 cycles
reader buffer                               32 queries
probe rate                                  2 a cycle
probe latency                               8 cycles
query load into the lanes                   1 cycle a query, 2 overlapped
header                                      1 cycle
gap between two batches of a stream         2 cycles
reference store                             32 banks in 4 groups, 2 ports
lane latency, last word to results          24 cycles
rung choice after the census                16 cycles
packer                                      1 word a cycle
==========================================  ========

=====  ==================================
Group  Banks
=====  ==================================
0      0, 3, 6, 9, 12, 15, 26, 29
1      1, 4, 7, 18, 21, 24, 27, 30
2      2, 5, 8, 11, 14, 17, 20, 23
3      10, 13, 16, 19, 22, 25, 28, 31
=====  ==================================

The read times come from the HyperRAM access of *kNN accelerator
specification*, section HyperRAM, at 100 MHz and from the turnaround of the
HyperRAM controller. A read holds the bus for 3 command clocks and 12
latency clocks, which count from the third command clock, so the first data
byte comes on the 15th clock. Each slot then takes 4 data clocks, and the
controller adds 7 clocks of turnaround (one set-up clock, two of read hold
and four of deselect). A 32-byte sample therefore takes 37 clocks (27.75
search cycles) and a 128-byte burst 85 clocks (63.75 search cycles). The two
lidars' write bursts take about 2 % of the bus, and the estimator rounds the
figures up to 29 and 66 cycles. The
estimator leaves out the clock crossings into and out of the bridge and
HyperRAM domains, refresh of the HyperRAM, register accesses during a pass,
the skip decision latency that the streamer hides behind the current bucket,
and any stall inside a lane.

Unit tests
----------

``make -C model test`` builds and runs ``model_tests``, which ends with the
line ``N passed, N failed`` and exits with a nonzero status when a test
fails. The tests cover conversion ties and range limits, NaN and infinities,
the port counters, the fill count of a short frame after a full one, the
hash constants against their xorshift32 derivation and home slots worked out
by hand, the key range edge at every k, the directory at 4,096 voxels and at
the probe limit, the early miss at the longest displacement, the cap stride,
ties by index, the transform's rounding and range, the pass order, the
census samples where a port ends inside a sample or before a group, the
census sums at an own voxel of 64 and 65 points and with an out-of-range
sample, the rung choice at the budget, the lane's need decision, the packing
of every record including dump blocks of both ports, the scaled distance
bound, skipping against the full search through the estimator, the seed of
the distance limit and the lane's need under it, points at exactly R, one
LSB inside and outside in coordinates and in d^2, R = 0, R below every
distance and nine points at exactly R, a limited pass against the unlimited
one filtered to R at rungs 0 and 5 with the estimator's lanes, the census
sum at a box one unit inside and outside the seed, every scene of the scene
table with the limit off and at R = 4,096 against a search without a seed
(the last pass of each scene), the pass time bound on 1,024 voxels of eight
points (no switch at the largest limits, the raise and the cutoff in order
and at least their difference apart, every record as the model computes it
at its stated rung or flag), the same on a dense voxel with equal limits (no
batch raised) and with a far cutoff (raised only), a census at rung 7, the
count of raised records with out-of-range records at rung 7, the monitor on
a fast search with the host at 150, 80, 50 and 40 MB/s (no cycle left out
at 150 MB/s, no switch below it with the limits one result FIFO of records
above the 150 MB/s monitor) and with a 64-word result FIFO (M within seven
records of its 150 MB/s value), a slow host whose search still raises its
pass, the census limit (samples taken but still in the scheduler at the
limit add nothing, a cut that states the rung, the sums over chosen samples
and a limit of 0), the tail bound on a voxel of 2,000 points with 200
queries in it (pacing that moves Q later as TAIL_PACE_LIMIT falls and
shortens the tail, the stop of the batches still streaming at Q under a
TAIL_LIMIT of 3,000, the last query's batch stopped alone exactly when
TAIL_LIMIT <= 2 W + 1,536 at rungs 0 and 1 and not 100 cycles above,
tail_raise alone under a TAIL_RAISE_LIMIT of 1,000, and a TAIL_LIMIT of 0
that stops at most one batch a stream and cuts off the rest without their
lookups), G at Q within 18 (910 + 85) when paced and above TAIL_RAISE_LIMIT
when not, a host at 80, 40, 20 and 1 MB/s whose tail causes no switch or
stop, a host at 400 MB/s whose G stays below 17,910, hosts at 150, 200 and
400 MB/s on two full scans that end on dense voxels (queries 28 and 21 in
voxels of 16,000 and 1,000 points, and 14 and 21 in 16,000 and 3,000), with
no tail switch, no record moved and G below TAIL_RAISE_LIMIT at every rate,
a TAIL_LIMIT of 1,536 on a full scan whose last 2,700 queries lie in a voxel
of 2,000 points (the four batches that wait for their shadow copies at Q
keep their records, and the pass ends in the same cycle as at the default
limit), the cases of the tail bound review (a scan of 1,040 queries whose
slots that the census never reads lie in a voxel of 16,000 points, a full
scan whose last 200 unsampled queries lie in a voxel of 24,000, one port of
16,384 queries ending on 300 in a voxel of 16,000, and 28 and 1 queries in a
voxel of the whole store, each at 80, 150 and 400 MB/s and with a pause of
512 cycles, with the tail and pass bounds met at 150 MB/s and above, no
switch or stop at 80 MB/s that 150 MB/s does not take, every moved record
as the model computes it, the last query of a whole-store voxel stopped
alone, and no stop when that query is out of range), RAISE_LIMIT and
CUTOFF_LIMIT at their largest (676,180 and 742,175) with TAIL_PACE_LIMIT at 0
and 0x1FFFF on a small scan over a voxel of 30,000 points, TAIL_LIMIT at 68,368 with the other two at 0 and 0x1FFFF and at
0x1FFFF beyond 1 ms, and a pause of 60,000 cycles at Q that delays the last
word by exactly its length without a switch or stop, the host's pause of 512
cycles at Q, the 17-word end-of-pass record through a scenario (words 11, 14,
15 and 16 against the estimate with no switch, with stops, with tail_raise
and with tail_cutoff and stops, every stopped record equal to the cutoff's
unsearched record, zero timing words without an estimate and word 16 at 0
for an empty scan), TAIL_RAISE_LIMIT, TAIL_LIMIT and TAIL_PACE_LIMIT through
a scenario (reset values, 17 bits, capture when a pass is queued), the
packing of the header's rung, unsearched and capped bits and of the 17-word
end-of-pass record with the match counters, words 12, 13 and 16 saturating
at 0xFFFFF, the match registers, MATCH_SEQUENCE after power-up, the undefined
0x0065 to 0x006F and refusals through a scenario, the scene
generator's unsampled crowd at spacings 1 and 16 (no crowd point in a census
sample, and 60 or 4 slots of 64 in the crowd), the late crowd (the last 200
queries of the pass order in the block, with and without the sampled slots,
and a quarter of the keyframe in it), voxel_spread (4,096 voxels of
eight points and 1,024 different voxels in every window of the pass order),
the banks of
the 32 words of every row, the change of bank and group at every step of a
stride of 32, the bank groups against the table as the store packs it
(64'hD34D_B6DB_2CB2_4924, two bits a bank with bank 0 in bits 1:0) and the
stride steps across groups, the read port arbitration on a sequence of
cycles worked out by hand, scenario jobs and scenario syntax errors.

The bank and group tests were seen to fail on altered copies of the
estimator. A bank of a mod 32 failed ``bank rows``, ``bank stride 32`` and
``read ports``. A bank of (a + a div 32) mod 32 failed ``bank rows`` and
``read ports``. A bank of a[4:0] | a[9:5] failed the same three tests as
a mod 32, and ``bank rows`` reported rows that leave banks unused. A group of
b[1:0] ^ b[3:2] ^ {b[4], b[4]} and a table with the groups of banks 0 and 1
swapped each failed ``bank stride 32``, ``bank groups``, ``bank group
strides`` and ``read ports``. A priority that never rotates, a priority that
rotates every cycle and streams mapped to port s div 2 each failed ``read
ports``.

The test ``compare reports difference`` checks that a record compared with a
copy with one flipped bit reports exactly that word. The runner itself was
seen to fail: ``make -C model planted`` runs the tests with
``KNN_PLANTED_FAULT=1``, which makes the record packing test expect a wrong
header word and seeds the exact-distance test with R^2 instead of R^2 + 1.
The run printed ``FAIL record packing``, ``FAIL match exact distance`` and
``44 passed, 2 failed`` and exited with status 1, which the target inverts.
Altered copies of the model failed as follows: the limit ignored only above
R = 4,096 (match seed), the lane's need with < (lane need, match seed), the
census counting every bucket beside an own voxel of more than 64 points
(census seed), a monitor of 17 cycles a record (pass bound, bound host
rate), raised batches left at the census rung (pass bound), no cutoff at the
stream start (pass bound), an unsearched record keeping the asked rung (pass
bound), the census limit ignored (census limit), words 9 and 10 swapped
(record packing, scenario match) and a scan of rounds of 1,000 voxels
(voxel spread). The unsampled crowd test
failed on a copy that put the crowd from the sample on, and on the first
version of the generator, which let a street sweep that came out short shift
later crowd points into sampled slots. The late crowd test failed on a copy
that counted the late slots from the start of the pass order and on one that
kept the sampled slots with unsampled=1. The census test
was also seen to fail on three altered copies of the model: an own-voxel
limit of 65 points, samples read past the end of a port, and a prediction
compared with the budget by < instead of <=.

The checks of the virtual drain, the census limit, the raised count and the
registers were seen to fail on altered copies as follows: a monitor that
counts every cycle (bound host rate), a virtual drain that lets every record
hold 19 counted cycles (bound host rate, through the 64-word result FIFO),
raised records counted in range only (pass bound), a census that sums every
sample it took and an estimator that sums the batches accepted after the
limit (census limit), and the undefined addresses reading 0 or
MATCH_SEQUENCE reading 0 after power-up (scenario match).

The tail tests were seen to fail on altered copies as follows: word 16
masked to 20 bits instead of saturating, and the halves of word 14 swapped
(record packing), stopped queries left off the unsearched list (tail record,
tail stop), the model not counting word 15 (tail record), TAIL_LIMIT kept to
20 bits, TAIL_PACE_LIMIT not captured and TAIL_RAISE_LIMIT reading back
TAIL_LIMIT (tail registers), no stop, a stop without STOP_COST, with W
counted once instead of twice, with W uncapped and of an unsearched batch
(tail stop), no pacing, pacing without the probe engine (bound host rate,
tail record, tail stop, tail pacing, tail host) and pacing without the held
words (tail stop, tail pacing), a U that counts every cycle, V without the
cap of 910 and no pause (tail host), tail_cutoff ignored at the stream start
or at the probe engine (tail stop), tail_raise ignored, tail raises counted
as pass raises and tail raises counted as unsearched by ``count_tail`` (tail
record, tail stop). The tail fast host test failed on a copy whose G took
min(V, 910), as the first version of the tail monitor did (tail_raise about
13,000 cycles after Q at 200 and 400 MB/s on both scans, raising 21 records
at 400 MB/s on the first and 7 and 13 at 200 and 400 MB/s on the second), and
on a copy whose V_t never stopped at 910 (G at Q above 18 (910 + 85)). The
tail stop finished test failed on a copy that stopped a batch waiting for
its shadow copy (four batches and 28 records stopped at Q). The tail review
test failed on a copy without the stop, one without pacing and one whose
host paused twice as long as asked.
