#!/usr/bin/env python3
"""Write the run record of a place-and-route run over several seeds."""
import argparse
import datetime
import os
import re
import shutil
import subprocess
import sys
import tempfile

import crossing_check
import pnr_report
from crossing_check import CheckError

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PNG_LIMIT = 200 * 1024
FORBIDDEN_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops")


def command_output(command, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run {' '.join(command)}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{' '.join(command)} failed: {result.stderr.strip()}")
    return (result.stdout + result.stderr).strip()


def checkout_state():
    commit = command_output(["git", "rev-parse", "HEAD"])
    dirty = bool(command_output(["git", "status", "--porcelain"]))
    return commit, dirty


def flow_options(makefile):
    """The nextpnr options of the place-and-route rule, which must allow no failure."""
    with open(makefile) as handle:
        text = handle.read().replace("\\\n", " ")
    commands = [line.strip() for line in text.splitlines()
                if "nextpnr-ecp5" in line and "--seed" in line and "--out-of-context" not in line]
    if not commands:
        raise CheckError(f"{makefile} has no nextpnr-ecp5 command with --seed")
    for option in FORBIDDEN_OPTIONS:
        if any(option in command for command in commands):
            raise CheckError(f"the place-and-route rule uses {option}")
    return re.sub(r"\s+", " ", commands[0][commands[0].index("nextpnr-ecp5"):])


def placement_png(svg_path, png_path):
    """Draw the placed cells over a light grid of tiles, small enough to keep in the repository."""
    converter = shutil.which("rsvg-convert")
    if converter is None:
        raise CheckError("rsvg-convert is not installed (Debian package librsvg2-bin)")
    try:
        source = open(svg_path)
    except OSError as error:
        raise CheckError(f"cannot read {svg_path}: {error}")
    with tempfile.TemporaryDirectory() as folder:
        reduced = os.path.join(folder, "placed.svg")
        cells = 0
        with source, open(reduced, "w") as target:
            for line in source:
                if 'stroke="#808080"' in line:
                    continue
                if 'fill="#FF8080"' in line:
                    cells += 1
                    line = line.replace('stroke="#FF3030" fill="#FF8080"', 'stroke="#D02020" stroke-width="8" fill="#D02020"')
                line = line.replace('stroke="#C0C0C0"', 'stroke="#E0E0E0"')
                target.write(line)
        if cells == 0:
            raise CheckError(f"{svg_path} shows no placed cell")
        for width in (1000, 800, 640, 480):
            result = subprocess.run([converter, "-w", str(width), "-b", "white", reduced, "-o", png_path],
                                    capture_output=True, text=True, timeout=600)
            if result.returncode != 0:
                raise CheckError(f"rsvg-convert failed: {result.stderr.strip()}")
            if os.path.getsize(png_path) <= PNG_LIMIT:
                return width, os.path.getsize(png_path)
    raise CheckError(f"the placement picture stays above {PNG_LIMIT // 1024} KB")


def evaluate_seed(build, seed, rtl):
    folder = os.path.join(build, "pnr", f"seed{seed}")
    entry = {"seed": seed, "folder": folder}
    stopped = os.path.join(folder, "not_routed.txt")
    if os.path.exists(stopped):
        with open(stopped) as handle:
            entry["error"] = "not routed, stopped: " + handle.read().strip().splitlines()[-1]
        return entry
    try:
        entry["report"] = pnr_report.evaluate(folder)
    except CheckError as error:
        entry["error"] = str(error)
        return entry
    try:
        entry["crossings"] = crossing_check.analyse(folder, rtl)
    except CheckError as error:
        entry["crossing_error"] = str(error)
    return entry


def timing_met(entry):
    return "report" in entry and not entry["report"]["failures"]


def crossings_met(entry):
    return "crossings" in entry and not entry["crossings"]["failures"]


def log_excerpt(folder):
    lines = []
    with open(os.path.join(folder, "nextpnr.log")) as handle:
        for line in handle:
            if "Max frequency for clock" in line or "Hold/min time violations" in line:
                lines.append(line.rstrip())
    final = {}
    for line in lines:
        match = re.search(r"clock\s+'([^']+)'", line)
        final[match.group(1) if match else line] = line
    return list(final.values())


def crossing_lines(entry):
    if "crossings" not in entry:
        return []
    lines = []
    result = entry["crossings"]
    lines += ["### Clock crossings", "",
              "| From | To | Kind | Bits or cells | Max delay (ns) | Skew (ns) | Bound (ns) | Result |",
              "| --- | --- | --- | --- | --- | --- | --- | --- |"]
    for row in crossing_check.summary_by_kind(result):
        number = crossing_check.number
        lines.append(f"| {row['from']} | {row['to']} | {row['kind']} | {row['endpoints']} | {number(row['max'])} | "
                     f"{number(row['skew'])} | {number(row['bound']) or 'none'} | "
                     f"{'FAIL' if row['failed'] else 'pass'} |")
    lines.append("")
    for failure in result["failures"]:
        lines.append(f"- FAIL: {failure}")
    if result["failures"]:
        lines.append("")
    return lines


def seed_text(entry):
    """The report of one seed that is not the committed one, kept beside the record."""
    lines = [f"# Seed {entry['seed']}", ""]
    for line in pnr_report.markdown(entry["report"]):
        lines.append("#" + line if line.startswith("## ") else line)
    lines.append("")
    lines += crossing_lines(entry)
    if "crossing_error" in entry:
        lines += [f"The crossings were not checked: {entry['crossing_error']}", ""]
    return "\n".join(lines)


def write_record(arguments, entries, committed, verdicts, commit, dirty, options, picture):
    lines = []
    date = arguments.date
    lines += [f"# Place and route, {date}", ""]
    state = "with uncommitted changes" if dirty else "from a clean checkout"
    build = os.path.abspath(arguments.build)
    if build.startswith(ROOT + os.sep):
        build = os.path.relpath(build, ROOT)
    lines += [f"This record was written by scripts/run_record.py from the builds in {build}, "
              f"made from commit {commit[:12]} {state}, with {arguments.tools}.", ""]
    lines += [f"Each seed ran the place-and-route rule of the Makefile, `{options}`. "
              f"The committed seed is {arguments.seed}.", ""]

    lines += ["## Seeds", "",
              "| Seed | Clocks | Hold | Crossings | Result |", "| --- | --- | --- | --- | --- |"]
    for entry in entries:
        if "error" in entry:
            lines.append(f"| {entry['seed']} | not reported | not reported | not checked | FAIL: {entry['error']} |")
            continue
        report = entry["report"]
        clocks = "all met" if all(row["met"] for row in report["clocks"]) else \
            "missed: " + ", ".join(row["label"] for row in report["clocks"] if not row["met"])
        worst_hold = min((report["routed"][row["name"]]["hold"]["slack"] for row in report["clocks"]), default=None)
        hold = f"{report['hold_violations']} violations, worst slack {worst_hold:.3f} ns"
        if "crossings" in entry:
            crossing = "pass" if crossings_met(entry) else f"{len(entry['crossings']['failures'])} failures"
        else:
            crossing = f"not checked: {entry.get('crossing_error')}"
        result = "met" if timing_met(entry) and (entry["seed"] != arguments.seed or crossings_met(entry)) else "FAIL"
        lines.append(f"| {entry['seed']} | {clocks} | {hold} | {crossing} | {result} |")
    lines.append("")
    lines.append(" ".join(text for _, text in verdicts))
    lines.append("")

    if "report" in committed:
        report_lines = pnr_report.markdown(committed["report"])
        lines += [f"## Seed {arguments.seed}", ""]
        for line in report_lines:
            lines.append("#" + line if line.startswith("## ") else line)
        lines.append("")
        lines += ["Lines from the nextpnr log:", "", "```"] + log_excerpt(committed["folder"]) + ["```", ""]

    lines += crossing_lines(committed)
    if picture:
        lines += ["### Placement", "", f"![placement of seed {arguments.seed}](placement.png)", ""]

    lines += ["## Before and after", "",
              "| Figure | Before | After |", "| --- | --- | --- |"]
    if "report" in committed:
        for row in committed["report"]["clocks"]:
            lines.append(f"| {row['label']} achieved (MHz) | | {row['achieved']:.2f} |")
        for row in committed["report"]["utilisation"]:
            if row["estimate"]:
                lines.append(f"| {row['label']} | | {row['used']:,} |")
    lines.append("")

    lines += ["## Not checked", "",
              "The delays are nextpnr's own model for speed grade 7 at one corner. Clock network skew is not "
              "modelled, and paths into I/O logic cells and the memory inside a block RAM are not timed. "
              "The routed bounds of the crossings are described in doc/flow.rst.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder holding pnr/seedN")
    parser.add_argument("--seeds", required=True, help="the seeds that were run, for example \"1 2 3 4\"")
    parser.add_argument("--seed", required=True, type=int, help="the committed seed")
    parser.add_argument("--runs", default=os.path.join(ROOT, "runs"), help="folder of the run records")
    parser.add_argument("--date", default=datetime.date.today().isoformat())
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "cdc"), help="folder of the crossing primitives")
    parser.add_argument("--makefile", default=os.path.join(ROOT, "Makefile"))
    arguments = parser.parse_args()

    try:
        seeds = [int(seed) for seed in arguments.seeds.split()]
    except ValueError:
        print(f"FAIL: the seeds \"{arguments.seeds}\" are not whole numbers")
        return 1
    if arguments.seed not in seeds:
        print(f"FAIL: the committed seed {arguments.seed} is not among the seeds {arguments.seeds}")
        return 1
    if len(seeds) < 4:
        print(f"FAIL: {len(seeds)} seeds given, the committed one and at least three others are needed")
        return 1
    try:
        commit, dirty = checkout_state()
        options = flow_options(arguments.makefile)
        yosys = re.search(r"Yosys \S+", command_output(["yosys", "-V"]))
        nextpnr = re.search(r"nextpnr-\d[\w.]*", command_output(["nextpnr-ecp5", "--version"]))
        if not yosys or not nextpnr:
            raise CheckError("cannot read the tool versions")
        arguments.tools = f"{yosys.group(0)} and {nextpnr.group(0)}"
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    entries = [evaluate_seed(arguments.build, seed, arguments.rtl) for seed in seeds]
    committed = next(entry for entry in entries if entry["seed"] == arguments.seed)
    others = [entry for entry in entries if entry["seed"] != arguments.seed]

    verdicts = []
    unreported = [str(entry["seed"]) for entry in entries if "error" in entry]
    if unreported:
        plural = len(unreported) > 1
        verdicts.append((False, f"Seed{'s' if plural else ''} {', '.join(unreported)} {'were' if plural else 'was'} "
                                "not reported, so the run is incomplete."))
    if timing_met(committed) and crossings_met(committed):
        verdicts.append((True, f"The committed seed {arguments.seed} meets every clock, hold too, "
                               "and its crossings pass."))
    else:
        verdicts.append((False, f"The committed seed {arguments.seed} does not meet every target."))
    met_others = [str(entry["seed"]) for entry in others if timing_met(entry)]
    if met_others:
        named = f"seed {met_others[0]} meets" if len(met_others) == 1 else f"seeds {', '.join(met_others)} meet"
        verdicts.append((True, f"Of the other seeds, {named} every clock, hold too."))
    else:
        verdicts.append((False, "None of the other seeds meets every clock and hold."))

    # the record is written in the build folder, and copied to runs/ only where no record of that name exists
    folder = os.path.join(arguments.build, "record")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    picture = None
    try:
        picture = placement_png(os.path.join(committed["folder"], "placed.svg"), os.path.join(folder, "placement.png"))
    except CheckError as error:
        verdicts.append((False, f"The placement picture was not made: {error}"))

    text = write_record(arguments, entries, committed, verdicts, commit, dirty, options, picture)
    with open(os.path.join(folder, "README.md"), "w") as handle:
        handle.write(text)
    for entry in entries:
        if "report" in entry and entry is not committed:
            with open(os.path.join(folder, f"seed{entry['seed']}.md"), "w") as handle:
                handle.write(seed_text(entry))
    target = os.path.join(arguments.runs, f"{arguments.date}-pnr-{commit[:7]}")
    if os.path.exists(target):
        print(f"{target} exists and is kept; the new record is in {folder}")
    else:
        shutil.copytree(folder, target)
        print(f"run record copied to {target}")
    print(f"run record: {os.path.join(folder, 'README.md')}")
    for passed, line in verdicts:
        print(line if passed else f"FAIL: {line}")
    return 0 if all(passed for passed, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
