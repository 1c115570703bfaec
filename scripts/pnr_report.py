#!/usr/bin/env python3
"""Summarise one seed's place and route: utilisation, clocks, hold and the worst paths of each clock."""
import argparse
import json
import os
import re
import sys

from crossing_check import CheckError, Clocks, TimingGraph, clock_label

try:
    from check_utilization import DEVICE_LIMITS, ESTIMATES
except ImportError as error:
    sys.exit(f"FAIL: cannot read the resource estimates from check_utilization.py: {error}")

RESOURCES = [
    ("TRELLIS_COMB", "LUT4 (TRELLIS_COMB)"),
    ("TRELLIS_FF", "FF (TRELLIS_FF)"),
    ("DP16KD", "block RAM (DP16KD)"),
    ("MULT18X18D", "multiplier (MULT18X18D)"),
    ("TRELLIS_IO", "IO (TRELLIS_IO)"),
    ("EHXPLLL", "PLL (EHXPLLL)"),
]
REPORT_SECTIONS = ("utilization", "fmax", "critical_paths")
FREQUENCY_LINE = re.compile(r"(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                            r"\((PASS|FAIL) at ([\d.]+) MHz\)$")
WORST_PATHS = 5
FAILING_GROUPS = 40


def unit_of(cell):
    parts = cell.split(".")
    depth = 3 if parts[0] == "back" and len(parts) > 3 and parts[1].startswith("streams[") else 2
    return ".".join(parts[:min(depth, len(parts) - 1)]) if len(parts) > 1 else "top"


def read_inputs(build):
    report_path = os.path.join(build, "report.json")
    log_path = os.path.join(build, "nextpnr.log")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {report_path}: {error}")
    missing = [section for section in REPORT_SECTIONS if section not in report]
    if missing:
        raise CheckError(f"{report_path} lacks {', '.join(missing)}")
    try:
        with open(log_path) as handle:
            log_lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {log_path}: {error}")
    return report, log_lines


def parse_log(log_lines):
    frequencies = {}
    hold_violations = []
    finished = False
    routed = False
    for line in log_lines:
        if "Max frequency for clock" in line:
            match = FREQUENCY_LINE.match(line.strip())
            if not match:
                raise CheckError(f"unparsed line in the nextpnr log: {line.strip()}")
            frequencies[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        elif "Hold/min time violation" in line:
            match = re.search(r"(\d+) Hold/min time violations", line)
            if match:
                hold_violations.append(int(match.group(1)))
            elif not re.search(r"Hold/min time violation for (clock|path) '", line):
                raise CheckError(f"unparsed line in the nextpnr log: {line.strip()}")
        elif "Routing complete" in line:
            routed = True
        elif "Program finished normally" in line:
            finished = True
    if not routed:
        raise CheckError("the nextpnr log does not show a completed routing")
    if not finished:
        raise CheckError("the nextpnr log ends before 'Program finished normally'")
    if not frequencies:
        raise CheckError("the nextpnr log has no 'Max frequency' lines")
    return frequencies, hold_violations


def utilisation(report):
    rows = []
    for name, label in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None or "used" not in entry or "available" not in entry:
            raise CheckError(f"report.json utilisation lacks {name}")
        used, available = int(entry["used"]), int(entry["available"])
        limit = DEVICE_LIMITS.get(name, available)
        estimate = ESTIMATES.get(name)
        rows.append({"name": name, "label": label, "used": used, "available": available, "estimate": estimate,
                     "fits": used <= min(limit, available)})
    return rows


def clock_results(report, frequencies):
    rows = []
    for name, entry in sorted(report["fmax"].items()):
        try:
            achieved, target = float(entry["achieved"]), float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"report.json fmax entry for {name} is incomplete")
        if name not in frequencies:
            raise CheckError(f"clock {name} is in report.json but not in the log's final frequency lines")
        logged = frequencies[name]
        if abs(logged[0] - achieved) > 0.01 * achieved or abs(logged[2] - target) > 0.01 * target:
            raise CheckError(f"clock {name}: report.json and the log disagree")
        slack = 1000.0 / target - 1000.0 / achieved
        rows.append({"name": name, "label": clock_label(name), "achieved": achieved, "target": target,
                     "slack": slack, "met": achieved >= target and logged[1] == "PASS"})
    missing = sorted(set(frequencies) - set(report["fmax"]))
    if missing:
        raise CheckError(f"clocks in the log but not in report.json: {', '.join(missing)}")
    return rows


def critical_paths(report):
    paths = {}
    for entry in report["critical_paths"]:
        source, target = entry.get("from", ""), entry.get("to", "")
        if "<async>" in (source, target) or source.split(" ")[-1] != target.split(" ")[-1]:
            continue
        segments = entry.get("path")
        if not segments:
            raise CheckError(f"critical path of {entry.get('from')} has no segments")
        try:
            delay = sum(float(segment["delay"]) for segment in segments)
            start, end = segments[0]["from"]["cell"], segments[-1]["to"]["cell"]
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"unparsed critical path of {entry.get('from')}")
        name = source.split(" ", 1)[1]
        if name not in paths or delay > paths[name]["delay"]:
            paths[name] = {"delay": delay, "start": start, "end": end}
    return paths


