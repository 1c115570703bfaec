# Timing closure of the whole design

Each attempt below synthesized the whole design with `flow/synth.tcl` and
placed and routed four seeds side by side with the place-and-route rule of
the Makefile (nextpnr-ecp5 0.11.1, static placer, router2, the floorplan of
`flow/floorplan.py`, no allow-fail or allow-unconstrained option). A seed
whose overused wires rose for tens of iterations was stopped. The failing
endpoints come from `scripts/pnr_report.py`, which groups every failing
endpoint by the units that its worst path runs through, and from a scratch
listing of the same paths by the source line of their first and last
register. The search clock's target is the specification's 75 MHz
throughout.

## Attempts

| Attempt | RTL | Seeds routed | Search clock, routed seeds (MHz) | Failing search endpoints | Other clocks missed |
| --- | --- | --- | --- | --- | --- |
| before | e155cac | 1, 2, 4 | 58.83, 51.32, 48.54 | 1,627 (seed 1), 1,873 (seed 4) | seed 2: both receive clocks, HyperRAM; seed 4: receive A, bridge |
| 1 | 9fbfb22 | 2, 4 | 53.71, 55.98 | 1,072, 550 | seed 2: both receive clocks, bridge (99.57); seed 4: receive B (124.94) |
| 2 | 5cee269, I/O regions | 1, 2 | 58.96, 63.28 | 691, 497 | seed 1: HyperRAM (85.23), receive A, transmit (112.49); seed 2: HyperRAM (97.45), receive A, transmit |
| 3 | 5274e68, commit 845b0f7 | 1, 2, 4 | 65.72, 60.41, 55.40 | 426, 293, 1,005 | HyperRAM on every seed (98.89, 96.29, 74.95); seed 4: bridge (79.75), receive B (112.73) |

Seed 3 of the first netlist and seed 1 of attempt 1 stopped with their
overused wires rising (4,779 at iteration 60 for the latter). A trial of
attempt 1 with the I/O regions on seed 1 reached 134.90 and 154.44 MHz on
the receive clocks in the placer's estimate but did not route (4,948
overused wires at iteration 100). In attempt 2, seeds 3 and 4 stopped at
1,066 overused wires at iteration 355 and 3,980 at iteration 182.

## Causes and fixes

**Before.** The worst search paths crossed units in one cycle. The search
reset reached 7,651 LSR pins through fabric routing, up to 14.2 ns of wire.
yosys had merged the 28 lanes' `started` registers and every other
asynchronously reset lane register into one, because read_slang gives them
as `$aldff` and the keep rule of `flow/synth.tcl` named only `$dff` and
`$adff`; one register at X18 drove logic at X115. The scan reader's abort
followed the synchronized HyperRAM ready flag into the response FIFO's
enables (17.0 ns). The front's pass settings, its clears and the builder's
shift reached all four streamers combinationally, and the probe ring's take
decision reached back into the key generator.

    search_clock | 298 | -3.665 | scans.ready_sync > scans.reader > scans.response_queue
    search_clock |  85 | -2.999 | front.directory > front.probe
    search_clock |  86 | -2.782 | back.census > back.streams[1].streamer   (the search reset net)

Attempt 1 (commit 9fbfb22) put the search reset on a primary clock net
through a DCCA, widened the keep rule to every register type, registered
the HyperRAM ready flag in the reader, the pass settings in each streamer,
the collector's select, entry and release in each lane, the front's clears
and the streamers' word count, gave the probe requests a spare entry and the
builder a registered directory slot. The reset and lane groups were gone,
and the worst paths moved to the packer's dump path into the reader, the
register file's transform writes and the directory compare.

