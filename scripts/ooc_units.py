#!/usr/bin/env python3
"""Place and route every unit of the unit list alone on several seeds and compare each clock with its target."""
import argparse
import json
import os
import re
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from unit_table import TableError, read_units

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def make(build, target, unit, timeout, **variables):
    command = ["make", "-s", "-C", ROOT, target, f"BUILD={build}", f"UNIT={unit}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        return f"timed out after {timeout} s"
    if process.returncode != 0:
        lines = output.strip().splitlines()
        return lines[-1] if lines else "failed"
    return None


def clock_items(clocks):
    return " ".join(f"{name}={target:g}" for name, target in clocks.items())


def short_name(cell):
    # nextpnr names a cell after a net and the cells along it, so keep the net
    return re.split(r"_(?:TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|TRELLIS_DPR16X4|PFUMX|L6MUX21|DP16KD|MULT18X18D)",
                    cell)[0]


def read_run(folder):
    """Fmax of every clock and the worst path's end cells, or an error text."""
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        fmax = {name: record["achieved"] for name, record in report["fmax"].items()}
        paths = {}
        for path in report["critical_paths"]:
            source, sink = path["from"], path["to"]
            if source == sink and path["path"]:
                name = source.split()[-1]
                steps = path["path"]
                logic = sum(1 for step in steps if step["type"] == "logic")
                paths[name] = (f"{short_name(steps[0]['from']['cell'])} to {short_name(steps[-1]['to']['cell'])}, "
                               f"{logic} logic arcs")
        with open(os.path.join(folder, "nextpnr.log")) as handle:
            errors = [line.strip() for line in handle
                      if line.startswith("ERROR:") and "Max frequency for clock" not in line]
        if errors:
            return None, None, f"nextpnr failed: {errors[0]}"
        return fmax, paths, None
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, None, f"cannot read the report: {error}"


def cut_cells(build, unit):
    try:
        with open(os.path.join(build, "ooc", unit, "io_cells.txt")) as handle:
            words = handle.read().split()
        return words[words.index("objects.") - 1]
    except (OSError, ValueError, IndexError):
        return "unknown"


def unit_ports(build, unit):
    try:
        with open(os.path.join(build, "ooc", unit, f"{unit}.json")) as handle:
            modules = json.load(handle)["modules"]
        return set(modules[unit]["ports"])
    except (OSError, ValueError, KeyError) as error:
        raise TableError(f"cannot read the netlist of {unit}: {error}")


def tabulate(units, seeds, build):
    lines = ["| Unit | Clock | Target (MHz) | " + " | ".join(f"Seed {seed} (MHz)" for seed in seeds)
             + f" | Result | I/O cells cut | Worst path, seed {seeds[0]} |",
             "| --- | --- | --- | " + " | ".join("---" for _ in seeds) + " | --- | --- | --- |"]
    failures = []
    for unit in units:
        name = unit["unit"]
        if unit["clocks"] is None:
            lines.append(f"| {name} | | | " + " | ".join("not run" for _ in seeds)
                         + " | not run, the table gives no clock | | |")
            continue
        try:
            ports = unit_ports(build, name)
        except TableError as error:
            failures.append(str(error))
            lines.append(f"| {name} | | | " + " | ".join("no netlist" for _ in seeds) + " | FAIL | | |")
            continue
        for clock in unit["clocks"]:
            if clock not in ports:
                failures.append(f"{name} has no clock port {clock}")
        runs = {}
        for seed in seeds:
            folder = os.path.join(build, "ooc", name, f"seed{seed}")
            fmax, paths, error = read_run(folder)
            if error:
                failures.append(f"{name}, seed {seed}: {error}")
            else:
                for clock in fmax:
                    if clock not in unit["clocks"]:
                        failures.append(f"{name}, seed {seed}: clock {clock} is not in the Units table")
            runs[seed] = (fmax, paths, error)
        for clock, target in unit["clocks"].items():
            cells, missed, timed = [], False, False
            for seed in seeds:
                fmax, _, error = runs[seed]
                if error:
                    cells.append("failed")
                    missed = True
                elif clock in fmax:
                    timed = True
                    low = fmax[clock] < target
                    missed |= low
                    cells.append(f"{fmax[clock]:.1f}{' FAIL' if low else ''}")
                else:
                    cells.append("no path")
            if missed:
                result = "FAIL"
                failures.append(f"{name}: clock {clock} misses {target:g} MHz on a seed or a run failed")
            else:
                result = "pass" if timed else "no timed path"
            worst = runs[seeds[0]][1].get(clock, "") if runs[seeds[0]][1] else ""
            lines.append(f"| {name} | {clock} | {target:g} | " + " | ".join(cells)
                         + f" | {result} | {cut_cells(build, name)} | {worst} |")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", default=os.path.join(ROOT, "doc", "units.rst"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--seeds", default="1 2")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--only", default="", help="run and list these units only")
    parser.add_argument("--tabulate", action="store_true", help="read the runs already in the build folder")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one synthesis or one run")
    parser.add_argument("--out", help="write the table here too")
    arguments = parser.parse_args()
    seeds = arguments.seeds.split()
    build = os.path.abspath(arguments.build)

    try:
        units = read_units(arguments.units)
    except TableError as error:
        print(f"FAIL: {error}")
        return 1
    timed = [unit for unit in units if unit["clocks"] is not None]
    if arguments.only:
        chosen = arguments.only.split()
        unknown = sorted(set(chosen) - {unit["unit"] for unit in units})
        if unknown:
            print(f"FAIL: not in the Units table: {', '.join(unknown)}")
            return 1
        timed = [unit for unit in timed if unit["unit"] in chosen]

    problems = []
    if not arguments.tabulate:
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            netlists = {unit["unit"]: pool.submit(make, build, "ooc-netlist", unit["unit"], arguments.timeout)
                        for unit in timed}
            for name, job in netlists.items():
                if job.result():
                    problems.append(f"synthesis of {name}: {job.result()}")
            runs = {}

            def size(unit):
                path = os.path.join(build, "ooc", unit["unit"], f"{unit['unit']}.json")
                return os.path.getsize(path) if os.path.exists(path) else 0

            # largest first, so that the long runs overlap the short ones
            for unit in sorted(timed, key=size, reverse=True):
                if netlists[unit["unit"]].result():
                    continue
                for seed in seeds:
                    folder = os.path.join(build, "ooc", unit["unit"], f"seed{seed}")
                    if os.path.exists(os.path.join(folder, "report.json")):
                        os.remove(os.path.join(folder, "report.json"))
                    runs[(unit["unit"], seed)] = pool.submit(
                        make, build, "ooc-pnr", unit["unit"], arguments.timeout, SEED=seed,
                        CLOCKS=clock_items(unit["clocks"]), FREQ=f"{min(unit['clocks'].values()):g}")
            for (name, seed), job in runs.items():
                # nextpnr exits non-zero on a missed clock, which the table shows from its report
                if job.result() and not os.path.exists(os.path.join(build, "ooc", name, f"seed{seed}",
                                                                    "report.json")):
                    problems.append(f"{name}, seed {seed}: {job.result()}")

    listed = units if not arguments.only else [unit for unit in units if unit["unit"] in arguments.only.split()]
    lines, failures = tabulate(listed, seeds, build)
    failures = problems + failures
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    if not failures:
        lines.append("PASS: every clock of every unit meets its target on every seed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
