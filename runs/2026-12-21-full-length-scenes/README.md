# Full-length runs of every study scene and a full scan

`make -C tb full BUILD=<build>/tb JOBS=6` ran the sixteen full-length runs of
`tb/tests.txt`: the fourteen scenes of the scene table at 150 MB/s, the
street_canyon scene again at 80 MB/s, and a full scan of 32,768 queries made
from street_canyon by filling both ports of its second scan to 16,384 slots.
The worktree was at commit e155cac with the full set, the pass timing and
`knn_scenes --full-scan` added as uncommitted changes in `tb/` and
`model/knn_scenes.cpp`. The RTL is that of commit e155cac. Each run is a
commit, a build and eight passes through the pins, with every record
compared word for word with the bit-exact model.

The pass time runs from the pass job's start to the last word of its
end-of-pass record on the bridge, against 10 ms. The tail runs from the
pass's last query, the cycle in which the search front takes the scan
reader's last word outside the census, to the same word, against 1 ms. Both
are measured by the harness, and *Verification*, section Full-length runs,
defines them. Word 5 is the pass cycle count of the end-of-pass record, and
the model estimate is the harness's estimator for the same pass.

All sixteen runs passed. The six runs side by side took 60 minutes of wall
time together, 14 to 25 minutes each at 150 MB/s and 37 minutes at 80 MB/s,
on a machine shared with other jobs.

    16 passed, 0 failed

| Run | Queries | Word 5, cycles | Model estimate | Pass time | Free of 10 ms, worst pass | Tail | Word 5 above the estimate, at most |
| --- | --- | --- | --- | --- | --- | --- | --- |
| street_150 | 32,000 | 576,752 to 581,210 | 575,043 to 575,151 | 7.907 to 7.968 ms | 20.3 % | 0.447 to 0.454 ms | 1.1 % |
| street_80 | 32,000 | 1,064,989 to 1,073,502 | 1,064,720 to 1,064,830 | 14.608 to 14.724 ms | over, not checked | 0.842 to 0.855 ms | 0.8 % |
| street_suburb | 32,000 | 582,759 to 587,557 | 579,480 to 579,713 | 7.988 to 8.053 ms | 19.5 % | 0.447 to 0.455 ms | 1.4 % |
| street_boulevard | 32,000 | 581,213 to 585,846 | 577,467 to 577,594 | 7.967 to 8.030 ms | 19.7 % | 0.449 to 0.460 ms | 1.4 % |
| street_junction | 32,000 | 586,131 to 590,316 | 579,831 to 580,743 | 8.033 to 8.090 ms | 19.1 % | 0.435 to 0.442 ms | 1.6 % |
| street_sparse | 32,000 | 583,540 to 588,072 | 579,849 to 580,116 | 7.998 to 8.060 ms | 19.4 % | 0.462 to 0.468 ms | 1.4 % |
| street_canyon_b | 32,000 | 575,788 to 580,238 | 575,067 to 575,125 | 7.894 to 7.955 ms | 20.4 % | 0.426 to 0.441 ms | 0.9 % |
| crowd_eight | 32,000 | 575,793 to 580,373 | 575,777 to 575,900 | 7.895 to 7.957 ms | 20.4 % | 0.460 to 0.467 ms | 0.8 % |
| crowd_block | 32,000 | 612,253 to 621,299 | 591,049 to 597,314 | 8.282 to 8.402 ms | 16.0 % | 0.292 to 0.307 ms | 4.0 % |
| crowd_centre | 32,000 | 579,199 to 610,569 | 574,966 to 594,078 | 7.941 to 8.357 ms | 16.4 % | 0.468 to 0.475 ms | 3.2 % |
| crowd_columns | 32,000 | 591,314 to 598,760 | 575,503 to 575,925 | 7.884 to 7.984 ms | 20.2 % | 0.253 to 0.264 ms | 4.0 % |
| corner_150 | 32,000 | 588,659 to 593,033 | 575,513 to 576,681 | 7.879 to 7.942 ms | 20.6 % | 0.286 to 0.343 ms | 2.8 % |
| corner_2000 | 32,000 | 656,162 to 661,134 | 639,951 to 645,120 | 8.749 to 8.815 ms | 11.9 % | 0.287 to 0.296 ms | 2.6 % |
| corner_2000_b | 32,000 | 657,715 to 662,821 | 641,008 to 646,528 | 8.770 to 8.838 ms | 11.6 % | 0.289 to 0.296 ms | 2.6 % |
| two_port_150 | 32,000 | 573,882 to 578,411 | 574,597 to 574,657 | 7.869 to 7.931 ms | 20.7 % | 0.480 to 0.482 ms | 0.7 % |
| full_scan_150 | 32,768 | 591,355 to 595,886 | 589,529 to 589,639 | 8.102 to 8.163 ms | 18.4 % | 0.454 to 0.456 ms | 1.1 % |

