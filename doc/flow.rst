Implementation flow
===================

The design is synthesized by Yosys with ``synth_ecp5 -nowidelut``, placed and
routed by nextpnr-ecp5 for the LFE5U-85F, speed grade 7, CABGA554 with the
constraints in ``constraints/knn_top.lpf``, and packed into a bitstream by
ecppack. One Makefile runs every step. Each seed is placed and routed in its
own folder, and three scripts read what nextpnr leaves there:
``scripts/pnr_report.py`` summarises one seed, ``scripts/crossing_check.py``
checks its clock crossings, ``scripts/interface_budget.py`` times its external
interfaces (*Interface timing budgets*), ``scripts/placement_picture.py``
draws its placement by unit (*Floorplan*), and ``scripts/run_record.py``
writes the run record of a set of seeds.

Targets
-------

=============================  ==================================================================
Target                         Steps
=============================  ==================================================================
``make synth``                 ``flow/synth.tcl`` in Yosys, writes ``build/synth/knn_top.json``
``make pack``                  nextpnr-ecp5 ``--pack-only`` and ``scripts/check_utilization.py``
``make pnr SEED=N``            nextpnr-ecp5 ``--seed N --placer static --router router1`` with
                               ``flow/floorplan.py`` into ``build/pnr/seedN``,
                               then ``pnr_report.py`` and ``crossing_check.py`` on that folder
``make seeds``                 ``make pnr`` for every seed of ``SEEDS``, 1 to 4 by default
``make bitstream``             ecppack of the seed ``SEED``
``make release``               the hand-off of the seed ``SEED`` into ``build/release``: the JTAG
                               bitstream, the flash image, ``scripts/pin_table.py`` and
                               ``SHA256SUMS``, then ``scripts/release.py``, which writes *Release
                               hand-off* with the run's file table into ``build/release``
``make handoff-doc``           copies that document into ``doc/handoff.rst``
``make flow-test``             the tests of the report scripts in ``tests/cases/flow``, of the
                               fault planter and of the line coverage count
``make faults``                synthesis, then the planted faults of ``tests/faults/table.tsv``
``make tools``                 ``scripts/check_tools.py``, which fails on any program the full
                               runs need and does not find
``make full``                  ``make tools``, then the seeds, ``run_record.py``, the bitstream,
                               ``make release``, the units alone, ``make outputs``, ``make model``,
                               ``make bridge-equivalence``, the full-length testbench, coverage,
                               the smoke and gate-level runs and the study
``make model``                 the Murphi models of the FT601 bridge (*Verification*, section
                               Bridge protocol model), outside CI
``make bridge-equivalence``    the formal comparison of the bridge bus with its release 1.3 form
                               (*Verification*, section Bridge bus equivalence), outside CI
``make outputs``               ``scripts/unit_outputs.py``, the registered-output check of every
                               unit (*Unit boundaries*, section Registered outputs)
``make ooc UNIT=M``            unit M alone: ``flow/synth.tcl``, then ``flow/ooc.tcl``, which cuts
                               out the I/O cells, then nextpnr-ecp5 ``--out-of-context`` on seed
                               ``SEED`` into ``build/ooc/M/seedN``, with a target of ``FREQ``
                               MHz (100 by default) or one per clock port from
                               ``CLOCKS`` (``"clock=100 bridge_clock=133"``), set by
                               ``flow/ooc_clocks.py``
``make ooc-units``             every unit of *Unit boundaries*, section Units, on the seeds of
                               ``OOC_SEEDS`` (1 and 2), four runs at a time, and the table of
                               ``scripts/ooc_units.py`` in ``build/ooc/units.md``. Each unit is
                               synthesized once, and its seeds are placed by ``make ooc-pnr``,
                               which leaves the netlist as it is
=============================  ==================================================================

