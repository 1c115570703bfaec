# Study of k, the cap registers, the scheduler window and the lane count

The study ran `make -C model study` on generated scenes of 32,000 points per scan (16,000 per port), first from commit 5faaba3. `figures.md` was last generated from commit f311767 on a clean tree, after the tail bound (section Tail bound below); the sections before it describe earlier runs. It measures recall against brute force and estimates the cycles of every pass with the model's estimator, as described in *Bit-exact model*, section Study. Each scene is also run with every port of the query scan filled to 16,384 slots by repeating its own points, which gives the full scan of 32,768 queries and 512 census samples. All figures are in `figures.md`, which the same target writes. The misses of every run are listed under the build folder in `model/study/misses/`.

| Scene | Content |
| --- | --- |
| street_canyon, street_canyon_b | buildings on both sides from 8 m, parked cars, poles |
| street_suburb | houses set back 12 m to 18 m, hedges, many trees |
| street_boulevard | wide road with a tree-lined median, buildings from 14 m |
| street_junction | a crossing 18 m ahead, buildings on four corners |
| street_sparse | rural road, fence, scattered trees and far farm buildings |
| crowd_eight | 75 % of each scan in a 2 x 2 x 2 block of 1 m voxels 3 m ahead |
| crowd_block | 75 % in a 3 x 3 x 3 block |
| crowd_centre | 50 % in one voxel and 40 % in the 26 around it |
| crowd_columns | slots 16 to 255 of every 256 of each port in a 4 x 2 x 2 block |
| corner_queries | sparse keyframe with eight voxels of 200 points at a corner, every query within 10 cm of it |
| two_port | port A sees an open yard, port B shelving racks from 2.5 m |
| corner_2000, corner_2000_b | corner_queries with 2,000 points in each of the eight voxels, two seeds |
| crowd_wide | 75 % in a 10 x 6 x 5 block, so that rung 5 streams most buckets at a stride of 3 |
| census_object | 30,000 of 32,000 points in an 8 x 4 x 2 block 3 m ahead, in the 60 slots of every 64 that the census does not read |
| census_post | the same slots in a 1 m x 1 m x 2 m post 3 m ahead |
| census_ground | 2,000 points on a 1 m x 1 m patch of road, one slot in 16 and never one that the census reads |
| voxel_spread | a keyframe of 4,096 voxels of 8 points in a 16 x 16 x 16 block, and a scan of 32,768 queries, 8 in each voxel, in which every 1,024 queries in pass order lie in 1,024 different voxels |

## Choices

| Setting | Value | Reason |
| --- | --- | --- |
| Default k | 8 | The only k at which every street scene reaches 95 % recall, with 97.45 % to 99.28 % as the lowest over eight passes. At k = 7 the 4,096-voxel limit drops 4,401 to 11,638 points and recall falls to 57 % to 84 %. |
| PASS_BUDGET | 564,000 | 600,000 (80 % of 750,000) less the largest census time of any run, 35,555 cycles (street_sparse, k = 7, 32,768 queries), rounded down to a thousand. |
| CENSUS_SCALE | 1,740 | Every scale from 1,350 to 2,250 keeps the first and the last pass of every scene at k = 7 to 10 within 10 ms and every pass of every street scene uncapped at k = 8. 1,740 is the geometric middle of that range and stays inside it when multiplied by 0.8 (1,392) or 1.25 (2,175). |
| Scheduler window | 1,024 | A window of 256 adds up to 4.5 % of search time (street_junction, 274,815 against 263,087 cycles) and one of 2,048 saves at most 1.2 % (street_sparse). |
| Lanes | 28 | Every pass at 150 MB/s is bounded by the census and the drain. 35 and 42 lanes change no pass by more than 0.02 %. The search-limited time at k = 8 is at most 323,262 cycles on the street scenes (street_canyon_b, first pass) and 546,240 on any scene (corner_queries at rung 4). |

The good range of CENSUS_SCALE is set at its ends by two scenes. At 1,340, crowd_eight at k = 9 stays at rung 2 in its first pass and takes 797,317 cycles. At 2,260, the first pass of street_canyon_b is capped to rung 3. PASS_BUDGET cannot widen the range, because both ends scale with it. Its width, a factor of 1.67, is the spread between these two passes in search cycles per unit of the census sum that decides their rung.

