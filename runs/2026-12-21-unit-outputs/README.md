# Unit outputs and out-of-context timing of every unit

Both runs used the RTL of commit e155cac, unchanged, in a worktree that held
the new scripts, the Makefile targets and the unit tables of
`doc/units.rst` as uncommitted changes. The tools were yosys 0.69 and
nextpnr-ecp5 0.11.1.

    make outputs BUILD=<build>
    make ooc-units BUILD=<build>

`make outputs` took 3 min 44 s. `make ooc-units` placed and routed the 30
units that have a clock on seeds 1 and 2 with the static placer and
router1, as `make ooc` always has, four runs at a time. It took 20 min 54 s,
most of it `search_back` (annealing placement 148 s and 263 s, routing
721 s and 686 s on seeds 1 and 2). A first pass of the same command gave the same figures, except that
the second seed of `search_back` failed there because two `make ooc`
processes of one unit raced to refresh its netlist. The runner now
synthesizes each unit once and places its seeds with `make ooc-pnr`.

## Unregistered outputs

`scripts/unit_outputs.py` found 48 unregistered outputs in 21 of the 31
units (134 instances). Every one is now listed in *Unit boundaries*, section
Unregistered outputs, and 12 have a reason. The check fails on the other 36
until they get one or are registered. LUT levels count a carry chain as one.
"Register of file:line" names a register by its always block where yosys
kept no name for it.

| Unit | Output | Bits | Comes from | LUT levels |
| --- | --- | --- | --- | --- |
| clock_generator | hram_locked, search_locked | 1 | LOCK of the PLL | 0 |
| clock_monitor | clock_present | 1 | register of clock_monitor.sv:35 | 3 |
| eth_port | point_valid | 1 | point_fifo read_state, registers of cdc_unit_fifo.sv:264 and packet_reader.sv:29 | 2 |
| mac_receive | busy | 1 | input rx_valid, register of mac_receive.sv:40 | 1 |
| frame_parser | arp_request | 80 of 160 | input config_value | 0 |
| frame_parser | busy | 1 | end_delay, register of frame_parser.sv:234 | 1 |
| packet_writer | events_valid | 1 | input events_busy, register of packet_writer.sv:148 | 1 |
| packet_reader | point_data, point_last | 65 | inputs read_data, read_end | 0 |
| packet_reader | point_valid | 1 | input read_valid, register of packet_reader.sv:29 | 1 |
| packet_reader | read_ready | 1 | input point_ready, register of packet_reader.sv:29 | 1 |
| scan_store | point_ready_a, point_ready_b | 1 each | writer.slot_word, register of scan_writer.sv:145 | 2 |
| scan_writer | point_ready_a, point_ready_b | 1 each | slot_word, register of scan_writer.sv:145 | 2 |
| scan_writer | queue_data | 57 of 64 | gather_word, search_buffer, register of scan_writer.sv:145 | 3 |
| scan_writer | queue_end | 1 | register of scan_writer.sv:145 | 3 |
| scan_writer | queue_valid | 1 | register of scan_writer.sv:145 | 1 |
| scan_reader | request_valid | 1 | inputs hram_ready, settled, register of scan_reader.sv:224 | 2 |
| scan_reader | response_ready | 1 | input hram_ready, registers of scan_reader.sv:207 and 224 | 4 |
| hram_controller | request_ready | 1 | input write_queue_valid, mode, register of hram_controller.sv:201 | 2 |
| hram_controller | write_queue_ready | 1 | mode, register of hram_controller.sv:201 | 3 |
| search_front | census_clear, read_mode | 1, 2 | register of search_front.sv:292 | 1 |
| search_front | read_ready | 1 | builder.state, registers of keyframe_builder.sv:102 and 146 and search_front.sv:160 and 292 | 4 |
| search_front | read_start | 1 | register of search_front.sv:292, one unnamed register | 2 |
| search_back | back_idle | 1 | input query_valid, census, collector, streamer and lut_fifo registers | 7 |
| search_back | bucket_ready | 4 | the streamers' bucket_ready | 2 |
| reference_store | read_grant | 4 | inputs read_bank, read_valid, write, write_address, register of reference_store.sv:84 | 8 |
| bucket_streamer | bucket_ready | 1 | registers of bucket_streamer.sv:233 and 647 | 2 |
| bucket_streamer | census_count | 16 | issued_queue distributed RAM and read_pointer | 1 |
| bucket_streamer | census_lanes | 3 | active_count, issued_queue and need_queue distributed RAMs | 6 |
| bucket_streamer | census_valid | 1 | input census_mode, both queues' distributed RAMs and pointers | 4 |
| bucket_streamer | idle | 1 | registers of bucket_streamer.sv:647 and lut_fifo.sv:33 | 2 |
| bucket_streamer | read_valid | 1 | head_point, register of bucket_streamer.sv:783 | 1 |
| bucket_streamer | word_issued | 1 | input census_mode, next, nine registers of the streamer | 4 |
| census_accumulator | busy | 1 | selected_valid, registers of census_accumulator.sv:44 and 101 | 6 |
| census_accumulator | contribution_ready | 4 | register of census_accumulator.sv:44 | 1 |
| result_collector | busy | 1 | result_valid, registers of result_collector.sv:37 and 68 | 3 |
| host_port | ft_wr_n | 1 | registers of ft601_bus.sv:57 and 237 | 1 |
| host_port | read_ready | 1 | input read_valid, packer.state, result_fifo write side, bridge_down_sync | 7 |
| host_port | result_ready | 1 | input result_valid, packer, job queue, result_fifo write side | 4 |
| cdc_unit_fifo | read_valid | 1 | read_state, register of cdc_unit_fifo.sv:264 | 2 |
| cdc_unit_fifo | write_free | up to 14 | register of cdc_unit_fifo.sv:124 | 1 |
| cdc_unit_fifo | write_ready | 1 | write_state, registers of cdc_unit_fifo.sv:124 and 160 | 1 |
| cdc_handshake | source_busy | 1 | input source_reset, request, acknowledge_sync | 1 |
| cdc_pulse | destination_pulse | 1 | synced, previous | 1 |