Each seed is routed by router1. On the netlist of this release, router2 did
not converge on any of four seeds while router1 routed the seeds it was given
(record runs/2026-12-21-routability). Each seed runs under
``scripts/route_watch.py``, which stops a seed after four hours and, for
router2, reads the router's overuse from the log as it is written. From iteration 30 on, a seed whose
overuse stays above both 500 and four times its least value for five
iterations, or that passes iteration 400 or four hours, is stopped and
reported as not routed. The watch writes ``not_routed.txt`` with the hash of
the seed's inputs and the reason, and a seed stopped on the same inputs is
not run again. The release 1.0 seeds that routed needed 94 to 175 iterations,
with overuse at most 26 after iteration 40, and the seed that did not route
rose from 233 at iteration 31 to 1,470 at iteration 70.

``make full`` synthesizes once and then runs two sequences side by side: place
and route of the seeds, the run record, the bitstream, the release hand-off,
the units alone and ``make outputs`` on four cores, and the bridge model, the
full-length runs, coverage, the smoke and netlist runs and the study on the
rest (``SIMULATION_JOBS``, the core count less four). The netlist run takes the
netlist of that synthesis.
``make full`` runs every stage to its end, whatever an earlier one gave. Each
stage that misses adds a line to ``build/full/misses.txt``, and the target
fails at the end with that list. nextpnr exits with an error on any seed that
misses a clock, so the seeds are judged by ``run_record.py`` against the
targets (the committed seed and one other meeting every clock, hold too,
every seed reported), not by the exit status of the place-and-route step. The stamps ``inputs.sha`` and the reports
of the seeds are kept as precious files, so that a later ``make bitstream``
reuses the routed seed.

Place and route never uses ``--timing-allow-fail``, ``--lpf-allow-unconstrained``
or ``--ignore-loops``, and ``run_record.py`` fails if the rule in the Makefile
contains one of them. A seed folder holds these files.

==================  =====================================================================
File                Content
==================  =====================================================================
report.json         utilisation, Fmax of every clock and the critical paths (``--report``)
nextpnr.log         the full log (``--log``)
routed.json         the routed netlist with cell parameters and net names (``--write``)
routed.sdf          cell arcs, setup and hold checks and the routed delay of every
                    connection (``--sdf``)
placed.svg          the placement drawing (``--placed-svg``)
knn_top.config      the configuration for ecppack (``--textcfg``)
==================  =====================================================================

Synthesis
---------

``flow/synth.tcl`` reads the RTL with ``read_slang`` and runs
``synth_ecp5 -nowidelut``. Before that it marks every register of the lanes
with the keep attribute. The seven lanes of a stream receive the same words,
so their input registers and everything computed from them alone (the key's
index, flag and kind, the end and load strobes) are identical, and yosys
otherwise merges them into one register a stream. That register then drives
the comparators and multiplexers of seven lanes spread over three DSP rows,
and these nets were among the most congested in router2's map. For the whole
design the script fails when it marks fewer than 1,000 registers.

Placement and routing
---------------------

nextpnr places with its static placer and, since the netlist of the
registered unit interfaces, routes with router1 (section Targets). Earlier
netlists were routed with router2, because on the first whole netlist
router1 still had 286,600 of 313,526 arcs to route after 50 minutes. The
heap placer's result had 30 % more estimated wire length than the static
placer's. On the release netlist of commit d239360 router1 took 657 to
1,301 s a seed.

Before placement ``flow/floorplan.py`` places two groups of cells by hand,
through the BEL attribute. Each lane takes three multipliers of one DSP block,
because a block shares four reset nets, RST0 is tied low and each multiplier
of a lane has its own covered signal. Lane l of stream s goes to DSP row 10,
34 or 58 by (l + s) mod 3, which gives the rows 10, 9 and 9 lanes. Along
each row the lanes follow in stream order from the left over the eleven
outer DSP blocks, and the two middle blocks (x = 49 and 58) stay free. A
stream and its lanes therefore share one strip of the die, and the store,
the streamers and the front have the middle. Bank group g of the reference
store takes 24 block RAM sites of row 22, 46, 70 or 82, sites 6 to 29 in
rows 22 and 70 and sites 22 to 45 in rows 46 and 82, so that the groups'
OR logic does not stack in one column of the die. Within a group the first
RAMs of its eight banks sit side by side, then the second RAMs and the
third, so that each bit of a group word ORs eight neighbouring RAMs. The
script reads the group table from ``back_pkg.sv`` and fails when it does
not place all 84 lane multipliers and 96 bank RAMs, so that a renamed
hierarchy cannot leave it silently unused.