Attempt 2 (commits 3269365 and 5cee269) made the probe ring four stages,
registered the builder's directory ports, gave each bank group its own copy
of the store's write word, decoded the transform writes a cycle ahead,
registered each port's configuration before its crossing, added a skid
ahead of the packer's dump reads, and held the I/O units in regions by
their banks. The search clock rose to 63.28 MHz on seed 2, but the regions
cost routability (seeds 3 and 4 did not route) and the HyperRAM and
transmit clocks, whose logic now shared the regions with the edge lanes.

    search_clock | 150 | -2.545 | scans.write_queue > port_a.point_fifo > scans.writer
    search_clock | 147 | -2.360 | front.builder > back.store > back.streams[0].streamer > ...
    hram_clock   |  34 | -1.733 | scans.controller > scans.write_queue
    tx_clock     |   5 | -0.890 | port_a.responder > port_a.arp_crossing > port_a.responder

Attempt 3 (commit 5274e68) gave each port a two-word skid toward the scan
writer, registered the store's write on entry, the back's idle flag and the
job queue's started entry, and registered the ARP responder's gap compare a
step ahead. The commit also put the scan writer in a larger HyperRAM region,
which the release run then dropped with the other regions (below).

## Attempt 3, the release run

Commit 845b0f7 holds the RTL of commit 5274e68 with the floorplan of commit
825b691, without the I/O regions. Its four seeds ran from a clean checkout
(`make -k -j4 seeds`), and `scripts/run_record.py` and `make bitstream`
followed with seed 1 as the committed seed. With the I/O regions, the same
netlist had stayed in the static placer's strict legalisation for more than
45 minutes on all four seeds, and also on two seeds with the scan writer
left out of the HyperRAM region, while two seeds without regions left it in
about eight minutes; those runs were stopped, and the regions were taken out
(*Floorplan*).

Seeds 1, 2 and 4 routed with no overused wire (router2 iterations 94, 175
and 94). Seed 3 was stopped with its overused wires rising (1,963, 2,217 and
2,626 at iterations 73 to 75), so it has no routed figures. nextpnr reports
0 hold violations on every routed seed, and `ecppack --compress` packed the
bitstream of seed 1 (1,645,525 bytes).

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 1 setup / hold slack (ns) | Seed 2 (MHz) | Seed 2 setup / hold slack (ns) | Seed 4 (MHz) | Seed 4 setup / hold slack (ns) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| ft_clk | 100.00 | 102.97 | 0.288 / 0.394 | 102.77 | 0.270 / 0.394 | 79.75 FAIL | -2.539 / 0.394 |
| hram_clock | 100.00 | 98.89 FAIL | -0.112 / 0.394 | 96.29 FAIL | -0.385 / 0.228 | 74.95 FAIL | -3.343 / 0.394 |
| hram_clock_90 | 100.00 | 308.07 | 6.754 / 6.203 | 369.28 | 7.292 / 5.969 | 367.92 | 7.282 / 5.988 |
| rgmii_a_rx_clk | 125.00 | 135.89 | 0.641 / 0.394 | 135.01 | 0.593 / 0.394 | 141.14 | 0.915 / 0.394 |
| rgmii_b_rx_clk | 125.00 | 130.72 | 0.350 / 0.394 | 134.39 | 0.559 / 0.394 | 112.73 FAIL | -0.871 / 0.394 |
| search_clock | 75.00 | 65.72 FAIL | -1.883 / 0.363 | 60.41 FAIL | -3.220 / 0.394 | 55.40 FAIL | -4.719 / 0.394 |
| tx_clock | 125.00 | 151.86 | 1.415 / 0.394 | 148.04 | 1.245 / 0.394 | 144.40 | 1.075 / 0.394 |

The hold slack is computed by `pnr_report.py` from the routed delays, since
nextpnr prints only the count of hold violations. On seed 1 every clock but
the search clock (65.72 MHz) and the HyperRAM clock (98.89 MHz) is met.

