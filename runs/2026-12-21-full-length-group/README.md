# Full-length passes with the group store and serial query loads

`make -C tb full` ran the five full-length runs of `tb/tests.txt` on a
simulator built from commit b8a4629, which has the reference store's group
crossbar with the skewed bank mapping and the queries loaded into the lanes
one at a time. Each run is a commit, a build and eight passes of a
32,000-point scan through the pins, with every record compared word for
word with the bit-exact model. Word 5 of the end-of-pass record gives the
pass cycles, and the pass time runs from the start of the pass job to the
last word of the end-of-pass record on the bridge. The model estimate is
the estimator of commit 003f52b.

| Run | Host read rate | Pass cycles, word 5 | Pass time | Model estimate | Result |
| --- | --- | --- | --- | --- | --- |
| street_150 | 150 MB/s | 576,749 to 581,213 | 7.907 to 7.968 ms | 575,043 to 575,151 | every record exact |
| crowd_centre | 150 MB/s | 579,199 to 610,569 | 7.941 to 8.357 ms | 574,966 to 594,078 | every record exact |
| corner_150 | 150 MB/s | 588,657 to 593,016 | 7.879 to 7.942 ms | 575,513 to 576,681 | one record wrong, exact after the bridge fix |
| two_port_150 | 150 MB/s | 573,886 to 578,401 | 7.869 to 7.931 ms | 574,597 to 574,657 | every record exact |
| street_80 | 80 MB/s | 1,065,006 to 1,073,505 | 14.609 to 14.724 ms | 1,064,720 to 1,064,830 | every record exact |

Compared with commit 8834261 (runs/2026-12-21-full-length) the street,
corner and two-port passes changed by less than 0.1 ms, because they are
limited by the drain of their records. The crowded scene's passes grew from
at most 7.941 ms to 8.357 ms, because the two streams of a store port now
wait for each other on a shared bank group. They stay within 10 ms, and the
slowest leaves 16.4 % of the budget free against the 20 % target. The
RTL's pass cycles are up to 2.8 % above the model's estimate on the
crowded scene.

    FAIL corner_150: pass 4 query 7603 differs (got/expected): 110c1db3/110c1db3 3a880162/3be00120 3a880162/3a880162 ...

In pass 4 of corner_150, query 7,603 returned reference 7,492 at a scaled
distance of 354 in entries 1 and 2, and not reference 7,664 at 288, which
the model has in entry 1. Every other record of the forty passes was exact.
The search had the right record. The bridge bus sent a word twice after a
single high edge of ft_txe_n (runs/2026-12-21-bridge-order), and with that
fixed in commit e34ff1c corner_150 passes with every record exact and the
same pass cycles.

The street scene streamed 10 % to 13 % more reference words than the
model estimates, as before, because the scheduler's direct-mapped group
table splits some voxels over two batches.

## Not run

The crowd_eight, crowd_block, crowd_columns and corner_2000 scenes and a
full scan of 32,768 queries were not run in Verilator. The runs took 14 to
23 minutes of wall time each, five side by side with place-and-route runs
on the same machine.