With this floorplan and the group store, router2 routes the whole design
(record runs/2026-12-21-routed). With the earlier store, whose every bank
word fed the multiplexers of two streams, router2 stalled at about 16,000
overused wires whatever the floorplan (record runs/2026-12-21-pnr). The
margin is small, and a change of the netlist moves it. On the netlist of
commit b8a4629 the groups centred in their rows routed seeds 1 and 4, and
on that of commit e34ff1c they routed no seed while the shifted groups
routed seeds 1, 2 and 4.

Region constraints were tried first, on the earlier store. With the
multipliers held to a DSP row and the banks to a block RAM row, the placer
gathered the lanes and the bank multiplexers in the left half of the die,
and router2 stalled at about 25,000 overused wires. With smaller regions for
each stream's quarter of the DSP rows, the annealing refinement of the
placer did not finish an iteration in 25 minutes.

Without any floorplan the placer filled DSP row 58 and block RAM rows 46 and
70, and router2 stalled at about 40,000 overused wires, with the lanes'
squares and sorter keys and the bank words meeting most of the congestion.

Place-and-route report
----------------------

``pnr_report.py BUILD_DIR [--out FILE]`` prints a markdown summary of one
seed and writes it to FILE when given. It exits non-zero with a FAIL line when
a target is missed or when it cannot read what it needs.

============  =========================================================================
Item          Check
============  =========================================================================
inputs        report.json has the sections utilization, fmax and critical_paths. The
              log shows a completed routing and ends normally. Every line that reports a
              frequency or a hold violation is parsed, and any other form is a failure.
utilisation   LUT4 (counted as TRELLIS_COMB, which also holds carry and RAM logic), FF,
              DP16KD, MULT18X18D, TRELLIS_IO and EHXPLLL against the device and against
              the estimates in ``scripts/check_utilization.py``
clocks        achieved and target frequency and setup slack of every clock, from
              report.json and the log's final frequency lines, which must agree. A clock
              below its target is marked FAIL, and so is a clock whose target does not
              come from a FREQUENCY constraint on its pin or on its PLL's input pin,
              because nextpnr then times it at a default of 12 MHz.
hold          any ``Hold/min time violations`` line in the log is a failure. The worst
              hold slack of every clock is computed from the routed delays.
worst paths   the five worst setup endpoints of every clock with their start cells,
              from the routed delays
failing       every failing setup endpoint of every clock, grouped by the units that
endpoints     its worst path runs through, start first, with the count, the worst
              slack and its start and end cells. A unit is the first two levels of a
              cell's hierarchical name, three for the lanes of a stream.
============  =========================================================================

nextpnr checks hold but prints a count only when violations exist, and it
gives no hold slack. The hold slack in the report is the least arrival at an
endpoint minus its hold requirement, for paths within one clock, so it
carries the same delay model and the same lack of clock skew as nextpnr.

Routed timing model
-------------------

Both checking scripts rebuild the timing graph of nextpnr from routed.sdf and
routed.json. Clock-to-out arcs start paths, combinational arcs and routed
connections carry them, and the setup and hold checks end them. The least and
greatest arrival of every launching clock and edge are propagated to every
pin. Clock roots are traced back through the global buffers, so a clock before
and after its DCCA is one clock. The clock network has zero delay, as in
nextpnr. A connection of the routed netlist without a delay in the SDF file,
an SDF line that does not parse, a truncated file or a combinational loop is a
failure.