## Figures at the default settings

Cycles are search clock cycles at 75 MHz. Pass cycles run from the job start to the last word of the end-of-pass record leaving toward the host at 150 MB/s, and are the larger of the first and the last pass at k = 8.

| Scene | Rung | Lowest recall | Census cycles, last pass | Pass cycles, 32,000 queries | Free | Pass cycles, 32,768 queries | Free |
| --- | --- | --- | --- | --- | --- | --- | --- |
| street_canyon | 0 | 97.93 % | 15,297 | 591,525 | 21.1 % | 606,013 | 19.2 % |
| street_suburb | 0 | 99.28 % | 19,744 | 595,918 | 20.5 % | 610,421 | 18.6 % |
| street_boulevard | 0 | 98.14 % | 17,736 | 593,915 | 20.8 % | 608,325 | 18.9 % |
| street_junction | 0 | 97.45 % | 20,936 | 597,115 | 20.4 % | 611,637 | 18.4 % |
| street_sparse | 0 | 98.34 % | 20,292 | 596,489 | 20.5 % | 610,871 | 18.6 % |
| street_canyon_b | 0 | 97.89 % | 15,304 | 591,484 | 21.1 % | 605,985 | 19.2 % |
| crowd_eight | 4 | 25.39 % | 16,039 | 592,274 | 21.0 % | 606,739 | 19.1 % |
| crowd_block | 4 | 28.97 % | 15,553 | 591,711 | 21.1 % | 606,149 | 19.2 % |
| crowd_centre | 5 | 11.28 % | 15,187 | 591,340 | 21.2 % | 605,650 | 19.2 % |
| crowd_columns | 4 | 7.59 % | 14,753 | 591,164 | 21.2 % | 605,311 | 19.3 % |
| corner_queries | 4 | 20.57 % | 14,683 | 591,953 | 21.1 % | 606,118 | 19.2 % |
| two_port | 2 | 90.29 % | 14,799 | 591,014 | 21.2 % | 605,300 | 19.3 % |

With 32,000 queries every scene leaves 20 % of the 750,000-cycle budget free at 150 MB/s. With 32,768 queries no scene does. The pass is the census, then the drain of its records, then a short tail, so the arithmetic of the last pass is as follows.

| Case | Census | Drain | Tail | Pass cycles | Free |
| --- | --- | --- | --- | --- | --- |
| 32,000 queries, best (two_port) | 14,799 | 576,016 | 175 | 590,990 | 21.20 % |
| 32,000 queries, worst (street_junction) | 20,936 | 576,016 | 163 | 597,115 | 20.38 % |
| 32,768 queries, best (crowd_columns) | 15,059 | 589,840 | 304 | 605,203 | 19.31 % |
| 32,768 queries, worst (street_junction) | 21,634 | 589,840 | 163 | 611,637 | 18.45 % |

A full scan sends 32,768 records of 36 bytes and one of 32 bytes, 1,179,680 bytes, which drain in 589,840 cycles at 150 MB/s. That leaves 10,160 cycles for the census and the tail, and the 512 census samples alone take 512 x 29 = 14,848 cycles of HyperRAM reads. A full scan would leave 20 % free if the host read at least about 151.3 MB/s (crowd_columns) to 153.0 MB/s (street_junction), or if the first records drained during the census.

Every street miss at k = 8 is a true neighbor outside the 27 searched voxels, except 335 to 401 misses per pass on street_junction, whose neighbors are among the 36 points that the 4,096-voxel limit drops at k = 8. At 80 MB/s every pass takes 1,094,901 to 1,101,122 cycles (14.7 ms), drain-limited as expected, and its last word leaves within 416 us of its last query.

## Before and after

The specification changed after the first study. The census now reads four consecutive slots in every group of 64 as one 32-byte burst, streams the own voxel only up to 64 points, and the rung choice no longer adds the census time. A 32-byte read is costed at 38 HyperRAM clocks (3 command, 12 latency, 16 data and 7 of controller turnaround), 29 search cycles with the lidars' writes, and a 128-byte read at 86 clocks, 66 cycles.

