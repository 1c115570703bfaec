#!/usr/bin/env python3
"""Draw the placement of a routed seed as a small PNG, each tile in the colour of the unit that fills it most."""
import argparse
import html
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

PNG_LIMIT = 200 * 1024
EMPTY = "#ffffff"

# first match wins, on the cell name or else on the names of its nets
UNITS = [
    ("port A", "#1f77b4", r"port_a[._]|rx_a_reset_sync\.|rgmii_a_|phy_a_"),
    ("port B", "#17becf", r"port_b[._]|rx_b_reset_sync\.|rgmii_b_|phy_b_"),
    ("HyperRAM controller and PHY", "#e377c2", r"scans\.(controller|phy)\.|hram_reset_sync\.|hr_"),
    ("scan store", "#8c564b", r"scans\."),
    ("search front", "#d62728", r"front\."),
    ("reference store", "#ff7f0e", r"back\.store\."),
    ("bucket streamers", "#2ca02c", r"back\.streams\[\d+\]\.streamer\."),
    ("lanes of stream 0", "#9467bd", r"back\.streams\[0\]\.lanes\["),
    ("lanes of stream 1", "#bcbd22", r"back\.streams\[1\]\.lanes\["),
    ("lanes of stream 2", "#6baed6", r"back\.streams\[2\]\.lanes\["),
    ("lanes of stream 3", "#98df8a", r"back\.streams\[3\]\.lanes\["),
    ("census and result collector", "#c49c94", r"back\."),
    ("host port", "#393b79", r"host\.|data_pad\[|enable_pad\[|ft_|mdio|mdc|bridge_reset_sync\."),
]
OTHER = ("clocks, resets and other", "#bdbdbd")
BEL = re.compile(r"X(\d+)/Y(\d+)/")


class PictureError(Exception):
    pass


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def read_cells(path):
    try:
        with open(path) as handle:
            document = json.load(handle)
    except (OSError, ValueError) as error:
        raise PictureError(f"cannot read the routed netlist {path}: {error}")
    modules = document.get("modules", {})
    if len(modules) != 1:
        raise PictureError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    cells = module.get("cells", {})

    # cells without a hierarchical name, such as carry chains that nextpnr split, take the unit of their nets
    net_units = None
    placed = []
    for name, cell in cells.items():
        match = BEL.match(str(cell.get("attributes", {}).get("NEXTPNR_BEL", "")))
        if not match:
            continue
        unit = unit_of(name)
        if unit is None:
            if net_units is None:
                net_units = defaultdict(Counter)
                for net, record in module.get("netnames", {}).items():
                    found = unit_of(net)
                    if found is not None:
                        for bit in record.get("bits", []):
                            net_units[bit][found] += 1
            votes = Counter()
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    votes.update(net_units.get(bit, {}))
            unit = votes.most_common(1)[0][0] if votes else len(UNITS)
        placed.append((int(match.group(1)), int(match.group(2)), unit))
    if not placed:
        raise PictureError(f"{path} has no cell with a NEXTPNR_BEL location, so it is not a placed netlist")
    return placed


def svg(placed, scale, title):
    tiles = defaultdict(Counter)
    totals = Counter()
    for x, y, unit in placed:
        tiles[(x, y)][unit] += 1
        totals[unit] += 1
    width = max(x for x, _, _ in placed) + 1
    height = max(y for _, y, _ in placed) + 1
    colours = [colour for _, colour, _ in UNITS] + [OTHER[1]]
    labels = [label for label, _, _ in UNITS] + [OTHER[0]]
    die_width, die_height = width * scale, height * scale
    legend_x = die_width + 16
    total_width = legend_x + 250
    total_height = max(die_height, 40 + 18 * len(labels)) + 30
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_width}" height="{total_height}" '
             f'font-family="DejaVu Sans, sans-serif" font-size="12">',
             f'<rect x="0" y="0" width="{total_width}" height="{total_height}" fill="white"/>',
             f'<text x="4" y="16" font-size="14">{html.escape(title)}</text>',
             f'<g transform="translate(0,24)">',
             f'<rect x="0" y="0" width="{die_width}" height="{die_height}" fill="{EMPTY}" stroke="#808080"/>']
    for (x, y), counts in sorted(tiles.items()):
        unit = counts.most_common(1)[0][0]
        parts.append(f'<rect x="{x * scale}" y="{y * scale}" width="{scale}" height="{scale}" '
                     f'fill="{colours[unit]}"/>')
    for index, label in enumerate(labels):
        if not totals[index]:
            continue
        top = 8 + 18 * index
        parts.append(f'<rect x="{legend_x}" y="{top}" width="12" height="12" fill="{colours[index]}"/>')
        parts.append(f'<text x="{legend_x + 18}" y="{top + 11}">{label} ({totals[index]:,})</text>')
    parts += ["</g>", "</svg>"]
    return "\n".join(parts) + "\n", totals


def draw(routed, out, title):
    converter = shutil.which("rsvg-convert")
    if converter is None:
        raise PictureError("rsvg-convert is not installed (Debian package librsvg2-bin)")
    placed = read_cells(routed)
    with tempfile.TemporaryDirectory() as folder:
        for scale in (6, 5, 4, 3):
            text, totals = svg(placed, scale, title)
            source = os.path.join(folder, "placement.svg")
            with open(source, "w") as handle:
                handle.write(text)
            result = subprocess.run([converter, source, "-o", out], capture_output=True, text=True, timeout=300)
            if result.returncode != 0:
                raise PictureError(f"rsvg-convert failed: {result.stderr.strip()}")
            if os.path.getsize(out) <= PNG_LIMIT:
                return totals, os.path.getsize(out)
    raise PictureError(f"the placement picture stays above {PNG_LIMIT // 1024} KB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed.json of one seed, written by nextpnr --write")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--title", default="", help="line above the picture")
    arguments = parser.parse_args()
    try:
        totals, size = draw(arguments.routed, arguments.out, arguments.title)
    except PictureError as error:
        print(f"FAIL: {error}")
        return 1
    labels = [label for label, _, _ in UNITS] + [OTHER[0]]
    for index, count in sorted(totals.items()):
        print(f"{labels[index]}: {count} cells")
    print(f"placement picture: {arguments.out}, {size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
