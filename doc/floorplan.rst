Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. nextpnr counts X from the left
edge and Y from the top edge, and the logic tiles are interrupted by three
rows of DSP blocks (Y = 10, 34 and 58) and four rows of block RAM (Y = 22, 46,
70 and 82). The pins set where some units must sit: the HyperRAM in bank 7 on
the upper left edge, both RGMII ports and the MDIO pair in bank 2 on the
upper right edge, and the bridge in bank 3 on the lower right edge and bank 4
on the bottom edge (*Pin and bank plan*). PLL A is in the lower right corner
and PLL B in the upper left corner (*Clock and reset plan*, section PLLs).

The search back dominates the die. Its 28 lanes hold 84 of the 93
multipliers and its reference store 96 of the 164 block RAMs, and every lane
reads the bucket stream of its streamer and the bank words of the store.
The floorplan therefore fixes these two groups of cells and leaves the rest
of the design to the placer, which pulls each unit towards the cells it is
connected to.

Regions
-------

``flow/floorplan.py`` runs inside nextpnr-ecp5 (``--pre-place``) and sets the
BEL attribute of the cells below before placement. It fails unless it
places exactly 84 lane multipliers and 96 bank RAMs, so that a renamed
hierarchy cannot leave it unused. Each row of this table is one group of
cells that the script places, in the order of the script.

=====================  ==========================================  ==========================================
Cells                  Sites                                       Rule in ``flow/floorplan.py``
=====================  ==========================================  ==========================================
lane multipliers,      DSP rows Y = 10, 34 and 58, blocks at       lane l of stream s goes to row
three per lane         X = 4, 13, 22, 31, 40, 69, 78, 87, 96, 105  (l + s) mod 3 (``dsp_row``). Along a row
                       and 114, multipliers at x, x + 1 and x + 4  the lanes follow in stream order over
                       of a block                                  ``LANE_BLOCKS``, spread evenly, 10, 9 and
                                                                   9 lanes to the rows. The blocks at X = 49
                                                                   and 58 stay free.
bank RAMs, three per   block RAM rows Y = 22, 46, 70 and 82, one   bank b goes to the row of its group in
bank                   row per bank group, 24 sites per row,       ``GROUP_TABLE`` of ``back_pkg.sv``. The
                       X = 17 to 71 in rows 22 and 70, X = 53 to   first RAMs of the group's eight banks
                       107 in rows 46 and 82                       take eight neighbouring sites, then the
                                                                   second RAMs and the third
                                                                   (``GROUP_FIRST_SITE``, ``RAM_SITES``).
first stage of the     a region from 3 tiles left of the group's   the logic cells reached from a bank RAM's
bank multiplexer, per  first RAM to 3 tiles right of its last,     outputs through at most four logic cells,
bank group             6 rows above and below its block RAM row    and the flip-flops that end them, of one
                                                                   group only (``group_cells``); about 545
                                                                   cells a group
scan reader            a region from X = 4 to 44 and Y = 4 to 44   every cell whose name begins with
                                                                   ``scans.reader.``, about 1,300 cells
                                                                   (``READER_REGION``)
host port search       a region from X = 72 to 124 and Y = 56 to   every search clock flip-flop whose source
flip-flops             94                                          is ``result_packer.sv`` or
                                                                   ``host_port.sv``, and those of
                                                                   ``host.result_fifo.``, about 1,470
                                                                   (``HOST_REGION``)
=====================  ==========================================  ==========================================

No other cell has a region. The I/O units, the rest of the scan store, the
search front, the streamers, the census and the rest of the host port are
placed by the static placer alone. The host port's flip-flops are found by
the source file that synthesis records with each cell, because synthesis
renames them after their nets.

The result FIFO's write side sits by its block RAMs and the bridge on the
lower right, and the dump buffer by the scan reader on the left. Left free,
the packer spread between the two, and the logic of its output stage was
placed by the FIFO's registered ready, so that a path from the packer's
record writer to its own word counters crossed the die twice (15.1 ns, four
of four seeds of commit 2086c55 missed the search clock at 64.5 to 74.4
MHz). The region keeps the packer with the FIFO, and the dump buffer and
the scan reader's registered words cross the die instead.

The scan reader reads its fill counts from the scan writer on the right of
the die, its bursts from the HyperRAM read queue in the upper left and
delivers its words to the read slice below it. Left free, its burst
generator followed the fill counts and its data path stayed by the queue,
and the abort and pending count paths between the two crossed half the die
(3.6 to 4.2 ns routes, 67 MHz on one seed of each of two netlists). The
region keeps it between its queues and the read slice. A tighter region, X =
4 to 30 and Y = 4 to 34, gave 54.7 and 62.5 MHz on two seeds and was not
kept (runs/2026-12-22-pnr-c096a9a).

The region of each bank group holds the OR of the group's eight banks for
both store ports and the group word register behind it, so that only the
group's selected word crosses the die to the streamers. The cells are found
by following the netlist rather than by name, because the synthesized OR
cells keep no index of their group. The static placer legalises the design
with these regions in about eight minutes on every seed tried
(runs/2026-12-21-routability).

Regions that held the I/O units next to their banks were tried and taken out
again. They bound every logic, flip-flop, distributed RAM and block RAM cell
of the unit with nextpnr's region constraints.

==========  =====================  ==============================================================
Region      X, Y (inclusive)       Cells
==========  =====================  ==============================================================
ethernet    96 to 125, 2 to 48     ``port_a.``, ``port_b.``: both ports, the search side of their
                                   FIFOs and crossings included
