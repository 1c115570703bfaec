Unit boundaries
===============

The RTL is split into groups that meet at the boundaries below. Types and
sizes are in ``rtl/knn_pkg.sv``. Every stream is valid/ready: a word moves on
a clock edge where both are high, valid never waits for ready, and the data
holds while valid is high and ready is low. In the search and HyperRAM
domains a ready or back-pressure signal that crosses units comes from a
register, usually an almost-full flag computed a cycle ahead with room for
the words already on their way, and the consumer must take a word in every
cycle in which its ready is high. A unit may use another unit's registered
output in its own logic, so that no path crosses more than one unit
boundary.

Port to scan writer
-------------------

``eth_port`` (one per lidar) owns its receive, transmit and point FIFO, and
delivers committed packets in the search clock domain.

==================  =====  =====  ==============================================
Signal              Dir    Width  Meaning
==================  =====  =====  ==============================================
point_valid         out    1
point_ready         in     1
point_data          out    64     slot word, as in the scan slot format
point_last          out    1      last point of a packet
port_config         in     -      port_config_t, search domain
counters            out    -      port_counters_t, search domain
==================  =====  =====  ==============================================

The port's header word is consumed inside the port, so a packet whose points
were all dropped delivers nothing. The clock_losses field of the counters is
left at zero, because the register file counts the losses itself.

``clock_monitor`` (one per lidar) watches the receive clock from the search
domain. It gives clock_present, high while the clock has changed within the
last 150 search cycles, and hold_reset, which holds the receive domain in
reset. It is reset only with the reset controller.

Scan store
----------

``scan_store`` holds the scan writer, the HyperRAM controller and the scan
reader. Jobs drive it through these signals, all in the search clock domain.
The read words pass a register slice (``register_slice``) between the reader
and the port, so that the reader's own output registers stay beside it and
only the slice's registers drive the wires to the search front.

==================  =====  =====  ==============================================
Signal              Dir    Width  Meaning
==================  =====  =====  ==============================================
commit_start        in     1      pulse, starts a commit
commit_done         out    1      pulse, the buffers have flipped
read_start          in     1      pulse, starts a scan read
read_mode           in     2      0 index order, 1 pass order, 2 census sample
read_valid          out    1
read_ready          in     1
read_index          out    15     slot index
read_data           out    64     slot word
read_last           out    1      last slot of the read, or the error word
read_error          out    1      with read_last, the read was cut by a reset
scan_status         out    -      scan_status_t: valid flags, counts, buffer
time_now            in     64     time counter of the register file
commit_time_a       out    64     time_now when port A's first packet of the
                                  search scan was started, 0 without one
commit_time_b       out    64     the same for port B
==================  =====  =====  ==============================================

A read of an empty scan delivers one word with read_last high, read_error
low and read_index zero, which the reader ignores. The pass order and the
census sample are defined in the specification, section Search pass.

Search front to search back
---------------------------

``search_front`` holds the transform, the keyframe builder, the directory,
the probe engine, the scheduler, the census and the pass sequencing.
``search_back`` holds the reference store, the four bucket streamers and the
28 lanes.

==================  =====  =====  ==============================================
Signal              Dir    Width  Meaning
==================  =====  =====  ==============================================
ref_write           out    1      builder writes one reference word
ref_address         out    15
ref_data            out    46     reference word
voxel_shift         out    4      k of the keyframe
cap_rung            out    3      census rung, static during the pass phase
census_mode         out    1      static during a census
query_valid         out    4      one per stream, at most one high
query               out    -      query_t, shared by the streams
query_last          out    1      last query of its batch
query_space         in     4      the stream's query queue is empty
bucket_valid        out    4
bucket_ready        in     4
bucket              out    -      bucket_t per stream
bucket_last         out    4      last bucket of the batch
census_clear        out    1      pulse, clears the census sums and words_streamed
match_seed          out    24     distance seed of the pass, static during a job
pass_raise          out    1      batches started from now on run at rung 7
pass_cutoff         out    1      batches started from now on stream no bucket
tail_raise          out    1      as pass_raise, from the tail monitor
tail_cutoff         out    1      as pass_cutoff, from the tail monitor
tail_room           out    18     room for a stream's remaining words, doubled,
                                  0x3FFFF before Q, outside a pass and for no stop