| Seed | Failing search endpoints | Other failing endpoints | Crossings |
| --- | --- | --- | --- |
| 1 | 426 | HyperRAM 3 | 898 endpoints and 52 memory cells pass |
| 2 | 293 | HyperRAM 14 | 898 endpoints and 52 memory cells pass |
| 3 | not routed | | not checked |
| 4 | 1,005 | HyperRAM 328, bridge 39, receive B 3 | 898 endpoints and 52 memory cells pass |

The failing search endpoints fell from 1,627 (seed 1 of commit e155cac) to
426. The worst paths that remain run through valid and ready handshakes
that answer in the same cycle: the scan reader's request issue through the
response queue and back into its own output enables (15.2 ns), and the
store's read grants, which pass between the two streams of a port and on
into each streamer's queue head and read pipeline (15.0 ns). The HyperRAM
clock misses by 0.11 ns on seed 1, on the write queue's read enables, which
follow the controller's ready in the same cycle.

### Utilisation, seed 1

| Resource | Used | Device | Device use | Estimate | Use of estimate |
| --- | --- | --- | --- | --- | --- |
| LUT4 (TRELLIS_COMB) | 56,960 | 83,640 | 68.1 % | 45,200 | 126 % |
| FF (TRELLIS_FF) | 43,918 | 83,640 | 52.5 % | none |  |
| block RAM (DP16KD) | 164 | 208 | 78.8 % | 166 | 99 % |
| multiplier (MULT18X18D) | 93 | 156 | 59.6 % | 93 | 100 % |
| IO (TRELLIS_IO) | 85 | 365 | 23.3 % | none |  |
| PLL (EHXPLLL) | 2 | 4 | 50.0 % | none |  |

### Five worst paths of every clock, seed 1