def unconstrained_clocks(graph, clocks, report, log_lines):
    """Clocks whose target is nextpnr's default rather than a constraint on a pin or a PLL input."""
    netlist = graph.netlist
    constrained = {match.group(1) for match in (re.search(r"constraining clock net '([^']+)'", line)
                                                for line in log_lines) if match}

    def has_constraint(root, depth=0):
        driver = netlist.driver.get(root)
        if driver is None or depth > 4:
            return False
        cell, port = driver
        celltype = netlist.cells[cell]["type"]
        if celltype == "TRELLIS_IO":
            pad = netlist.bit(cell, "B")
            return bool(constrained & set(netlist.bit_names.get(pad, []) + netlist.bit_names.get(root, [])))
        if celltype == "EHXPLLL":
            source = netlist.bit(cell, "CLKI")
            return source is not None and has_constraint(graph.root.get(source, source), depth + 1)
        return bool(constrained & set(netlist.bit_names.get(root, [])))

    return [name for name in report["fmax"] if not has_constraint(clocks.root_of_name(name))]


def routed_paths(build, report, log_lines):
    graph = TimingGraph(build)
    clocks = Clocks(graph, report, log_lines)
    per_clock = {}
    for pin, capture, setup, hold in graph.endpoints():
        for launch, (early, late, _) in graph.arrival.get(pin, {}).items():
            if launch[0] == "unclocked" or graph.root.get(launch[0]) != graph.root.get(capture[0]):
                continue
            window, offset = clocks.window(launch, capture)
            entry = per_clock.setdefault(graph.root.get(capture[0]), {"paths": {}, "hold": None})
            slack = window - (late + setup)
            hold_slack = early - hold - offset
            best = entry["paths"].get(pin[0])
            if slack < 0:
                failing = entry.setdefault("failing", {})
                if pin[0] not in failing or slack < failing[pin[0]][0]:
                    failing[pin[0]] = (slack, launch, pin)
            if best is None or slack < best["slack"]:
                entry["paths"][pin[0]] = {"slack": slack, "delay": late + setup, "pin": pin, "launch": launch,
                                          "end": f"{pin[0]}.{pin[1]}",
                                          "required": (late + setup) * clocks.period(capture[0]) / window}
            if entry["hold"] is None or hold_slack < entry["hold"]["slack"]:
                entry["hold"] = {"slack": hold_slack, "end": f"{pin[0]}.{pin[1]}"}

    # start cells of the reported paths only
    for entry in per_clock.values():
        entry["required"] = max(path["required"] for path in entry["paths"].values())
        entry["worst"] = sorted(entry["paths"].values(), key=lambda path: path["slack"])[:WORST_PATHS]
        for path in entry["worst"]:
            path["start"] = graph.path_start(path["pin"], path["launch"])[0]
        del entry["paths"]
        entry["groups"] = failing_groups(graph, entry.pop("failing", {}))
    unconstrained = unconstrained_clocks(graph, clocks, report, log_lines)
    return {clock: per_clock.get(clocks.root_of_name(clock)) for clock in report["fmax"]}, unconstrained


def failing_groups(graph, failing):
    """Failing endpoints by the unit of their start, the units they pass and the unit of their end."""
    groups = {}
    for end_cell, (slack, launch, pin) in failing.items():
        units, current = [unit_of(end_cell)], pin
        while True:
            entry = graph.arrival[current].get(launch)
            if entry is None or entry[2] is None:
                break
            current = entry[2]
            unit = unit_of(current[0])
            if unit != units[-1]:
                units.append(unit)
        route = " > ".join(reversed(units))
        group = groups.setdefault(route, {"route": route, "count": 0, "slack": 0.0, "start": current[0],
                                          "end": end_cell})
        group["count"] += 1
        if slack < group["slack"]:
            group.update(slack=slack, start=current[0], end=end_cell)
    return sorted(groups.values(), key=lambda group: group["slack"])


