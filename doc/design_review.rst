Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its rates, buffer depths, clock crossings, resources and
pins. Only faults that could be shown with a failing case were kept. Each
row gives the case, its severity, the fix taken into the design or the reason
for none, and the test or run that covers it. Changes made after the first
review were reviewed in the same way and are listed in the later tables. A
later row can replace the fix of an earlier one, and the earlier row is kept
as it was decided.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A full pass emits 32,768 records of 36 bytes (1.18 MB). At a host read
       rate of 100 MB/s the drain alone takes 11.8 ms, so every pass misses
       10 ms however fast the search is.
     - high
     - The bridge budget assumes that the host reads at least 150 MB/s during
       a pass, an assumed figure, which drains a pass in 7.9 ms alongside the
       search. A pass costs the larger of search and drain time plus the tail.
       With the query-index header the frame average is 94 MB/s, against the
       80 MB/s of the customer's count of 4 bytes per neighbor.
     - Full-length Verilator pass with the host model reading at 150 MB/s,
       and one recorded run at 80 MB/s.
   * - A directory of 4,096 slots overfills at k = 6 and k = 7 (11,911 and
       6,436 occupied voxels), and near full every lookup of an empty
       neighbor runs to the 32-probe limit.
     - high
     - 8,192 slots in 32 EBR hold at most 4,096 voxels. Each home slot keeps
       the longest displacement of its keys so that a miss ends early. k is
       limited to 7 to 10, and the cycle model counts probe cycles.
     - Model probe statistics at k = 7 on the sparsest street scene,
       directory unit test at 4,096 voxels and with overflow, full-length
       pass time.
   * - The crowded bound holds only for a crowd in eight voxels. A 3 x 3 x 3
       crowd averages 813 references per query at a cap of 64 (12.4 ms). One
       dense voxel with 26 full neighbors needs 1,728 per query, about 26 ms
       for 32,000 queries on 28 lanes.
     - high
     - Exact bucket skipping, and a cap chosen for each pass by a census (see
       Host access and pass timing, and Pass cap and scan dump).
     - Model estimate and full-length Verilator pass on all three crowded
       scenes, each within 10 ms.
   * - Only k = 8 without a cap reached 95 % recall (97.3 %). A cap of 64 gave
       71.6 % and a cap of 128 gave 86.6 %. Uncapped k = 8 needs 23.6 M lane
       cycles, 11.2 ms on 28 fully used lanes.
     - high
     - Exact skipping with the own voxel first. The pass cap leaves street
       scans uncapped. The lane count is a parameter set from the model's
       estimate, up to 44 lanes.
     - Model recall with misses listed and cycle estimate on street scenes,
       full-length pass time, the lane count decision recorded in runs/.
   * - A reset cuts a FIFO unit. A port reset mid-packet, a bridge reset after
       4 of the 9 words of a record, or a HyperRAM reset that drops the burst
       the query reader waits for leaves a partial unit or a stalled reader.
     - high
     - Unit FIFOs publish at the end of a unit and flush at unit boundaries.
       Dropped records are counted in the end-of-pass record. A HyperRAM or
       search reset aborts the running job. After a bridge reset the bridge
       sends the resynchronization record before any other record.
     - Per-domain reset tests in the top-level testbench, each reset alone,
       mid-packet, mid-record and mid-burst, and with an access in the first
       cycle after the reset ends.
   * - A short frame after a full one leaves stale points in slots that the
       plan read as queries and references.
     - medium
     - Fill counts latched at the commit bound the query reader and the
       builder.
     - Testbench case with a short frame on one port after a full one.
   * - At k = 8 a query at x = 127.9 m has key 127, and its +1 neighbor key
       wraps to -128.
     - low
     - A neighbor key outside the key range on any axis is absent.
     - Directed testbench case with points near +128 m and -128 m.
   * - The directory slot with decimation state needs more than 54 bits, and
       the scheduler's link fields do not fit in 4 EBR.
     - low
     - 64-bit directory slots in 32 EBR, scheduler in 8 EBR.
     - Synthesis utilization report checked against the resource table.

Host access and pass timing
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Records carry only point indices and no job returns the scan, so the
       host cannot solve the pose.
     - high
     - A scan dump job streams the committed search scan's filled slots to the
       host in index order, 256 KB in about 1.7 ms at 150 MB/s.
     - Testbench dump compared with the points sent.
   * - The keyframe-time cap cannot see the queries. A keyframe with eight
       voxels of 200 points around one corner and 3,800 voxels of 8 looks
       normal, but a later scan that puts all 32,000 queries within 10 cm of
       that corner takes 24 ms.
     - high
     - The keyframe cap is replaced by a pass cap. Before each pass a census
       runs a sample of the transformed queries (the first 16 slots of every
       256) through the real probe and lane path, with the own voxel streamed
       and the other 26 buckets counted where a lane would need them. The
       largest cap of the ladder whose predicted cycles fit the pass budget
       register is applied to every bucket of the pass. The census time
       counts in the pass.
     - A crowded scene whose keyframe is sparse and whose queries crowd one
       corner, in the model estimate and in a full-length pass.
   * - A keyframe or scan is stale after a HyperRAM reset. Queued passes run
       on a half-built keyframe, and lost write bursts leave stale slots
       inside the fill count.
     - high
     - Valid flags for the keyframe and each scan buffer are cleared when a
       build aborts or a write burst is lost. A job that needs invalid data
       ends with an error status.
     - Testbench HyperRAM reset during a build with passes queued, and during
       scan writing.
   * - Pass time was taken as the larger of the totals. With port A an open
       yard (1 ms of search) and port B dense (7 ms), reading A then B fills
       the 32 KB result FIFO while A drains and the pass takes about 10.6 ms.
     - high
     - The query reader alternates 16-point bursts of the two ports. The
       model's estimate follows the FIFO occupancy through the pass at the
       assumed host rate, and the lane count is chosen from that estimate.
     - Model estimate on an unbalanced two-port scene, full-length pass.

Pass cap and scan dump
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The census sample lines up with the arrival order. A 128-beam
       dual-return lidar sends 256 points per column in 64-point packets, so
       every column starts at a multiple of 256 slots. If its lowest 16
       points see far ground and the other 240 a truck beside the sensor, the
       census samples only the ground and the pass runs uncapped through the
       crowd.
     - high
     - The census samples one slot from every 16 at an offset drawn for each
       16-slot group from a fixed LFSR sequence, with single-slot HyperRAM
       reads. No arrival pattern can follow the sample, and a crowd arriving
       in packets is sampled in proportion to its size. For a crowd of 1,000
       queries the standard error of the sample is about 13 %, against the
       20 % margin of the budget. The 2,048 reads of 19 HyperRAM clocks take about 0.39 ms
       against 0.1 ms for the 128 bursts.
     - Model estimate and full-length pass on a crowded scene whose crowd
       fills slots 16 to 255 of every 256. Model test that the sample offsets
       cover all 16 positions of a group.
   * - The census decides which neighbor buckets a lane needs after the
       uncapped own voxel, but a capped own voxel leaves the eighth neighbor
       farther away. In a uniformly filled 0.5 m voxel of 1,024 points with
       full neighbors, the eighth neighbor is about 6 cm away uncapped and
       about 15.5 cm away at a cap of 64, so the needed neighbor buckets per
       query rise from about 0.9 to 2.9. The census predicts about 120 words
       per query where the pass streams about 250.
     - high
     - Below the top rung the census counts every present neighbor bucket at
       min(n, C) as if every lane needed it. This bounds the pass from above
       and can only choose a lower rung on crowded scenes, which have no
       recall target. The top rung, where street scans run, keeps the exact
       decision.
     - Model comparison of the census prediction with the pass cycles for
       every rung on the three crowded scenes, the prediction never below the
       pass.
   * - The census streams the own voxel without a cap. In a dense-centre
       scene with half the points (16,384) and half the queries in one voxel,
       the 1,024 sampled queries of that voxel form 147 batches of 16,384
       words, about 600,000 cycles (8 ms) over four streams before the pass
       starts.
     - high
     - The census streams an own voxel only when it holds at most 512 points,
       the cap of rung 1. For a larger own voxel every present neighbor is
       counted as needed at every rung, so the top rung's prediction is also an
       upper bound.
       A census batch then streams at most 512 words.
     - Census cycle count in the model estimate and in a full-length pass on
       the dense-centre scene.
   * - The census costs time on every pass. If no two sampled queries share a
       voxel, its 2,048 queries need at least 27,648 probe cycles (0.37 ms)
       before any streaming.
     - medium
     - None beyond counting it. The census is what bounds the crowded passes.
       Its cycles count in the pass time, PASS_BUDGET is 80 % of the
       750,000-cycle pass time less the largest census time of the study,
       and the model's estimate that sets the lane count includes it.
     - Model estimate and full-length pass time on street scenes, with the
       census cycles reported.
   * - A full scan dump is 65,538 words, eight times the 8,192-word result
       FIFO. A unit FIFO publishes a unit only at its end, so a dump sent as
       one unit is never published and the bridge stalls.
     - high
     - The dump moves through the result FIFO as a two-word header record
       followed by one unit for every dump block record of at most 16 slots
       (33 words).
     - Testbench dump of a full scan, and a bridge reset in the middle of a
       dump.