Every one of the 128 passes returned every record exact. At 150 MB/s every
pass ends within 10 ms, the slowest being pass 1 of corner_2000_b at
8.838 ms, and every tail is within 1 ms. The five runs of the earlier full
set give the pass times of runs/2026-12-21-full-length-group within 1 us and
its word 5 within 20 cycles.

The 20 % of the pass budget that the README lists as open is not reached by
the crowded and corner scenes with 2,000 points a voxel, by the full scan
or by four of the six street scenes, whose passes take 0.1 ms longer than
the street_canyon scene's. The harness does not check that figure. Word 5
runs up to 4.0 % above the model's estimate on crowd_block and crowd_columns,
where the earlier record saw at most 2.8 %.

On the scenes whose passes are limited by the drain, the tail is 0.43 to
0.48 ms at 150 MB/s and 0.855 ms at 80 MB/s, so about 68 KB of records are
still to leave when the last query is taken (0.455 ms x 150 MB/s, and
0.855 ms x 80 MB/s). That is the 32 KB result FIFO and the records of the
queries still in the scheduler window, the lanes and their shadow copies.
The tail therefore stays within 1 ms only while the host reads at least
about 68 MB/s, and not down to the 32.8 MB/s that *Clock and reset plan*,
section FIFO depths, derives from the result FIFO alone. The crowded and
corner scenes are limited by the search, so less waits at the last query
and their tails are 0.25 to 0.34 ms.

## Per pass

Written by `tb/run_tests.py --table` in the run above.