def evaluate(build):
    report, log_lines = read_inputs(build)
    frequencies, hold_violations = parse_log(log_lines)
    routed, unconstrained = routed_paths(build, report, log_lines)
    result = {
        "utilisation": utilisation(report),
        "clocks": clock_results(report, frequencies),
        "hold_violations": hold_violations[-1] if hold_violations else 0,
        "critical": critical_paths(report),
        "routed": routed,
        "failures": [f"clock {clock_label(name)} has no frequency constraint, so nextpnr used its default"
                     for name in unconstrained],
    }
    for row in result["clocks"]:
        if not row["met"]:
            result["failures"].append(f"clock {row['label']} misses its target: {row['achieved']:.2f} MHz "
                                      f"against {row['target']:.2f} MHz")
        timing = result["routed"].get(row["name"])
        critical = result["critical"].get(row["name"])
        if timing is None or critical is None:
            raise CheckError(f"clock {row['label']} has no timed path in the routed design")
        if abs(timing["required"] - 1000.0 / row["achieved"]) > 0.015:
            raise CheckError(f"clock {row['label']}: the routed delays give {timing['required']:.3f} ns, "
                             f"nextpnr's Fmax {1000.0 / row['achieved']:.3f} ns")
        if row["name"] in unconstrained:
            row["met"] = False
        if timing["hold"]["slack"] < 0:
            result["failures"].append(f"clock {row['label']} has a hold slack of {timing['hold']['slack']:.3f} ns")
    if result["hold_violations"]:
        result["failures"].append(f"nextpnr reports {result['hold_violations']} hold violations")
    for row in result["utilisation"]:
        if not row["fits"]:
            result["failures"].append(f"{row['label']} does not fit the device")
    return result


def markdown(result):
    lines = ["## Utilisation", "",
             "| Resource | Used | Device | Device use | Estimate | Use of estimate |",
             "| --- | --- | --- | --- | --- | --- |"]
    for row in result["utilisation"]:
        estimate = f"{row['estimate']:,}" if row["estimate"] else "none"
        share = f"{100.0 * row['used'] / row['estimate']:.0f} %" if row["estimate"] else ""
        lines.append(f"| {row['label']} | {row['used']:,} | {row['available']:,} | "
                     f"{100.0 * row['used'] / max(row['available'], 1):.1f} % | {estimate} | {share} |")

    lines += ["", "## Clocks", "",
              "| Clock | Target (MHz) | Achieved (MHz) | Setup slack (ns) | Worst hold slack (ns) | Result |",
              "| --- | --- | --- | --- | --- | --- |"]
    for row in result["clocks"]:
        hold = result["routed"].get(row["name"], {}).get("hold")
        hold_text = f"{hold['slack']:.3f}" if hold else "not available"
        verdict = "PASS" if row["met"] and (hold is None or hold["slack"] >= 0) else "FAIL"
        lines.append(f"| {row['label']} | {row['target']:.2f} | {row['achieved']:.2f} | {row['slack']:.3f} | "
                     f"{hold_text} | {verdict} |")
    lines += ["", f"nextpnr reports {result['hold_violations']} hold violations. It prints no hold slack figure, "
              "so the worst hold slack above is computed from the routed delays it writes, with its own "
              "delay model and without clock skew."]

    lines += ["", "## Worst paths", "",
              "| Clock | Slack (ns) | Delay (ns) | Start | End |", "| --- | --- | --- | --- | --- |"]
    for row in result["clocks"]:
        for path in result["routed"][row["name"]]["worst"]:
            lines.append(f"| {row['label']} | {path['slack']:.3f} | {path['delay']:.3f} | {path['start']} | "
                         f"{path['end']} |")

    lines += ["", "## Failing endpoints by unit", "",
              "Each row groups the failing endpoints whose worst path runs through the same units, "
              "start first. Only the worst path of each endpoint is counted.", "",
              "| Clock | Endpoints | Worst slack (ns) | Units on the path | Worst start | Worst end |",
              "| --- | --- | --- | --- | --- | --- |"]
    for row in result["clocks"]:
        groups = result["routed"][row["name"]].get("groups", [])
        for group in groups[:FAILING_GROUPS]:
            lines.append(f"| {row['label']} | {group['count']} | {group['slack']:.3f} | {group['route']} | "
                         f"{group['start']} | {group['end']} |")
        if len(groups) > FAILING_GROUPS:
            rest = groups[FAILING_GROUPS:]
            lines.append(f"| {row['label']} | {sum(group['count'] for group in rest)} | {rest[0]['slack']:.3f} | "
                         f"{len(rest)} further groups | | |")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="one seed's folder with report.json, nextpnr.log, routed.json and routed.sdf")
    parser.add_argument("--out", help="write the summary as markdown to this file")
    arguments = parser.parse_args()
    try:
        result = evaluate(arguments.build)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    lines = markdown(result)
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for failure in result["failures"]:
        print(f"FAIL: {failure}")
    if result["failures"]:
        return 1
    print("place and route: every clock met, no hold violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
