#!/usr/bin/env python3
"""Run the place-and-route report scripts on a small routed design and on broken copies of its reports."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
RTL_FILES = ["rtl/primitives/ecp5_cells.sv", "rtl/cdc/reset_sync.sv", "rtl/cdc/cdc_sync.sv", "rtl/cdc/cdc_pulse.sv",
             "rtl/cdc/cdc_handshake.sv", "rtl/cdc/cdc_unit_fifo.sv"]
DESIGN = os.path.join(HERE, "flow_crossings.sv")
MIXED = os.path.join(HERE, "mixed_sync.sv")
LPF = os.path.join(HERE, "flow_crossings.lpf")
PIN_FILES = ["rtl/primitives/ecp5_cells.sv", "rtl/cdc/reset_sync.sv", "rtl/cdc/cdc_sync.sv", "rtl/top/clock_generator.sv",
             "rtl/eth/rgmii_receive.sv", "rtl/eth/rgmii_transmit.sv", "rtl/hram/hram_phy.sv", "rtl/host/ft601_bus.sv",
             "rtl/host/mdio_master.sv"]
PIN_DESIGN = os.path.join(HERE, "flow_interfaces.sv")
PIN_LPF = os.path.join(ROOT, "constraints", "knn_top.lpf")
OUTPUTS_DESIGN = os.path.join(HERE, "flow_outputs.sv")
UNITS = os.path.join(HERE, "flow_units.rst")
PIN_TABLE_LPF = os.path.join(HERE, "pin_table.lpf")
PIN_TABLE_TOP = os.path.join(HERE, "pin_table_top.sv")
PIN_TABLE = [
    "pin,ball,bank,io_standard,drive_ma,slew,pull,direction",
    "clk25,W25,3,LVCMOS33,n/a,n/a,default,in",
    "mode_a,H24,3,LVCMOS33,n/a,n/a,UP,in",
    "mode_b,J24,3,LVCMOS33,n/a,n/a,DOWN,in",
    "status[0],AA25,4,LVCMOS33,4,SLOW,default,out",
    "status[1],AA23,4,LVCMOS33,default,default,default,out",
    "ft_be[0],N26,3,LVCMOS33,8,FAST,default,inout",
    "ft_be[1],V23,3,LVCMOS33,8,FAST,default,inout",
    "mdio,F23,2,LVCMOS25,default,SLOW,UP,inout",
    "hr_ck,F2,7,LVCMOS18D,default,FAST,default,out",
    "hr_ck_n,F1,7,LVCMOS18D,default,FAST,default,out",
]
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
CLOCKS = ("clock_a", "clock_b", "clock_p", "clock_q")
KINDS = ("level", "toggle", "request", "handshake data", "snapshot", "related clocks", "bus skew",
         "distributed RAM", "block RAM")


def synthesize(folder, raw=False, mixed=False):
    os.makedirs(folder, exist_ok=True)
    files = " ".join(os.path.join(ROOT, name) for name in RTL_FILES) + f" {MIXED} {DESIGN}"
    script = (f"read_slang -G RAW_CROSSING={int(raw)} -G MIXED_BLOCK={int(mixed)} --top flow_crossings {files}; "
              "hierarchy -check -top flow_crossings; "
              f"synth_ecp5 -nowidelut -top flow_crossings -json {folder}/synth.json")
    subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-p", script], check=True, timeout=600,
                   stdout=subprocess.DEVNULL)
    return os.path.join(folder, "synth.json")


def synthesize_pins(folder, wrong_clock, fabric_strobe=False):
    os.makedirs(folder, exist_ok=True)
    files = " ".join(os.path.join(ROOT, name) for name in PIN_FILES) + " " + PIN_DESIGN
    script = (f"read_slang -G WRONG_CLOCK={int(wrong_clock)} -G FABRIC_STROBE={int(fabric_strobe)} "
              f"--top flow_interfaces {files}; "
              "hierarchy -check -top flow_interfaces; "
              f"synth_ecp5 -nowidelut -top flow_interfaces -json {folder}/synth.json")
    subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-p", script], check=True, timeout=600,
                   stdout=subprocess.DEVNULL)
    return os.path.join(folder, "synth.json")


def edit_routed(folder, change):
    path = os.path.join(folder, "routed.json")
    with open(path) as handle:
        routed = json.load(handle)
    changed = change(next(iter(routed["modules"].values())))
    with open(path, "w") as handle:
        json.dump(routed, handle)
    return changed


def place_and_route(netlist, folder, lpf, seed, placer):
    os.makedirs(folder, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", lpf, "--seed", str(seed), "--placer", placer,
               "--report", f"{folder}/report.json", "--detailed-timing-report", "--placed-svg", f"{folder}/placed.svg",
               "--write", f"{folder}/routed.json", "--sdf", f"{folder}/routed.sdf", "--log", f"{folder}/nextpnr.log",
               "-q"]
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def synthesize_unit(folder, unit):
    os.makedirs(folder, exist_ok=True)
    script = (f"read_slang --top {unit} {os.path.join(ROOT, 'rtl/primitives/ecp5_cells.sv')} {OUTPUTS_DESIGN}; "
              f"hierarchy -check -top {unit}; synth_ecp5 -nowidelut -top {unit} -json {folder}/{unit}.json")
    subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.log", "-p", script], check=True, timeout=600,
                   stdout=subprocess.DEVNULL)


def place_unit(folder, netlist, clocks, seed):
    os.makedirs(folder, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--json", netlist, "--out-of-context", "--freq", "50", "--pre-pack",
               os.path.join(ROOT, "flow", "ooc_clocks.py"), "--seed", str(seed), "--placer", "static",
               "--report", f"{folder}/report.json", "--log", f"{folder}/nextpnr.log", "-q"]
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                            env={**os.environ, "OOC_CLOCKS": clocks})


def edit_units(source, target, old, new):
    with open(source) as handle:
        text = handle.read()
    if old not in text:
        raise SystemExit(f"FAIL: cannot derive {target}, '{old}' is not in {source}")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    return target


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def copy_build(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("placed.svg"))
    return target


def hand_off_tests(build, expect):
    folder = os.path.join(build, "hand_off")
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "pins.csv")

    def pin_table(lpf, top):
        if os.path.exists(table):
            os.remove(table)
        return run("pin_table.py", lpf, "--top", top, "--out", table)

    code, output = pin_table(PIN_TABLE_LPF, PIN_TABLE_TOP)
    written = open(table).read().splitlines() if os.path.exists(table) else []
    expect("pin_table writes every port bit and the differential complement", code == 0 and written == PIN_TABLE,
           output + "\n" + "\n".join(written))

    lpf = edit_units(PIN_TABLE_LPF, os.path.join(folder, "unknown_ball.lpf"), 'SITE "V23"', 'SITE "Z99"')
    code, output = pin_table(lpf, PIN_TABLE_TOP)
    expect("pin_table fails an unknown ball and writes no table", code == 1 and not os.path.exists(table)
           and "Z99 is not a CABGA554 pin" in output, output)

    lpf = edit_units(PIN_TABLE_LPF, os.path.join(folder, "no_standard.lpf"), 'PORT "mdio" IO_TYPE=LVCMOS25 ',
                     'PORT "mdio" ')
    code, output = pin_table(lpf, PIN_TABLE_TOP)
    expect("pin_table fails a pin without an I/O standard", code == 1 and "mdio has no IO_TYPE" in output, output)

    top = edit_units(PIN_TABLE_TOP, os.path.join(folder, "spare.sv"), "output logic hr_ck\n",
                     "output logic hr_ck,\n  output logic spare\n")
    code, output = pin_table(PIN_TABLE_LPF, top)
    expect("pin_table fails a port that the LPF does not place", code == 1 and "spare has no LOCATE" in output
           and "spare has no IOBUF" in output, output)

    top = edit_units(PIN_TABLE_TOP, os.path.join(folder, "parameter.sv"), "output logic [1:0] status",
                     "output logic [WIDTH-1:0] status")
    code, output = pin_table(PIN_TABLE_LPF, top)
    expect("pin_table fails a port list that it cannot parse", code == 1
           and "cannot parse the port 'output logic [WIDTH-1:0] status'" in output, output)

    # the release version against the VERSION register
    version = os.path.join(folder, "VERSION")
    with open(version, "w") as handle:
        handle.write("99.99\n")
    code, output = run("release.py", "--version-file", version, "usercode")
    expect("release fails a VERSION file that the VERSION register does not match", code == 1
           and "register 0x00630063, but DESIGN_VERSION is" in output, output)
    code, output = run("release.py", "usercode")
    number = re.search(r"^(\d+)$", output, re.M)
    expect("release derives the USERCODE of the repository's VERSION", code == 0 and number
           and "USERCODE 0x%08X" % int(number.group(1)) in output, output)

    # release folder with stand-in bitstreams that carry only the USERCODE command
    usercode = int(number.group(1)) if number else 0
    release = os.path.join(folder, "release")
    doc = os.path.join(release, "handoff.rst")

    def stand_in(name, code):
        with open(os.path.join(release, name), "wb") as handle:
            handle.write(b"\xff" * 64 + bytes([0xC2, 0x80, 0, 0]) + code.to_bytes(4, "big") + b"\x12\x34"
                         + bytes([0x5E, 0, 0, 0]) + b"\xff" * 4)

    def hand_off(flash_code=usercode, flash_bytes=4096, tamper=False, stray=False):
        shutil.rmtree(release, ignore_errors=True)
        os.makedirs(release)
        stand_in("knn_top.bit", usercode)
        stand_in("knn_top_flash.bin", flash_code)
        shutil.copy(table, os.path.join(release, "knn_top_pins.csv"))
        subprocess.run("sha256sum knn_top.bit knn_top_flash.bin knn_top_pins.csv > SHA256SUMS", shell=True,
                       cwd=release, check=True)
        if tamper:
            with open(os.path.join(release, "knn_top_pins.csv"), "a") as handle:
                handle.write("spare,A1,0,LVCMOS33,n/a,n/a,default,in\n")
        if stray:
            with open(os.path.join(release, "notes.txt"), "w") as handle:
                handle.write("not listed\n")
        with open(doc, "w") as handle:
            handle.write("Release hand-off\n================\n\nFiles\n-----\n\nLoading\n-------\n\nkept\n")
        return run("release.py", "handoff", "--folder", release, "--flash-bytes", str(flash_bytes), "--doc", doc)

    pin_table(PIN_TABLE_LPF, PIN_TABLE_TOP)
    code, output = hand_off()
    text = open(doc).read()
    expect("release writes the file table of a checked hand-off", code == 0
           and re.search(r"``knn_top_flash.bin``\s+82\s+[0-9a-f]{64}\s+[0-9a-f]{7}\n", text)
           and "\nLoading\n-------\n\nkept\n" in text, output + "\n" + text)

    code, output = hand_off(flash_code=usercode + 1)
    expect("release fails a flash image with another USERCODE", code == 1
           and "knn_top_flash.bin carries USERCODE 0x%08X" % (usercode + 1) in output, output)

    code, output = hand_off(flash_bytes=80)
    expect("release fails a flash image larger than the flash", code == 1
           and "knn_top_flash.bin takes 82 bytes, more than the flash's 80" in output, output)

    code, output = hand_off(stray=True)
    expect("release fails a file in the folder that SHA256SUMS does not list", code == 1
           and "the folder holds handoff.rst" not in output and "notes.txt" in output, output)

    code, output = hand_off(tamper=True)
    expect("release fails a file that does not match SHA256SUMS", code == 1
           and "knn_top_pins.csv does not match its line in SHA256SUMS" in output, output)


def summary(results):
    passed = sum(1 for _, condition in results if condition)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=None, help="scratch folder, a temporary folder by default")
    parser.add_argument("--placer", default="static", help="nextpnr placer, static as in the Makefile")
    parser.add_argument("--hand-off-only", action="store_true", help="run only the tests of the release hand-off")
    arguments = parser.parse_args()
    build = arguments.build or tempfile.mkdtemp(prefix="flow_tests_")
    os.makedirs(build, exist_ok=True)

    for tool in ("yosys", "nextpnr-ecp5", "rsvg-convert"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not installed")
            print("0 passed, 1 failed")
            return 1

    results = []

    def expect(name, condition, output):
        results.append((name, condition))
        print(f"{'ok  ' if condition else 'MISS'} {name}")
        if not condition:
            print("     " + output.strip().replace("\n", "\n     ")[-3000:])

    # release hand-off
    hand_off_tests(build, expect)
    if arguments.hand_off_only:
        return summary(results)

    # designs and place and route
    good = synthesize(os.path.join(build, "synth_good"), raw=False)
    raw = synthesize(os.path.join(build, "synth_raw"), raw=True)
    mixed = synthesize(os.path.join(build, "synth_mixed"), mixed=True)
    pins = synthesize_pins(os.path.join(build, "synth_pins"), wrong_clock=False)
    wrong_pins = synthesize_pins(os.path.join(build, "synth_wrong_pins"), wrong_clock=True)
    fabric_strobe = synthesize_pins(os.path.join(build, "synth_fabric_strobe"), wrong_clock=False, fabric_strobe=True)
    with open(LPF) as handle:
        fast_lpf = handle.read().replace('"clock_a" 125 MHz', '"clock_a" 450 MHz')
    if '"clock_a" 450 MHz' not in fast_lpf:
        print("FAIL: cannot derive the over-constrained LPF")
        print("0 passed, 1 failed")
        return 1
    fast = os.path.join(build, "fast.lpf")
    with open(fast, "w") as handle:
        handle.write(fast_lpf)
    open_lpf = "".join(line for line in fast_lpf.splitlines(keepends=True)
                       if not line.startswith('FREQUENCY PORT "clock_b"'))
    unconstrained = os.path.join(build, "unconstrained.lpf")
    with open(unconstrained, "w") as handle:
        handle.write(open_lpf.replace('"clock_a" 450 MHz', '"clock_a" 125 MHz'))
    seeds = os.path.join(build, "seeds")
    jobs = [place_and_route(good, os.path.join(seeds, "pnr", "seed1"), LPF, 1, arguments.placer),
            place_and_route(good, os.path.join(seeds, "pnr", "seed2"), LPF, 2, arguments.placer),
            place_and_route(good, os.path.join(seeds, "pnr", "seed3"), fast, 3, arguments.placer),
            place_and_route(good, os.path.join(seeds, "pnr", "seed4"), LPF, 4, arguments.placer),
            place_and_route(raw, os.path.join(build, "raw"), LPF, 1, arguments.placer),
            place_and_route(mixed, os.path.join(build, "mixed"), LPF, 1, arguments.placer),
            place_and_route(good, os.path.join(build, "unconstrained"), unconstrained, 1, arguments.placer),
            place_and_route(pins, os.path.join(build, "pins"), PIN_LPF, 1, arguments.placer),
            place_and_route(wrong_pins, os.path.join(build, "wrong_pins"), PIN_LPF, 1, arguments.placer),
            place_and_route(fabric_strobe, os.path.join(build, "fabric_strobe"), PIN_LPF, 1, arguments.placer)]
    codes = [job.wait(timeout=1800) for job in jobs]
    seed1 = os.path.join(seeds, "pnr", "seed1")
    seed3 = os.path.join(seeds, "pnr", "seed3")
    expect("nextpnr routes the test designs", codes[:2] + codes[3:] == [0] * 9, f"exit codes {codes}")
    expect("nextpnr fails the over-constrained seed", codes[2] != 0, f"exit codes {codes}")

    # place-and-route report
    code, output = run("pnr_report.py", seed1, "--out", os.path.join(build, "seed1.md"))
    expect("pnr_report passes the routed design", code == 0 and all(f"| {clock} |" in output for clock in CLOCKS)
           and output.count("| PASS |") == len(CLOCKS) and os.path.exists(os.path.join(build, "seed1.md")), output)

    code, output = run("pnr_report.py", seed3)
    expect("pnr_report fails a clock that misses its target", code != 0
           and "FAIL: clock clock_a misses its target" in output and "| FAIL |" in output, output)

    code, output = run("pnr_report.py", os.path.join(build, "unconstrained"))
    expect("pnr_report fails a clock without a frequency constraint", code != 0
           and "clock clock_b has no frequency constraint" in output, output)

    broken = copy_build(seed1, os.path.join(build, "truncated_report"))
    with open(os.path.join(broken, "report.json")) as handle:
        text = handle.read()
    with open(os.path.join(broken, "report.json"), "w") as handle:
        handle.write(text[: len(text) // 2])
    code, output = run("pnr_report.py", broken)
    expect("pnr_report fails a truncated report.json", code != 0 and "cannot read" in output, output)

    broken = copy_build(seed1, os.path.join(build, "garbled_log"))
    with open(os.path.join(broken, "nextpnr.log")) as handle:
        text = handle.read()
    with open(os.path.join(broken, "nextpnr.log"), "w") as handle:
        handle.write(text.replace("MHz (PASS at", "MHz (PASSED at", 1))
    code, output = run("pnr_report.py", broken)
    expect("pnr_report fails a log line it cannot parse", code != 0 and "unparsed line" in output, output)

    broken = copy_build(seed1, os.path.join(build, "hold_log"))
    with open(os.path.join(broken, "nextpnr.log"), "a") as handle:
        handle.write("Info: 3 Hold/min time violations (showing 10 worst paths):\n")
    code, output = run("pnr_report.py", broken)
    expect("pnr_report fails reported hold violations", code != 0 and "3 hold violations" in output, output)

    # crossings
    code, output = run("crossing_check.py", seed1, "--out", os.path.join(build, "crossings.md"))
    missing = [kind for kind in KINDS if f"| {kind} |" not in output]
    expect("crossing_check passes the synchronized design and finds every kind of crossing",
           code == 0 and not missing, output + f"\nkinds not found: {missing}")

    # the request FIFO only tests the merged pointers while yosys still merges them
    with open(good) as handle:
        netnames = json.load(handle)["modules"]["flow_crossings"]["netnames"]
    pointers = [netnames.get(f"requests.{name}", {}).get("bits") for name in ("write_pointer", "committed_pointer")]
    merged = pointers[0] is not None and pointers[0] == pointers[1]
    row = next((line for line in output.splitlines() if "| distributed RAM | requests |" in line), "")
    expect("crossing_check passes a unit FIFO whose write pointer yosys merged with its committed pointer",
           code == 0 and merged and row.endswith("| pass |"), output + f"\nmerged {merged}, row '{row}'")

    with open(os.path.join(seed1, "nextpnr.log")) as handle:
        pin_to_pin = any(line.startswith("Info: Max delay <async>") and line.split("->")[1].strip().startswith("<async>")
                         for line in handle)
    expect("crossing_check matches the pin-to-pin delay of nextpnr", code == 0 and pin_to_pin
           and "disagree with nextpnr" not in output, output + f"\npin-to-pin line in the log: {pin_to_pin}")

    broken = copy_build(seed1, os.path.join(build, "no_alias"))
    with open(os.path.join(broken, "routed.json")) as handle:
        routed = json.load(handle)
    stripped = 0
    for name, record in next(iter(routed["modules"].values()))["netnames"].items():
        if name.startswith("requests.committed_pointer[") and "hdlname" in record.get("attributes", {}):
            del record["attributes"]["hdlname"]
            stripped += 1
    with open(os.path.join(broken, "routed.json"), "w") as handle:
        json.dump(routed, handle)
    code, output = run("crossing_check.py", broken)
    expect("crossing_check fails the merged unit FIFO once its write pointer name is removed", code != 0
           and stripped > 0 and "RAM requests.banks[0].store" in output, output + f"\n{stripped} names removed")

    code, output = run("crossing_check.py", os.path.join(build, "raw"))
    expect("crossing_check fails a raw flop-to-flop crossing", code != 0
           and "reaches raw_a" in output and "without a synchronizer" in output, output)
    expect("crossing_check fails a RAM between two clocks that no unit FIFO addresses", code != 0
           and "RAM raw.store" in output and "written on clock_a and read on clock_b but is not addressed by one "
           "unit FIFO's write and read pointers" in output, output)

    # the mixed block is read as a crossing primitive beside those of rtl/cdc
    primitives = os.path.join(build, "mixed_primitives")
    shutil.rmtree(primitives, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl", "cdc"), primitives)
    shutil.copy2(MIXED, primitives)
    with open(os.path.join(build, "mixed", "routed.json")) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    capture = [cell["connections"]["Q"][0] for name, cell in module["cells"].items()
               if cell["type"] == "TRELLIS_FF" and "capture.sample_out" in name]
    names = sorted(f"{name} {record.get('attributes', {}).get('hdlname', '')}".strip()
                   for name, record in module["netnames"].items() if set(capture) & set(record["bits"]))
    nameless = len(capture) == 1 and not any("sample_out" in name for name in names)
    code, output = run("crossing_check.py", os.path.join(build, "mixed"), "--rtl", primitives)
    failures = [line for line in output.splitlines() if line.startswith("FAIL:")]
    expect("crossing_check fails a nameless capture in the always block of a synchronizer", code != 0 and nameless
           and len(failures) == 1 and "total_p[0] reaches raw_a" in failures[0]
           and "| clock_p | clock_a | level | mixed.capture.meta | 1 |" in output
           and "without a synchronizer" in failures[0],
           output + f"\nnames of the capture register {names}")

    broken = copy_build(seed1, os.path.join(build, "truncated_sdf"))
    with open(os.path.join(broken, "routed.sdf")) as handle:
        text = handle.read()
    with open(os.path.join(broken, "routed.sdf"), "w") as handle:
        handle.write(text[: len(text) * 2 // 3])
    code, output = run("crossing_check.py", broken)
    expect("crossing_check fails a truncated SDF file", code != 0 and "FAIL" in output, output)

    broken = copy_build(seed1, os.path.join(build, "scaled_sdf"))
    with open(os.path.join(broken, "routed.sdf")) as handle:
        text = handle.read()
    with open(os.path.join(broken, "routed.sdf"), "w") as handle:
        handle.write(text.replace("(TIMESCALE 1ps)", "(TIMESCALE 2ps)"))
    code, output = run("crossing_check.py", broken)
    expect("crossing_check fails delays that disagree with nextpnr", code != 0
           and "disagree with nextpnr" in output, output)

    # interface delays and budgets
    pin_build = os.path.join(build, "pins")
    code, output = run("interface_budget.py", pin_build, "--delays-only")
    expect("interface_budget extracts every interface pin of the pin-level design", code == 0
           and "160 pin paths in 23 groups extracted" in output, output)

    # the pin-level design moves whenever a pin module changes, so this case takes a shorter FT601 output
    # delay to keep every margin clear of zero
    code, output = run("interface_budget.py", pin_build,
                       "--assume", "ft_output_delay=1.0,6.0", "--out", os.path.join(build, "budgets.md"),
                       "--rst", os.path.join(build, "budgets.rst"))
    expect("interface_budget passes every budget with figures that leave margin", code == 0
           and "18 budgets, 0 margins below zero" in output and os.path.exists(os.path.join(build, "budgets.rst")),
           output)

    code, output = run("interface_budget.py", pin_build, "--assume", "ft_setup=6")
    expect("interface_budget fails a budget whose margin is negative", code != 0
           and "FAIL: FPGA to FT601, ft_wr_n: setup margin" in output, output)

    code, output = run("interface_budget.py", os.path.join(build, "fabric_strobe"), "--delays-only")
    expect("interface_budget fails a bridge output that passes a LUT after its register", code != 0
           and "the output of ft_wr_n comes from" in output and "expected its I/O cell register alone" in output,
           output)

    code, output = run("interface_budget.py", os.path.join(build, "wrong_pins"), "--delays-only")
    expect("interface_budget fails a pad sampled on another clock", code != 0
           and "the input of ft_data[0] is timed by search_clock" in output, output)

    broken = copy_build(pin_build, os.path.join(build, "unconnected_pin"))

    def disconnect(module):
        return module["ports"].pop("ft_wr_n", None) is not None

    removed = edit_routed(broken, disconnect)
    code, output = run("interface_budget.py", broken, "--delays-only")
    expect("interface_budget fails a port missing from the routed netlist", code != 0 and removed
           and "no pad for the port ft_wr_n" in output, output + f"\npad removed: {removed}")

    broken = copy_build(pin_build, os.path.join(build, "cut_path"))

    def cut(module):
        connections = module["cells"].get("hr_cs_n$tr_io", {}).get("connections", {})
        return bool(connections.pop("I", None))

    removed = edit_routed(broken, cut)
    code, output = run("interface_budget.py", broken, "--delays-only")
    expect("interface_budget fails an output that no register drives", code != 0 and removed
           and "the output of hr_cs_n is not connected" in output, output + f"\nconnection removed: {removed}")

    code, output = run("crossing_check.py", pin_build)
    expect("crossing_check takes the ft_clk edge marker as a fixed-phase crossing into the bridge", code == 0
           and "edge marker, bounded in the FT601 budget" in output, output)

    broken = copy_build(pin_build, os.path.join(build, "no_marker"))

    def unname_marker(module):
        names = [name for name in module["netnames"] if name.endswith("toggle_seen")]
        for name in names:
            module["netnames"].pop(name)
        for record in module["netnames"].values():
            attributes = record.get("attributes", {})
            if str(attributes.get("hdlname", "")).endswith("toggle_seen"):
                attributes.pop("hdlname")
                names.append("hdlname")
        return bool(names)

    removed = edit_routed(broken, unname_marker)
    code, output = run("interface_budget.py", broken)
    expect("interface_budget fails when the bridge samples no ft_clk edge marker", code != 0 and removed
           and "0 registers drive toggle_seen" in output, output + f"\nnames removed: {removed}")
    code, output = run("crossing_check.py", broken)
    expect("crossing_check fails the edge marker once its sample register is not known by name", code != 0
           and "ft_clk -> clocks.bridge_clock_pll" in output and "without a synchronizer" in output, output)

    code, output = run("interface_budget.py", pin_build, "--trellis", os.path.join(build, "missing", "cells.json"))
    expect("interface_budget fails without the Trellis timing database", code != 0
           and "no Trellis timing database" in output, output)

    # placement picture
    picture = os.path.join(build, "pins.png")
    code, output = run("placement_picture.py", os.path.join(pin_build, "routed.json"), "--out", picture)
    expect("placement_picture draws the pin-level design", code == 0 and os.path.exists(picture)
           and os.path.getsize(picture) <= 200 * 1024, output)

    broken = copy_build(pin_build, os.path.join(build, "unplaced"))

    def unplace(module):
        count = 0
        for cell in module["cells"].values():
            count += cell.get("attributes", {}).pop("NEXTPNR_BEL", None) is not None
        return count

    removed = edit_routed(broken, unplace)
    code, output = run("placement_picture.py", os.path.join(broken, "routed.json"), "--out",
                       os.path.join(build, "unplaced.png"))
    expect("placement_picture fails a netlist without placement", code != 0 and removed > 0
           and "no cell with a NEXTPNR_BEL location" in output, output)

    # run record
    runs = os.path.join(build, "runs")
    shutil.rmtree(runs, ignore_errors=True)
    code, output = run("run_record.py", "--build", seeds, "--seeds", "1 2 3 4", "--seed", "1", "--runs", runs,
                       "--date", "2000-01-01")
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    record = os.path.join(runs, f"2000-01-01-pnr-{commit}")
    files = sorted(os.listdir(record)) if os.path.isdir(record) else []
    picture = os.path.join(record, "placement.png")
    small = os.path.exists(picture) and os.path.getsize(picture) <= 200 * 1024
    expect("run_record records a passing run with one failing seed", code == 0
           and files == ["README.md", "placement.png", "seed2.md", "seed3.md", "seed4.md"] and small,
           output + f"\nfiles {files}")
    if files:
        with open(os.path.join(record, "README.md")) as handle:
            text = handle.read()
        expect("the run record lists every seed and the failing one", all(f"| {seed} |" in text for seed in range(1, 5))
               and "missed: clock_a" in text and "## Before and after" in text, text)

    with open(os.path.join(record, "README.md"), "a") as handle:
        handle.write("kept\n")
    code, output = run("run_record.py", "--build", seeds, "--seeds", "1 2 3 4", "--seed", "1", "--runs", runs,
                       "--date", "2000-01-01")
    with open(os.path.join(record, "README.md")) as handle:
        kept = handle.read().endswith("kept\n")
    expect("run_record never overwrites a record in runs/", code == 0 and kept and "is kept" in output, output)

    shutil.rmtree(runs, ignore_errors=True)
    stopped = copy_build(os.path.join(seeds, "pnr", "seed2"), os.path.join(seeds, "pnr", "seed6"))
    os.remove(os.path.join(stopped, "report.json"))
    with open(os.path.join(stopped, "not_routed.txt"), "w") as handle:
        handle.write("inputs\noveruse rose\n")
    code, output = run("run_record.py", "--build", seeds, "--seeds", "1 2 3 5 6", "--seed", "3", "--runs", runs,
                       "--date", "2000-01-01")
    shutil.rmtree(stopped)
    written = os.path.exists(os.path.join(record, "README.md"))
    text = open(os.path.join(record, "README.md")).read() if written else ""
    expect("run_record fails a failing committed seed, a missing seed and a stopped seed, and still writes the record",
           code != 0 and written and "does not meet every target" in output and "Seeds 5, 6 were not reported" in output
           and "not routed, stopped: overuse rose" in text, output)

    # unit outputs
    files = os.path.join(build, "outputs_files.f")
    with open(files, "w") as handle:
        handle.write(f"{os.path.join(ROOT, 'rtl/primitives/ecp5_cells.sv')}\n{OUTPUTS_DESIGN}\n")
    outputs = os.path.join(build, "outputs")
    code, output = run("unit_outputs.py", "--units", UNITS, "--files", files, "--top", "flow_outputs",
                       "--build", outputs)
    expected = ["| flow_handshake | ready |", "| flow_handshake | echo |", "| flow_memory | raw_word |",
                "| flow_group | ready |", "| flow_group | raw_word |"]
    expect("unit_outputs passes the listed outputs and finds the ready, the feed-through and the RAM latch",
           code == 0 and all(row in output for row in expected) and "| flow_group | sum |" not in output
           and "| flow_adder |" not in output and "| flow_memory | word |" not in output, output)
    netlist = os.path.join(outputs, "flow_outputs_units.json")

    code, output = run("unit_outputs.py", "--units", UNITS, "--files", files, "--top", "flow_outputs_late",
                       "--build", os.path.join(build, "outputs_late"))
    expect("unit_outputs fails a sum added after its register", code != 0
           and "output flow_adder.total is not registered and not listed" in output
           and "output flow_group.sum is not registered and not listed" in output, output)

    units = edit_units(UNITS, os.path.join(build, "units_stale.rst"), "flow_memory     raw_word",
                       "flow_memory     word    ")
    code, output = run("unit_outputs.py", "--units", units, "--netlist", netlist)
    expect("unit_outputs fails a listed output that is registered", code != 0
           and "listed output flow_memory.word is registered or does not exist" in output
           and "output flow_memory.raw_word is not registered and not listed" in output, output)

    units = edit_units(UNITS, os.path.join(build, "units_reason.rst"), "feed-through of value", " " * 21)
    code, output = run("unit_outputs.py", "--units", units, "--netlist", netlist)
    expect("unit_outputs fails an output listed without a reason", code != 0
           and "output flow_handshake.echo is listed without a reason" in output, output)

    units = edit_units(UNITS, os.path.join(build, "units_missing.rst"), "flow_adder      flow_group",
                       "flow_adders     flow_group")
    code, output = run("unit_outputs.py", "--units", units, "--netlist", netlist)
    expect("unit_outputs fails a unit that is not in the design", code != 0
           and "unit flow_adders is not in the design" in output, output)

    units = edit_units(UNITS, os.path.join(build, "units_heading.rst"), "Unregistered outputs\n",
                       "Unregistered output\n")
    code, output = run("unit_outputs.py", "--units", units, "--netlist", netlist)
    expect("unit_outputs fails a document without the table", code != 0 and "has no section" in output, output)

    # routed delays of the listed outputs
    flat = os.path.join(build, "outputs_flat")
    os.makedirs(flat, exist_ok=True)
    script = (f"read_slang --top flow_outputs {os.path.join(ROOT, 'rtl/primitives/ecp5_cells.sv')} {OUTPUTS_DESIGN}; "
              f"hierarchy -check -top flow_outputs; synth_ecp5 -nowidelut -top flow_outputs -json {flat}/synth.json")
    subprocess.run(["yosys", "-q", "-l", f"{flat}/yosys.log", "-p", script], check=True, timeout=600,
                   stdout=subprocess.DEVNULL)
    routed = os.path.join(flat, "pnr", "seed1")
    os.makedirs(routed, exist_ok=True)
    code = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", f"{flat}/synth.json", "--freq", "50", "--seed", "1",
                           "--placer", arguments.placer, "--report", f"{routed}/report.json",
                           "--detailed-timing-report", "--write", f"{routed}/routed.json", "--sdf",
                           f"{routed}/routed.sdf", "--log", f"{routed}/nextpnr.log", "-q"],
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=600).returncode
    code, output = run("unit_outputs.py", "--units", UNITS, "--netlist", netlist, "--top", "flow_outputs",
                       "--routed", routed, "--synth", f"{flat}/synth.json")
    expect("unit_outputs times each listed output through its routed net", code == 0
           and "every listed output is timed in the routed netlist" in output
           and re.search(r"\| flow_handshake \| ready \| 1 \| 0 \| [\d.]+ to pad \| \S+ \| [\d.]+ \| net \|", output)
           and re.search(r"\nflow_memory +raw_word +block RAM without its output register +[\d.]+ to pad\n", output)
           and re.search(r"\nflow_handshake +echo +feed-through of value +none\n", output), output)

    # without the net of ready, the path between its registers stands in for it
    merged = copy_build(routed, os.path.join(build, "outputs_merged"))

    def merge_ready(module):
        names = [name for name in module["netnames"] if name.startswith("ready$")]
        for name in names:
            del module["netnames"][name]
        return names

    removed = edit_routed(merged, merge_ready)
    code, output = run("unit_outputs.py", "--units", UNITS, "--netlist", netlist, "--top", "flow_outputs",
                       "--routed", merged, "--synth", f"{flat}/synth.json")
    expect("unit_outputs bounds an output that has no routed net by its registers and pads", code == 0 and removed
           and re.search(r"\| flow_handshake \| ready \| 1 \| 1 \| [\d.]+ pad bound \| \S+ \| [\d.]+ \| \w+ bound \|",
                     output), output)

    renamed = copy_build(routed, os.path.join(build, "outputs_renamed"))

    def rename(module):
        module["netnames"] = {f"renamed.{name}": record for name, record in module["netnames"].items()}
        for cell in module["cells"].values():
            cell.get("attributes", {}).pop("src", None)
        return True

    edit_routed(renamed, rename)
    code, output = run("unit_outputs.py", "--units", UNITS, "--netlist", netlist, "--top", "flow_outputs",
                       "--routed", renamed, "--synth", f"{flat}/synth.json")
    expect("unit_outputs fails an output that the routed netlist does not hold", code != 0
           and "FAIL: routed: group.handshake.ready has no net in the routed netlist" in output
           and "cannot be found there" in output, output)

    code, output = run("unit_outputs.py", "--units", UNITS, "--netlist", netlist, "--top", "flow_outputs",
                       "--routed", routed, "--synth", good)
    expect("unit_outputs fails a seed that was not placed from the given netlist", code != 0
           and "so the seed was not placed from it" in output, output)

    # out-of-context table
    ooc = os.path.join(build, "ooc_build")
    shutil.rmtree(ooc, ignore_errors=True)
    jobs = []
    for unit, clocks in (("flow_adder", "clock=50"), ("flow_handshake", "clock=900")):
        folder = os.path.join(ooc, "ooc", unit)
        synthesize_unit(folder, unit)
        for seed in (1, 2):
            jobs.append(place_unit(os.path.join(folder, f"seed{seed}"), os.path.join(folder, f"{unit}.json"),
                                   clocks, seed))
    codes = [job.wait(timeout=600) for job in jobs]
    code, output = run("ooc_units.py", "--units", UNITS, "--build", ooc, "--tabulate", "--only", "flow_adder")
    expect("ooc_units passes a unit above its target on two seeds", code == 0 and codes[:2] == [0, 0]
           and "| flow_adder | clock | 50 |" in output and "| pass |" in output, output + f"\nexit codes {codes}")

    code, output = run("ooc_units.py", "--units", UNITS, "--build", ooc, "--tabulate", "--only",
                       "flow_adder flow_handshake")
    expect("ooc_units fails a unit below its target", code != 0 and codes[2:] != [0, 0]
           and "flow_handshake: clock clock misses 900 MHz" in output and "| FAIL |" in output, output)

    units = edit_units(UNITS, os.path.join(build, "units_clock.rst"), "flow_adder      flow_group  clock 50",
                       "flow_adder      flow_group  clk 50  ")
    code, output = run("ooc_units.py", "--units", units, "--build", ooc, "--tabulate", "--only", "flow_adder")
    expect("ooc_units fails a clock that is not a port of the unit", code != 0
           and "flow_adder has no clock port clk" in output, output)

    os.remove(os.path.join(ooc, "ooc", "flow_adder", "seed2", "report.json"))
    code, output = run("ooc_units.py", "--units", UNITS, "--build", ooc, "--tabulate", "--only", "flow_adder")
    expect("ooc_units fails a seed without a report", code != 0
           and "flow_adder, seed 2: cannot read the report" in output, output)

    # router watch
    watch = os.path.join(build, "route_watch")
    os.makedirs(watch, exist_ok=True)
    falling = [max(90000 // (i + 1), 3 if i < 90 else 0) for i in range(95)]
    rising = [max(90000 // (i + 1), 230) if i < 40 else 230 * (i - 38) for i in range(80)]
    logs = {}
    for name, series in (("falling", falling), ("rising", rising)):
        logs[name] = os.path.join(watch, f"{name}.log")
        with open(logs[name], "w") as handle:
            for i, overuse in enumerate(series):
                handle.write(f"Info:     iter={i + 1} wires=1000000 overused={overuse} overuse={overuse} archfail=NA\n")
    code, output = run("route_watch.py", "--folder", watch, "--check-log", logs["falling"])
    expect("route_watch lets a converging router run", code == 0 and "converging" in output, output)
    code, output = run("route_watch.py", "--folder", watch, "--check-log", logs["rising"])
    expect("route_watch stops a router whose overuse rises", code == 3 and "stopped" in output, output)
    code, output = run("route_watch.py", "--folder", watch, "--check-log", os.path.join(watch, "missing.log"))
    expect("route_watch fails a missing log", code == 2 and "cannot read" in output, output)

    seed = os.path.join(watch, "seed")
    os.makedirs(seed, exist_ok=True)
    with open(os.path.join(seed, "inputs.sha"), "w") as handle:
        handle.write("inputs-one\n")
    writer = ("import sys, time\n"
              "with open(sys.argv[1], 'w') as log:\n"
              "    for line in open(sys.argv[2]):\n"
              "        log.write(line); log.flush(); time.sleep(0.05)\n"
              "    time.sleep(600)\n")
    started = time.monotonic()
    code, output = run("route_watch.py", "--folder", seed, "--", sys.executable, "-c", writer,
                       os.path.join(seed, "nextpnr.log"), logs["rising"])
    expect("route_watch stops a diverging seed and marks it not routed", code == 3
           and os.path.exists(os.path.join(seed, "not_routed.txt")) and time.monotonic() - started < 120, output)
    code, output = run("route_watch.py", "--folder", seed, "--", "false")
    expect("route_watch does not run a stopped seed again on the same inputs", code == 3
           and "not routed on these inputs" in output, output)

    return summary(results)


if __name__ == "__main__":
    sys.exit(main())
