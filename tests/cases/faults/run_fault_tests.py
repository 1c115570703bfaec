#!/usr/bin/env python3
"""Run the fault planter on a small checkout of its own and check the outcome of every row."""
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
PLANTER = os.path.join(ROOT, "scripts", "plant_faults.py")
TOY = os.path.join(HERE, "toy")

# outcome of each row of toy/tests/faults/table.tsv
EXPECTED = {"1": "does not build", "2": "caught", "3": "missed", "4": "does not build", "5": "caught"}


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def read_ids(checkout):
    with open(os.path.join(checkout, "tests", "faults", "table.tsv")) as table:
        return [row["id"] for row in csv.DictReader(table, delimiter="\t")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=None, help="scratch folder, a temporary folder by default")
    parser.add_argument("--planter", default=PLANTER, help="the script under test")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build or tempfile.mkdtemp(prefix="fault_tests_"))

    for tool in ("git", "make", "iverilog", "vvp", "yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not installed")
            print("0 passed, 1 failed")
            return 1

    # checkout with the planter in its scripts folder
    checkout = os.path.join(build, "toy")
    shutil.rmtree(build, ignore_errors=True)
    shutil.copytree(TOY, checkout)
    os.makedirs(os.path.join(checkout, "scripts"))
    shutil.copy2(arguments.planter, os.path.join(checkout, "scripts", "plant_faults.py"))
    run(["git", "init", "-q"], checkout)
    run(["git", "add", "-A"], checkout)
    netlist = os.path.join(build, "toy.json")
    code, output = run(["yosys", "-q", "-p", f"read_verilog -sv rtl/toy.sv; synth_ecp5 -top toy -json {netlist}"],
                       checkout)
    if code != 0:
        print(output)
        print("FAIL: cannot synthesize the toy design")
        print("0 passed, 1 failed")
        return 1

    results = []

    def expect(name, condition, output):
        results.append(condition)
        print(f"{'ok  ' if condition else 'MISS'} {name}")
        if not condition:
            print("     " + output.strip().replace("\n", "\n     ")[-3000:])

    code, output = run(["make", "tb-test", "pins", f"BUILD={build}/unmutated"], checkout)
    expect("the toy design passes its own checks", code == 0, output)

    planter = os.path.join("scripts", "plant_faults.py")
    code, output = run([sys.executable, planter, "run", "--build", os.path.join(build, "run"), "--netlist", netlist,
                        "--jobs", "2"], checkout)
    outcomes = dict(re.findall(r"^fault (\d+) \S+ \S+: (.+)$", output, re.MULTILINE))
    for row, outcome in sorted(EXPECTED.items()):
        expect(f"fault {row} is reported as {outcome}", outcomes.get(row) == outcome, output)
    expect("a mutant that does not build is not counted as caught", code != 0
           and re.search(r"^2 passed, 3 failed$", output, re.MULTILINE) is not None, output)
    expect("the rows that do not build are named for removal", all(
        f"fault {row} must leave the table" in output for row in ("1", "4")), output)

    code, output = run([sys.executable, planter, "run", "--build", os.path.join(build, "no_netlist"), "--jobs", "2"],
                       checkout)
    expect("the constraint faults fail without a netlist to build with", code != 0
           and re.search(r"^fault 5 \S+ \S+: not run$", output, re.MULTILINE) is not None, output)

    code, output = run([sys.executable, planter, "replace", "2", "--seed", "1", "--build",
                        os.path.join(build, "replace"), "--netlist", netlist], checkout)
    expect("replace refuses a row that builds", code != 0 and read_ids(checkout) == ["1", "2", "3", "4", "5"], output)

    code, output = run([sys.executable, planter, "replace", "1", "--seed", "1", "--build",
                        os.path.join(build, "replace"), "--netlist", netlist], checkout)
    expect("replace removes a row that does not build and adds a new draw at the end", code == 0
           and read_ids(checkout) == ["2", "3", "4", "5", "6"] and "drew 6: rtl/toy.sv" in output, output)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