The two paths already known on the search clock show up here. The scan
reader's response_ready goes four LUTs deep from the synchronized hram_ready
into the response FIFO's read side, and the streamers' word_issued and
census_valid reach `search_back` through four LUTs and distributed RAM reads.
The store's read_grant is the deepest, eight LUTs from the streamers'
read_valid and read_bank back to the streamers in the same cycle.

## Out-of-context timing

Two units miss their targets on both seeds. Every other unit with a timed
path meets its target on both.

| Unit | Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Worst path, seed 1 |
| --- | --- | --- | --- | --- | --- |
| reset_controller | search_clock | 100 | 264.8 | 283.1 | reset_request to hram_lock_sync.meta |
| clock_monitor | receive_clock | 167 | 735.3 | 663.6 | divider to divider_sync.data_in |
| clock_monitor | search_clock | 100 | 231.3 | 217.3 | divider_sync.data_out to itself |
| eth_port | rx_clock | 167 | 187.0 | 188.3 | parser.arrival_index to parser.at_ip_word |
| eth_port | tx_clock | 167 | 221.9 | 208.9 | responder.group_byte[0] to responder.selected |
| eth_port | search_clock | 100 | 157.1 | 155.1 | point_fifo block RAM to bank_stage[0] |
| rgmii_receive | clock | 167 | no path | no path | |
| mac_receive | clock | 167 | 235.0 | 244.8 | busy to frame_good |
| frame_parser | clock | 167 | 213.7 | 210.0 | point_number to itself |
| float_to_fixed | clock | 167 | 225.4 | 219.3 | round_up to out_drop |
| packet_writer | clock | 167 | 223.4 | 228.4 | offer_end to events |
| packet_reader | clock | 100 | 484.0 | 487.1 | read_end to header |
| port_statistics | clock | 100 | 264.2 | 273.1 | expected_sequence to gap |
| arp_transmit | clock | 167 | 208.2 | 237.5 | request_valid to variable |
| rgmii_transmit | clock | 167 | no path | no path | |
| scan_store | search_clock | 100 | 125.1 | 126.6 | reader.census_start to reader.chosen_base |
| scan_store | hram_clock | 133 | **129.2** | **127.6** | write_queue.read_running to write_queue.queue[3] |
| scan_store | hram_clock_90 | 133 | no path | no path | |
| scan_writer | clock | 100 | 153.4 | 165.1 | fill_count_a to excess_b |
| scan_reader | clock | 100 | 118.0 | 119.3 | chosen_slots to itself |
| hram_controller | clock | 133 | 202.5 | 192.4 | capture.elapsed to capture.check_clean |
| hram_phy | clock | 133 | 807.1 | 815.0 | rwds_drive_previous to rwds_release |
| hram_phy | clock_90 | 133 | no path | no path | |
| search_front | clock | 100 | 102.9 | 107.4 | probe.stream[3].queue.out_valid to keyframe_valid |
| search_back | clock | 100 | **91.7** | **97.8** | streams[1].lanes[3].lane.shadow_valid to a register of streams[3].lanes[6] |
| reference_store | clock | 100 | 160.9 | 145.2 | bank 8 block RAM to group_word |
| bucket_streamer | clock | 100 | 133.4 | 125.4 | need_queue.read_pointer to recheck_issue |
| distance_lane | clock | 100 | 161.3 | 164.6 | squaring[0] multiplier to key_distance |
| census_accumulator | clock | 100 | 152.4 | 159.5 | contribution_valid to selected_valid |
| result_collector | clock | 100 | 187.5 | 178.4 | chosen to itself |
| host_port | search_clock | 100 | 109.7 | 124.3 | result_fifo.write_running to packer.write_data |
| host_port | bridge_clock | 133 | 139.1 | 148.3 | bridge.bus.count_next to ft_rd_n |
| cdc_unit_fifo | write_clock | 167 | 180.6 | 189.0 | write_running to a block RAM |
| cdc_unit_fifo | read_clock | 133 | 162.5 | 160.3 | block RAM to bank_stage[1] |
| cdc_handshake | source_clock | 167 | 467.5 | 474.2 | request to hold |
| cdc_handshake | destination_clock | 167 | 467.1 | 451.9 | request_seen to destination_data |
| cdc_pulse | source_clock | 167 | 1009.1 | 1009.1 | source_toggle to itself |
| cdc_pulse | destination_clock | 167 | 1206.3 | 1109.9 | meta to synced |
| cdc_sync | clock | 167 | 1207.7 | 1207.7 | meta to data_out |
| reset_sync | clock | 167 | 1128.7 | 1109.9 | chain to chain |

