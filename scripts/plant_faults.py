#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# the fixed list of operators, tried in this order on a drawn line
RTL_OPERATORS = [
    ("negate-condition", re.compile(r"\bif \((.+)\)"), lambda m: f"if (!({m.group(1)}))"),
    ("and-to-or", re.compile(r"&&"), lambda m: "||"),
    ("or-to-and", re.compile(r"\|\|"), lambda m: "&&"),
    ("equal-to-unequal", re.compile(r"(?<![=!<>])==(?!=)"), lambda m: "!="),
    ("unequal-to-equal", re.compile(r"!=(?!=)"), lambda m: "=="),
    ("less-to-less-equal", re.compile(r"(?<![<=])<(?![<=])"), lambda m: "<="),
    ("bit-one-to-zero", re.compile(r"1'b1"), lambda m: "1'b0"),
    ("bit-zero-to-one", re.compile(r"1'b0"), lambda m: "1'b1"),
    ("plus-to-minus", re.compile(r"(?<=\w) \+ (?=\w)"), lambda m: " - "),
    ("constant-plus-one", re.compile(r"(?<![\w'.\[:])(\d+)(?![\w'.\]:])"), lambda m: str(int(m.group(1)) + 1)),
]

LPF_OPERATORS = [
    ("move-site", re.compile(r'SITE "([A-Z]+)(\d+)"'), lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
    ("change-io-type", re.compile(r"IO_TYPE=LVCMOS(\d\d)"), lambda m: "IO_TYPE=LVCMOS" + ("33" if m.group(1) != "33" else "25")),
    ("change-frequency", re.compile(r"FREQUENCY PORT \"(\w+)\" ([\d.]+) (MHz|MHZ)"), lambda m: f'FREQUENCY PORT "{m.group(1)}" {float(m.group(2)) * 0.8:g} {m.group(3)}'),
]

CHECKS = {"rtl": "make tb-test", "constraints": "make pins"}

# a mutant must build before its check counts, so that a syntax error is never taken for a caught fault
BUILDS = {
    "rtl": "make -C tb all BUILD={build}/tb",
    "constraints": "nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json {netlist} --lpf {file} --pack-only "
                   "--log {build}/pack.log",
}


def category_of(row):
    category = next((name for name, check in CHECKS.items() if check == row["check"]), None)
    if category is None:
        sys.exit(f"FAIL: fault {row['id']} names an unknown check '{row['check']}'")
    return category


def candidates(category):
    if category == "rtl":
        files = [p for p in sorted((ROOT / "rtl").rglob("*.sv"))
                 if "primitives" not in p.parts and p.name != "knn_pkg.sv"]
        return files, RTL_OPERATORS
    return sorted((ROOT / "constraints").glob("*.lpf")), LPF_OPERATORS


def code_part(line):
    return line.split("//")[0].split("#")[0] if line.lstrip().startswith(("LOCATE", "IOBUF", "FREQUENCY")) else line.split("//")[0]


DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|localparam|parameter|typedef|import|module|function|genvar)\b")