| Clock | Slack (ns) | Delay (ns) | Start | End |
| --- | --- | --- | --- | --- |
| ft_clk | 0.288 | 9.712 | host.result_fifo.read_pointer_TRELLIS_FF_Q_4 | host.result_fifo.read_pointer_TRELLIS_FF_Q_1.CE |
| ft_clk | 0.304 | 9.696 | host.result_fifo.read_pointer_TRELLIS_FF_Q_4 | host.result_fifo.read_pointer_TRELLIS_FF_Q_9.CE |
| ft_clk | 0.304 | 9.696 | host.result_fifo.read_pointer_TRELLIS_FF_Q_4 | host.result_fifo.read_pointer_TRELLIS_FF_Q_6.CE |
| ft_clk | 0.304 | 9.696 | host.result_fifo.read_pointer_TRELLIS_FF_Q_4 | host.result_fifo.read_pointer_TRELLIS_FF_Q.CE |
| ft_clk | 0.346 | 9.654 | host.result_fifo.read_pointer_TRELLIS_FF_Q_4 | host.result_fifo.read_pointer_gray_TRELLIS_FF_Q_8_DI_CCU2C_S1_B1_TRELLIS_FF_Q_1.CE |
| hram_clock | -0.112 | 10.112 | scans.write_queue.fetch_LUT4_Z_D_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_TRELLIS_FF_DI | scans.write_queue.queue[2]_TRELLIS_FF_Q_5.CE |
| hram_clock | -0.087 | 10.087 | scans.write_queue.fetch_LUT4_Z_D_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_TRELLIS_FF_DI | scans.write_queue.queue[2]_TRELLIS_FF_Q_30.CE |
| hram_clock | -0.087 | 10.087 | scans.write_queue.fetch_LUT4_Z_D_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_TRELLIS_FF_DI | scans.write_queue.queue[2]_TRELLIS_FF_Q_26.CE |
| hram_clock | 0.005 | 9.995 | scans.write_queue.fetch_LUT4_Z_D_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_TRELLIS_FF_DI | scans.write_queue.queue[4]_TRELLIS_FF_Q_55.CE |
| hram_clock | 0.192 | 9.808 | scans.write_queue.fetch_LUT4_Z_D_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_TRELLIS_FF_DI | scans.write_queue.queue[4]_TRELLIS_FF_Q_46.CE |
| hram_clock_90 | 3.377 | 1.623 | scans.phy.clock_enable_90_TRELLIS_FF_Q | hr_ck$tr_io$IOL.TXDATA1 |
| rgmii_a_rx_clk | 0.641 | 7.359 | port_a.writer.point_drop_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q | port_a.writer.pending_TRELLIS_FF_Q_6.DI |
| rgmii_a_rx_clk | 0.889 | 7.111 | port_a.writer.point_drop_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q | port_a.writer.pending_TRELLIS_FF_Q_20.DI |
| rgmii_a_rx_clk | 1.175 | 6.825 | port_a.point_fifo.read_pointer_sync.data_out_TRELLIS_FF_Q | port_a.point_fifo.full_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_A_CCU2C_S0_COUT_CCU2C_CIN_B0_TRELLIS_FF_Q.DI |
| rgmii_a_rx_clk | 1.240 | 6.760 | port_a.point_fifo.read_pointer_sync.data_out_TRELLIS_FF_Q | port_a.point_fifo.full_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_A_CCU2C_S0_B0_TRELLIS_FF_Q.DI |
| rgmii_a_rx_clk | 1.284 | 6.716 | port_a.parser.window_TRELLIS_FF_Q_12 | port_a.parser.arp_target_ok_TRELLIS_FF_Q.M |
| rgmii_b_rx_clk | 0.350 | 7.650 | port_b.parser.window_TRELLIS_FF_Q_33 | port_b.parser.arp_target_ok_TRELLIS_FF_Q.M |
| rgmii_b_rx_clk | 0.354 | 7.646 | port_b.receive_pins.data_valid_TRELLIS_FF_Q | port_b.rx_config_TRELLIS_FF_Q_94.CE |
| rgmii_b_rx_clk | 0.354 | 7.646 | port_b.receive_pins.data_valid_TRELLIS_FF_Q | port_b.rx_config_TRELLIS_FF_Q_48.CE |
| rgmii_b_rx_clk | 0.354 | 7.646 | port_b.receive_pins.data_valid_TRELLIS_FF_Q | port_b.rx_config_TRELLIS_FF_Q_47.CE |
| rgmii_b_rx_clk | 0.354 | 7.646 | port_b.receive_pins.data_valid_TRELLIS_FF_Q | port_b.rx_config_TRELLIS_FF_Q_46.CE |
| search_clock | -1.883 | 15.216 | scans.reader.issue_LUT4_Z_A_LUT4_D_Z_CCU2C_A0_B0_TRELLIS_FF_Q | scans.reader.read_last_TRELLIS_FF_Q.CE |
| search_clock | -1.839 | 15.172 | scans.reader.issue_LUT4_Z_A_LUT4_D_Z_CCU2C_A0_B0_TRELLIS_FF_Q | scans.response_queue.queue[1]_TRELLIS_FF_Q_22.CE |
| search_clock | -1.839 | 15.172 | scans.reader.issue_LUT4_Z_A_LUT4_D_Z_CCU2C_A0_B0_TRELLIS_FF_Q | scans.response_queue.queue[1]_TRELLIS_FF_Q_12.CE |
| search_clock | -1.701 | 15.034 | scans.reader.issue_LUT4_Z_A_LUT4_D_Z_CCU2C_A0_B0_TRELLIS_FF_Q | scans.reader.read_index_TRELLIS_FF_Q_8.CE |
| search_clock | -1.659 | 14.992 | back.store.held_address_TRELLIS_FF_Q_5 | back.streams[2].streamer.slot_space_TRELLIS_FF_DI.CE |
| tx_clock | 1.415 | 6.585 | port_a.arp_crossing.destination_valid_LUT4_C_Z_TRELLIS_FF_CE | port_a.responder.take_LUT4_Z_B_TRELLIS_FF_Q.DI |
| tx_clock | 1.819 | 6.181 | port_a.arp_crossing.destination_valid_LUT4_C_Z_TRELLIS_FF_CE | port_a.arp_crossing.destination_valid_LUT4_C_Z_TRELLIS_FF_CE.CE |
| tx_clock | 1.995 | 6.005 | port_a.arp_crossing.destination_valid_LUT4_C_Z_TRELLIS_FF_CE | port_a.responder.position_TRELLIS_FF_Q_1.DI |
| tx_clock | 2.100 | 5.900 | port_a.arp_crossing.destination_valid_LUT4_C_Z_TRELLIS_FF_CE | port_a.arp_crossing.destination_valid_LUT4_B_Z_TRELLIS_FF_CE.DI |
| tx_clock | 2.100 | 5.900 | port_a.arp_crossing.destination_valid_LUT4_C_Z_TRELLIS_FF_CE | port_a.responder.position_TRELLIS_FF_Q.DI |