held_words          in     4x17   remaining words of each stream's started batch,
                                  registered in the stream
census_sums         in     -      eight 32-bit sums S(r)
words_streamed      in     32     reference words streamed since census_clear,
                                  saturating
back_idle           in     1      no batch, bucket or result inside
record_taken        in     1      from ``host_port``, for the monitor
packer_waiting      in     1      from ``host_port``, for the monitor
==================  =====  =====  ==============================================

voxel_shift, cap_rung, census_mode and match_seed change only between jobs,
and each streamer registers them once before use. The search front forms
match_seed from the pass parameters before the first census batch can reach
a stream. pass_raise and pass_cutoff are low during the census, rise at most
once in a pass as given in the specification, section Pass time bound, and
fall when the job ends. tail_raise and tail_cutoff behave alike from Q on,
as given in section Tail bound of the specification. A stream samples the switches when it takes
the first query of a batch, through a register of its own, and the batch
keeps that setting to its end. cap_rung is the census rung, and a batch
started while pass_raise or tail_raise is high runs at rung 7 instead when
cap_rung is below 7.
census_clear is a registered pulse one cycle after the start state of a
census. The testbench fails a run in
which a query reaches a stream whose registered settings differ from the
front's, or in which a query or a census contribution arrives while its
clear is high.

From the cycle after Q, tail_room is max(0, TAIL_LIMIT - 1,536 - U), and a
stream stops its started batch when twice its remaining words reach
tail_room. The front takes the last query word of a pass only when every
stream's held_words, doubled, is at most TAIL_PACE_LIMIT, so a stream counts
in held_words every bucket that it has taken from the probe engine.

A batch of n queries is sent to one stream as n consecutive query words,
positions 0 to n - 1, the last with query_last. A stream's queue holds one
waiting batch, so the front sends a batch only to a stream whose
query_space is high and that it is not already sending to. Each streamer
passes every query to its lane in a load word of its own (kind load, the
lane's bit set, the query's point, index and out_of_range flag), and the
lane takes its query from that word. The query's unsearched flag is set by
the probe engine for every in-range query of a batch that it accepts while
pass_cutoff or tail_cutoff is high, and the probe engine makes no lookup for
such a batch. The query's tail_mark is set beside unsearched when tail_cutoff
was high and pass_cutoff low.
A batch is followed by its buckets in the order of the specification. A
batch without buckets still sends one bucket with count zero and bucket_last
high. An out-of-range query is sent as a batch of one with its
out_of_range flag and no buckets.

In census mode the first bucket of a batch carries the own flag when it is
the query's own voxel. The front sets the own flag only when the voxel holds
at most 64 points, and the streamer streams that bucket without a cap. An
own voxel with more than 64 points is sent without the own flag, so that it
is counted like the others and every lane needs it. The streamer streams no
other bucket in census mode. For every bucket it hands the census
accumulator census_count (n), census_lanes and census_queries. For the own
bucket both are the number of queries in the batch. For any other bucket
census_lanes is the number of lanes that need it and census_queries the
number of queries in the batch. The accumulator adds census_lanes times n to
sum 0 and census_queries times min(n, C_r) to sum r for r = 1 to 7. The
lanes return no results in census mode.

The remaining words of a stream (held_words) follow the specification,
section Tail bound. Each bucket taken adds min(n, C) at the batch's rung, or
n for a census own voxel. Each word issued takes off one, the last word of a
bucket takes off what is left of its min(n, C), and a bucket skipped or
dropped by its recheck takes off the whole. The count shows an event three
cycles after it. A batch waiting behind the started one adds nothing,
because a stream takes no bucket of a batch before it starts the batch, so
those buckets are still in the probe engine's queue for the stream.