The model is checked against nextpnr on every run. The greatest delay between
every pair of clocks must equal the ``Max delay`` line of the log within
0.015 ns, and the worst path of every clock must equal its Fmax within
0.015 ns. Paths from an input pin to an output pin count as the pair
``<async> -> <async>``, which nextpnr reports like any other pair (ft_rst_n
follows rst_n this way). A difference fails the check, because the bounds
below would then rest on delays that nextpnr does not use.

Clock crossings
---------------

``crossing_check.py BUILD_DIR [--out FILE] [--rtl FOLDER]`` finds every timed
endpoint that a register of another clock root reaches and classifies it by
the register it ends in. Registers are identified by the always block of the
crossing primitive in ``rtl/cdc`` that the cell's source attribute names, by
the names that carry the keep attribute (the first stage of every
synchronizer), or by the public name of the register.

nextpnr writes a single name for each net, the alias that sorts first, and
copies the attributes of all aliases onto the net. The hdlname attribute can
therefore name a second signal of the same net, without its bit index, and the
check takes both names. This matters where yosys merges two equivalent
registers of one always block. In a unit FIFO whose writer ends every unit on
every word (the HyperRAM read request queue) committed_pointer always equals
write_pointer, so one register remains, named committed_pointer and carrying
write_pointer in its hdlname. A register of a primitive that keeps no name
from its always block is taken as any register of that block, and it counts
as a synchronizer stage only when the block assigns no other register. A
register that drives a pin, for example, takes the name of the top-level
signal, and a raw capture in the always block of a synchronizer would
otherwise pass as that synchronizer. Every first stage carries the keep
attribute and keeps its name.

==============  ===============================================  ====================================
Kind            Endpoint                                         Bound
==============  ===============================================  ====================================
level           meta of ``cdc_sync`` on a data pin               none
toggle          meta of ``cdc_pulse``, from its source_toggle    none
request         request_meta of ``cdc_handshake``                none
reset           chain of ``reset_sync`` on its asynchronous      none
                reset
handshake data  destination_data of ``cdc_handshake``, from the  delay below one destination period
                hold register of the same instance
snapshot        limit of ``cdc_unit_fifo``, from the snapshot    delay below one reader period
                register of the same instance
bus skew        every bit of a multi-bit synchronizer            skew below one destination period
related clocks  any register, when both clocks are outputs of    setup and hold against the edges of
                one PLL                                          the two clocks
unsynchronized  any other register                               failure
==============  ===============================================  ====================================

A level, toggle or request synchronizer must be fed by exactly one register,
because logic that combines several can glitch. A distributed or block RAM
written on one clock and read on another must be addressed by the
write_pointer and read_pointer of one ``cdc_unit_fifo``, and every address
register must be known by name, not only by its always block. Any other cell
with timing checks against two clocks is a failure. An asynchronous reset
reached from a pin or a PLL lock output must end in a ``reset_sync`` chain, and
a PLL lock output must not reach any other register without a synchronizer.

Outputs of one PLL are related, and a path between them that does not end in a
synchronizer is timed against their edges. The phase of an output is
(CPHASE - DIV / 2 + 1 + FPHASE / 8) VCO periods, the convention of ecppll, and
the window is the least time from a launching edge to the next capturing edge
over the common period of the two clocks. The HyperRAM clock enable, taken from
hram_clk to the falling edge of hram_clk_90, gets a window of 7.5 ns this way.

A bounded delay runs from the launching clock edge through clock-to-out,
routing and logic to the endpoint and includes its setup time. It is held to
a whole destination period, which is stronger than the rule of *Clock and
reset plan*, section Clock crossings, because the request bit cannot arrive
before it is launched. The skew of a bus is the greatest arrival of any bit
minus the least arrival of any bit. Every multi-bit ``cdc_sync`` is held to the
Gray pointer bound, including those that carry independent levels.

These are not bounded by the check.