### Failing endpoints by unit, seed 1

Each row groups the failing endpoints whose worst path runs through the same units, start first. Only the worst path of each endpoint is counted.

| Clock | Endpoints | Worst slack (ns) | Units on the path | Worst start | Worst end |
| --- | --- | --- | --- | --- | --- |
| hram_clock | 3 | -0.112 | scans.write_queue > scans.controller > scans.write_queue | scans.write_queue.fetch_LUT4_Z_D_LUT4_Z_D_LUT4_Z_A_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_TRELLIS_FF_DI | scans.write_queue.queue[2]_TRELLIS_FF_Q_5 |
| search_clock | 21 | -1.883 | scans.reader > front > scans.reader | scans.reader.issue_LUT4_Z_A_LUT4_D_Z_CCU2C_A0_B0_TRELLIS_FF_Q | scans.reader.read_last_TRELLIS_FF_Q |
| search_clock | 77 | -1.839 | scans.reader > scans.response_queue | scans.reader.issue_LUT4_Z_A_LUT4_D_Z_CCU2C_A0_B0_TRELLIS_FF_Q | scans.response_queue.queue[1]_TRELLIS_FF_Q_22 |
| search_clock | 79 | -1.659 | back.store > back.streams[0].streamer > back.streams[2].streamer > back.streams[0].streamer > back.streams[2].streamer | back.store.held_address_TRELLIS_FF_Q_5 | back.streams[2].streamer.slot_space_TRELLIS_FF_DI |
| search_clock | 71 | -1.597 | back.streams[1].streamer > back.store > back.streams[3].streamer > back.streams[1].streamer | back.streams[1].streamer.head_point_TRELLIS_FF_Q | back.streams[1].streamer.delay_TRELLIS_FF_Q_175 |
| search_clock | 86 | -1.399 | back.store > back.streams[0].streamer > back.streams[2].streamer > back.streams[0].streamer | back.store.held_address_TRELLIS_FF_Q_5 | back.streams[0].streamer.spare_TRELLIS_FF_Q_1 |
| search_clock | 36 | -1.029 | back.store > back.streams[0].streamer > back.streams[2].streamer > back.streams[0].streamer > back.store | back.store.held_address_TRELLIS_FF_Q_5 | back.store.port_hit_TRELLIS_FF_Q_57 |
| search_clock | 4 | -0.917 | scans.writer > front.builder > front | scans.writer.search_count_a_TRELLIS_FF_Q_14 | front.query_entering_LUT4_D_1_Z_TRELLIS_FF_DI_Q_CCU2C_S1_COUT_CCU2C_CIN_S1_TRELLIS_FF_Q |
| search_clock | 36 | -0.827 | back.streams[1].streamer > back.streams[1].lanes[2] > back.streams[1].streamer | back.streams[1].streamer.issued_queue.read_pointer_TRELLIS_FF_Q_2 | back.streams[1].streamer.next_TRELLIS_FF_Q_66 |
| search_clock | 1 | -0.782 | back.streams[1].streamer > back.store | back.streams[1].streamer.current_address_TRELLIS_FF_Q_10 | back.store.member_group_TRELLIS_FF_Q_4 |
| search_clock | 6 | -0.477 | back.streams[2].streamer | back.streams[2].streamer.point_slot_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q | back.streams[2].streamer.current_base_TRELLIS_FF_Q_38 |
| search_clock | 1 | -0.452 | front.probe | front.probe.selected_position_TRELLIS_FF_Q_2 | front.probe.stream[1].queue.memory.0.8$DPRAM_COMB1 |
| search_clock | 1 | -0.370 | front > front.directory | front.job_status_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_Z_B_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_CE | front.directory.slots.0.6 |
| search_clock | 1 | -0.207 | back.streams[1].streamer > back.streams[1].lanes[2] > back.streams[1].lanes[0] > back.streams[1].streamer | back.streams[1].streamer.need_queue.write_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q | back.streams[1].streamer.queue_head_TRELLIS_FF_Q_7 |
| search_clock | 3 | -0.113 | back.streams[1].streamer > back.store > back.streams[3].streamer > back.store | back.streams[1].streamer.head_point_TRELLIS_FF_Q | back.store.group_row_TRELLIS_FF_Q_50 |
| search_clock | 2 | -0.085 | back.store > back.streams[0].streamer > back.streams[2].streamer > back.streams[0].streamer > back.streams[2].streamer > back.store | back.store.held_address_TRELLIS_FF_Q_5 | back.store.member_group_TRELLIS_FF_Q_2 |
| search_clock | 1 | -0.022 | host.jobs > scans.ready_sync > scans.write_queue > scans.writer | host.jobs.memory_set_LUT4_Z_A_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_A_Z_LUT4_Z_2_B_LUT4_B_Z_TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q | scans.writer.begin_port_LUT4_B_A_TRELLIS_FF_Q |

