# Release 1.0 runs from clean checkouts

The release's figures come from clean clones of the repository. Commit
5274e68 holds the release RTL, constraints and testbench. Commit 845b0f7
differs from it only in `flow/floorplan.py`, which no longer holds the I/O
regions (runs/2026-12-21-closure), and commit 2a0a730 only in the
testbench's smoke runs and cell models.

| Run | Commit | Command | Result |
| --- | --- | --- | --- |
| Full-length runs | 5274e68 | `make -C tb full JOBS=9` | 17 of 18 runs pass with every record exact; census_object is the listed miss |
| Line coverage | 5274e68 | `make coverage` | 94.9 % of the RTL lines (3,497 of 3,686), 2,924 of 3,088 points, 21 of 21 tests passed |
| Study | 5274e68 | `make study` | runs/study/figures.md, unchanged but for its header |
| Place and route | 845b0f7 | `make -k -j4 seeds`, `scripts/run_record.py --seed 1`, `make bitstream` | seeds 1, 2 and 4 routed, seed 3 did not; runs/2026-12-21-closure |
| Four-state run (Icarus) | 2a0a730 | `make smoke` | power-up, training, 256 points on each port, commit, build and one pass, every record judged against the model; no unknown control output or data bus from the end of reset to 662 us, 264 HyperRAM transactions checked |
| Netlist smoke run (Verilator) | 2a0a730 | `make gate` | the same run on the netlist of the release RTL, every record judged against the model, no pin model error, two-state |

The full-length runs ran nine side by side on a machine shared with the
place-and-route runs; a run at 150 MB/s took 17 to 19 minutes and
census_object about an hour. Each run is a commit, a build and eight passes
of a scan through the pins, and every record is compared word for word with
the bit-exact model. Word 5 is the pass cycle count of the end-of-pass
record. The pass time runs from the pass job's start to the last word of
its end-of-pass record on the bridge, and the tail from the pass's last
query to that same word (*Verification*, section Full-length runs).

| Run | Passes | Word 5, cycles | Pass time | Free of 10 ms, worst pass | Tail |
| --- | --- | --- | --- | --- | --- |
| census_ground | 8 | 576,816 to 588,521 | 7.897 to 8.036 ms | 19.6 % | 0.388 to 0.441 ms |
| corner_150 | 8 | 588,589 to 592,990 | 7.876 to 7.942 ms | 20.6 % | 0.286 to 0.344 ms |
| corner_2000 | 8 | 656,249 to 661,072 | 8.750 to 8.815 ms | 11.9 % | 0.288 to 0.298 ms |
| corner_2000_b | 8 | 657,566 to 662,403 | 8.768 to 8.832 ms | 11.7 % | 0.289 to 0.295 ms |
| crowd_block | 8 | 615,161 to 624,296 | 8.285 to 8.410 ms | 15.9 % | 0.270 to 0.289 ms |
| crowd_centre | 8 | 579,798 to 612,302 | 7.948 to 8.378 ms | 16.2 % | 0.468 to 0.474 ms |
| crowd_columns | 8 | 595,628 to 602,618 | 7.942 to 8.035 ms | 19.7 % | 0.254 to 0.266 ms |
| crowd_eight | 8 | 575,910 to 580,490 | 7.896 to 7.958 ms | 20.4 % | 0.460 to 0.464 ms |
| full_scan_150 | 8 | 591,821 to 596,338 | 8.108 to 8.169 ms | 18.3 % | 0.453 to 0.456 ms |
| street_150 | 8 | 577,194 to 581,640 | 7.912 to 7.973 ms | 20.3 % | 0.445 to 0.453 ms |
| street_80 | 8 | 1,065,498 to 1,073,930 | 14.615 to 14.730 ms | -47.3 % | 0.841 to 0.854 ms |
| street_boulevard | 8 | 582,029 to 586,689 | 7.977 to 8.041 ms | 19.6 % | 0.448 to 0.458 ms |
| street_canyon_b | 8 | 576,205 to 580,699 | 7.900 to 7.961 ms | 20.4 % | 0.426 to 0.440 ms |
| street_junction | 8 | 587,440 to 591,577 | 8.051 to 8.109 ms | 18.9 % | 0.435 to 0.442 ms |
| street_sparse | 8 | 584,351 to 588,895 | 8.008 to 8.070 ms | 19.3 % | 0.462 to 0.467 ms |
| street_suburb | 8 | 583,561 to 588,380 | 7.998 to 8.063 ms | 19.4 % | 0.446 to 0.455 ms |
| two_port_150 | 8 | 573,900 to 578,393 | 7.869 to 7.930 ms | 20.7 % | 0.478 to 0.481 ms |

street_80 reads at 80 MB/s, so its passes are drain-limited as the bridge
budget expects and are not held to 10 ms. census_object is listed in
`tb/known_misses.txt`: the census never reads its crowd's slots, so its
passes run uncapped, and each of its eight passes fails three checks, 24 in
all (word 5 over 750,000 cycles, the pass time over 10 ms and the tail over
1 ms):

    census_object pass 0: 32000 records, 2832552 cycles (37.767 ms) against the 750,000-cycle budget,
    model estimate 2638859 cycles, end record 37.768 ms after the pass started and 1.114 ms after its last query
    FAIL census_object: 24 problems

Eleven of the sixteen passing runs at 150 MB/s leave less than 20 % of the
10 ms free in their worst pass, corner_2000_b least (11.7 %). The pass cycles of
word 5 are up to 4 % above the model's estimate on the crowded scenes.

## Not run

The full-length runs were not repeated on commit 845b0f7, whose RTL and
testbench are those of commit 5274e68. No run was made on a device.