Pins, clocks and resets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The receive-clock monitor watches a signal made in the receive domain.
       If that signal's flop is reset by the domain reset, which the monitor
       itself holds while the clock is lost, the signal never changes and
       the port never comes back.
     - high
     - The monitored counter in each receive domain has no reset.
     - Testbench clock stop and restart on one port mid-packet, with the port
       resuming after 1 ms of running clock and the other port unaffected.
   * - Without a placement constraint nextpnr-ecp5 gave the lower right PLL to
       the HyperRAM PLL and put PLL A at the upper right corner, away from
       the dedicated clk25 input. LOCATE constraints on PLL cells are
       ignored.
     - medium
     - Each EHXPLLL instance carries its site as a BEL attribute.
     - Synthesis and packing run, with the PLL sites read from the
       nextpnr-ecp5 log.
   * - A differential hr_ck with a separate hr_ck_n port would place two
       ports on F1, because the LVCMOS18D buffer already drives the
       complement pin.
     - medium
     - knn_top has only the port hr_ck, and the complement pin carries
       hr_ck_n.
     - check_pins run on a copy with another port on F1.
   * - The open flow cannot program drive strength on 2.5 V and 1.8 V pins and
       ignores a DRIVE constraint there with only a warning.
     - low
     - None in the open flow. The constraints set no DRIVE below 3.3 V, the
       check rejects one, and those outputs use the default drive. Board
       signal integrity has not been simulated.
     - check_pins run on a copy with DRIVE on a 2.5 V output.

Lane and reference bank rework
------------------------------

The first full netlist used 80 % of the LUT positions and 72 % of the
flip-flops, and neither router finished on it. The lane's systolic sorter
was replaced by a parallel insertion sorter, in which every entry compares
with the key in one cycle and entries at or above the key move up by one. At
a flagged end token the entries are marked as results, which lie above every
key, and each later token pushes the top one into the shadow copy. The
multipliers keep their operands and products in the MULT18X18D registers,
and the reference banks use the DP16KD output registers. The rework was
reviewed like the plan, with cycle-level cases run against a reference of
the best eight by (d^2, index) and the need rule, which became the lane and
store unit testbenches.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 28 systolic lanes take 32,600 LUT positions and 27,300 flip-flops
       (1,164 and 975 a lane against the estimate of 900 LUTs), and the
       whole design does not route.
     - high
     - Parallel insertion sorter, drain through the top entry, registers in
       the multiplier and block RAM cells. A lane is 795 positions and 615
       flip-flops and runs at 161.8 MHz alone. Its loop is one 40-bit
       compare and one multiplexer.
     - Search unit cases, short top-level set, out-of-context run of one
       lane, whole-design place and route.
   * - An end word that reached a lane while the previous batch's results
       still leave through the top entry, or a header within eight tokens of
       a flagged end, would meet results in the sorter. A header then always
       reads as needed, and a second end would overwrite the copy.
     - medium
     - None in the lane. The streamer sends an end word only after the
       previous copy is complete and released, and a header only after eight
       words of its batch, so neither case can occur. A later change of the
       streamer must keep both rules.
     - Search unit cases with back pressure, and ``tests/unit/lane_tb.sv``,
       which streams the next batch right behind each end word with the
       streamer's end gating and checks every result and header decision
       against its own reference.
   * - The Trellis database has no output-register reset select for the odd
       multipliers of a DSP block, so their output register follows RST0.
       A covered axis on RST0 would clear the previous square.
     - medium
     - The covered axis drives RST1, which only the input registers select,
       and RST0 is tied low. Four multipliers of a block share the four
       reset nets, so nextpnr places at most three covered signals in one
       block.
     - Placement of the whole design. The behaviour of the cell is taken
       from the Trellis database and the nextpnr bitstream writer, not from
       hardware.
   * - A read granted on port A of a bank in the cycle of a builder write
       would return the word under the write.
     - low
     - The store refuses port A reads in a write cycle, and the hit bits
       follow each read through the RAM's two stages.
     - ``tests/unit/store_tb.sv``, reads of four streams with builder
       writes. A copy of the store without the extra hit stage fails all
       four of its tests.
   * - The bucket streamer alone reached 96.7 MHz against its 100 MHz
       out-of-context target. Its slot decision compared the current
       bucket's window, late and remain counters, chose a recheck, header or
       point, and the chosen point enabled about a hundred flip-flops of the
       next bucket, eight LUT levels in one cycle. Placed with the whole
       design, the search clock was estimated at 43 to 47 MHz.
     - high
     - The flags are compared one word ahead and registered, the lanes'
       shadow bits are registered, the need queue keeps a bit for any lane
       and the stride is formed with the shift ahead of the carry chain.
       The cycle behaviour is unchanged, and the unit reaches 135.2 MHz and
       132.2 MHz on two seeds.
     - runs/2026-12-21-streamer-ooc, the search unit cases, the short
       top-level set and the full-length street scene with equal pass
       cycles.
   * - With 68 % of the LUT positions in use, router2 stalls at about 16,000
       overused wires on every seed and floorplan tried. A third of the
       overuse is on the reference store's crossbar, where each block RAM
       row carries 720 bank-word bits into the multiplexers of four streams,
       and about 8 % on the front's batch buses, which carry seven queries
       of 64 bits in parallel to every stream.
     - high
     - None yet. The hand floorplan of ``flow/floorplan.py`` lowered the
       floor from about 25,000 overused wires. The batch can move one query
       a cycle and the bank multiplexers can be split so that each row
       drives fewer sinks, which changes the cycle count and needs the
       model's estimate to follow. A diagnostic netlist with a quarter of the
       crossbar still stalled near 7,000 overused wires, so the lanes'
       density must come down as well.
     - runs/2026-12-21-pnr.

Store crossbar and query loads
------------------------------

The whole design did not route (previous section), so two changes of
structure were planned: the reference store arbitrates per port and bank
group and ORs the banks of a group per port instead of per stream, and the
front sends a batch's queries one a cycle to a query queue in the streamer,
which passes each to its lane in a load word. The plan was reviewed like
the first one, with the model's estimator changed to each variant.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A corner scene with about 2,000 points in each of eight 1 m voxels
       (corner_queries with voxel_points = 2,000) runs at rung 4, cap 64,
       so each bucket streams with stride 32 and all 64 of its words come
       from one bank when bank = a mod 32. With groups, two streams of a
       port on buckets of the same group take turns for the whole bucket,
       and the last pass takes 766,243 cycles against the 750,000-cycle
       budget (819,440 with another seed). The census has no term for
       bank conflicts, so the rung choice does not prevent it.
     - high
     - Word address a sits at row a div 32 of bank
       (a + a div 32 + a div 1024) mod 32, so that every stride moves to a
       new bank with each word. The review's estimate for the two corner
       scenes fell to 655,765 and 655,441 cycles.
     - Model study with the two corner scenes, the store testbench's
       strides 32 and 96, and its write-address check.
   * - The estimator let any two streams read one bank in a cycle, while
       only streams of different ports can. Per port and bank it already
       gives 692,234 cycles on the 2,000-point corner scene against
       632,074, so the study's margins were optimistic.
     - medium
     - The estimator arbitrates per port (stream mod 2) and group, with
       the rotating priority of the RTL.
     - Model unit test ``read ports``, model study.
   * - The plan's XOR fold b[1:0] ^ b[3:2] ^ {b[4], b[4]} puts banks 7 and
       8, and 23 and 24, in one group, so a stream at stride 1 meets its
       own group on two steps in 32 and at stride 4 on eight. No two-bit
       XOR fold keeps strides 1, 2, 4, 8 and 16 apart.
     - low
     - A 32-entry table, eight banks a group, with no two banks 1, 2, 4, 8
       or 16 apart in one group (GROUP_TABLE in back_pkg). Two streams of a
       port at stride 1 then settle at an offset where they never meet.
     - Model unit test ``bank group strides``, store testbench.
   * - The plan named the streams' new input query_space, which
       search_front already used for the scheduler's space count.
     - low
     - The scheduler's signal is renamed scheduler_space.
     - Lint.
   * - With the group store, router2 still stalled at 1,886 to 5,622
       overused wires on four seeds of the earlier floorplan, around the
       middle of block RAM rows 46 and 70, where the store's group logic
       meets the lanes of the two middle streams.
     - high
     - The lanes take the eleven outer DSP blocks of each row, and the
       first, second and third RAMs of a group's eight banks sit side by
       side. Seeds 1 and 4 routed; seeds 2 and 3 stalled near 450 overused
       wires. The netlist of commit e34ff1c then routed on no seed, and
       with the groups of alternate rows shifted to either side of the
       middle it routes on seeds 1, 2 and 4. The margin is small, so every
       new netlist needs its seeds checked.
     - runs/2026-12-21-routed.