### Clock crossings, seed 1

| From | To | Kind | Bits or cells | Max delay (ns) | Skew (ns) | Bound (ns) | Result |
| --- | --- | --- | --- | --- | --- | --- | --- |
| ft_clk | search_clock | bus skew | 16 |  | 1.525 | 13.333 | pass |
| ft_clk | search_clock | handshake data | 85 | 1.913 |  | 13.333 | pass |
| ft_clk | search_clock | level | 19 | 2.780 |  | none | pass |
| ft_clk | search_clock | request | 1 | 1.356 |  | none | pass |
| ft_clk | search_clock | reset | 3 | 2.941 |  | none | pass |
| ft_clk | search_clock | toggle | 1 | 1.390 |  | none | pass |
| hram_clock | hram_clock_90 | related clocks | 1 | 1.546 |  | 7.500 | pass |
| hram_clock | search_clock | block RAM | 2 |  |  | none | pass |
| hram_clock | search_clock | bus skew | 27 |  | 0.614 | 13.333 | pass |
| hram_clock | search_clock | level | 30 | 1.552 |  | none | pass |
| hram_clock | search_clock | snapshot | 10 | 1.789 |  | 13.333 | pass |
| rgmii_a_rx_clk | search_clock | block RAM | 4 |  |  | none | pass |
| rgmii_a_rx_clk | search_clock | bus skew | 2 |  | 0.210 | 13.333 | pass |
| rgmii_a_rx_clk | search_clock | handshake data | 31 | 1.751 |  | 13.333 | pass |
| rgmii_a_rx_clk | search_clock | level | 4 | 1.130 |  | none | pass |
| rgmii_a_rx_clk | search_clock | request | 1 | 0.897 |  | none | pass |
| rgmii_a_rx_clk | search_clock | snapshot | 11 | 1.951 |  | 13.333 | pass |
| rgmii_a_rx_clk | tx_clock | handshake data | 160 | 2.403 |  | 8.000 | pass |
| rgmii_a_rx_clk | tx_clock | request | 1 | 1.516 |  | none | pass |
| rgmii_b_rx_clk | search_clock | block RAM | 4 |  |  | none | pass |
| rgmii_b_rx_clk | search_clock | bus skew | 2 |  | 0.366 | 13.333 | pass |
| rgmii_b_rx_clk | search_clock | handshake data | 31 | 1.621 |  | 13.333 | pass |
| rgmii_b_rx_clk | search_clock | level | 4 | 1.530 |  | none | pass |
| rgmii_b_rx_clk | search_clock | request | 1 | 1.334 |  | none | pass |
| rgmii_b_rx_clk | search_clock | snapshot | 11 | 1.825 |  | 13.333 | pass |
| rgmii_b_rx_clk | tx_clock | handshake data | 160 | 2.747 |  | 8.000 | pass |
| rgmii_b_rx_clk | tx_clock | request | 1 | 1.300 |  | none | pass |
| search_clock | ft_clk | block RAM | 16 |  |  | none | pass |
| search_clock | ft_clk | bus skew | 2 |  | 0.315 | 10.000 | pass |
| search_clock | ft_clk | handshake data | 36 | 2.535 |  | 10.000 | pass |
| search_clock | ft_clk | level | 3 | 1.358 |  | none | pass |
| search_clock | ft_clk | request | 1 | 1.083 |  | none | pass |
| search_clock | ft_clk | reset | 6 | 2.126 |  | none | pass |
| search_clock | ft_clk | snapshot | 14 | 2.080 |  | 10.000 | pass |
| search_clock | hram_clock | block RAM | 2 |  |  | none | pass |
| search_clock | hram_clock | bus skew | 16 |  | 0.789 | 10.000 | pass |
| search_clock | hram_clock | distributed RAM | 24 | 0.122 |  | 10.000 | pass |
| search_clock | hram_clock | level | 17 | 1.502 |  | none | pass |
| search_clock | hram_clock | reset | 3 | 1.373 |  | none | pass |
| search_clock | hram_clock | snapshot | 15 | 1.678 |  | 10.000 | pass |
| search_clock | rgmii_a_rx_clk | bus skew | 13 |  | 0.834 | 8.000 | pass |
| search_clock | rgmii_a_rx_clk | handshake data | 96 | 2.566 |  | 8.000 | pass |
| search_clock | rgmii_a_rx_clk | level | 15 | 1.549 |  | none | pass |
| search_clock | rgmii_a_rx_clk | request | 1 | 1.130 |  | none | pass |
| search_clock | rgmii_a_rx_clk | reset | 3 | 1.381 |  | none | pass |
| search_clock | rgmii_b_rx_clk | bus skew | 13 |  | 0.711 | 8.000 | pass |
| search_clock | rgmii_b_rx_clk | handshake data | 96 | 2.363 |  | 8.000 | pass |
| search_clock | rgmii_b_rx_clk | level | 15 | 1.762 |  | none | pass |
| search_clock | rgmii_b_rx_clk | request | 1 | 1.092 |  | none | pass |
| search_clock | rgmii_b_rx_clk | reset | 3 | 1.360 |  | none | pass |
| search_clock | tx_clock | reset | 3 | 1.384 |  | none | pass |
| tx_clock | rgmii_a_rx_clk | level | 1 | 1.045 |  | none | pass |
| tx_clock | rgmii_b_rx_clk | level | 1 | 1.357 |  | none | pass |
| tx_clock | search_clock | toggle | 2 | 1.338 |  | none | pass |

### Placement, seed 1, coloured by unit

![placement of seed 1](placement.png)

## Not checked

The delays are nextpnr's own model for speed grade 7 at one corner. Clock
network skew is not modelled, and paths into I/O logic cells and the memory
inside a block RAM are not timed. Seed 3 of the release run has no routed
figures. The bitstream was packed but not loaded into a device. Three
attempts missed 75 MHz on the search clock, so the best figure, 65.72 MHz
on seed 1, stays in the README and its known issues.