| Figure, default k | First study | This study |
| --- | --- | --- |
| Census cycles | 32,058 to 34,416 | 14,683 to 20,936 |
| Pass cycles at 150 MB/s, 32,000 queries | 608,218 to 610,571 | 590,990 to 597,115 |
| Free | 18.6 % to 18.9 % | 20.4 % to 21.2 % |
| PASS_BUDGET | 600,000 | 564,000 |
| CENSUS_SCALE, chosen and good range | 6,150, 4,600 to 8,200 | 1,740, 1,350 to 2,250 |
| two_port | rung 6, 29.3 % recall | rung 2, 90.3 % recall |

The first run of the new census kept CENSUS_SCALE at 6,150 and PASS_BUDGET at 600,000. It capped street_canyon, street_boulevard and street_canyon_b to rung 5, with recall down to 56.37 %, because S(0) now counts every present bucket of a query whose own voxel holds more than 64 points. The scale was chosen again from the range above.

## Store crossbar and query loads

The reference store now arbitrates per port and bank group, the banks are
skewed by row, and every query reaches its lane in a load word of its own
(*Design review*, section Store crossbar and query loads). The estimator
follows both, and the study was run again from commit b8a4629 with the
estimator changes, which also added the two corner_2000 scenes. The figures
above the Before and after section are those of the earlier study.
`figures.md` holds the new ones.

The earlier estimator let any two streams read one bank in a cycle. To
compare like with like, a copy of the new estimator with the old store rule
(one read per port and bank, bank a mod 32) and the new query loads was run
on the same scenes, and so was a copy in which any two streams can share a
group, one on each port. Neither copy is kept.

| Scene, 32,000 queries | Old store rule | Group store (committed) | Any two streams a group |
| --- | --- | --- | --- |
| street scenes | 591,484 to 597,115, 20.4 % to 21.1 % free | 591,485 to 597,117 | 591,485 to 597,116 |
| crowd_block | 591,711, 21.1 % | 611,126, 18.5 % | 591,711, 21.1 % |
| crowd_centre | 591,340, 21.2 % | 610,452, 18.6 % | 591,340, 21.2 % |
| corner_2000 | 703,496, 6.2 % | 640,919, 14.5 % | 627,571, 16.3 % |
| corner_2000_b | 702,467, 6.3 % | 642,678, 14.3 % | 628,489, 16.2 % |

Every pass of every scene stays within 10 ms. The street scenes are still
limited by the drain of their records. crowd_block and crowd_centre now
lose the 20 % margin with 32,000 queries, because the two streams of a port
now wait for each other on a shared group rather than a shared bank, and the corner_2000
scenes, which the old bank rule would have run to 94 % of the budget, leave
14.3 % to 14.5 %. Letting any two streams share a group, one on each port,
recovers the crowd scenes in the model, but it sends every group word to
all four streams instead of two. crowd_columns at k = 9 now takes up to
706,308 cycles with a full scan. PASS_BUDGET, the CENSUS_SCALE range and
every rung are unchanged.

## Census blind spots

The census_ scenes were added with a proposed progress check, which the
review of the plan after release 1.0 replaced by the pass time bound
(section Pass time bound below). The figures of that run are in
runs/2026-12-21-census-blind. The census never reads a crowd point of the
three census_ scenes, so it predicts a street scan and every pass runs at
rung 0. Without a bound, census_object took 2.58 M to 2.64 M cycles a pass
at k = 8 and census_post 21.8 M to 22.5 M in the first and the last pass.
census_ground stays within the drain, because its crowd is one query in 16.

## Store groups at a stride of 3

The store's group table puts banks 3 apart in one group in 28 of its 32
pairs, and any table of four groups of eight that parts banks 1, 2 and 3
apart puts banks 4 apart together. crowd_wide runs at rung 5 with 91.1 % of
its words at a stride of 3 (section Bank group tables of `figures.md`).

| Table | crowd_wide, search-limited | crowd_wide at 150 MB/s | corner_queries, search-limited |
| --- | --- | --- | --- |
| store, 0xD34DB6DB2CB24924 | 484,218 | 593,510 | 572,867 |
| best of the 16 that keep banks 1, 2, 4, 8 and 16 apart, 0xDB4DB2DB24B24D24 | 477,547 | 593,509 | 572,391 |
| bank mod 4, 0xE4E4E4E4E4E4E4E4 | 437,258 | 593,498 | 655,942 |