Census blind spots and store groups
-----------------------------------

These cases came from a review of the landed design and were then run on
it. The progress check proposed for the first is an architecture change,
and it gets its own review before any RTL is written.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - The census reads the same slots in every pass. census_object puts
       30,000 of 32,000 points in a 64-voxel block 3 m ahead, in the 60
       slots of every 64 that the census does not read. The census predicts
       a street scan and the pass runs at rung 0, 2,621,097 to 2,830,551
       cycles (34.9 to 37.7 ms) in the RTL with every record exact. The
       same share in a 1 m x 1 m x 2 m post (census_post) takes 22.5 M
       cycles in the model.
     - high
     - Open. The progress check of *kNN accelerator specification*, section
       Progress check, was proposed: once the started queries fall behind a
       schedule, every batch started later runs at rung 7 and its records
       say so. In the model every pass of both scenes then ends within
       651,670 cycles at any k, and no street pass switches. Its review
       broke the bound (section Progress check review below), so the RTL
       is unchanged.
     - Full-length run census_object (a listed miss), model study with
       census_object and census_post, model unit test ``progress check``.
   * - The lowest beam's ground returns near the sensor, one slot in 16
       with the phase moved away from each group's sample (census_ground,
       2,000 points in one voxel), are never read by the census either.
     - low
     - None needed. A crowd of one query in 16 stays behind the drain. The
       passes take 576,594 to 586,678 cycles (7.7 to 7.8 ms) in the RTL with
       every record exact. At a fixed phase the census would read one of
       its slots in about a quarter of the groups.
     - Full-length run census_ground, model study, model unit test
       ``unsampled crowd``.
   * - The store's group table puts banks 3 apart in one group in 28 of 32
       pairs, so a capped bucket at a stride of 3 meets its own group on
       most steps. crowd_wide (75 % of each scan in a 10 x 6 x 5 block, rung
       5, 91 % of the words at a stride of 3) takes 484,218 search-limited
       cycles against 437,258 with bank mod 4.
     - low
     - None. The pass at 150 MB/s is the same within 12 cycles (593,510,
       20.9 % free), because the drain bounds it. A table that keeps banks
       1, 2 and 3 apart in different groups gives every four consecutive
       banks four groups, so bank b + 4 shares the group of bank b. Bank mod
       4 slows corner_queries, which streams at a stride of 4, from 572,867
       to 655,942 search-limited cycles. Of the 16 tables, up to the naming of
       the groups, that keep banks 1, 2, 4, 8 and 16 apart, the best has 20
       pairs at a distance of 3 and saves 1.4 % of the search-limited pass
       of crowd_wide. The table is unchanged.
     - Model study, section Bank group tables, and the store testbench's
       check of the package table against its rules.

Progress check review
---------------------

The progress check proposed in *kNN accelerator specification*, section
Progress check, was reviewed in the model before any RTL, with scenes built
to break it. Its bound does not hold, so it is not built, and census_object
stays over 10 ms in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - The suburb sweep of seed 3101 in both scans with a 1 m x 1 m x 2 m
       post 3 m ahead in slots 14,336 to 15,999 of each port, none of them
       sampled (post_both). The schedule clock leaves out 241,648 cycles in
       which the packer waits for the result FIFO, so the least margin stays
       32,675 cycles, no pass switches, and every pass takes 797,294 to
       804,231 cycles (10.6 to 10.7 ms). census_object's keyframe with the
       first 14,336 query slots of each port crowd-free (split_14336) takes
       785,716 to 793,296 cycles without a switch.
     - high
     - Open. The credit the waits bank must be bounded, for example by
       counting wait cycles whenever the schedule is more than its slack
       ahead, and both bounds derived again with a drain-limited stretch.
       Not built.
     - Model runs with the progress-check option on the scenes named, in
       the review's own folder. Not in the study or the full-length set.
   * - The same split at 12,288 (split_12288, and full_12288 with 32,768
       queries) switches at cycle 752,717 and ends at 819,083 cycles
       (10.9 ms). While the drain limits the pass the clock counts about 9
       of every 18 cycles against a schedule of 17.2 a query, and the banked
       credit is then spent on the crowd.
     - high
     - Open, as above.
     - As above.
   * - Pass 0 of split_12288 at 150 and at 200 MB/s raises 3,648 and 3,662
       queries, and the record of query 0x3715 changes from rung 0 to rung
       7. Neighbors then depend on the host's read rate, and a design whose
       switch is stuck raised would pass a check that takes each record's
       rung from its own flag.
     - medium
     - Open. The switch must be checked against its inequality from values
       that the end-of-pass record reports, and no record may be raised
       where the model's margin is large.
     - Reasoning with the model runs above.
   * - A bridge reset after the switch loses records whose raised flag the
       host never sees, so the count of raised records in the end-of-pass
       record can be checked only as a range.
     - low
     - State the check as that range.
     - Reasoning only.

Plan after release 1.0
----------------------

The plan for the release after 1.0 was reviewed before its work started.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A keyframe of 4,096 voxels of 8 points and a scan ordered so that every
       scheduler window holds 1,024 different voxels: every batch has one
       query, rung 7 thins nothing, and a pass takes about 2.06 M cycles
       (27.5 ms). The census time was a measured figure, not a bound.
     - high
     - The pass time bound is derived with one-query batches, probes at their
       worst and a census with its own cycle limit, and its last step answers
       the remaining queries unsearched.
     - Full-length runs voxel_spread and census_object, every record exact at
       its stated rung or flag; model study, section Pass time bound.
   * - RGMII receive margins of 0.76 ns setup and 0.50 ns hold leave no fixed
       data delay that holds over a clock network delay of 0 to 2.5 ns.
     - high
     - The budget's range is the assumed 1.5 to 2.5 ns, and the receive data
       pass a fixed delay of 85 steps (2.125 ns).
     - *Interface timing budgets* at both ends of the range; top-level tests
       skew_early and skew_late with the PHY model's skew at 1.2 and 2.8 ns.
   * - With ft_txe_n and ft_wr_n both in I/O registers and no mask, a refusal
       at one edge is known after the next word is offered, so TXE_N high for
       one clock delivers a word ahead of the refused one.
     - high
     - ft_wr_n keeps its mask by the registered ft_txe_n, and its margin comes
       from the PLL that retimes the bridge clock.
     - Top-level tests refuse_one and refuse_two, every record in order; the
       FT601 transmit budget, met on the four seeds of the release run with
       ft_wr_n's setup margin at 0.24 ns on the committed seed.
   * - Bank multiplexers beside the lanes send every store port's 32 x 46 bits
       to distant streamers, about 5,888 long connections.
     - medium
     - The first registered multiplexer stage is placed beside its group of
       banks by the floorplan, so that only a group's selected word travels.
     - Place and route of four seeds, congestion of each reported.
   * - A sorter seeded with R squared as the distance to beat drops a point at
       exactly R, which the stated rule keeps.
     - low
     - The seed is R squared plus one with index 0, and the comparison at
       exactly R is stated once, in *Interface specification*.
     - Top-level test match_edge, model unit tests at R, one LSB below and one
       above.