| Test | Pass | Records | Cycles, word 5 | Model estimate | Pass time | Last query to end | Limits |
| --- | --- | --- | --- | --- | --- | --- | --- |
| street_150 | 0 | 32000 | 581210 | 575151 | 7.968 ms | 0.454 ms | met |
| street_150 | 1 | 32000 | 581149 | 575064 | 7.967 ms | 0.450 ms | met |
| street_150 | 2 | 32000 | 580984 | 575043 | 7.965 ms | 0.450 ms | met |
| street_150 | 3 | 32000 | 581094 | 575128 | 7.967 ms | 0.451 ms | met |
| street_150 | 4 | 32000 | 576801 | 575109 | 7.908 ms | 0.447 ms | met |
| street_150 | 5 | 32000 | 576764 | 575084 | 7.907 ms | 0.448 ms | met |
| street_150 | 6 | 32000 | 576752 | 575093 | 7.907 ms | 0.447 ms | met |
| street_150 | 7 | 32000 | 576753 | 575093 | 7.907 ms | 0.447 ms | met |
| street_80 | 0 | 32000 | 1073502 | 1064830 | 14.724 ms | 0.855 ms | 1 ms met |
| street_80 | 1 | 32000 | 1073443 | 1064741 | 14.723 ms | 0.853 ms | 1 ms met |
| street_80 | 2 | 32000 | 1073298 | 1064720 | 14.721 ms | 0.844 ms | 1 ms met |
| street_80 | 3 | 32000 | 1073387 | 1064805 | 14.722 ms | 0.854 ms | 1 ms met |
| street_80 | 4 | 32000 | 1065055 | 1064786 | 14.609 ms | 0.842 ms | 1 ms met |
| street_80 | 5 | 32000 | 1064999 | 1064761 | 14.609 ms | 0.843 ms | 1 ms met |
| street_80 | 6 | 32000 | 1064989 | 1064770 | 14.608 ms | 0.842 ms | 1 ms met |
| street_80 | 7 | 32000 | 1065002 | 1064770 | 14.609 ms | 0.842 ms | 1 ms met |
| street_suburb | 0 | 32000 | 587301 | 579485 | 8.049 ms | 0.447 ms | met |
| street_suburb | 1 | 32000 | 587274 | 579519 | 8.049 ms | 0.455 ms | met |
| street_suburb | 2 | 32000 | 587557 | 579713 | 8.053 ms | 0.455 ms | met |
| street_suburb | 3 | 32000 | 587505 | 579684 | 8.052 ms | 0.454 ms | met |
| street_suburb | 4 | 32000 | 582759 | 579480 | 7.988 ms | 0.453 ms | met |
| street_suburb | 5 | 32000 | 582932 | 579608 | 7.990 ms | 0.454 ms | met |
| street_suburb | 6 | 32000 | 582878 | 579546 | 7.989 ms | 0.455 ms | met |
| street_suburb | 7 | 32000 | 582882 | 579545 | 7.989 ms | 0.454 ms | met |
| street_boulevard | 0 | 32000 | 585606 | 577508 | 8.027 ms | 0.460 ms | met |
| street_boulevard | 1 | 32000 | 585603 | 577482 | 8.027 ms | 0.455 ms | met |
| street_boulevard | 2 | 32000 | 585846 | 577594 | 8.030 ms | 0.453 ms | met |
| street_boulevard | 3 | 32000 | 585661 | 577467 | 8.027 ms | 0.454 ms | met |
| street_boulevard | 4 | 32000 | 581223 | 577476 | 7.967 ms | 0.449 ms | met |
| street_boulevard | 5 | 32000 | 581261 | 577565 | 7.967 ms | 0.451 ms | met |
| street_boulevard | 6 | 32000 | 581242 | 577541 | 7.967 ms | 0.449 ms | met |
| street_boulevard | 7 | 32000 | 581213 | 577543 | 7.967 ms | 0.452 ms | met |
| street_junction | 0 | 32000 | 588458 | 579831 | 8.065 ms | 0.442 ms | met |
| street_junction | 1 | 32000 | 588638 | 579864 | 8.066 ms | 0.438 ms | met |
| street_junction | 2 | 32000 | 589313 | 580251 | 8.076 ms | 0.437 ms | met |
| street_junction | 3 | 32000 | 590316 | 580738 | 8.090 ms | 0.437 ms | met |
| street_junction | 4 | 32000 | 586131 | 580725 | 8.033 ms | 0.435 ms | met |
| street_junction | 5 | 32000 | 586159 | 580687 | 8.033 ms | 0.435 ms | met |
| street_junction | 6 | 32000 | 586151 | 580702 | 8.033 ms | 0.441 ms | met |
| street_junction | 7 | 32000 | 586222 | 580743 | 8.034 ms | 0.441 ms | met |
| street_sparse | 0 | 32000 | 588015 | 579849 | 8.059 ms | 0.464 ms | met |
| street_sparse | 1 | 32000 | 588072 | 579948 | 8.060 ms | 0.467 ms | met |
| street_sparse | 2 | 32000 | 588060 | 579995 | 8.060 ms | 0.468 ms | met |
| street_sparse | 3 | 32000 | 587979 | 579911 | 8.059 ms | 0.468 ms | met |
| street_sparse | 4 | 32000 | 583540 | 579929 | 7.998 ms | 0.462 ms | met |
| street_sparse | 5 | 32000 | 583679 | 579992 | 8.000 ms | 0.462 ms | met |
| street_sparse | 6 | 32000 | 583794 | 580054 | 8.001 ms | 0.463 ms | met |
| street_sparse | 7 | 32000 | 583841 | 580116 | 8.002 ms | 0.463 ms | met |
| street_canyon_b | 0 | 32000 | 580141 | 575111 | 7.954 ms | 0.441 ms | met |
| street_canyon_b | 1 | 32000 | 580200 | 575067 | 7.955 ms | 0.436 ms | met |
| street_canyon_b | 2 | 32000 | 580147 | 575071 | 7.954 ms | 0.436 ms | met |
| street_canyon_b | 3 | 32000 | 580238 | 575125 | 7.955 ms | 0.433 ms | met |
| street_canyon_b | 4 | 32000 | 575820 | 575102 | 7.895 ms | 0.426 ms | met |
| street_canyon_b | 5 | 32000 | 575810 | 575101 | 7.895 ms | 0.430 ms | met |
| street_canyon_b | 6 | 32000 | 575795 | 575103 | 7.895 ms | 0.430 ms | met |
| street_canyon_b | 7 | 32000 | 575788 | 575102 | 7.894 ms | 0.436 ms | met |
| crowd_eight | 0 | 32000 | 580373 | 575900 | 7.957 ms | 0.462 ms | met |
| crowd_eight | 1 | 32000 | 580330 | 575832 | 7.957 ms | 0.461 ms | met |
| crowd_eight | 2 | 32000 | 580292 | 575797 | 7.956 ms | 0.461 ms | met |
| crowd_eight | 3 | 32000 | 580250 | 575777 | 7.956 ms | 0.467 ms | met |
| crowd_eight | 4 | 32000 | 575796 | 575782 | 7.895 ms | 0.462 ms | met |
| crowd_eight | 5 | 32000 | 575793 | 575792 | 7.895 ms | 0.461 ms | met |
| crowd_eight | 6 | 32000 | 575826 | 575803 | 7.895 ms | 0.460 ms | met |
| crowd_eight | 7 | 32000 | 575845 | 575821 | 7.895 ms | 0.461 ms | met |
| crowd_block | 0 | 32000 | 617203 | 594752 | 8.360 ms | 0.307 ms | met |
| crowd_block | 1 | 32000 | 621299 | 597288 | 8.402 ms | 0.292 ms | met |
| crowd_block | 2 | 32000 | 619112 | 597314 | 8.381 ms | 0.300 ms | met |
| crowd_block | 3 | 32000 | 615539 | 594523 | 8.337 ms | 0.305 ms | met |
| crowd_block | 4 | 32000 | 616181 | 594930 | 8.336 ms | 0.295 ms | met |
| crowd_block | 5 | 32000 | 612253 | 593055 | 8.286 ms | 0.298 ms | met |
| crowd_block | 6 | 32000 | 612413 | 591049 | 8.282 ms | 0.294 ms | met |
| crowd_block | 7 | 32000 | 612300 | 591684 | 8.282 ms | 0.294 ms | met |
| crowd_centre | 0 | 32000 | 579199 | 574966 | 7.941 ms | 0.475 ms | met |
| crowd_centre | 1 | 32000 | 595975 | 577393 | 8.164 ms | 0.474 ms | met |
| crowd_centre | 2 | 32000 | 604030 | 585355 | 8.271 ms | 0.473 ms | met |
| crowd_centre | 3 | 32000 | 608228 | 589971 | 8.331 ms | 0.475 ms | met |
| crowd_centre | 4 | 32000 | 608072 | 591778 | 8.322 ms | 0.468 ms | met |
| crowd_centre | 5 | 32000 | 609229 | 592921 | 8.341 ms | 0.474 ms | met |
| crowd_centre | 6 | 32000 | 609959 | 593656 | 8.349 ms | 0.471 ms | met |
| crowd_centre | 7 | 32000 | 610569 | 594078 | 8.357 ms | 0.470 ms | met |
| crowd_columns | 0 | 32000 | 598365 | 575925 | 7.979 ms | 0.257 ms | met |
| crowd_columns | 1 | 32000 | 598760 | 575687 | 7.984 ms | 0.253 ms | met |
| crowd_columns | 2 | 32000 | 597602 | 575750 | 7.968 ms | 0.258 ms | met |
| crowd_columns | 3 | 32000 | 596596 | 575708 | 7.955 ms | 0.260 ms | met |
| crowd_columns | 4 | 32000 | 594806 | 575503 | 7.931 ms | 0.263 ms | met |
| crowd_columns | 5 | 32000 | 591314 | 575640 | 7.884 ms | 0.260 ms | met |
| crowd_columns | 6 | 32000 | 593222 | 575593 | 7.910 ms | 0.264 ms | met |
| crowd_columns | 7 | 32000 | 592982 | 575750 | 7.907 ms | 0.259 ms | met |
| corner_150 | 0 | 32000 | 589619 | 575513 | 7.940 ms | 0.342 ms | met |
| corner_150 | 1 | 32000 | 593033 | 576681 | 7.942 ms | 0.299 ms | met |
| corner_150 | 2 | 32000 | 589487 | 575612 | 7.941 ms | 0.342 ms | met |
| corner_150 | 3 | 32000 | 589279 | 575664 | 7.941 ms | 0.343 ms | met |
| corner_150 | 4 | 32000 | 588823 | 575651 | 7.879 ms | 0.288 ms | met |
| corner_150 | 5 | 32000 | 588999 | 575655 | 7.879 ms | 0.288 ms | met |
| corner_150 | 6 | 32000 | 588983 | 575661 | 7.879 ms | 0.286 ms | met |
| corner_150 | 7 | 32000 | 588659 | 575644 | 7.879 ms | 0.289 ms | met |
| corner_2000 | 0 | 32000 | 657557 | 640841 | 8.768 ms | 0.296 ms | met |
| corner_2000 | 1 | 32000 | 661134 | 645120 | 8.815 ms | 0.296 ms | met |
| corner_2000 | 2 | 32000 | 657513 | 641338 | 8.767 ms | 0.291 ms | met |
| corner_2000 | 3 | 32000 | 657059 | 640860 | 8.761 ms | 0.287 ms | met |
| corner_2000 | 4 | 32000 | 656162 | 639951 | 8.749 ms | 0.290 ms | met |
| corner_2000 | 5 | 32000 | 656770 | 640047 | 8.757 ms | 0.289 ms | met |
| corner_2000 | 6 | 32000 | 656663 | 640113 | 8.756 ms | 0.290 ms | met |
| corner_2000 | 7 | 32000 | 656291 | 640406 | 8.751 ms | 0.288 ms | met |
| corner_2000_b | 0 | 32000 | 658287 | 642541 | 8.777 ms | 0.289 ms | met |
| corner_2000_b | 1 | 32000 | 662821 | 646528 | 8.838 ms | 0.292 ms | met |
| corner_2000_b | 2 | 32000 | 658732 | 642383 | 8.783 ms | 0.296 ms | met |
| corner_2000_b | 3 | 32000 | 658596 | 641818 | 8.782 ms | 0.294 ms | met |
| corner_2000_b | 4 | 32000 | 658249 | 641975 | 8.777 ms | 0.291 ms | met |
| corner_2000_b | 5 | 32000 | 657751 | 641111 | 8.770 ms | 0.294 ms | met |
| corner_2000_b | 6 | 32000 | 657894 | 641660 | 8.772 ms | 0.292 ms | met |
| corner_2000_b | 7 | 32000 | 657715 | 641008 | 8.770 ms | 0.290 ms | met |
| two_port_150 | 0 | 32000 | 578380 | 574644 | 7.930 ms | 0.481 ms | met |
| two_port_150 | 1 | 32000 | 578368 | 574657 | 7.930 ms | 0.482 ms | met |
| two_port_150 | 2 | 32000 | 578352 | 574597 | 7.930 ms | 0.480 ms | met |
| two_port_150 | 3 | 32000 | 578411 | 574636 | 7.931 ms | 0.482 ms | met |
| two_port_150 | 4 | 32000 | 573940 | 574645 | 7.870 ms | 0.481 ms | met |
| two_port_150 | 5 | 32000 | 573921 | 574630 | 7.870 ms | 0.481 ms | met |
| two_port_150 | 6 | 32000 | 573889 | 574617 | 7.869 ms | 0.481 ms | met |
| two_port_150 | 7 | 32000 | 573882 | 574617 | 7.869 ms | 0.481 ms | met |
| full_scan_150 | 0 | 32768 | 595886 | 589639 | 8.163 ms | 0.455 ms | met |
| full_scan_150 | 1 | 32768 | 595825 | 589551 | 8.163 ms | 0.456 ms | met |
| full_scan_150 | 2 | 32768 | 595663 | 589529 | 8.160 ms | 0.456 ms | met |
| full_scan_150 | 3 | 32768 | 595758 | 589613 | 8.162 ms | 0.455 ms | met |
| full_scan_150 | 4 | 32768 | 591355 | 589594 | 8.102 ms | 0.454 ms | met |
| full_scan_150 | 5 | 32768 | 591372 | 589585 | 8.102 ms | 0.454 ms | met |
| full_scan_150 | 6 | 32768 | 591358 | 589592 | 8.102 ms | 0.454 ms | met |
| full_scan_150 | 7 | 32768 | 591361 | 589592 | 8.102 ms | 0.454 ms | met |

## Not run or not checked

- The full scan was run on street_canyon alone. Full scans of the other
  scenes, which the study puts up to 658,254 cycles, exist only in the model.
- The harness was changed after this run in three ways that do not touch the
  measurement: the last-query event code, "none" in place of a missing
  time in the table, and a pass whose start was never seen now fails instead
  of being timed from its first result record. Only the basic scenario was
  run again afterwards, with the same figures.
- The 20 % margin and the tail at host rates between 32.8 and 80 MB/s are
  not checked.