- Single-bit levels, toggles, requests and reset inputs, which need no routed
  bound. The spacing of toggle events and the length of a level are properties
  of the source logic.
- The memory inside a block RAM, and the write-to-output time of a distributed
  RAM. Only the routed path from the RAM output to the read register is
  bounded.
- Clock network skew, which nextpnr does not model.
- Paths into and out of I/O logic cells (IDDRX1F, ODDRX1F), which have no
  timing arcs in nextpnr. The HyperRAM read capture and the RGMII interfaces
  are covered by their interface timing budgets.
- Other corners than the single one of nextpnr's speed grade 7 model.

The reset release from the last stage of a ``reset_sync`` chain to its domain
is an ordinary path within one clock through the LSR pins, so the clock's Fmax
covers it. The check does not compare the crossings it finds with the table
in *Clock and reset plan*.

Run record
----------

``run_record.py --build DIR --seeds "1 2 3 4" --seed 1`` evaluates every seed
folder under ``DIR/pnr`` and writes ``DIR/record/README.md``, a placement
picture ``placement.png`` and the report of every other routed seed
(``seedN.md``). The folder is copied to ``runs/<date>-pnr-<commit>``
unless a folder of that name exists, which is never overwritten. A seed that
was stopped is reported as not routed with its reason. It exits non-zero, after writing the
record, unless every seed is reported, the committed seed meets every clock
and hold and passes the crossing check, and at least one other seed meets
every clock and hold. At least four seeds are required.

The record holds the commit hash and whether the tree had uncommitted
changes, the tool versions, the nextpnr command of the Makefile, a table of
the seeds, the utilisation, clocks, worst paths and crossings of the committed
seed, the final frequency lines of its log and a before-and-after table whose
Before column is filled by hand. No log, netlist or bitstream is copied into
``runs/``.

The picture is drawn from placed.svg without the empty cell sites and
converted by ``rsvg-convert`` from the Debian package librsvg2-bin. Its width
is reduced until the file is at most 200 KB.

Tests
-----

``tests/cases/flow/run_flow_tests.py`` places and routes a small design of its
own, ``flow_crossings.sv`` with ``flow_crossings.lpf``. It has clocks of
125 MHz and 100 MHz on pins and a PLL that makes 100 MHz and a 90 degree copy
from a 25 MHz pin. It contains every crossing primitive, unit FIFOs in
distributed and block RAM, and a transfer to the falling edge of the 90 degree
clock like the HyperRAM clock enable. One distributed RAM FIFO (requests) ends
a unit on every word like the HyperRAM read request queue, so yosys merges its
write and committed pointers, and reset_out follows rst_n like ft_rst_n.
Four seeds are run, the third with clock_a constrained to 450 MHz so that it
fails. One more run leaves clock_b without a constraint, and a copy with
``RAW_CROSSING`` set adds a plain register on clock_a that samples a register
of the PLL clock and a RAM written on clock_a and read on clock_b. That RAM's
address registers are named write_pointer and read_pointer but are not in a
unit FIFO. A copy with ``MIXED_BLOCK`` set adds ``mixed_sync.sv``, whose one
always block holds a level synchronizer and a register that captures a
register of the PLL clock directly. That register drives result[3] and keeps
no name of its own, and the check reads the block with those of ``rtl/cdc``.

==================  ==========================================================================
Script              Cases
==================  ==========================================================================
pnr_report          passes the routed design, fails the 450 MHz seed, a run without the
                    constraint of clock_b, a truncated report.json, a log line it cannot parse
                    and a log with hold violations
crossing_check      passes the synchronized design and finds every kind of crossing, passes the
                    FIFO with merged pointers (checked to be merged in the synthesized
                    netlist) and matches the pin-to-pin delay of nextpnr, fails that FIFO
                    once the hdlname of its pointer is removed from routed.json, fails the
                    raw flop and the raw RAM, fails the nameless capture of the mixed block
                    while its synchronizer passes, fails a truncated SDF file and delays
                    scaled by two, takes the ft_clk edge marker of the pin-level design as a
                    fixed-phase crossing and fails it once its sample register has no name
