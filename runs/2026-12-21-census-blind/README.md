# Crowds in the slots that the census never reads

The census reads four consecutive slots in each group of 64 of a port, at
64j + 4 x (s_j & 15), where s_j is the LFSR state of group j. The sequence
starts from the same state in every pass, so the sampled slots are the same
in every pass and every scan. Two scenes were added to the scene table with
the crowd type `unsampled`, which fills the slots that the census skips.

| Scene | Crowd | Placement against the census |
| --- | --- | --- |
| census_object | 30,000 of 32,000 points uniform in an 8 m x 4 m x 2 m block from 3 m ahead, 64 voxels of 1 m | every slot of each group except its four sampled slots, 60 of 64 |
| census_ground | 2,000 points in a 1 m x 1 m patch of road 2 m to 3 m ahead of the front lidar, one voxel | the slots 4, 20, 36 and 52 after the group's sample, modulo 64, one in 16 |

A real lidar's lowest beam keeps one phase in every group, and at a fixed
phase the census reads one of its slots in about a quarter of the groups,
which samples it in proportion. census_ground moves the phase with the
sample so that no crowd point is read. The model's unit test `unsampled
crowd` checks that no crowd point falls on a sampled slot at both
spacings.

census_object was sized so that a full-length Verilator run of eight
uncapped passes takes about an hour. A narrow object is worse, so
census_post puts the same share into a 1 m x 1 m x 2 m post and is run in
the model only, where it takes 22.5 M cycles (300 ms) a pass.

## Full-length runs

The simulator was built from commit e155cac with the scene generator change
only, with `make -C tb BUILD=... JOBS=3`, and each scene was written with
`knn_scenes` and run with
`python3 tb/run_tests.py --set full --only <scene> --jobs 1`. Each run is a
commit, a build and eight passes of 32,000 queries with the host at 150 MB/s,
every record compared word for word with the bit-exact model. The two runs
took 979 s and 3,332 s side by side.

| Run | Pass cycles, word 5 | Pass time | Model estimate | Words streamed | Result |
| --- | --- | --- | --- | --- | --- |
| census_ground | 576,594 to 586,678 | 7.688 to 7.822 ms | 575,823 to 579,901 | 1,542,647 to 1,696,394 | pass, every record exact |
| census_object | 2,621,097 to 2,830,551 | 34.948 to 37.741 ms | 2,577,849 to 2,638,859 | 9,814,659 to 10,601,864 | every record exact, every pass over the budget |

```
census_object pass 0: 32000 records, 2830551 cycles (37.741 ms) against the 750,000-cycle budget, model estimate 2638859 cycles
46731585 ns FAIL census_object: pass 0 took 2830551 cycles, above the 750,000-cycle budget
census_object pass 7: 32000 records, 2621097 cycles (34.948 ms) against the 750,000-cycle budget, model estimate 2578076 cycles
FAIL census_object: 8 problems
```

Every census_object pass ran at rung 0, as the census predicted a street
scan, and streamed 9.8 M to 10.6 M words, more than six times as many as
census_ground. The RTL came out 1.7 % to 7.3 % above the model's estimate,
the most in the first pass. census_ground stayed drain-limited. With its
2,000 queries in one voxel of 2,000 points, the search-limited last pass
takes 413,221 cycles in the model, which the drain of the 32,000 records
(576,016 cycles) hides.

## Fix

No RTL was changed. The progress check of *kNN accelerator specification*,
section Progress check, is proposed, and the model applies it with
`knn_model --progress-check` and in the study. It raises every batch started
after the pass falls behind its schedule to rung 7 and names those records in
their headers, so the model reproduces every record. `knn_model --summary`
without and with `--progress-check` gave these figures for the eight passes
at k = 8 and 150 MB/s, and `make study` the same.

| Scene | Without the check | With the check | Switch | Queries raised |
| --- | --- | --- | --- | --- |
| census_object | 2,577,864 to 2,638,874 | 626,441 to 627,944 (16.3 % free) | cycle 57,915 to 58,699 | 31,508 to 31,547 |
| census_post | 21,758,499 to 22,460,939 | 639,139 to 641,205 (14.5 % free) | cycle 51,681 to 52,640 | 31,952 to 31,966 |
| census_ground | 591,389 to 595,111 | the same | none | 0 |

No street scene switched in any of its 14 runs with the check (eight passes
at k = 8, the first and the last at k = 7, 9 and 10), so their records and
cycles are unchanged. Of the other scenes, corner_2000 and corner_2000_b
switch in 10 runs, from about 641,000 to 618,000 cycles at k = 8, and
crowd_columns in 4 runs at other k.

The proposal touches these units. None of them has been changed.

| Unit | Change |
| --- | --- |
| `knn_pkg` | a raised bit in `result_t` and a 16-bit raised count in `pass_report_t` |
| `search_front` | the schedule clock, the two accumulators of about 40 bits (N per counted cycle, PASS_BUDGET per started query, starting at 32,768 x N), their comparison and a switch flag that holds until the pass ends, with N from the search counts of `scan_status` |
| `bucket_streamer` | each stream latches its rung when it starts a batch (the census rung, or 7 once switched) and uses it in place of `cap_rung` for the stride, sets the raised bit in the batch's load words, and reports the queries of every batch it starts |
| `back_pkg` (`lane_word_t`), `distance_lane` | the raised bit carried from the load word to the lane's result, as the out-of-range flag is |
| `result_collector` | the raised bit into `result_t` |
| `result_packer` | header bits 21 and 19 from the record's own raised bit, the raised count into word 4 bits 31:16 and word 6 bit 3, and a wait flag for every cycle in which it holds a record and the result FIFO has no room for it |
| `search_back`, `host_port`, `knn_top` | wiring of the switch flag, the started count and the wait flag |
| `tb/harness` | each result record computed at the rung that its bit 21 names, and words 4 and 6 checked against the raised records received and lost |
| `tests/unit` (`search_tb`, `search_cases.cpp`) | a case in which the switch fires, the raised records compared with the model at rung 7 |

## Not run or not met

census_post was not run in Verilator. The progress check exists in the
model only, and census_object stays a listed miss in `tb/known_misses.txt`
until the RTL has it. With the check, census_object and census_post leave
16.3 % and 14.5 % of the budget free, below the 20 % target. The bound holds
only while the batches started after the switch average at least four
queries, as the proposal states.