At 150 MB/s the pass is drain-limited and no table changes it by more than
12 cycles, while bank mod 4 slows corner_queries, which streams at a stride
of 4, by 14.5 %. The table was left as it is.

## Distance limit, match counters and the pass time bound

`figures.md` was generated again with `make study BUILD=... JOBS=2` on
commit 13fd5d8 with this round's model changes, before they were committed:
the distance limit, the match counters, the 14-word end-of-pass record, the
pass time bound with its census limit, and voxel_spread. The run took 16
minutes on two cores. Every figure of the earlier sections that the bound
does not touch came out as before, except that every pass now ends 12
cycles later, because the end-of-pass record grew by six words. The street
scenes keep their release 1.0 results exactly, with the same recall
(97.45 % to 99.28 % as the lowest of a scene).

### Maximum correspondence distance

Section Maximum correspondence distance of `figures.md` gives the first and
the last pass of every street scene at k = 8 with MATCH_LIMIT off and at
R = 128, 256 and 512 LSBs. Recall is against unrestricted brute force, as
the requirements measure it, and recall within R against the brute force's
neighbors no farther than R.

| R | Words streamed, against the limit off | Recall | Recall within R |
| --- | --- | --- | --- |
| off | 100 % | 97.45 % to 99.41 % | |
| 128 (0.5 m) | 83.4 % (street_sparse) to 98.2 % | 55.96 % to 88.16 % | 99.97 % to 100 % |
| 256 (1 m) | 99.1 % to 99.9 % | 86.33 % to 98.47 % | 99.89 % to 100 % |
| 512 (2 m) | 100.0 % | 97.43 % to 99.40 % | 98.76 % to 99.79 % |

A limit saves few words on a street scan, because the eighth neighbor is
usually well inside 0.5 m and the lanes already skip the buckets beyond it.
Within 0.5 m and 1 m the only misses are street_junction's, whose neighbors
are among the points that the 4,096-voxel limit drops. At 2 m some true
neighbors lie outside the 27 voxels of 1 m, as they do without a limit.

### Pass time bound

Section Pass time bound of `figures.md` runs every pass at k = 8 with the
proposed limits (RAISE_LIMIT 675,000, CUTOFF_LIMIT 735,000, CENSUS_LIMIT
49,152) and the host at 150 MB/s, on the scene's own queries and on the full
scan. Which queries are raised or unsearched depends on timing, so the
counts are the estimator's.

| Scene | Highest M | Raise, earliest | Cutoff, earliest | Raised, most | Unsearched, most | Slowest pass | Free |
| --- | --- | --- | --- | --- | --- | --- | --- |
| street scenes | 605,998 to 611,651 | none | none | 0 | 0 | 605,998 to 611,651 | 18.4 % to 19.2 % |
| crowd and corner scenes, two_port | 605,316 to 658,266 (corner_2000_b) | none | none | 0 | 0 | 605,316 to 658,266 | 12.2 % to 19.3 % |
| census_ground | 609,571 | none | none | 0 | 0 | 609,571 | 18.7 % |
| census_object | 676,260 | 102,727 | none | 31,765 | 0 | 676,260 | 9.8 % |
| census_post | 686,372 | 100,459 | none | 31,891 | 0 | 686,372 | 8.5 % |
| voxel_spread | 735,036 | 211,375 | 413,359 | 7,887 | 17,864 | 735,036 | 2.0 % |

No street, crowd or corner scene reaches RAISE_LIMIT, so they keep their
results and their pass cycles. The nearest is corner_2000_b with a full
scan, 16,734 cycles below it. census_object and census_post are raised
about 100,000 cycles into the pass and end on rung 7 alone, with their
lowest recall at 10.00 % and 5.30 %. voxel_spread is the case of the
review: its census (31,278 cycles, 2,048 samples, not cut) predicts rung 0,
rung 7 thins nothing, and the pass is raised, then cut off, and ends at
735,036 cycles. Its end follows M closely, because after the cutoff the
records come faster than the drain. Its 2.0 % margin is what CUTOFF_LIMIT
leaves, and the specification's derivation of the limits decides it. No
census reached CENSUS_LIMIT. The longest is voxel_spread's at k = 7, 39,501
cycles.