A stream stops its started batch in the cycle after the first cycle in which
2 x held_words is at least its registered tail_room, unless the batch is
unsearched, out of range or a census batch. A room of 0x3FFFF is above every
doubled count, so it stops nothing. The stopped batch clears the buckets it
holds in that cycle and issues no further point, header or recheck from the
next. Its last slot is therefore issued at most four cycles after the
bucket that brings the count to the room is taken, or two cycles after such
a tail_room reaches the stream's port. It then takes
the rest of its buckets up to bucket_last one a cycle, as a batch started
under the cutoff does, waits for the answers of headers already sent, and
ends with its normal end word. Words already in the slot queue and the read
pipeline therefore reach only the stopped batch's lanes, ahead of its end
word. Every in-range query of a stopped batch gets an unsearched result with
result_cause 3, and held_words is zero from the cycle after the stop. A
batch that the probe engine has not finished looking up ends only when its
last bucket has arrived.

Reference store
---------------

The store holds 32 banks of three block RAMs in true dual-port mode with
the output registers on. Stream s reads through port s mod 2, so streams 0
and 2 share port A and streams 1 and 3 share port B, and a builder write
takes port A. The banks form four groups of eight, one group to a block RAM
row. Bank b belongs to group GROUP_TABLE[2b + 1 : 2b] of back_pkg:

=====  ====================================
Group  Banks
=====  ====================================
0      0, 3, 6, 9, 12, 15, 26, 29
1      1, 4, 7, 18, 21, 24, 27, 30
2      2, 5, 8, 11, 14, 17, 20, 23
3      10, 13, 16, 19, 22, 25, 28, 31
=====  ====================================

No two banks 1, 2, 4, 8 or 16 apart share a group. Each streamer gives the
bank of its read (read_bank) beside the address, from a register.

In each cycle a port serves at most one read in each group, so streams of a
port that ask for different groups are both granted. When the two streams
of a port ask for the same group, the one with priority is granted and the
other waits exactly one cycle. The priority then passes to the waiting
stream, so it is granted in the next cycle whatever its partner asks for.
A cycle in which only one stream of a port asks is not a conflict and
leaves the priority alone. The store registers a builder write on entry,
so the write holds every port-A read in the cycle after it is presented and
does not change the priority. Builds and searches never run together.

For each port and group the words of the eight banks, each gated by its
own read flag, are ORed into one group word, and each stream selects the
group word of its port that carries its read. A granted read's word
reaches the streamer five cycles after the grant: the row register, the
block RAM latch and output register, the group word and the stream select.

Search back to packer
---------------------

==================  =====  =====  ==============================================
Signal              Dir    Width  Meaning
==================  =====  =====  ==============================================
result_valid        out    1
result_ready        in     1
result              out    -      result_t: query, count, flags, rung, eight
                                  neighbors
result_cause        out    2      with result: 0 none or a pass switch, 1 raised
                                  by tail_raise, 2 unsearched by tail_cutoff,
                                  3 stopped
==================  =====  =====  ==============================================

The result carries the rung of its batch and the unsearched flag. An
unsearched result has count zero, rung zero and eight zero neighbors, since
the collector drops the neighbors of every unsearched result. A stream that
starts a batch while pass_cutoff or tail_cutoff is high discards the batch's
buckets and gives every in-range query of it an unsearched result.
result_cause is 1 for every result of a batch raised by tail_raise while
pass_raise was low at its start, out-of-range results included, and 2 for
the unsearched results of a batch started while tail_cutoff was high and
pass_cutoff low, or whose first query carries the probe engine's tail mark.

Host side
---------

``host_port`` holds the result packer, the result FIFO, the bridge port, the
register file, the job queue, the time counter and the MDIO master. It
starts jobs in ``scan_store`` and ``search_front`` with these signals.

====================  =====  =====  ============================================
Signal                Dir    Width  Meaning
====================  =====  =====  ============================================
commit_start          out    1      pulse, starts a commit in ``scan_store``
commit_done           in     1      pulse, the buffers have flipped
build_start           out    1      pulse, k on voxel_shift_request
voxel_shift_request   out    4      k of the build
pass_start            out    1      pulse, pass_parameters is stable
pass_parameters       out    -      pass_parameters_t, captured when queued
job_done              in     1      pulse from search_front, with job_status
job_status            in     4      status code of the specification
build_report          in     -      build_report_t
pass_report           in     -      pass_report_t
keyframe_valid        in     1      for STATUS and KEYFRAME
keyframe_voxels       in     13     for KEYFRAME
voxel_shift           in     4      k of the keyframe, for the distance scale
cap_rung              in     3      census rung of the running pass
record_taken          out    1      registered pulse to ``search_front``, one per
                                    result record that the packer takes