Distance limit, match counters and pass time bound
--------------------------------------------------

The change that adds the maximum correspondence distance, the match counters
and the pass time bound was reviewed twice by readers who had not written it.
The first review read the requirements and the changed specification and
worked cases through them by hand. The second worked the pass time bound in
the bit-exact model's estimator, on the study's scenes and on about thirty
scenes of its own built to break it (crowds that the census never samples
early and late in the pass order, scans that fit in the scheduler, one-query
batches with 31-probe lookups, host rates of 40 to 400 MB/s and the limits at
their derived maxima), in 90 runs. The RTL of the change was written beside
the first review, so the first review's fixes reached the RTL as changes to
it. The estimator's worst pass end was 735,115 cycles with the default limits
and 743,051 cycles with the limits at their maxima, against the bound of
748,320 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - The census limit stopped new samples but not the work of the samples
       already taken: up to 1,041 sampled queries in the scheduler, as
       one-query batches with 32-probe lookups, need 467,264 cycles, and a full
       scan then ends after about 1,111,000 cycles (14.8 ms).
     - high
     - At the limit the probe engine accepts the remaining census batches
       without lookups or buckets, so the census ends by CENSUS_LIMIT + 19,715
       cycles. The bound's census term is derived from it.
     - Top-level test bound_forced (census cut at 600 cycles), tb_top's check
       that no sample is taken past the limit, model unit test of the census
       limit.
   * - A host reading below 150 MB/s made M = T + 18 (N - P) rise with its own
       slowness: a street pass at 80 MB/s would be raised at about 3.0 ms and
       cut off at about 4.7 ms with 21,000 records unsearched, and still take
       14.6 ms.
     - high
     - A virtual drain at 150 MB/s runs beside the monitor, and a cycle in
       which the packer waits for FIFO room while the virtual drain is empty
       is left out of the monitor's clock. At 150 MB/s or faster no cycle is
       left out, so no credit is banked.
     - Model estimator on the street scenes at 40, 80 and 150 MB/s (no switch,
       highest M 597,251), tb_top's monitor with the virtual drain, top-level
       test slow_host.
   * - The slow-host promise of 10 ms plus the cycles left out did not hold:
       about 1,950 records taken before the first cycle left out add (c - 18)
       cycles each, 30,700 cycles at 80 MB/s.
     - medium
     - The specification states the figure with that term, as an end at most
       so far after the start, counting every cycle left out in the pass.
     - Model estimator at 80 MB/s, least margin 6,901 cycles over the review's
       scenes.
   * - The host rate was not defined over time: a 400 MB/s host that pauses
       100 us as the last records arrive ends a pass at 751,300 cycles.
     - medium
     - The specification's host takes n words within 2n + J cycles with a
       pause J of at most 512 cycles, assumed, and J is part of the bound's
       allowance E.
     - Reasoning only; the FT601 host model reads at a steady rate.
   * - Each further cycle of wait for a bank group adds 32,768 cycles to the
       longest batch and would break RAISE_LIMIT, and the store's grant was
       being registered in this release.
     - medium
     - The store retries a refused read in the next cycle and wins it, so a
       word still waits at most one cycle; the specification makes that a
       rule of the store.
     - Store unit test (stride rounds of 327 cycles at worst, against 323 before).
   * - The rule for host-written limits left out CENSUS_LIMIT, and a 20-bit
       monitor wrapped with CENSUS_LIMIT at its maximum.
     - medium
     - The rule bounds CENSUS_LIMIT at 133,136 and states that above about
       65,000 a full scan can be raised at its start and above about 125,000
       cut off there. The monitor is 22 bits wide.
     - Model estimator with the limits at their maxima (long_probes: 743,051
       cycles, 32,722 of 32,768 queries unsearched).
   * - The probe engine and a stream could disagree on the cutoff for a batch
       accepted in the cycles between their views of it.
     - medium
     - A stream treats a batch whose first query the probe engine marked as
       started under the cutoff.
     - Top-level test bound_forced, a cutoff during the pass, every record
       exact at its stated flag.
   * - A pass_raise or pass_cutoff stuck high passes every check that takes
       each record's rung and flag from its own header.
     - high
     - tb_top recomputes the monitor every cycle and fails a switch that
       rises before, after or outside its cycle, and the harness checks end-of-pass
       words 11 to 13 against the records and the monitor. Every street
       scene runs with no switch allowed.
     - Top-level tests bound_forced and every short test (no_bound), full-length
       street scenes; each check was seen to fail on a copy of the RTL with
       the fault planted.
   * - End-of-pass words 12 and 13 hold 20 bits and would wrap after 13.98 ms.
     - low
     - Both saturate at 0xFFFFF.
     - Reasoning; the RTL's pass clock saturates.
   * - MATCH_SEQUENCE read 0 after power-up, the sequence number of the first
       pass, so a host could pair counts of no pass with pass 0.
     - low
     - MATCH_SEQUENCE reads 0xFFFFFFFF until the first end-of-pass record
       after power-up or a search reset.
     - Top-level tests match_counters and match_reset.
   * - Register reads during a pass add bridge words that the bound did not
       count.
     - low
     - The specification assumes at most one register read every 10 us during
       a pass and adds its 4,000 cycles to E.
     - Reasoning only.
   * - Registers 0x0065 to 0x006F were given as reading 0.
     - low
     - They are undefined and read 0xDEADBEEF.
     - Top-level test registers.
   * - The tail exceeds 1 ms on full-size scans too: a crowd that the census
       never samples in the last 5 % of the pass order gives tails of 1.11 to
       1.29 ms at 150 and 400 MB/s.
     - medium
     - None in that release, because one batch at rung 0 takes up to 0.88
       ms. The tail bound of release 1.2 (*kNN accelerator specification*,
       section Tail bound) paces the last query by the work still owed, so
       the tail fits whatever the census sampled.
     - Model estimator, the review's object_late scenes; full-length tests
       tail_late_150 and tail_late_200 on the scene tail_late_u.
   * - A crowd that the census never samples early in the pass order raises
       everything after it, about 30,000 street queries, which keep 94.8 % to
       97.3 % of their rung-0 neighbors.
     - low
     - None. The switches never fall back, which the bound's derivation
       needs.
     - Model estimator, the review's early scenes.

Faults found by the tests
-------------------------