run_record          passes with one failing seed out of four, keeps a record that exists in
                    runs/, fails a failing committed seed with a missing seed and a stopped
                    seed and still writes the record
route_watch         lets a converging overuse series run, stops a rising one, fails a
                    missing log, stops a running command whose log rises and marks the seed
                    not routed, and refuses to run that seed again on the same inputs
interface_budget    extracts all 160 pin paths of the pin-level design, passes its budgets
                    with no clock network delay, fails a budget made negative by a larger
                    FT601 setup time, the copy whose ft_wr_n passes a LUT after a fabric
                    register, the copy that samples ft_txe_n on the search clock, a port
                    removed from routed.json, an output whose pad connection is removed, a
                    netlist whose ft_clk edge marker sample has no name and a missing
                    Trellis timing database
placement_picture   draws the pin-level design under 200 KB, fails a routed.json without
                    cell locations
unit_outputs        passes ``flow_outputs.sv`` with its listed outputs and finds a ready decoded
                    from an input, a feed-through and a block RAM read without its output
                    register, fails the copy whose sum is added after its register, a listed
                    output that is registered, a listed output without a reason, a unit that is
                    not in the design and a document without the table. With ``--routed`` it
                    times the outputs of the placed design through their nets, bounds the ready
                    by its registers and pad once its net is removed from routed.json, and
                    fails a routed.json whose names and sources are all changed and a
                    synthesized netlist that the seed was not placed from
ooc_units           passes a unit above its target on two seeds, fails a unit below it, a clock
                    that is not a port of the unit and a seed without a report
==================  ==========================================================================

A second design, ``flow_interfaces.sv``, has the ports of ``knn_top`` and is
placed with ``constraints/knn_top.lpf``. Behind its pins are the real
``rgmii_receive``, ``rgmii_transmit``, ``ft601_bus``, ``hram_phy``,
``mdio_master`` and ``clock_generator``, with counters in place of the rest
of the design. A copy with ``WRONG_CLOCK`` set samples ft_txe_n on the
search clock as well, and one with ``FABRIC_STROBE`` set drives ft_wr_n from
a fabric register through a LUT, as release 1.1 did.

``flow_outputs.sv`` is a small design of four units, listed with their
unregistered outputs in ``flow_units.rst``. Its adder registers every
output, and its copy ``flow_outputs_late`` adds after the register. Two of
its units are also placed out of context on two seeds, one at 50 MHz and one
at 900 MHz, and the whole design is placed at 50 MHz for the routed delays.


The runner prints one line a case and a closing count, and takes about
90 seconds with the static placer. The crossing check of commit e155cac
passed the copy with the mixed block and listed its capture as a level
synchronizer.

Planted faults
--------------

``scripts/plant_faults.py`` plants each row of ``tests/faults/table.tsv`` in
a copy of the checkout. A fault counts as caught only when the copy builds
and its check then fails. An RTL fault builds when the testbench simulator
compiles, and a constraint fault when nextpnr packs the synthesized design
with the changed constraints, so ``make faults`` synthesizes first. A row
that does not build or whose line is gone fails the run.
``plant_faults.py replace <id> --seed <n>`` confirms this, removes the row and
draws another of the same kind at the end of the table, with the next
unused id. Later draws only add rows.

``make flow-test`` runs ``tests/cases/faults/run_fault_tests.py``, which
plants the five rows of a small checkout of its own
(``tests/cases/faults/toy``): a syntax error, a caught RTL fault, an
unchanged behaviour, a pin site that does not exist and a caught pin move.
They must come out as does not build, caught, missed, does not build and
caught, with two rows counted as passed. The runner also checks that a
constraint fault without a netlist fails and that ``replace`` refuses a row
that builds. The planter of commit e155cac counted both rows that do not
build as caught.