The HyperRAM side of `scan_store` misses 133 MHz by 3 % to 4 %. Its worst
path starts at a register of the write queue's read side, passes LUTs that
nextpnr names after the controller's mode, fetch_word and take_header, and
returns to the clock enables of the queue's output registers. It crosses
the boundary between `cdc_unit_fifo` and `hram_controller` twice in one
cycle, through the unregistered read_valid of the one and write_queue_ready
of the other:

    write_queue.read_running (FF) -> controller.mode LUT -> controller.take_header
      -> 4 LUTs of write_queue -> write_queue.queue[3] CE          7.74 ns
    6 LUTs, 1.71 ns logic, 6.03 ns routing

Both units pass alone (202.5 and 162.5 MHz). In the whole design this clock
missed 100 MHz on seed 2 (98.02 MHz, runs/2026-12-21-routed).

`search_back` misses 100 MHz by 8 % and 2 %. Each unit inside it passes
alone, and both worst paths end in a lane after a wire across the die. On
seed 1 the path runs from a lane's shadow_valid through eight LUTs, with hops
of 2.80 ns and 1.94 ns, to the enable of a register that nextpnr names
after the read_word of a lane of stream 3 (10.90 ns). On seed 2 it runs
from the collector's read_entry register over one 3.95 ns wire to the
lane's shadow memory, then through four LUTs to the reset of read_word
(10.23 ns). No floorplan applies out of context, so the lanes are not held
to the DSP rows as they are in the whole design.

## Not checked

- The routed delay of each unregistered output is not measured, and its
  column in *Unit boundaries* is empty.
- Pin paths are not timed out of context, since the I/O cells are cut out,
  and `rgmii_receive`, `rgmii_transmit` and `hram_clock_90` keep no timed
  path. `clock_generator` is not run.
- Units are run alone with their default parameters. Instances with other
  parameters (the FIFOs of `scan_store` and `host_port`, the converter of
  `eth_port`) are timed at their own size only inside their groups.
- The registered-output check reads a synthesis that keeps the units apart.
  The implementation flow flattens the design, and yosys could then merge
  or share logic across a boundary, which the check does not see.

# Refresh on commit 1f22c08

This run brought the table of unregistered outputs in *Unit boundaries* up
to date with the RTL of commit 1f22c08, whose RTL is that of 5274e68, and
timed the units that had missed out of context. The worktree held this
section, the new table and the `--routed` option of
`scripts/unit_outputs.py` (with `scripts/output_paths.py`) as uncommitted
changes. The tools were those of the first run.

    make outputs BUILD=<build>
    python3 scripts/ooc_units.py --build <build> --seeds "1 2" --jobs 3 --only "search_back scan_store"
    python3 scripts/ooc_units.py --build <build> --seeds "1 2" --jobs 1 --only "<the other 28 units>"
    python3 scripts/ooc_units.py --build <build> --seeds "1 2" --tabulate
    python3 scripts/unit_outputs.py --netlist <netlist> --routed <seed folder> --synth <synth netlist>

