#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from pin_constraints import COMPLEMENTS, Report, assign_pins, check_buffer, find_iodb, load_iodb, read_lpf, run_check

COLUMNS = ["pin", "ball", "bank", "io_standard", "drive_ma", "slew", "pull", "direction"]
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}

PORT = re.compile(r"^(input|output|inout)?\s*(?:(?:logic|wire|reg|tri)\s*)?(?:signed\s*)?"
                  r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("port list without its closing parenthesis")


def read_ports(path, report):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+([A-Za-z_]\w*)", text)
    if len(modules) != 1:
        raise ValueError("%s holds %d modules, expected exactly one" % (path, len(modules)))

    # package imports and parameters come before the port list
    position = re.search(r"\bmodule\s+\w+", text).end()
    while True:
        rest = text[position:].lstrip()
        position = len(text) - len(rest)
        if rest.startswith("import"):
            position = text.index(";", position) + 1
        elif rest.startswith("#"):
            position = closing_parenthesis(text, text.index("(", position)) + 1
        elif rest.startswith("("):
            break
        else:
            raise ValueError("cannot find the port list of module %s" % modules[0])
    body = text[position + 1:closing_parenthesis(text, position)]

    # a port without a direction takes the direction and range of the one before it
    bits = {}
    direction, bounds = None, None
    for entry in body.split(","):
        entry = " ".join(entry.split())
        match = PORT.match(entry)
        if not match:
            report.fail("cannot parse the port '%s'" % entry)
            continue
        if match.group(1):
            direction = DIRECTIONS[match.group(1)]
            bounds = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        elif direction is None:
            report.fail("port %s has no direction" % match.group(4))
            continue
        name = match.group(4)
        if bounds is None:
            bits[name] = direction
        else:
            for index in range(min(bounds), max(bounds) + 1):
                bits["%s[%d]" % (name, index)] = direction
    if not bits:
        report.fail("%s has no ports" % path)
    return bits


def table(lpf_path, top_path, iodb_path):
    report = Report()
    pins = load_iodb(iodb_path)
    bits = read_ports(top_path, report)
    locates, iobufs, _ = read_lpf(lpf_path, report)
    location, buffers = assign_pins(bits, locates, iobufs, pins, report)

    # a complement follows its true port
    directions = {}
    for port, direction in bits.items():
        directions[port] = direction
        for complement, true_port in COMPLEMENTS.items():
            if true_port == port and complement in location and complement not in bits:
                directions[complement] = direction

    rows = []
    for port, direction in directions.items():
        if port not in location or port not in buffers:
            continue
        attributes = buffers[port]
        if not check_buffer(port, direction, attributes, report):
            continue
        output = direction != "in"
        rows.append({
            "pin": port,
            "ball": location[port],
            "bank": pins[location[port]]["bank"],
            "io_standard": attributes["IO_TYPE"],
            "drive_ma": attributes.get("DRIVE", "default") if output else "n/a",
            "slew": attributes.get("SLEWRATE", "default") if output else "n/a",
            "pull": attributes.get("PULLMODE", "default"),
            "direction": direction,
        })
    return report, rows


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of an LPF as CSV.")
    parser.add_argument("lpf")
    parser.add_argument("--top", required=True, help="SystemVerilog file of the top module")
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--iodb", help="Trellis iodb.json of the LFE5U-85F")
    arguments = parser.parse_args()

    iodb = find_iodb(arguments.iodb)
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    code, rows = run_check("pin_table", (arguments.lpf, arguments.top, iodb),
                           lambda: table(arguments.lpf, arguments.top, iodb))
    if code != 0:
        return code

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print("pin_table: %d pins written to %s" % (len(rows), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