These faults were found after the review by the unit testbenches, the
top-level testbench and the model's study.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A writer reset of two cycles just after a unit end, with a 125 MHz
       writer and a FIFO of 64 or 1,024 words, leaves the reader inside a
       unit that crosses the pointer wrap. The writer leaves its reset at
       once because its copy of the reader's state was cleared by the same
       reset, clears its snapshot before the reader has seen it stop, and
       both sides then wait for each other forever.
     - high
     - The synchronizers that carry each side's state to the other are never
       reset, so one side never sees the other as idle before it is.
     - ``tests/unit``, ``cdc_unit_fifo_tb.sv`` with writer resets at random
       times, depths 16, 64 and 1,024.
   * - After a source reset of two to five cycles of a 125 MHz source, the
       handshake's acknowledge synchronizer starts from zero while the
       destination still acknowledges the earlier transfer. The next
       transfer takes that acknowledge as its own and is lost, and the
       destination can deliver the following transfer's data in its place.
       A value offered during the reset could also be delivered.
     - high
     - Neither side clears the handshake on its reset, so a transfer in
       flight completes and is delivered exactly once, and the source reports
       busy while it is in reset.
     - ``tests/unit``, ``cdc_handshake_tb.sv`` with source, destination and
       double resets at random times.
   * - The census accumulator added, for the capped rungs, the lanes that
       needed a bucket times min(n, C_r) and nothing for a bucket no lane
       needed, where the specification counts every present bucket for
       every query of the batch. A PASS_BUDGET between the two predictions
       gives a lower rung than the model.
     - medium
     - The streamer also reports the number of queries of the batch
       (census_queries), and the capped sums add it times min(n, C_r) for
       every present bucket.
     - ``tests/unit``, ``search_tb.sv``, every census sum of every pass
       compared with the model.
   * - The HyperRAM controller drove and took data from the sixteenth
       rising edge of CK after CS# fell, where the device uses the
       fifteenth, so every stored slot was shifted by two bytes and the
       training reads carried 20 bytes. Read bursts also ran CK for one
       clock after the data, so a 128-byte read clocked 130 bytes and
       crossed a 128-byte boundary.
     - high
     - The first data byte is on the fifteenth rising edge of CK after CS#
       falls, and a burst clocks exactly its own bytes, as in *kNN
       accelerator specification*, section HyperRAM.
     - Top-level testbench, every test, with the HyperRAM model checking the
       data edge and the burst boundary, and ``check_memory`` in basic.
   * - In corner_150, pass 4, ft_txe_n rose for a single edge of ft_clk
       while the first neighbor word of a result record was on the pins. That
       word was refused and the second neighbor word, already driven behind
       it, was taken. The bus counted the acceptance as the first word's and
       sent the second again, so the record reached the host with the second
       neighbor in place of the first.
     - high
     - The registered ft_txe_n masks ft_wr_n, so the word behind a refused
       one is never taken and upstream order no longer depends on how long
       ft_txe_n stays high.
     - ``tests/unit``, ``bridge_tb.sv`` with single and random high edges
       of ft_txe_n, and the full-length run corner_150.
   * - A HyperRAM reset between two transactions of a build leaves the build
       complete, and the queued passes run on its keyframe.
     - high
     - A HyperRAM reset ends a scan read in progress with an error whether or
       not a burst is outstanding, so the build ends with status 1 and the
       keyframe invalid.
     - Top-level testbench, reset_hram_build.
   * - The read capture training completes only for a CK to DQ delay of
       1.0 ns to 5.0 ns, while the assumed device range reaches 5.5 ns.
     - high
     - The training must cover the whole assumed range, as the HyperRAM
       timing budget requires.
     - Runs of the top-level testbench with ``+hyperram_clock_to_data`` from
       1.0 ns to 5.5 ns. No test of the test list sets it yet.
   * - After a bridge reset during a pass, the end-of-pass record counted 894
       records emitted and 6 dropped, but only 850 reached the host. The 44
       records that were in the result FIFO were lost with it and counted
       nowhere.
     - high
     - Records lost in the result FIFO or on their way to the pins are
       counted in end-of-pass word 3, as in *kNN accelerator
       specification*, section End-of-pass record.
     - Top-level testbench, reset_bridge.
   * - A pass cut by a search reset closed with 0 records emitted although
       104 had reached the host.
     - medium
     - The closing record written after a search reset counts the records of
       the cut pass that reached the host or were lost to a bridge reset.
     - Top-level testbench, reset_search.
   * - The first census read one slot in every 16 with single-slot HyperRAM
       reads, 2,048 reads for a full scan, and took 32,000 to 34,400 cycles
       (0.43 ms) on every pass. It streamed an own voxel of up to 512 points,
       so at k = 7 the crowded scenes' S(0) counted only the buckets a lane
       needed, which cost 1.6 to 1.9 cycles per unit of S(0) against 0.39 to
       0.47 per unit of S(r) at the capped rungs. One CENSUS_SCALE served
       both only at 6,150, which capped two_port at k = 8 to rung 6 with
       29.3 % recall. At 1,800 crowd_eight ran uncapped at k = 7 in 25.1 ms.
     - high
     - The census reads four consecutive slots in every group of 64 as one
       32-byte burst and streams an own voxel only up to 64 points. The
       census then takes 14,683 to 20,936 cycles at k = 8, CENSUS_SCALE is
       1,740 in a good range of 1,350 to 2,250, and two_port runs at rung 2
       with 90.3 % recall.
     - Model study in ``runs/study``, and the model's census unit tests.
   * - With a full scan of 32,768 queries no scene leaves 20 % of the
       750,000-cycle budget free at the assumed 150 MB/s. The pass is
       limited by the drain of 32,768 records of 36 bytes and one of 32
       bytes, 1,179,680 bytes in 589,840 cycles, which leaves 10,160 cycles
       for the census and the tail, while the 512 census samples alone take
       14,848 cycles of HyperRAM reads. The passes leave 18.5 % to 19.3 %
       free.
     - medium
     - None, and the miss is kept as a known one. With 32,000 queries every
       scene leaves 20.4 % to 21.2 % free. A full scan would leave 20 % free
       if the host read at least 151.3 MB/s to 153.0 MB/s.
     - Model study in ``runs/study``, full scans of every scene.
   * - The store's arbitration counted a conflict whenever the two members
       of a port named the same bank, even when one of them made no
       request, and then turned the priority. A stream could wait two
       cycles. The store testbench of commit 3f15086 run with seeds 1 to 20
       failed once ("stream 0 waited 2 cycles for bank 27").
     - low
     - A conflict needs requests from both members.
     - ``tests/unit/store_tb.sv``, grant check every cycle, with the
       planted fault that lets an idle member turn the priority.
   * - The first register slice, put between the scan reader and the search
       front to keep the reader's output registers beside it, drove in_ready
       as the inverse of its skid flag, which its reset clears. A word
       offered during a reset completed the handshake and was lost, which
       breaks the rule that no port takes a transfer while the logic behind
       it is in reset.
     - medium
     - in_ready has a flip-flop of its own, low in reset, and gates both
       loads.
     - ``tests/unit/slice_tb.sv``, 300 resets in mid-traffic on seeds 1 and
       2, each followed by an offer in its first cycle.
   * - A scan read started in the cycle in which the HyperRAM becomes not
       ready, or in the next, sees the registered fall as a reset during the
       read and ends with the error word, where the specification lets a
       read started while the HyperRAM is not ready wait for it.
     - low
     - The reader registers the fall of the ready only while a read is
       active, so it aborts a read that was active in the first cycle of
       low ready and no later one. A read started in that cycle waits like
       any later read. The rule is stated in *kNN accelerator
       specification*, section Power-up and resets. The reader testbench
       run on the reader before the fix cut exactly the reads whose
       read_start came in the first cycle of low ready.
     - ``tests/unit/reader_tb.sv``, reads started at every cycle from six
       before to six after the fall of ready in each read order, and 3,000
       reads with HyperRAM resets at random times, on seeds 1 and 2. Top-level
       test reset_hram_ready.

Review of the landed design
---------------------------

