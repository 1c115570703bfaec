# Run by nextpnr-ecp5 with --pre-place.
#
# The lanes' multipliers and the reference banks' block RAMs are placed by
# hand. Each lane takes one DSP block, the lanes of a row run from stream 0 on
# the left to stream 3 on the right, so that a stream and its lanes share one
# strip of the die, and the two middle DSP blocks of each row stay free for
# the store, the streamers and the front. Each bank group takes 24 sites near
# the middle of one block RAM row. Without this the placer pulls every lane towards the
# streamers and the bank multiplexers, and router2 cannot resolve the
# congestion in the middle of the die.

import re

STREAMS = 4
LANES_PER_STREAM = 7
DSP_ROWS = [10, 34, 58]
RAM_ROWS = [22, 46, 70, 82]
BANKS = 32

# A DSP block holds four multipliers at x, x + 1, x + 4 and x + 5, and shares
# four reset nets. A lane's three multipliers each need their own covered
# signal and RST0 is tied low, so a lane fills three sites of one block.
DSP_BLOCKS = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
LANE_BLOCKS = [x for x in DSP_BLOCKS if x not in (49, 58)]
LANE_SITES = [(0, 0), (1, 1), (4, 4)]

# Four block RAMs a tile, at x, x + 2, x + 4 and x + 6. The first RAMs of the
# eight banks of a group sit side by side, then the second and the third, so
# that each bit of a group word ORs eight neighbouring RAMs.
RAM_TILES = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
RAM_SITES = [(x + 2 * z, z) for x in RAM_TILES for z in range(4)]
# rows 22 and 70 take the left of the middle and rows 46 and 82 the right, so
# that the groups' OR logic does not stack in one column of the die
GROUP_FIRST_SITE = {22: 6, 46: 22, 70: 6, 82: 22}


# the store's bank groups, one group a block RAM row, read from the RTL so that the two cannot differ
table = re.search(r"GROUP_TABLE = 64'h([0-9A-Fa-f_]+);", open("rtl/search/back/back_pkg.sv").read())
if table is None:
    raise RuntimeError("floorplan found no GROUP_TABLE in rtl/search/back/back_pkg.sv")
group_table = int(table.group(1).replace("_", ""), 16)


def bank_group(bank):
    return (group_table >> (2 * bank)) & 3


group_banks = {group: [bank for bank in range(BANKS) if bank_group(bank) == group] for group in range(len(RAM_ROWS))}
bank_place = {bank: (RAM_ROWS[group], order) for group, banks in group_banks.items() for order, bank in enumerate(banks)}


def dsp_row(stream, position):
    # rotating the rows by stream gives each row nine or ten lanes
    return DSP_ROWS[(position + stream) % len(DSP_ROWS)]


row_lanes = {row: [] for row in DSP_ROWS}
for stream in range(STREAMS):
    for position in range(LANES_PER_STREAM):
        row_lanes[dsp_row(stream, position)].append((stream, position))