packer_waiting        out    1      registered level to ``search_front``, the packer
                                    holds a result it has no FIFO room to write
reset_request         out    6      one-cycle pulses to the reset controller
====================  =====  =====  ============================================

pass_parameters carries MATCH_LIMIT (match_enable, match_distance),
RAISE_LIMIT, CUTOFF_LIMIT, CENSUS_LIMIT, TAIL_RAISE_LIMIT, TAIL_LIMIT and
TAIL_PACE_LIMIT besides the transform and the cap registers. pass_report
carries census_cut, raise_cycle, cutoff_cycle and last_query_cycle for
end-of-pass words 6, 12, 13 and 16, and the packer counts the match counts
and the raised, unsearched and stopped records of words 11, 14 and 15
itself from the results it takes.
record_taken rises in the cycle after the packer takes a record, including a
record that it drops while the bridge domain is in reset, so the monitor
subtracts every record of end-of-pass word 2.

The dump is run by ``host_port`` itself through the scan reader, and
dump_active hands the reader's ports to it. ``host_port`` also gives each
port its port_config and takes the port's counters and its clock monitor's
clock_present.

Crossing primitives
-------------------

Every clock crossing uses one of the modules in ``rtl/cdc/``. Resets are
active high, asserted asynchronously and released synchronously to their own
clock.

``cdc_unit_fifo #(WIDTH, DEPTH_LOG2)`` moves whole units between two clocks
through a block RAM with Gray-coded pointers.

==================  =====  ============  ==============================================
Signal              Dir    Width         Meaning
==================  =====  ============  ==============================================
write_clock         in     1
write_reset         in     1
write_valid         in     1
write_ready         out    1             low while either side is in reset or full
write_data          in     WIDTH
write_end           in     1             with write_valid, this word ends the unit
write_discard       in     1             drops the unit in progress, no word moves
write_free          out    DEPTH_LOG2+1  free words, never more than the truth
read_clock          in     1
read_reset          in     1
read_valid          out    1             a word of a complete unit is available
read_ready          in     1
read_data           out    WIDTH
read_end            out    1             this word ends its unit
==================  =====  ============  ==============================================

The write pointer is published only after a word with write_end, so the
reader only ever sees complete units. A reset of either side empties the
FIFO. A writer that is not in reset can keep writing its unit while the
reader is in reset, and that unit is discarded. A reader that is not in
reset finishes the unit it has started when the writer is reset, because
that unit is complete in the RAM. Both sides report not ready until both are
out of reset.

The FIFO's read side holds up to eight words beyond the reader's pointer
(three in flight through the block RAM, the bank register and the bank
multiplexer, and a five-word queue), so write_free is exact only while the
reader is stopped. A step of the reader's pointer reaches write_ready and
write_free four write cycles after the synchronizer's output, because two
registers decode it from Gray code, one holds the fill and the last are
their own. A written word is counted in write_free one edge after the edge
that takes it, and a discarded unit is given back two edges after the edge
that takes the discard. Each side watches the other's state through
synchronizers that are never reset, so a short reset on one side cannot make
the other side look idle.

``cdc_sync #(WIDTH)`` is a two-flop synchronizer for levels that change
rarely and independently, or for a Gray count.

``cdc_pulse`` carries a single-cycle event through a toggle, for events at
least four destination cycles apart, and has no reset, so a reset on either
side never makes a false event.

``cdc_handshake #(WIDTH)`` carries a multi-bit value. The source asserts
``source_valid`` with ``source_data`` while ``source_busy`` is low, the data
is held in a source register until the acknowledge returns, and the
destination sees ``destination_valid`` for one cycle with the data. A
transfer in flight when either side resets is still delivered exactly once,
after the destination's reset if it arrives during it. ``source_busy`` is
high while the source is in reset.

``reset_sync`` makes a domain reset from an asynchronous request. Every
reset lasts at least three cycles of its own clock.

Units
-----

