# Full-length runs of a crowd at the end of a full scan

The scene tail_late_u puts a crowd where the tail is longest: the last 200
queries of a full scan, none of them read by the census, lie in a block that
holds half of the keyframe. The scene table line is

    tail_late_u  layout=suburb  seed=3505  move=0.6,0.0  yaw=1.0  crowd=late at=3,-2,0 size=1,1,1 fraction=0.5 late=200 unsampled=1 points=16384

`points=16384` fills both ports, so the scan is the full scan of 32,768
queries and the crowd ends the pass order. `late=200` with `unsampled=1`
places the crowd in the last 200 slots of the pass order that the census
never reads, so the census sees only the street, chooses rung 0 and the
crowd is met uncapped. `fraction=0.5` puts 16,384 keyframe points, half the
reference store, into a 1 m block whose corner (3, -2, 0) lies on the voxel
grid at k = 8, so the block is one voxel. Rounding to coordinate units moves
84 of them across the block's upper faces into the voxels beside it, and the
crowd voxel holds 16,300 points. The layout and motion are those of census_object, and the seed is used by no
other scene. Each crowd batch at rung 0 streams about 16,300 words.

The tests are tail_late_150 and tail_late_200 in `tb/tests.txt`, both with
`report_passes budget tail`. The simulator was built from the RTL of commit
d347046, and the scenario was written by `knn_scenes` from the table of
commit 5e579ce. The two runs went side by side with
`run_tests.py --set full --only tail_late_150 tail_late_200 --jobs 2` and
took 1,242 s and 1,144 s.

    PASS tail_late_150       1242.4 s
    PASS tail_late_200       1144.3 s
    2 passed, 0 failed

## Estimator

`knn_model --summary` built from commit 5e579ce (the model of d347046), at
the default limits. Cycles
count from the pass start, and the tail runs from Q to the last word.

| Pass | 150 MB/s, last word | Q | Tail | Raised by pass_raise | 200 MB/s, last word | Q | Tail | Raised |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | 676,029 (9.014 ms) | 674,829 | 1,200 (0.016 ms) | 65 from 673,327 | 603,849 (8.051 ms) | 569,780 | 34,069 (0.454 ms) | none |
| 1 | 688,748 (9.183 ms) | 677,987 | 10,761 (0.143 ms) | 59 from 673,507 | 595,010 (7.933 ms) | 563,418 | 31,592 (0.421 ms) | none |
| 2 | 689,468 (9.193 ms) | 674,999 | 14,469 (0.193 ms) | 56 from 673,489 | 600,585 (8.008 ms) | 567,889 | 32,696 (0.436 ms) | none |
| 3 | 675,152 (9.002 ms) | 674,330 | 822 (0.011 ms) | 66 from 673,309 | 580,484 (7.740 ms) | 563,764 | 16,720 (0.223 ms) | none |
| 4 | 675,680 (9.009 ms) | 674,396 | 1,284 (0.017 ms) | 69 from 673,255 | 582,340 (7.765 ms) | 563,815 | 18,525 (0.247 ms) | none |
| 5 | 689,592 (9.195 ms) | 677,453 | 12,139 (0.162 ms) | 56 from 673,489 | 594,799 (7.931 ms) | 562,087 | 32,712 (0.436 ms) | none |
| 6 | 689,702 (9.196 ms) | 689,380 | 322 (0.004 ms) | 34 from 673,885 | 597,415 (7.966 ms) | 564,718 | 32,697 (0.436 ms) | none |
| 7 | 688,473 (9.180 ms) | 674,433 | 14,040 (0.187 ms) | 51 from 673,579 | 581,633 (7.755 ms) | 562,069 | 19,564 (0.261 ms) | none |

At both rates no record is raised by tail_raise, none is unsearched and no
batch is stopped. G reaches at most 14,456 at 150 MB/s and 34,068 at
200 MB/s. At 200 MB/s tail_raise rises in passes 0, 1, 2, 5 and 6, at
Q + 29,983, after every batch has started, so it moves no record. Every
pass meets the tail bound and the pass bound.

With `--no-tail-bound`, which leaves out pacing, the tail switches and the
stop, Q comes at 572,798 to 573,090 (150 MB/s) and 434,304 to 434,557
(200 MB/s) with G of 35,658 to 35,838 there, and the tails are 1.361 to 1.557 ms at 150 MB/s and 1.924 to
2.143 ms at 200 MB/s. The scene therefore misses 1 ms without the tail
bound, and pacing is what keeps it inside.

`knn_study --only tail_late_u` gives recall of 98.08 % to 98.29 % at k = 8
and a largest census time of 30,803 cycles (k = 7). Both stay inside the
figures of `runs/study/figures.md`: the largest census time there is
35,555 cycles, and the scene alone allows CENSUS_SCALE from 400 to 65,530,
which holds the committed range of 1,350 to 2,250. `make -C model test`
with the scene in the table printed `46 passed, 0 failed`.