lane_block = {}
for row, lanes in row_lanes.items():
    for order, lane in enumerate(lanes):
        lane_block[lane] = (LANE_BLOCKS[order * len(LANE_BLOCKS) // len(lanes)], row)

placed_multipliers = 0
placed_rams = 0
bank_x = {}
for name, cell in ctx.cells:
    multiplier = re.fullmatch(r"back\.streams\[(\d+)\]\.lanes\[(\d+)\]\.lane\.squaring\[(\d)\]\.multiplier", name)
    if multiplier and cell.type == "MULT18X18D":
        x, y = lane_block[(int(multiplier.group(1)), int(multiplier.group(2)))]
        offset, z = LANE_SITES[int(multiplier.group(3))]
        cell.setAttr("BEL", f"X{x + offset}/Y{y}/MULT18_{z}")
        placed_multipliers += 1
    bank = re.fullmatch(r"back\.store\.banks\[(\d+)\]\.bank_memory\.rams\[(\d)\]\.memory", name)
    if bank and cell.type == "DP16KD":
        row, order = bank_place[int(bank.group(1))]
        x, z = RAM_SITES[GROUP_FIRST_SITE[row] + 8 * int(bank.group(2)) + order]
        cell.setAttr("BEL", f"X{x}/Y{row}/EBR{z}")
        bank_x[name] = x
        placed_rams += 1

# The first stage of the bank multiplexer, the OR of a group's eight banks and the register behind it,
# is kept beside that group's block RAMs, so that only the group's selected word crosses the die. The
# stage is found by following each bank RAM's outputs through the logic cells up to the first flip-flops.
GROUP_MARGIN_X = 3
GROUP_MARGIN_Y = 6
STAGE_DEPTH = 4

group_cells = {group: set() for group in range(len(RAM_ROWS))}
group_span = {group: [None, None] for group in range(len(RAM_ROWS))}
for name, cell in ctx.cells:
    bank = re.fullmatch(r"back\.store\.banks\[(\d+)\]\.bank_memory\.rams\[(\d)\]\.memory", name)
    if not (bank and cell.type == "DP16KD"):
        continue
    group = bank_group(int(bank.group(1)))
    x = bank_x[name]
    span = group_span[group]
    span[0] = x if span[0] is None else min(span[0], x)
    span[1] = x if span[1] is None else max(span[1], x)
    frontier = [cell]
    for depth in range(STAGE_DEPTH):
        following = []
        for source in frontier:
            for port_name, port in source.ports:
                if port.net is None or not (source.type == "DP16KD" and port_name.startswith("DO")
                                            or source.type == "TRELLIS_COMB" and port_name in ("F", "OFX")):
                    continue
                for user in port.net.users:
                    target = user.cell
                    if target.type not in ("TRELLIS_COMB", "TRELLIS_FF") or target.name in group_cells[group]:
                        continue
                    group_cells[group].add(target.name)
                    if target.type == "TRELLIS_COMB":
                        following.append(target)
        frontier = following

# a cell reached from two groups is left free
for group, cells in group_cells.items():
    row = RAM_ROWS[group]
    region = f"store_group{group}"
    x0, x1 = group_span[group]
    ctx.createRectangularRegion(region, max(1, x0 - GROUP_MARGIN_X), row - GROUP_MARGIN_Y,
                                min(124, x1 + GROUP_MARGIN_X), row + GROUP_MARGIN_Y)
    owners = [other for other, members in group_cells.items() if other != group]
    for name in cells:
        if any(name in group_cells[other] for other in owners):
            continue
        ctx.constrainCellToRegion(name, region)
group_counts = {group: sum(1 for name in cells if not any(name in group_cells[o] for o in group_cells if o != group))
                for group, cells in group_cells.items()}
if min(group_counts.values()) < 100:
    raise RuntimeError(f"floorplan found too few cells of the bank multiplexer's first stage: {group_counts}")

# The scan reader is kept between its HyperRAM queues and the read slice. Left free, its burst generator
# follows the fill counts to the scan writer and its data path stays by the queues, and the abort and
# pending count paths between the two then cross half the die.
READER_REGION = (4, 4, 44, 44)
ctx.createRectangularRegion("scan_reader", *READER_REGION)
reader_cells = []
for name, cell in ctx.cells:
    if name.startswith("scans.reader."):
        reader_cells.append(name)
        ctx.constrainCellToRegion(name, "scan_reader")

# The packer's and the host port's search flip-flops and the search side of the result FIFO are kept
# in the lower right, beside the FIFO's block RAMs and the bridge. Left free, the packer spread from the
# dump buffer on the left of the die to the FIFO on the right, and the logic of its output stage sat by
# the FIFO's ready, so that a path from the packer's state to its own counters crossed the die and came
# back. The flip-flops are found by their source file, because synthesis renames them.
HOST_REGION = (72, 56, 124, 94)
ctx.createRectangularRegion("host_search", *HOST_REGION)
host_cells = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "src" not in cell.attrs:
        continue
    source = str(cell.attrs["src"]).split("|")[0].split(":")[0]
    clock = cell.ports["CLK"].net
    if clock is None or "search_clock" not in clock.name:
        continue
    if source.endswith(("result_packer.sv", "host_port.sv")) or (
            source.endswith("cdc_unit_fifo.sv") and name.startswith("host.result_fifo.")):
        host_cells.append(name)
        ctx.constrainCellToRegion(name, "host_search")

# a renamed hierarchy must not leave the floorplan silently unused
if len(reader_cells) < 500:
    raise RuntimeError(f"floorplan found {len(reader_cells)} cells of the scan reader, expected at least 500")
if len(host_cells) < 1000:
    raise RuntimeError(f"floorplan found {len(host_cells)} search flip-flops of the host port, expected at least 1000")
if placed_multipliers != 84 or placed_rams != 96:
    raise RuntimeError(f"floorplan placed {placed_multipliers} lane multipliers and {placed_rams} bank RAMs, "
                       "expected 84 and 96")
print(f"floorplan: {placed_multipliers} lane multipliers in {len(lane_block)} DSP blocks, "
      f"{placed_rams} bank RAMs near the middle of {len(RAM_ROWS)} block RAM rows, "
      + ", ".join(f"{count} cells of group {group}'s first multiplexer stage" for group, count in group_counts.items())
      + f", {len(reader_cells)} scan reader cells, {len(host_cells)} host port search flip-flops")