The out-of-context units were split over two runner calls to stay within
four cores, and each unit and seed is the same `make ooc-pnr` run as under
`make ooc-units`. The same steps were first run on commit 1f1b3b1 (the RTL
of 5cee269), until the main branch moved on, and that column is kept below.

## Unregistered outputs

`make outputs` took 2 min 20 s and found 47 unregistered outputs in 21 of
the 31 units. On the old table it failed 38 times: 33 rows without a
reason, the point skid's point_data and point_last of `eth_port`, which no
row listed, and the rows of word_issued, census_clear and back_idle, which
are registered now. Every row now has a reason read from the RTL, and the
check passes.

| Change | Outputs |
| --- | --- |
| dropped, registered | bucket_streamer.word_issued, search_front.census_clear, search_back.back_idle |
| added | eth_port.point_data, eth_port.point_last (word select of the point skid) |
| new cause | eth_port.point_valid (the skid's count, no longer packet_reader's), host_port.read_ready (the dump skid's count) |

| Commit | Unregistered outputs | Units | Check on the old table |
| --- | --- | --- | --- |
| e155cac | 48 | 21 | 36 without a reason |
| 1f1b3b1 | 46 | 21 | 34 without a reason, 2 registered |
| 1f22c08 | 47 | 21 | 33 without a reason, 2 unlisted, 3 registered |

## Routed delays

The new option needs a routed seed of the same RTL. Seed 2 of commit
1f22c08, placed here with `make seeds SEEDS=2` from the synthesized netlist
of the main build (the same file, by its SHA-256, as that of the release
checkout of 5274e68), stayed in the static placer's strict legalisation for
18 min and was terminated at 15:11 UTC. The four seeds of the release
checkout had been in that step for 53 min by then. Commit 845b0f7 took the
I/O regions out of the floorplan without touching the RTL, and seed 2 of it
then routed in 14 min 44 s with the same synthesized netlist:

| Clock | Target (MHz) | Seed 2 of 845b0f7 (MHz) |
| --- | --- | --- |
| search_clock | 75 | **60.41** |
| hram_clock | 100 | **96.29** |
| ft_clk | 100 | 102.77 |
| rgmii_a_rx_clk | 125 | 135.01 |
| rgmii_b_rx_clk | 125 | 134.39 |
| tx_clock | 125 | 148.04 |

    python3 scripts/unit_outputs.py --netlist <build>/outputs/knn_top_units.json --routed <build>/pnr/seed2

took 44 s and passed, every listed output found. Of the 47 rows, 11 are
exact through a routed net, 34 are bounds and two (the PLL locks) have no
register path. 33 of the bounds matched at least one register by its always
block. The rows at or above their clock period:

| Output | Delay (ns) | Kind | From | To |
| --- | --- | --- | --- | --- |
| scan_reader.request_valid | 16.55 | bound | a register of the reader's state block | scans.reader.read_index |
| scan_reader.response_ready | 15.23 | exact | a register of the reader's state block | scans.response_queue.queue[2] |
| reference_store.read_grant | 15.21 | bound | back.store.held_address | a register of streams[0] |
| bucket_streamer.read_valid | 14.55 | bound | a head register of streams[1] | streams[1].streamer.queue_head |

The 16.55 ns bound equals the worst search-clock path that nextpnr reports
for the seed. It starts and ends in the scan reader, with 7 LUTs, 1.46 ns of
logic and 14.64 ns of routing (88 %), and its last wire to the enable of
read_index is 4.49 ns long. Whether it passes request_valid is not known,
since that net is merged. response_ready is the known path from the
reader's registers into the response FIFO's read enables, exact and
1.9 ns over the period. read_grant and read_valid lie on the loop from
the streamers' read requests through the store's arbitration back to the
streamers, the loop on which the held builder write limits search_back out
of context.

The worst HyperRAM-clock path of the seed (10.39 ns, 82 % routing) runs
from a read-side register of the write queue through LUTs that nextpnr
names after the controller's take_header and start_write back to the
enable of the queue's own output register. In the RTL that is the queue's
consume, read_valid and the controller's ready, and synthesis shared the
LUT of take_header for it, so neither read_valid (8.82 ns bound) nor
write_queue_ready (9.41 ns bound) of the table shows it.

Before the refresh, the same script on seed 2 of commit 5cee269, the last
routed RTL of 1f1b3b1, gave bounds of 15.80 ns for census_accumulator.busy
(exactly that seed's worst search-clock path, through back_idle into the
front), 15.22 ns for read_grant (from the builder's address) and 14.66 ns
for packet_reader.point_valid (the point FIFO into the scan writer). On
845b0f7 those read 8.19, 15.21 and 7.03 ns, after the registered back_idle,
the held write and the point skid.

## Out-of-context timing

Two units still miss on both seeds of commit 1f22c08. Every other unit with
a timed path meets its target on both (units.md of the tabulation).

| Unit | Clock | Target (MHz) | e155cac | 1f1b3b1 | 1f22c08 |
| --- | --- | --- | --- | --- | --- |
| search_back | clock | 100 | 91.7, 97.8 | 91.8, 96.0 | **77.4, 99.2** |
| scan_store | hram_clock | 133 | 129.2, 127.6 | 131.1, 124.9 | **131.1, 124.9** |
| search_front | clock | 100 | 102.9, 107.4 | | 107.8, 105.9 |
| reference_store | clock | 100 | 160.9, 145.2 | | 119.7, 120.7 |

`search_back` got worse on seed 1 with the held builder write. Both worst
paths start at the store's held_address, compare its bank group with that
of a streamer's read bank through a carry chain (nextpnr names the LUTs
after head_bank), pass the port conflict and the grant, and end in a
streamer, on the read_grant boundary:

    seed 1: store.held_address -> [group compare, 4 LUTs] -> store.port_conflict [3 LUTs]
            -> streams[2].streamer.point_slot -> head_point -> slot_space CE
            12.92 ns, 11 logic arcs, 2.48 ns logic, 9.98 ns routing (77 %), one 3.11 ns wire
    seed 2: store.held_address -> [group compare, 3 LUTs] -> store.port_conflict [4 LUTs]
            -> ref_write -> streams[0].streamer.delay DI
            10.08 ns, 10 logic arcs, 2.45 ns logic, 7.17 ns routing (71 %)

The held write only ever takes port A while no search runs, yet the
arbiter still compares its group with every stream of port A in the
cycle of the grant. On 1f1b3b1 the worst path of seed 1 ran from
streams[3].streamer.slot_space to its own prepared register (10.89 ns,
8 logic arcs, 77 % routing).

The HyperRAM side of `scan_store` did not change. Both worst paths start at
the write queue's read_running and pass the controller's mode and
take_header in the same cycle:

    seed 1: write_queue.read_running -> controller.mode -> take_header -> start_read
            -> 4 LUTs -> request_queue.queue[3] CE
            7.63 ns, 7 logic arcs, 1.46 ns logic, 5.71 ns routing (75 %)
    seed 2: write_queue.read_running -> controller.mode -> take_header
            -> 4 LUTs of write_queue -> write_queue.queue[1] CE
            8.01 ns, 6 logic arcs, 1.25 ns logic, 6.30 ns routing (79 %)

Seed 1 runs from the write queue's read_valid through the controller's
take_header and request_ready into the request queue's read enable. Seed 2
ends at the write queue's own output enable, which is the queue's consume,
built by synthesis in part from the controller's LUTs, as on the routed
seed above.

## Not checked

- Only seed 2 was routed, and with the floorplan of 845b0f7. Seeds 1, 3
  and 4 and the committed seed were not timed by the script.
- A path that synthesis carries through LUTs shared across a unit boundary
  is attributed to no row (the HyperRAM clock's worst path above).
- A bound comes from the registers around an output, not from the output,
  and a register matched by its always block brings every register of that
  block in every instance. Several bounds are therefore loose. The scan
  writer's point_ready_a reads 12.22 ns, and a trial that kept only the
  block's registers whose cell names begin with the writer's instance gave
  8.43 ns, but cell names are no proof of the instance, so the tighter
  figure is not used.
- Writes into distributed RAM are not followed from a read address, and a
  distributed RAM read is traced from its read address only.
- The unit netlist and the routed netlist are not compared with each other,
  only the synthesized and the routed one. A unit netlist of other RTL
  shows up as missing names or as odd figures.
- The flat netlist names cells after nearby nets, so a register is often
  called after another unit (a census register after a streamer net). The
  script reports registers by their surviving net names. The I/O regions
  of commit 5274e68, since taken out, chose their cells by name prefix and
  met the same naming, which was not looked into further.