## RTL

| Test | Pass | Word 5, cycles | Estimate | Pass time | Q, word 16 | Tail | Raised (pass_raise from) | Tail raised | Unsearched | Stopped |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| tail_late_150 | 0 | 680,974 | 675,237 | 9.080 ms | 680,467 | 0.007 ms | 65 (673,327) | 0 | 0 | 0 |
| tail_late_150 | 1 | 682,600 | 688,632 | 9.102 ms | 682,121 | 0.007 ms | 69 (673,255) | 0 | 0 | 0 |
| tail_late_150 | 2 | 683,137 | 689,316 | 9.109 ms | 682,818 | 0.005 ms | 70 (673,345) | 0 | 0 | 0 |
| tail_late_150 | 3 | 681,939 | 674,597 | 9.093 ms | 681,595 | 0.005 ms | 66 (673,309) | 0 | 0 | 0 |
| tail_late_150 | 4 | 678,900 | 674,822 | 9.053 ms | 678,247 | 0.009 ms | 69 (673,255) | 0 | 0 | 0 |
| tail_late_150 | 5 | 680,110 | 689,505 | 9.069 ms | 679,948 | 0.003 ms | 70 (673,345) | 0 | 0 | 0 |
| tail_late_150 | 6 | 677,361 | 689,559 | 9.032 ms | 677,159 | 0.003 ms | 65 (673,327) | 0 | 0 | 0 |
| tail_late_150 | 7 | 677,113 | 688,402 | 9.029 ms | 676,951 | 0.003 ms | 65 (673,327) | 0 | 0 | 0 |
| tail_late_200 | 0 | 631,427 | 603,837 | 8.420 ms | 600,566 | 0.412 ms | 0 | 0 | 0 | 0 |
| tail_late_200 | 1 | 630,004 | 594,998 | 8.401 ms | 597,388 | 0.436 ms | 0 | 0 | 0 | 0 |
| tail_late_200 | 2 | 630,260 | 600,573 | 8.404 ms | 597,532 | 0.437 ms | 0 | 0 | 0 | 0 |
| tail_late_200 | 3 | 614,690 | 580,472 | 8.197 ms | 596,646 | 0.241 ms | 0 | 0 | 0 | 0 |
| tail_late_200 | 4 | 630,728 | 582,328 | 8.410 ms | 597,998 | 0.437 ms | 0 | 0 | 0 | 0 |
| tail_late_200 | 5 | 617,734 | 594,787 | 8.237 ms | 596,753 | 0.280 ms | 0 | 0 | 0 | 0 |
| tail_late_200 | 6 | 630,704 | 597,403 | 8.410 ms | 598,012 | 0.437 ms | 0 | 0 | 0 | 0 |
| tail_late_200 | 7 | 616,963 | 581,621 | 8.227 ms | 596,097 | 0.279 ms | 0 | 0 | 0 | 0 |

Every record of the 16 passes matched the model at its stated rung and
flag, and words 11, 14 and 15 matched the records. Every pass ends within
10 ms (9.109 ms at most, 8.9 % free) and every tail within 1 ms (0.009 ms at
most at 150 MB/s, 0.437 ms at 200 MB/s). Word 14 and word 15 are zero in
every pass, so no record was moved by the tail switches or a stop.

At 150 MB/s the pass is held by its drain, and pass_raise rises at pass
cycles 673,255 to 673,345, with M at 675,001 and 32,671 to 32,676 records
taken. The crowd batches started after it run at rung 7 (65 to 70 records a
pass, against 34 to 69 in the estimator). The last query is taken only when
the crowd batches are nearly done, so Q comes 162 to 653 cycles before the
end-of-pass record and the tails are a few microseconds. In the estimator
pacing moves Q from about 572,900 to 674,330 or later on this scene. At
200 MB/s nothing is raised, and Q comes at 596,097 to 600,566, against
562,069 to 569,780 in the estimator.

Word 5 lies within 1.8 % of the estimate at 150 MB/s but 3.9 % to 8.3 %
above it at 200 MB/s, and the words streamed (word 7) are 2.6 % to 11.2 %
above the estimate at 150 MB/s and 8.1 % to 9.2 % at 200 MB/s. The street
runs of runs/2026-12-20-full-length showed words streamed 12 % to 15 % above
the estimate, from voxels split over two batches by the scheduler's group
table. A split crowd batch costs a further stream of about 16,300 words,
which would account for the gap, but the cause was not traced on this scene.

## Not run

The other full-length tests were not run on commit d347046. The RTL was not
run with the tail bound held off (TAIL_PACE_LIMIT and TAIL_LIMIT at their
largest), so the tail of 1.361 to 2.143 ms without it is the estimator's
figure only. Neither test takes a tail switch or a stop, so on this scene
the tail bound acts through pacing alone. No run at 80 MB/s was made.
`runs/study/figures.md` was not regenerated and does not list the scene.