With the host at 80 MB/s no street, crowd or corner scene is raised, and
census_object and census_post are raised as at 150 MB/s. The section below
gives the figures of the virtual drain that made this so.

## Virtual drain and census limit

The run above let M count every cycle of the pass, so a host below 150 MB/s
raised and cut off every scene. At 80 MB/s the street scenes were raised
from about 223,000 cycles and cut off from about 352,000, and 20,844 to
26,828 queries of a pass came back unsearched over all scenes. The specification now leaves
out of T' every cycle in which the packer waits for result FIFO room while
the virtual drain's count Q is zero. The estimator follows it. The virtual
drain starts on a record in the cycle the packer takes it and lets it go 18
cycles later, so each record keeps Q above zero for exactly 18 cycles. The
monitor is followed until the end-of-pass record is written, because a
later switch changes no record.

The same change brings in the census limit as now specified, where the
samples still in the scheduler at CENSUS_LIMIT are taken but add nothing to
the sums, and counts the out-of-range records of a raised batch as raised.
No census of the study reaches CENSUS_LIMIT and no raised batch of the study
holds an out-of-range query, so neither changes a figure.

`figures.md` was generated again with `make study BUILD=... JOBS=2` on
commit 5ed2a06 with these changes, before they were committed. The run took
17 minutes on two cores. The first pass now runs at 80 MB/s as well as the
last, and section Pass time bound of `figures.md` has a table for each host
rate. Every figure at 150 MB/s is as before, except that the highest M is
now taken up to the end-of-pass record and comes out 25 cycles lower.

| Last pass at 80 MB/s | Before | After |
| --- | --- | --- |
| street scenes, highest M | 1,095,500 to 1,101,144 | 591,499 to 597,233 |
| street scenes, earliest raise and cutoff | 223,111 and 351,691 | none |
| street scenes, unsearched records | 20,886 to 21,248 | 0 |
| street scenes, pass cycles | 1,095,500 to 1,101,144 | the same, as the drain requires |
| census_object, census_post | raised and cut off | raised from 120,745 and 100,459, never cut off |
| voxel_spread | raised and cut off, 23,595 unsearched | neither, 1,137,495 cycles, every query searched |

The street scenes were also run with `knn_model --summary --host-rate R` on
all eight passes at 150, 80 and 40 MB/s. The highest M of a scene over its
eight passes is at most 288 cycles above its 150 MB/s value at 80 MB/s and
87 cycles above it at 40 MB/s, far inside the specification's 16,380, and no
pass is raised or cut off at either rate.

| Street scenes, eight passes | 150 MB/s | 80 MB/s | 40 MB/s |
| --- | --- | --- | --- |
| highest M | 591,486 to 597,104 | 591,551 to 597,251 | 591,573 to 597,191 |
| cycles left out of T', most in a pass | 0 | about 473,300 | about 1,522,600 |
| raise, cutoff, raised, unsearched | none | none | none |
| pass cycles | 591,429 to 597,129 (7.96 ms) | 1,095,450 to 1,101,144 (14.68 ms) | 2,175,499 to 2,181,193 (29.08 ms) |

A first version of the estimator copied the virtual drain of the search
front's RTL, whose registered count stays above zero for the 18 cycles
after the take, while the take cycle itself is counted as well. Each record
then holds 19 counted cycles, and once the virtual drain runs dry M gains a
cycle for every record. street_canyon at 80 MB/s reached a highest M of
621,833, 30,321 above its 150 MB/s value and well past the specification's
16,380, though still below RAISE_LIMIT. The test with a 64-word result FIFO
fails on that version.

voxel_spread shows the other side of the rule. At 80 MB/s the host is
barely faster than its search, the packer waits with Q at zero for 456,546
cycles while the streams go on searching, and the pass is neither raised
nor cut off. It takes 1,137,495 cycles (15.2 ms), which the specification
allows below 150 MB/s.

## Tail bound

The specification now bounds the tail, from the last query Q to the pass's
last word, by Q + 75,000 cycles: the last read is paced, the tail monitor G
drives tail_raise and tail_cutoff, and a batch whose remaining words can no
longer fit is stopped. The end-of-pass record grew to 17 words. The
estimator follows all of it (*Bit-exact model*, section Study), and
`figures.md` was generated again with `make study JOBS=2` from commit
f311767 on a clean tree. The run took 20 minutes on two cores. Section Tail
bound of `figures.md` is new, the pass detail's tail columns now run from Q,
and the remainder column of the pass time split is called the rest.