A later review read the landed RTL, testbench and run records and worked
reset and protocol cases through them. The cases that held are listed here.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A second RESET_CONTROL write for rx_a, rx_b, tx or hram that reached
       the reset controller in the last 16 cycles of the first pulse let the
       domain out of reset before the new pulse started, because the running
       pulse ended while the new one waited out its 16-cycle delay. For hram
       the gap was long enough to reach RUN and start a burst that was cut at
       once.
     - medium
     - A pulse that runs out while a new pulse for its domain is pending is
       held until the new one starts, so the domain stays in reset until the
       new pulse ends.
     - Top-level testbench, reset_double.
   * - Two ARP requests back to back at line rate. The responder took a
       request only when idle, so the second one reached it during the first
       reply and was dropped and counted nowhere.
     - low
     - The responder keeps one request waiting and starts it in the last
       cycle of the previous reply's gap, so replies leave back to back at
       line rate. While one waits, the crossing from the receive domain stays
       busy, and a further request is counted in PORT_x_FILTERED.
     - Top-level testbench, arp_burst.
   * - The flop that enables hr_ck on the falling edge of hram_clk_90 was
       cleared asynchronously by the HyperRAM reset. A reset near the next
       rising edge of hram_clk_90 changed the clock cell's input inside its
       capture window, which can give a runt pulse on hr_ck while CS# is
       still low.
     - low
     - The flop has no reset and follows only its own clock, and the reset
       reaches it through the enable from hram_clk, so one more whole pulse
       can follow the reset. CS# rises one HyperRAM clock later after a
       reset to stay 7.5 ns behind that pulse. The pin cell holds CS# one
       edge past select and the controller ends select one cycle earlier, so
       normal bursts keep their timing.
     - Top-level testbench, hram_reset_ck.
   * - A search reset while the end-of-pass record is between the result
       FIFO and the bridge chip, and one after a dump has ended but before
       its last blocks have left the result FIFO, were neither specified nor
       tested.
     - medium
     - None in the RTL. The result FIFO finishes the record that the bridge
       has started and drops the records behind it, and the closing record
       with status 1 is written only when the job's own closing record was
       not delivered. The interface specification now gives both outcomes,
       whole records only with exactly one closing record for each job, and
       the undelivered blocks of an ended dump lost with no record in their
       place.
     - Top-level testbench, reset_search_record and reset_search_dump.

   * - reset_hram_build fired its HyperRAM reset at a fixed delay from its
       directive and accepted a build that the reset came before, so it
       passed wherever the reset landed.
     - high
     - The test now aims the reset from the build's own HyperRAM traffic,
       once between two read bursts and once inside one, fails when no
       build is running, and queues an access due in the first HyperRAM
       cycle after the reset. It passes on the design; the design was not
       changed for it.
     - Top-level testbench, reset_hram_build.
   * - reset_tx never cut a reply, and a later reply could stand in for an
       earlier one.
     - medium
     - The test resets on TX_CTL high during a reply, fails when no reply is
       cut, matches each reply to its request by its requester address and
       sends a request due at the release. It found that the transmit reset
       cleared the RGMII output cells at once, so TX_CTL and TXD changed
       inside the PHY's setup window; the output cells are no longer reset.
     - Top-level testbench, reset_tx.
   * - Only the PHY receive clocks drifted, so the bridge clock stood at 4:3
       against the search clock and the crossings saw three repeating
       phases.
     - medium
     - The FT601 model and the oscillator take a ppm setting, and drift
       runs the bridge clock at +150 ppm and the oscillator at -100 ppm, with
       bridge clock edges in all ten phase bins of the search clock. It
       passes on the design.
     - Top-level testbench, drift.
   * - The netlist run (40 us) and the four-state run (60 us) ended before
       the HyperRAM's 150 us power-up and read only the ID register, a
       constant, so a netlist with a broken HyperRAM path, block RAM or
       multiplier passed, and no HyperRAM transaction was ever checked for
       unknown values. Run through a build and a pass, the netlist lost a
       keyframe directory write and 50 of 512 result records differed. The
       cause was the testbench's DP16KD model: when both ports wrote
       different words of one 18-bit row in the same edge, each wrote back
       the whole row and one write was lost.
     - high
     - Both runs now go through power-up and training, send 256 points on
       each port, commit, build and run one pass, and the harness compares
       every record with the model from the run's log. The four-state run
       checks each output group from the end of its domain's reset and every
       HyperRAM transaction at each CK edge. The DP16KD model writes bit by
       bit, and the cell check writes two ports into one row. The design
       needed no change.
     - ``make -C tb smoke`` and ``make -C tb gate`` with
       ``tests/cases/testbench/smoke.scn``, and ``make -C tb cells``.

Checks that passed too easily
-----------------------------

A review of the landed testbench and scripts gave the cases below. Each was
run against the check as it stood at commit e155cac before the check was
changed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - ``tb/line_coverage.py`` took the count of a line from the
       ``verilator_coverage`` annotation, which shows the highest count of
       its points, so a one-line ``if (a) b <= c;`` counted as covered
       whenever its block ran. On a case with two such lines never taken it
       gave 16 of 16 lines, and the short set gave 96.3 %.
     - high
     - A line counts only when every coverage point on it was hit, read from
       the merged coverage data, and the share of points is reported too.
       The short set gives 94.6 % (3,378 of 3,571 lines) on the RTL of
       commit e155cac.
     - ``make -C tb coverage-test`` on ``tests/cases/coverage``, 14 of 16
       lines and a failed target, run by ``make flow-test``, and
       ``make coverage``.
   * - ``scripts/plant_faults.py`` counted every non-zero exit of a check as
       a caught fault. A mutant with a syntax error and a pin moved to a site
       that does not exist both counted as caught.
     - medium
     - A fault is caught only when its copy builds (the testbench simulator,
       or nextpnr packing the design with the changed constraints) and its
       check then fails. A row that does not build fails the run, and
       ``plant_faults.py replace`` removes it and draws another at the end
       of the table.
     - ``tests/cases/faults/run_fault_tests.py`` in ``make flow-test``, and
       ``make faults``.
   * - ``scripts/crossing_check.py`` took a register that kept no name as
       any register of its always block, synchronizer stages included. A
       register of clock_a that captures a PLL clock register beside a real
       synchronizer in one always block, and drives a pin, passed as a level
       synchronizer.
     - medium
     - A register known only by its always block counts as a synchronizer
       stage only when the block assigns no other register. First stages
       carry the keep attribute and are known by name.
     - ``make flow-test``, the ``MIXED_BLOCK`` copy of ``flow_crossings.sv``
       with ``mixed_sync.sv``.

Plan for release 1.2
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A rung chosen at run time and applied to a bucket that the build
       thinned (100 points stored as every second point) would select points
       that are not in the store, so the model and the RTL would disagree on
       every raised record.
     - medium as reported, plan text only
     - No change of the design. The build stores every point, and the cap of
       a rung is applied when a bucket is streamed, over the whole stored
       bucket (*kNN accelerator specification*, section Pass cap).
     - bound_forced and tail_forced (short), census_object and census_post
       (full length), every raised record compared with the model
   * - A host that pauses 0.8 ms from Q with a full result FIFO ends the tail
       near Q + 77,400 cycles whatever the search does, and tail switches
       counted in wall cycles from Q would answer street queries unsearched,
       at 80 MB/s too, without gaining anything.
     - medium
     - The tail bound holds for the specification's host (n words within
       2n + J cycles, J at most 512). The tail switches compare the tail
       monitor G, which counts only the cycles of the monitor clock and the
       drain of a host at exactly 150 MB/s, so a slower host never causes a
       switch. Below that rate the tail is stated as not bounded.
     - street_80 (full length, no switch taken), tail_pause (short, the host
       pausing 512 cycles at Q)
   * - A 28-query pass in a crowd at rung 0 has four batches of about 66,023
       cycles under way at its last query. Fixed switches near Q + 55,000
       would stop them all and answer every query unsearched, although
       letting them finish and draining 29 records ends near Q + 68,000.
     - low
     - Pacing counts the streams' batches at their remaining words, the
       switches compare the drain actually owed with the limit, and a batch
       is stopped only when its remaining words can no longer fit
       (*kNN accelerator specification*, section Tail bound).
     - tail_crowd_28 (short, a crowd of 16,384 points, half the store, at
       the default limits, no record unsearched or stopped), tail_stop
       (short, a batch stopped in a large bucket), the estimator on the same
       scene

Tail bound review
-----------------

The tail bound of *kNN accelerator specification*, section Tail bound, with
TAIL_RAISE_LIMIT, TAIL_LIMIT and TAIL_PACE_LIMIT of *Interface
specification*, was reviewed in the model's estimator on scenes built to
break it, and against the RTL figures of section Derivation of the bound and
the RTL of the bucket streamer and the result collector. The scenes are kept
as the model tests tail fast host, tail stop finished and tail review and as
the scene generator's late crowd (*Bit-exact model*, sections Unit tests and
Scene generators). Figures come from the estimator of commit 1cc0f33 unless
a row names another. The estimator has its own host, probe engine and packer
and leaves out register reads, so its tails and passes stay well inside the
derivation's worst case, and a row that rests on the RTL says so.