The units below are synthesized and timed on their own. Every other module
belongs to the unit that instantiates it. A group (a module of ``knn_top``
such as ``search_back``) is a unit as well, so that the logic it holds
between its units is covered too.

Out of context, each clock of a unit has a target a third above its clock in
the design: 100 MHz for the 75 MHz search clock, 133 MHz for the 100 MHz
HyperRAM and bridge clocks and 167 MHz for the 125 MHz receive and transmit
clocks. Each side of a crossing primitive has the target of the fastest
clock that it meets in the design, which is 167 MHz except on the read side
of ``cdc_unit_fifo``, because no 125 MHz clock reads one.

A unit is synthesized alone with its default parameters, which can differ
from those of its instances. ``cdc_unit_fifo`` is run 64 bits wide and 1,024
words deep, as the point FIFOs are, while the HyperRAM request queue is 27
bits wide and 16 words deep. ``float_to_fixed`` is run with a tag of one bit
instead of 13. The I/O cells of a unit (IDDRX1F, ODDRX1F, TRELLIS_IO, DELAYF,
EHXPLLL) need pins, so they are cut out before placement and the nets on
their fabric side become ports. The pin paths are therefore not timed out of
context, and no timed path is left in ``rgmii_receive`` and
``rgmii_transmit`` or on ``hram_clock_90``, which clocks only I/O cells.
``clock_generator`` holds the three PLLs, the watch of ft_clk and its edge marker and is not run.

====================  ================  ======================================================
Unit                  Group             Out-of-context clocks (MHz)
====================  ================  ======================================================
clock_generator       knn_top           none
reset_controller      knn_top           search_clock 100
clock_monitor         knn_top           receive_clock 167, search_clock 100
eth_port              knn_top           rx_clock 167, tx_clock 167, search_clock 100
rgmii_receive         eth_port          clock 167
mac_receive           eth_port          clock 167
frame_parser          eth_port          clock 167
float_to_fixed        eth_port          clock 167
packet_writer         eth_port          clock 167
packet_reader         eth_port          clock 100
port_statistics       eth_port          clock 100
arp_transmit          eth_port          clock 167
rgmii_transmit        eth_port          clock 167
scan_store            knn_top           search_clock 100, hram_clock 133, hram_clock_90 133
scan_writer           scan_store        clock 100
scan_reader           scan_store        clock 100
hram_controller       scan_store        clock 133
hram_phy              scan_store        clock 133, clock_90 133
search_front          knn_top           clock 100
search_back           knn_top           clock 100
reference_store       search_back       clock 100
bucket_streamer       search_back       clock 100
distance_lane         search_back       clock 100
census_accumulator    search_back       clock 100
result_collector      search_back       clock 100
host_port             knn_top           search_clock 100, bridge_clock 133
cdc_unit_fifo         rtl/cdc           write_clock 167, read_clock 133
cdc_handshake         rtl/cdc           source_clock 167, destination_clock 167
cdc_pulse             rtl/cdc           source_clock 167, destination_clock 167
cdc_sync              rtl/cdc           clock 167
reset_sync            rtl/cdc           clock 167
====================  ================  ======================================================

Registered outputs
------------------

Every output of a unit must be driven directly by a flip-flop, by the output
register of a block RAM or multiplier, or by a constant, and the outputs of
the table below are the only exceptions. A path that crosses a unit boundary
then starts at a register of the driving unit and spends the whole cycle on
the wire and on the logic of the receiving unit. The following count as
unregistered: logic after a register, an input passed
straight through, a distributed RAM read, a block RAM read without its
output register and a PLL lock output. A wire through a group from a
registered output of one of its units is registered. Clock outputs and the
bidirectional pin ports of ``hram_phy`` and ``scan_store`` are outside the
rule.

``make outputs`` checks the rule with ``scripts/unit_outputs.py``. It
synthesizes the whole design with ``synth_ecp5 -nowidelut``, as the
implementation flow does, but keeps every unit of the table above as a
module of its own, and traces each output bit back through logic, wires and
unit ports to the registers and inputs that reach it. It lists each
unregistered output with those sources and its LUT depth, in which a carry
chain counts as one level, and fails on an
unregistered output that the table below does not list, on a listed output
that is registered or does not exist, on a listed output without a reason
and on a unit that is not in the design. Every instance of a unit is
checked, and an output is listed when it is unregistered in any instance.

