# Distance limit, match counters and pass time bound

This record holds the figures of the change that adds the maximum correspondence distance, the per-pass match counters and the pass time bound (commits 4a30428 to e2d3d26).

## LUT growth

Each unit was synthesized alone with `flow/synth.tcl` (`make ooc-netlist UNIT=...`), at commit 13fd5d8 and with the change. A CCU2C counts as two LUTs.

| Unit | LUT4 | CCU2C | LUTs | Flip-flops | Growth |
| --- | --- | --- | --- | --- | --- |
| distance_lane, before | 377 | 199 | 775 | 620 | |
| distance_lane, after | 381 | 211 | 803 | 662 | 3.6 % |
| result_packer, before | 1,168 | 79 | 1,326 | 818 | |
| result_packer, after | 1,174 | 122 | 1,418 | 1,079 | 6.9 % |

The lane's one new stage compares the squared distance with the seed, so that a point beyond the limit becomes an idle token and a header beyond it is not needed. Both units stay under the tenth that the change allows. The lane figure is that of the lane alone; inside the whole netlist each lane also carries its share of the registered outputs of the same release, about 50 LUTs.

## Model

From `runs/study/figures.md`, the six street scenes at k = 8 with the limit off and at 0.5 m, 1 m and 2 m:

| R | Words streamed against the limit off | Recall against brute force | Recall within R |
| --- | --- | --- | --- |
| off | 100 % | 97.45 to 99.41 % | |
| 128 (0.5 m) | 83.4 to 98.2 % | 55.96 to 88.16 % | 99.97 to 100 % |
| 256 (1 m) | 99.1 to 99.9 % | 86.33 to 98.47 % | 99.89 to 100 % |
| 512 (2 m) | 100.0 % | 97.43 to 99.40 % | 98.76 to 99.79 % |

With the limit off every result of the model equals the search without a seed, scene by scene. Recall within R is below 100 % at 2 m because a neighbor within 2 m can lie outside the 27 searched voxels of 1 m.

The estimator's pass time bound at 150 MB/s and the default limits (675,000, 735,000 and 49,152): no street, crowd or corner scene is raised or cut off, with the highest M at 611,626 on the streets and 658,241 on corner_2000_b. census_object is raised at cycle 102,727, census_post at 100,459, and voxel_spread is raised at 211,375 and cut off at 413,359, ending at 735,036 cycles (2.0 % free). At 80 and 40 MB/s no street pass is raised or cut off.

## Top-level testbench

The short set (`make tb-test`) passed 31 of 31 at commit 85a9489, in the clean-clone CI run.

The full set (`make -C tb full`) ran on a clean checkout of commit e2d3d26, eight runs at a time, and passed 21 of 21 with every record exact at its stated rung or flag. Every pass of every scene at 150 MB/s ends within 10 ms and its last record within 1 ms of its last query. The street scenes and the full scan run with `no_bound`, so none of their records was raised or unsearched, and their results are those of a pass without the bound. street_80 runs the host at 80 MB/s and checks only the tail.

| Test | Passes | Pass time | Last query to end | Raised and unsearched records a pass | Limits |
| --- | --- | --- | --- | --- | --- |
| street_150 | 8 | 7.911 to 7.971 ms | 0.445 to 0.453 ms | none | met |
| street_80 | 8 | 14.614 to 14.728 ms | 0.841 to 0.855 ms | none | 1 ms met |
| street_suburb | 8 | 7.997 to 8.063 ms | 0.446 to 0.455 ms | none | met |
| street_boulevard | 8 | 7.977 to 8.040 ms | 0.448 to 0.457 ms | none | met |
| street_junction | 8 | 8.050 to 8.108 ms | 0.435 to 0.442 ms | none | met |
| street_sparse | 8 | 8.008 to 8.070 ms | 0.462 to 0.467 ms | none | met |
| street_canyon_b | 8 | 7.898 to 7.960 ms | 0.426 to 0.440 ms | none | met |
| crowd_eight | 8 | 7.896 to 7.958 ms | 0.460 to 0.464 ms | none | met |
| crowd_block | 8 | 8.257 to 8.384 ms | 0.269 to 0.287 ms | none | met |
| crowd_centre | 8 | 7.941 to 8.352 ms | 0.470 to 0.476 ms | none | met |
| crowd_columns | 8 | 7.906 to 8.014 ms | 0.256 to 0.267 ms | none | met |
| corner_150 | 8 | 7.876 to 7.942 ms | 0.356 to 0.413 ms | none | met |
| corner_2000 | 8 | 8.682 to 8.746 ms | 0.286 to 0.297 ms | none | met |
| corner_2000_b | 8 | 8.699 to 8.765 ms | 0.289 to 0.297 ms | none | met |
| two_port_150 | 8 | 7.869 to 7.931 ms | 0.478 to 0.482 ms | none | met |
| full_scan_150 | 8 | 8.106 to 8.167 ms | 0.453 to 0.456 ms | none | met |
| census_object | 8 | 8.977 to 9.047 ms | 0.434 to 0.444 ms | raised 30,801 to 30,916, unsearched 0 to 0 | met |
| census_post | 8 | 8.977 to 9.225 ms | 0.482 to 0.488 ms | raised 31,881 to 31,903, unsearched 0 to 0 | met |
| voxel_spread | 8 | 9.775 to 9.827 ms | 0.469 to 0.475 ms | raised 3,837 to 3,837, unsearched 26,794 to 26,794 | met |
| street_limit | 8 | 7.911 to 7.971 ms | 0.445 to 0.453 ms | none | met |
| census_ground | 8 | 7.896 to 8.022 ms | 0.385 to 0.441 ms | none | met |

census_object, census_post and voxel_spread were over 10 ms or not built in release 1.0 (census_object took about 37.8 ms a pass). The pass time bound raises them at cycle 100,333 to 123,535 and cuts voxel_spread off at cycle 252,583 or later. The raise and cutoff cycles, and which records they reach, depend on timing; every record was checked at the rung or flag it states, and tb_top checked each switch against its own monitor.

## Not run

The model's estimate of which queries are raised or unsearched was not compared with the RTL's records, because it depends on timing; each RTL record was checked at the rung or flag it states.