def draw_one(rng, category):
    files, operators = candidates(category)
    while True:
        path = rng.choice(files)
        lines = path.read_text().splitlines()
        number = rng.randrange(len(lines))
        text = code_part(lines[number])
        # faults go into behaviour, not into declarations, whose mutants mostly do not build or change nothing
        if category == "rtl" and (DECLARATION.match(text) or text.lstrip().startswith("//")):
            continue
        applicable = [(name, pattern, replace) for name, pattern, replace in operators if pattern.search(text)]
        if not applicable:
            continue
        name, pattern, replace = rng.choice(applicable)
        mutated_code = pattern.sub(replace, text, count=1)
        mutated = lines[number].replace(text, mutated_code, 1)
        return {
            "file": str(path.relative_to(ROOT)), "line": str(number + 1), "operator": name,
            "original": lines[number], "mutated": mutated, "check": CHECKS[category], "status": "drawn",
        }


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as table:
        return list(csv.DictReader(table, delimiter="\t"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def add_rows(rows, seed, categories):
    # ids keep counting past rows that have left the table
    rng = random.Random(seed)
    for category in categories:
        row = draw_one(rng, category)
        row["id"] = str(max((int(existing["id"]) for existing in rows), default=0) + 1)
        rows.append(row)
        print(f"drew {row['id']}: {row['file']}:{row['line']} {row['operator']}")


def draw(arguments):
    rows = read_table()
    add_rows(rows, arguments.seed, arguments.categories.split(","))
    write_table(rows)


def shell(command, cwd):
    result = subprocess.run(command, shell=True, cwd=cwd, capture_output=True, text=True, timeout=3600)
    return result.returncode, result.stdout[-4000:] + result.stderr[-4000:]


def plant(row, build, netlist, check=True):
    work = build / f"fault{row['id']}"
    if work.exists():
        shutil.rmtree(work)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in tracked:
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        source = ROOT / name
        if source.is_file():
            shutil.copy2(source, target)
    path = work / row["file"]
    lines = path.read_text().splitlines() if path.is_file() else []
    number = int(row["line"]) - 1
    if number >= len(lines) or lines[number] != row["original"]:
        return row, "line gone", ""
    lines[number] = row["mutated"]
    path.write_text("\n".join(lines) + "\n")

    category = category_of(row)
    if category == "constraints" and not (netlist and Path(netlist).is_file()):
        return row, "not run", f"no synthesized netlist at {netlist} to pack the constraints with"
    (work / "build").mkdir(parents=True, exist_ok=True)
    code, log = shell(BUILDS[category].format(build=work / "build", netlist=netlist, file=row["file"]), work)
    if code != 0:
        return row, "does not build", log
    if not check:
        return row, "builds", log
    code, log = shell(row["check"] + f" BUILD={work / 'build'}", work)
    return row, "caught" if code != 0 else "missed", log


def run(arguments):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("FAIL: the fault table holds fewer than three rows")
    if not any(row["check"] == CHECKS["constraints"] for row in rows):
        sys.exit("FAIL: no fault is planted in the constraints")
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    active = [row for row in rows if not row["status"].startswith("equivalent")]
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for row, outcome, log in pool.map(lambda r: plant(r, build, arguments.netlist), active):
            print(f"fault {row['id']} {row['file']}:{row['line']} {row['operator']}: {outcome}")
            if outcome != "caught":
                failures += 1
                print(log)
            if outcome in ("line gone", "does not build"):
                print(f"fault {row['id']} must leave the table: plant_faults.py replace {row['id']} --seed N")
    for row in rows:
        if row["status"].startswith("equivalent"):
            print(f"fault {row['id']} listed as {row['status']}")
    print(f"{len(active) - failures} passed, {failures} failed")
    if failures:
        sys.exit(1)


def replace(arguments):
    rows = read_table()
    row = next((row for row in rows if row["id"] == arguments.id), None)
    if row is None:
        sys.exit(f"FAIL: no fault {arguments.id} in the table")
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    _, outcome, log = plant(row, build, arguments.netlist, check=False)
    if outcome not in ("line gone", "does not build"):
        print(log)
        sys.exit(f"FAIL: fault {row['id']} {outcome}, and only a row that does not build or whose line is gone "
                 "leaves the table")
    print(f"fault {row['id']} {row['file']}:{row['line']} {row['operator']}: {outcome}, removed")
    rows.remove(row)
    add_rows(rows, arguments.seed, [category_of(row)])
    write_table(rows)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--categories", default="rtl,rtl,constraints")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", required=True)
    run_parser.add_argument("--netlist", help="synthesized design that the constraint faults are packed with")
    run_parser.add_argument("--jobs", type=int, default=4)
    replace_parser = commands.add_parser("replace", help="remove a row that does not build and draw another")
    replace_parser.add_argument("id")
    replace_parser.add_argument("--seed", type=int, required=True)
    replace_parser.add_argument("--build", required=True)
    replace_parser.add_argument("--netlist")
    arguments = parser.parse_args()
    {"draw": draw, "run": run, "replace": replace}[arguments.command](arguments)


if __name__ == "__main__":
    main()