With the tail mechanisms left out (`knn_model --no-tail-bound`), every pass
of every scene gives the estimate of the earlier study plus 6 cycles at
150 MB/s, the drain of the three new record words. With them, no pass of
any scene takes a tail switch or a stop, at 150 MB/s, at 80 MB/s or with the
host's pause of 512 cycles, and every record, recall, match count and
raised or unsearched count is as before. Pacing moves Q 14,541 to 20,743
cycles later and leaves the pass's end where it was, beside those 6 cycles,
except on the search-limited corner_2000 scenes, which end up to 306 cycles
later because the last query's batch now runs alone.

| Eight passes at 150 MB/s | Pass cycles, earlier study | Now | Tail, unpaced | Tail, paced | G at Q, paced |
| --- | --- | --- | --- | --- | --- |
| street scenes | 591,429 to 597,129 | 591,435 to 597,135 | 35,330 to 36,135 (0.482 ms) | 16,607 to 17,071 (0.228 ms) | 17,046 at most |
| crowd, corner_queries, two_port, census_ground | 590,983 to 613,700 | 590,989 to 613,706 | 31,162 to 36,316 (0.484 ms) | 16,200 to 17,774 (0.237 ms) | 17,748 at most |
| corner_2000, corner_2000_b | 640,057 to 646,555 | 640,228 to 646,561 | 21,303 to 21,928 (0.292 ms) | 1,146 to 1,515 (0.020 ms) | 1,134 at most |
| census_object, census_post, voxel_spread | 675,171 to 735,036 | 675,177 to 735,042 | 35,060 to 36,350 (0.485 ms) | 16,638 to 17,007 (0.227 ms) | 16,974 at most |

The unpaced tails come from `knn_model --summary --no-tail-bound` on each
scene's scenario, the paced ones from `knn_model --summary`, both at commit
f311767. Unpaced, the reader takes the last query while about a thousand
queries still wait in the scheduler, so G at Q is about 35,900, above
TAIL_RAISE_LIMIT, and tail_raise would raise the last batches of every
pass. Paced, the last query comes only once the search back owes at most
85 records, and G at Q stays within the specification's 17,910. The
paced tail at 150 MB/s is then the drain of a full result FIFO, about
16,400 cycles. At 80 MB/s the longest tail is 33,353 cycles (0.445 ms,
corner_2000_b), and the pause of 512 cycles lengthens the tails by at most
512 cycles.

## What failed or was not run

The pass time bound is in the model and the estimator only. Its figures have not been compared with the RTL, and the raised and unsearched counts are the estimator's choice, which the RTL's timing will change. The estimator's virtual drain follows the specification. The search front's RTL of commit 5ed2a06 held each record one cycle longer, as described above, and commit 1558e4f changed it to match. No census of the study reached CENSUS_LIMIT, so the rule for the samples left in the scheduler was checked only by the unit tests. voxel_spread leaves 2.0 % of the 10 ms free and census_post 8.5 %. No scene leaves 20 % free with 32,768 queries at 150 MB/s, as shown above, and with the group store crowd_block, crowd_centre and the two corner_2000 scenes miss it with 32,000 queries too. At k = 7 the census takes up to 35,555 cycles because its probes run long in a full directory, and the street scenes take up to 610,942 cycles with 32,000 queries. The first and the last pass at k = 7, 9 and 10 were checked for 10 ms, the six middle passes only at k = 8.

The estimator has not been compared with the RTL, so every cycle figure is the model's estimate, including the controller turnaround that it takes from the HyperRAM controller as it stands. The full scans repeat each port's first points, so their search work is the scene's own and not that of a denser scan. The CENSUS_SCALE range was checked on the scenes' own 32,000 queries only. Recall was measured on generated scenes only.

No scene of the study takes a tail switch or a stop, so those mechanisms are checked only by the model's unit tests on small scenes. The tail figures are the estimator's; the RTL has no tail bound yet, and the stop acts one cycle after its condition in the estimator, where the specification allows five.