Six faults were shown, and each is fixed in the specification. Rows 1 and 4
are fixed in the estimator as well, and the tail RTL on its branches, which
follows the earlier text, still needs both changes. The part of row 5 that
concerns H(r) of the pass time bound stays open.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A host faster than 150 MB/s takes records before the virtual drain
       lets them go, so V at Q lies far above the result FIFO's fill, and G
       = U + 18 x (min(V, 910) + N - P) then grows by one a cycle until V
       falls to 910. The derivation's step that G rises by at most 17 above
       G_Q is false, and tail_raise acts on drain that the host has already
       done. A full scan of 3,000 scattered points whose last 28 queries lie
       in a voxel of 16,000 points and last 21 in one of 1,000: at 400 MB/s
       V is 16,040 at Q and never zero after it, G climbs from 17,262 to
       33,095, and tail_raise at Q + 12,739 raises 21 records. With 14 and
       21 queries and a second voxel of 3,000 points, 200 MB/s (the
       bridge's highest rate in release 1.2) raises 7 records at Q +
       13,243. At 150 MB/s
       neither scan takes a switch. The generated scene tail_late_u took
       tail_raise in all eight passes at 200 MB/s and raised a record in
       five. Estimator of commit 4b0d280.
     - medium
     - Fixed (commit e2812db and the estimator). G counts V_t, a second
       virtual drain that adds no record taken while it holds 910, so V_t
       never exceeds the FIFO and falls as the drain works, and the step
       holds for V_t. Both scans then take no switch at 150, 200 or 400
       MB/s (G at most 17,334), and tail_late_u at 200 MB/s takes
       tail_raise only on tails above 30,000 cycles (five passes, up to
       34,069) and moves no record. G at 150 MB/s reads 18 lower where V
       had reached 911, and runs/study, which was not made again, shows the
       earlier G. The tail monitor of the RTL still takes min(V, 910).
     - tail fast host (model test). tail_late_u at 200 MB/s (full length,
       not run)
   * - The derivation counts 85 records not yet taken at Q, but the result
       collector releases a lane's shadow copy when it has read the lane
       and holds the record until the packer takes it (result_collector.sv,
       shadow_release at the end of its eight reads). With the FIFO full at
       Q, the collector holds the last record of stream 0's batch while
       stream 0 hands its next batch's results to its shadow copies: 28
       results in shadow copies, one in the collector, two batches of seven
       in each stream and the last query, 86 records. G_Q can reach 17,928
       and G_t* TAIL_LIMIT + 2,003, so a TAIL_LIMIT of 68,369 to 68,386,
       which both specifications allowed, ends the tail past Q + 75,000.
     - low
     - Fixed in the text (commit 17eb842): 86 records, G_Q at most 17,928
       and TAIL_LIMIT at most 68,368 in both specifications, the default
       keeping 2,368 cycles. The estimator's packer takes records straight
       from the shadow copies, so its G at Q stays within 18 x (910 + 85).
     - Reasoning from the collector's RTL. tail pacing and tail review
       check the estimator's G at Q
   * - The pass time bound's default limits allowed RAISE_LIMIT up to
       750,000 - E - d - H(0) = 676,680 and CUTOFF_LIMIT up to 742,675, and
       other limits while RAISE_LIMIT + H(0) and CUTOFF_LIMIT + H(7) stay
       within 745,383 cycles. The paced last query adds 500 cycles to both
       terms (section Tail bound), so RAISE_LIMIT at 676,680 gives 676,680
       + 68,703 + 5 + 4,612 + 500 = 750,500 cycles.
     - low
     - Fixed in the text (commit c55d2c1): RAISE_LIMIT at most 676,180
       (1,180 cycles left), CUTOFF_LIMIT at most 742,175 and other limits
       within 744,883. CENSUS_LIMIT keeps 133,136, because a pass that is
       cut off from its start never leaves the bridge waiting for its last
       query.
     - Arithmetic. The estimator cannot reach H(0): at the new maxima a
       scan of 1,040 queries over a voxel of 30,000 points ends at 702,241
       cycles with TAIL_PACE_LIMIT at 0, 32,768 or 0x1FFFF (tail review)
   * - The stop rule also stops a batch that has finished its buckets and
       waits only to send its end word. Its W is zero, so it is stopped once
       U + STOP_COST reaches TAIL_LIMIT and its complete records are thrown
       away, although a stopped batch sends its end word and passes the
       collector in the same way and ends no sooner. A full scan whose last
       2,700 queries lie in a voxel of 2,000 points, under a TAIL_LIMIT of
       1,536: four such batches stopped at Q, 28 records unsearched, and the
       pass ends at 675,131 cycles either way (estimator of commit
       e2812db). The streamer's stoppable (branch tail-stream) holds in
       every state but IDLE, so at the default TAIL_LIMIT a batch whose end
       word waits across U = TAIL_LIMIT - 1,536 loses its records too.
     - low
     - Fixed (commit 3528fea and the estimator): a batch that has finished
       every bucket is never stopped. Its records still come before T'_Q +
       TAIL_LIMIT, because its last word came before T'_Q + TAIL_LIMIT -
       1,538. The streamer's stoppable must leave out its end-word state.
     - tail stop finished (model test)
   * - A stream sends its end word only when its lanes' shadow copies are
       free (bucket_streamer.sv, end_slot), and the collector serves the 28
       lanes round robin at 14 cycles a record. With every shadow copy full
       and a stream's lanes served last, its batch waits 392 cycles before
       the end word. STOP_COST listed 1,368 cycles without this wait, and K
       = 450 stated that a stopped batch gives its records within 450 cycles
       of the stop, where 5 + 392 + 413 = 810 cycles are possible.
     - low
     - Fixed in the text (commit ebe66bd). STOP_COST lists the wait and
       leaves out the lookups, which need no allowance because W grows as
       buckets arrive and is compared again: 1,303 cycles within 1,536. The
       collector gives a record every 14 cycles during the wait, so the
       wait does not raise U + 18 x (N - P), and G_t* stays within
       TAIL_LIMIT + 2,003. H(r) of section Derivation of the bound leaves
       out the same wait. The same argument keeps the pass time bound, and
       that text is left open.
     - Reasoning from the streamer's and the collector's RTL. The
       estimator's packer has no collector
   * - The specification said what a slower host does to the tail, but not
       what a host does that pauses longer than J. A full scan of 6,000
       scattered points with a pause of 60,000 cycles at Q: tail 76,031
       cycles (16,031 without the pause), no switch or stop. A full scan
       ending on 400 queries in a voxel of 16,000 points with a pause of
       80,000 cycles: pass 764,515 cycles.
     - low
     - Fixed in the text (commit 93bc1b7): such a host is outside both
       bounds, and the derivations hold with E larger by the excess of its
       pause.
     - tail review (the pause of 60,000 cycles)

The cases below held. Each tail is from Q to the last word at the
specification's host (150 MB/s, and 150 MB/s with J = 512 at Q), and every
record matched the model at its stated rung or flag.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Figures
     - Test or run
   * - 1,040 queries, all that fit the scheduler at once, whose slots that
       the census never reads lie in a voxel of 16,000 points (census rung
       0)
     - Q 582,128, tail 30,883 (30,927 at 80 MB/s, 30,859 at 400 MB/s), G
       720 at Q and 30,870 at most, tail_raise at Q + 29,983 with no record
       moved, pass 613,011 cycles
     - tail review
   * - A full scan whose last 200 unsampled queries in pass order lie in a
       voxel of 24,000 points
     - pass_raise at 673,147 (75 records), Q 688,804, tail 526 (1,038 with
       J), pass 689,330. At 80 MB/s tail 3,639, no tail switch. At 200 and
       400 MB/s no pass_raise, tails 25,230 and 35,136, tail_raise at Q +
       29,983 at 400 MB/s with no record moved
     - tail review
   * - Row 18 of section Plan for release 1.2: 28 queries in a voxel of the
       whole store (32,768 points), census rung 0
     - pacing reads the last query at 83,184, once every stream holds at
       most 16,384 words. 27 records at rung 0, the last query's batch of
       32,768 words stopped when it starts behind a held batch, tail 16,582
       (16,511 to 16,737 from 400 to 80 MB/s and with J), no tail switch.
       With TAIL_PACE_LIMIT at 0x1FFFF and TAIL_LIMIT at 68,368: Q 33,062,
       tail 34,072
     - tail review
   * - The same 28 queries with the last one out of range
     - no batch stopped, 27 records at rung 0, tail 16,582
     - tail review
   * - One query in that voxel (N = 1)
     - stopped when it starts, tail 95 (561 with J). A lone stream would
       stream its 32,768 words in about 32,800 cycles (tail 32,862 at a
       TAIL_LIMIT of 68,368), but the stop rule counts two cycles a word
       whatever the other stream of the port does, as specified
     - tail review
   * - One port only: 16,384 queries whose last 300 lie in a voxel of
       16,000 points
     - tail 31,667 (17,317 at 80 MB/s, 26,478 at 400 MB/s), tail_raise at Q
       + 29,983 with no record moved
     - tail review
   * - The six street scenes at 80, 150, 200 and 400 MB/s and with J at 150
       MB/s, eight passes each
     - no tail switch and no stop. Tails at most 17,071 at 150 MB/s (17,583
       with J), 12,796 at 200 MB/s, 376 at 400 MB/s and 32,036 at 80 MB/s,
       where the pass takes over 10 ms as stated. G at Q at most 17,028
     - knn_model --host-rate and --host-pause on the scene table
   * - A full result FIFO at Q
     - corner_queries: G at Q up to 17,730 (17,928 allowed), tail 17,774
       (18,286 with J)
     - as above
   * - Windows of one-query batches (voxel_spread, 1,024 different voxels
       in every window). Probes at their worst were not built: the hash
       spreads a query's 27 keys, and at most 128 home slots can hold 32
       keys
     - tail at most 16,638 (17,150 with J), G at Q 16,596, every pass
       within 750,000 cycles
     - as above
   * - A host slower than 150 MB/s
     - at 80 MB/s no switch or stop on any review case that 150 MB/s does
       not take. A sweep of 14 built scenes with TAIL_LIMIT from 16,000 to
       68,386 at 150, 80 and 40 MB/s (980 comparisons, estimator of commit
       4b0d280, scenes not kept) found none either
     - tail review
   * - TAIL_LIMIT at 68,368 with TAIL_PACE_LIMIT and TAIL_RAISE_LIMIT both
       at 0, at their defaults or both at 0x1FFFF, with J, on the five
       review scans
     - longest tail 46,497 (the scan of 1,040 queries, 0x1FFFF). TAIL_LIMIT
       at 0x1FFFF, above the limit: 96,496 cycles on 100 queries in the
       whole-store voxel. TAIL_LIMIT at 0, 1,536 and 15,925: tails at most
       1,744
     - tail review
   * - RAISE_LIMIT and CUTOFF_LIMIT at their maxima with pacing held long
       (TAIL_PACE_LIMIT 0), and CENSUS_LIMIT at 133,136
     - pass 702,241 cycles (row 3). CENSUS_LIMIT at 133,136 changed
       nothing, because no census here took more than 18,641 cycles
     - tail review, and knn_model --census-limit on tail_late_u

The derivation's arithmetic was recomputed. B(0) = 66,029, B(7) = 925,
H(0) = 68,703, H(7) = 2,708, the pass bound of 748,320 and, with the paced
last query, 748,820 cycles, C = 68,867 and CENSUS_LIMIT up to 133,136 are
right. G_Q <= 17,910, TAIL_LIMIT + 1,985, the + 17 + E of 6,614 cycles and
the limit of 68,386 are right for 85 records and become 17,928, 2,003, 6,632
and 68,368 with 86 (row 2). The 1,368 cycles of STOP_COST add up, but the
list left out the shadow copy wait (row 5), and the RAISE_LIMIT and
CUTOFF_LIMIT maxima left out the paced last query (row 3).

Of these scenes, a full scan holds the late crowd, and the one worth a
full-length testbench run of eight passes, at 150 and at 200 MB/s, is this
line of a scene table, written by ``knn_scenes`` as tail_late_u.scn:

::

  tail_late_u  layout=suburb seed=3505 move=0.6,0.0 yaw=1.0 crowd=late at=3,-2,0 size=1,1,1 fraction=0.5 late=200 unsampled=1 points=16384

At 150 MB/s its passes are raised by pass_raise (at most 69 records), their
tails reach 14,469 cycles and no tail switch is taken. At 200 MB/s it shows
row 1 before and after the fix.

Bridge output registers, release 1.2
------------------------------------

Release 1.2 moves ft_wr_n into an output register in its I/O cell, as every
other bridge output is. The change was reviewed before its RTL was written,
by working refusal and reset cases through the Murphi models of
*Verification*, section Bridge protocol model. The top-level tests named here
run on the RTL of the change, which is written from *Interface
specification*, section Bridge bus, after this review.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A refusal of one clock at full rate with the strobe in an I/O
       register delivers the next word ahead of the refused one. With w4, w5
       and w6 offered at edges 4 to 6 and ft_txe_n high at edge 5 only, w6
       is loaded before the refusal of w5 is seen, the chip takes it, and the
       host receives w4 w6 w5, or w6 twice.
     - high
     - The bridge offers a word at most every second clock, so that each
       offer knows the fate of the one before, and offers a refused word
       again in order. The rate is 200 MB/s at most, above the
       specification's host rate of 150 MB/s. Full rate keeps the order only
       while ft_txe_n stays high for two clocks or more, which the assumed
       FT601 figures do not give.
     - Murphi model, ``make model`` runs upstream and upstream_full_rate;
       top-level tests refuse_one, refuse_two, refuse_three and
       refuse_patterns, and in every test the FT601 model's check of ft_wr_n
       low at two consecutive edges and of the re-offer two edges after a
       refusal.
   * - A bridge reset while offered words are unconfirmed, from the PLL
       losing lock, leaves the host with part of a record.
     - medium
     - After any bridge reset, from RESET_CONTROL, from PLL C losing lock or
       from a lost ft_clk, the first upstream unit is the resynchronization
       record, and the host realigns on it wherever it arrives in a record.
     - Murphi model, ``make model`` runs upstream with resets during
       refusals and inside the resynchronization record; top-level test
       reset_bridge_record (PLL C's lock lost during a refusal and inside
       the resynchronization record, ft_txe_n toggling) and refuse_patterns
       (RESET_CONTROL).
   * - A reset that clears ft_data at once can start inside the FT601's
       setup window while ft_wr_n still reads low, and the chip takes a word
       of mixed bits.
     - medium
     - ft_data, ft_be and their output enables keep their values until the
       first edge of the bridge clock in reset.
     - Murphi model, run upstream_data_cleared_by_reset; top-level test
       reset_bridge_record, whose lock loss raises ft_wr_n 0.5 ns before
       the chip's edge, with the FT601 model's setup and hold check of
       ft_data.
   * - A word taken at the edge at which a bridge reset starts, or at one of
       the two edges before it, is not counted as delivered. A closing record ending
       there is written again and reaches the host twice, and a result
       record ending there reaches the host while word 3 of the end-of-pass
       record counts it as lost.
     - low
     - None in the bridge, because the count can only follow the ft_txe_n
       sample. *Interface specification*, section Bridge bus, states both
       outcomes, and the host keeps the later copy of the closing record.
     - Murphi model, cover of a record reaching the host twice; top-level
       test reset_bridge_record for the closing record. The result record
       counted as lost is allowed by the harness and not aimed at.

Census limit and stopped ft_clk
-------------------------------

These cases came from verifying ``knn_top`` from its ports against the
specifications, after the layout of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Ten keyframe points in voxel (1, 0, 0) at k = 8 and four sampled
       queries at (128, 128, 128), whose own voxel is absent, with
       R = 50. Every box distance is 16,384, above the seed of 2,501, so
       S(0) is 0 and the census rung 0, but the streamer answered buckets
       decided before eight words had streamed with every active lane, and
       the census counted the ten points for each query and chose rung 7.
     - medium
     - Under a distance limit every bucket is asked of the lanes from the
       first word of the batch, in the census and in a pass.
     - census_limit, and every full-length run with the limit
       (street_limit).
   * - ft_clk stops after the chip takes word 8 of a result record, and
       PLL C clocks the bridge on. A frozen ft_txe_n sample counts word 9 as
       delivered, and a frozen command word is taken again as the data
       word of a write.
     - high
     - A flip-flop on ft_clk toggles at every edge, and the bridge uses its
       pin samples only while the sample of that flip-flop changes. Delivery
       marks and command words wait a cycle for the sample of the next edge.
       When ft_clk returns before the watch resets the bridge, the bridge
       resets its own domain.
     - ft_stop_upstream, ft_stop_downstream and ft_stop_short_run_on, the
       first two also with the PLL model running on; the edge marker's
       budget in *Interface timing budgets*, section FT601.

Bridge strobe paths, release 1.3
--------------------------------

This case came from the units timed alone in the release 1.3 run.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - host_port placed and routed alone: the bridge clock reaches 123.5 and
       114.0 MHz on seeds 1 and 2 against 133. The marker's sample gates
       the next state of every strobe, flag and bus state register inside
       its logic, and the read permissions add three carry chains in
       series, two of them 32 bits wide.
     - medium
     - Every register is written as if the edge came and takes the marker
       last, in its clock enable or in the one LUT in front of it. The read
       permissions select among compares of the registered count. The
       command parser decodes the RESET_CONTROL address as the command word
       is taken.
     - ``make ooc-units``; ``make bridge-equivalence``, which proves the
       control outputs of the bus equal to its earlier form and compares
       its data words over 20 cycles.
