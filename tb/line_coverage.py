#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# a line counts only when every point on it was hit. The annotation of
# verilator_coverage shows a line's highest count, so "if (a) b <= c;" looks
# covered whenever its block runs, and the points are read from the data.
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
RANGE = re.compile(r"^(\d+)(?:-(\d+))?$")


class CoverageError(Exception):
    pass


def point_lines(fields, where):
    try:
        lines = {int(fields["l"])}
    except (KeyError, ValueError):
        raise CoverageError(f"{where}: point without a line number")
    for part in fields.get("S", "").split(","):
        if not part:
            continue
        match = RANGE.match(part)
        if not match:
            raise CoverageError(f"{where}: unparsed line range '{part}'")
        first = int(match.group(1))
        lines.update(range(first, int(match.group(2) or first) + 1))
    return lines


def read_points(path, rtl):
    lines = defaultdict(lambda: defaultdict(list))
    points = defaultdict(list)
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CoverageError(f"cannot read {path}: {error}")
    with handle:
        if handle.readline().rstrip("\n") != HEADER:
            raise CoverageError(f"{path}: not a Verilator coverage file")
        for number, line in enumerate(handle, 2):
            where = f"{path}:{number}"
            match = POINT.match(line.rstrip("\n"))
            if not match:
                raise CoverageError(f"{where}: unparsed line")
            try:
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            except ValueError:
                raise CoverageError(f"{where}: unparsed point")
            source = os.path.realpath(fields.get("f", ""))
            if not source.startswith(rtl + os.sep) or "primitives" in source[len(rtl):].split(os.sep):
                continue
            count = int(match.group(2))
            points[source].append(count)
            for line_number in point_lines(fields, where):
                lines[source][line_number].append(count)
    return lines, points


def groups(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(first) if first == last else f"{first}-{last}" for first, last in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="merged coverage data of verilator_coverage --write")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    arguments = parser.parse_args()
    rtl = os.path.realpath(arguments.rtl)

    try:
        line_counts, point_counts = read_points(arguments.data, rtl)
    except CoverageError as error:
        print(f"FAIL coverage: {error}")
        return 1

    rtl_files = []
    for folder, _, names in os.walk(rtl):
        if "primitives" in os.path.relpath(folder, rtl).split(os.sep):
            continue
        rtl_files += [os.path.join(folder, name) for name in names if name.endswith(".sv")]

    covered_total = lines_total = hit_total = points_total = 0
    for path in sorted(rtl_files, key=os.path.basename):
        name = os.path.basename(path)
        lines = line_counts.get(path)
        if not lines:
            print("%-28s no coverage points" % name)
            continue
        uncovered = sorted(number for number, hits in lines.items() if min(hits) == 0)
        covered = len(lines) - len(uncovered)
        points = len(point_counts[path])
        hit = sum(1 for count in point_counts[path] if count > 0)
        covered_total += covered
        lines_total += len(lines)
        hit_total += hit
        points_total += points
        print("%-28s %5d of %5d lines  %5.1f %%  %s" % (
            name, covered, len(lines), 100.0 * covered / len(lines), groups(uncovered)))

    if lines_total == 0:
        print("FAIL coverage: no RTL lines of %s in %s" % (rtl, arguments.data))
        return 1
    share = 100.0 * covered_total / lines_total
    print("RTL line coverage %d of %d lines, %.1f %% against a target of %.0f %%" % (
        covered_total, lines_total, share, arguments.target))
    print("RTL coverage points %d of %d hit, %.1f %%" % (
        hit_total, points_total, 100.0 * hit_total / points_total))
    if share < arguments.target:
        print("FAIL coverage: below the target")
        return 1
    print("PASS coverage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