hyperram    1 to 40, 2 to 44,      ``scans.controller.``, ``scans.phy.``, ``scans.request_queue.``,
            then 1 to 48, 2 to 52  ``scans.write_queue.``, ``scans.response_queue.``,
                                   ``scans.reader.``, then ``scans.writer.`` as well
bridge      88 to 125, 50 to 94    ``host.bridge.``, ``host.result_fifo.``, ``host.request_crossing.``,
                                   ``host.response_crossing.``, ``host.delivered_crossing.``
==========  =====================  ==============================================================

With the first regions and the netlist of commit 5cee269 seeds 1 and 2 routed,
the bridge clock and receive clock B held, and the search clock reached
63.28 MHz on seed 2, but receive clock A stayed at 119.02 and 124.49 MHz, the
HyperRAM clock fell to 85.23 and 97.45 MHz and the transmit
clock to 112.49 and 119.98 MHz, because their logic shared the regions with
the lanes at the edges of the die, and seeds 3 and 4 did not route. With the
netlist of commit 5274e68 the static placer's strict legalisation did not
finish in 45 minutes on any seed with the second regions, nor with the scan
writer left out, while the same netlist without regions was legalised in
about eight minutes. The attempts are recorded in runs/2026-12-21-closure.

Reasons
-------

The lanes are the largest unit, so their place decides the rest. Without a
floorplan the placer filled DSP row 58 and block RAM rows 46 and 70, and
router2 stalled at about 40,000 overused wires. Spreading each stream's lanes
along one strip of every DSP row keeps a stream's bucket bus inside its own
quarter of the die, and rotating the rows by stream gives each row nine or
ten lanes. A lane uses three multipliers of one DSP block because the four
multipliers of a block share four reset nets, RST0 is tied low, and each
multiplier of a lane clears its input registers with its own covered signal.

The two middle DSP blocks of each row are left free so that the store, the
streamers and the front can take the middle of the die, where all four
streams meet.

The store combines the eight banks of a group into one word per port, so each
bit of a group word is an OR of eight RAM outputs. Laying the eight first
RAMs of a group side by side keeps each OR local to one stretch of its row.
Rows 22 and 70 hold their groups left of the middle and rows 46 and 82 right
of it, so that the OR logic of the four groups does not stack in one column.
With the groups centred in their rows, the netlist of commit e34ff1c routed on
no seed (runs/2026-12-21-routed).

Every receive port reached 204 MHz out of context but about 108 MHz on some
seeds of the whole design, because the placer draws the ports' logic away
from their pins. Without regions the paths that leave an I/O unit start and
end at registers instead: the register slice after the scan reader, each
port's point slice toward the scan writer, the configuration register ahead
of each port's crossing, and the dump skid ahead of the packer.

Region constraints on whole rows were tried first and gathered the lanes and
the bank multiplexers in the left half of the die, and smaller regions per
stream stopped the placer's refinement from finishing an iteration. The
placement attempts are recorded in runs/2026-12-21-pnr and
runs/2026-12-21-routed and summarized in *Implementation flow*, section
Placement and routing.

Placement of the committed seed
-------------------------------

.. image:: floorplan.png
   :alt: placement of seed 2, each tile coloured by the unit with the most cells in it

The picture shows seed 2 of commit 636b38b, the committed seed of the
release 1.5 run (runs/2026-12-24-release-1.5), as placed by the static
placer and routed by router1 with the floorplan of that commit. Each tile is
one square in the colour of the unit with the most cells in it, white where
no cell is placed, and the legend gives the cells of each unit. The rows of
white squares are the DSP and block RAM rows, where only the lane
multipliers and the RAMs appear.

- The lanes of the four streams fill the upper two thirds of the die in four
  bands from left to right, stream 0 in the upper left, stream 1 beside and
  below it, stream 2 in the middle and stream 3 on the right, as the DSP rows
  set them.
- The reference store follows its block RAM rows, and the first stage of
  each bank group sits in its region around its row.
- The bucket streamers fill the lower middle, and the search front the lower
  left corner and a band along the bottom.
- The HyperRAM controller and PHY sit in the upper left corner next to bank
  7, with the scan store along the top edge and down the left edge.
- Both Ethernet ports sit in the upper right, next to their pins in bank 2,
  port A along the top and port B down the right edge.
- The host port fills the lower right quarter inside its region, next to
  banks 3 and 4, and the census and result collector sit in its middle,
  below the lanes of stream 3.

Drawing the picture
-------------------

``scripts/placement_picture.py ROUTED_JSON --out FILE [--title TEXT]`` reads
the location of every cell from the NEXTPNR_BEL attribute that nextpnr writes
into routed.json. A cell belongs to the first unit whose pattern in the
script's ``UNITS`` table matches its hierarchical name. Cells that nextpnr
created without a hierarchical name, such as split carry chains, take the
unit that most of their nets' names match. The script writes an SVG file and
converts it with ``rsvg-convert``, reducing the tile size until the PNG is at
most 200 KB. It fails when the netlist holds no placed cell. The picture
above was made with

::

    python3 scripts/placement_picture.py build/pnr/seed2/routed.json \
        --out doc/floorplan.png --title "Seed 2, commit 636b38b"

The table of placed cells, the picture and the list above describe one floorplan
and one routed seed, so they are redrawn and rewritten together whenever
``flow/floorplan.py`` or the committed seed changes.