Unregistered outputs
~~~~~~~~~~~~~~~~~~~~

The routed delay is that of the worst routed path through the output, from
its launching register to its capturing register on the same clock, setup
included. Of all instances and bits, the one whose path comes closest to
its clock period, or runs furthest past it, is shown. ``scripts/unit_outputs.py --routed``
prints this table with the column filled from a seed folder of ``make
seeds``. It needs the synthesized netlist that the seed was placed from
(``--synth``, by default ``synth/knn_top.json`` of the same build) and fails
when that netlist and ``routed.json`` differ in their number of flip-flops.
The check itself does not read the column.

The script looks up the net of each output bit in ``routed.json`` under any
of its names in the synthesized netlist, and takes the delays from the SDF
timing graph of the crossing check. Because the implementation flow
flattens the design, synthesis often merges an unregistered output into the
LUTs of its consumer, and no net of that name is left. The figure is then
marked *bound*. It is the worst routed path from the registers that launch
the output to the registers and pads that capture it, found by the same
trace as the check, and a path between them need not pass through the
output. A register is matched by the names of its output or else by a cell
of the same name and source. One that keeps neither stands for every
register of its always block, or, without a source (an FSM state bit), for
the nameless registers that feed most of the named registers it feeds. Both
widen the bound. *to pad* marks a path that ends at a pin, and *none* an
output with no such path at all, such as a PLL lock or a pin passed
straight through. The script fails when an output, or a register of a
merged output, cannot be found in the routed netlist.

The column below was filled from seed 2 of commit 845b0f7, whose RTL is
that of commit 1f22c08 (run record *Unit outputs and out-of-context timing
of every unit*, section Refresh on commit 1f22c08). On that seed the search
clock reached 60.41 MHz and the HyperRAM clock 96.29 MHz. An entry above the
period of its clock (13.33 ns for the search clock, 10 ns for the HyperRAM
and bridge clocks, 8 ns for the receive and transmit clocks) is on a path
that fails timing on that seed when it is exact, and may be when it is a
bound.

====================  ======================  ==============================================  =================
Unit                  Output                  Reason                                          Routed delay (ns)
====================  ======================  ==============================================  =================
clock_generator       bridge_locked           PLL lock output, an asynchronous reset source   none
                                              of the bridge domain's reset_sync
clock_generator       hram_locked             PLL lock output, synchronized by                none
                                              reset_controller
clock_generator       search_locked           PLL lock output, synchronized by                none
                                              reset_controller
clock_monitor         clock_present           compare of the silence counter, read only by    9.60
                                              the register file's status word and loss
                                              counter
mac_receive           busy                    includes the arriving rx_valid, so that the     6.45 bound
                                              port never takes a new configuration as a
                                              frame starts
frame_parser          arp_request             own_mac and own_ip pass config_value through    5.81
frame_parser          busy                    OR of in_frame and end_delay, read only by the  6.40 bound
                                              port's configuration latch
packet_writer         events_valid            valid of the events handshake, gated by a       6.93 bound
                                              registered copy of its source_busy, whose
                                              source register takes it
packet_reader         point_data              passes read_data of the point FIFO through      3.05
packet_reader         point_last              passes read_end of the point FIFO through       2.85
packet_reader         point_valid             read_valid of the point FIFO, masked while the  7.03 bound
                                              header word is consumed
packet_reader         read_ready              ready of the point FIFO, which follows the      7.94 bound
                                              point slice's ready except on the header word
cdc_handshake         source_busy             held high while the source is in reset, so it   6.93 bound
                                              ORs source_reset
cdc_pulse             destination_pulse       event decoded from the last two stages of the   8.20 bound
                                              toggle synchronizer
host_port             bridge_clock_returned   compare of the edge marker's sample with the    not timed
                                              one before, gated by the stop flag, taken only
                                              by the return reset register of knn_top
====================  ======================  ==============================================  =================

bridge_clock_returned came after that seed, so it has no routed figure. Its
source registers and its one register load are all in the bridge domain.
