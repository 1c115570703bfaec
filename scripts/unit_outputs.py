#!/usr/bin/env python3
"""Find the outputs of every unit that no flip-flop drives directly, from a synthesis that keeps the units."""
import argparse
import json
import os
import re
import subprocess
import sys
import threading

from crossing_check import CheckError as RoutedError
from output_paths import detail_table, measure, rst_table
from unit_table import TableError, read_exceptions, read_units

LOGIC = {"LUT4", "CCU2C", "CCU2D", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "MULT18X18D"}
PASSIVE = {"DELAYF", "DELAYG"}
BIT_INDEX = re.compile(r"\[\d+\]$")
GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|PFUMX|L6MUX21|MULT18X18D|DP16KD)(_|$)"
                       r"|\.\d+_DO(_\d+)?$")
MEMORY_INDEX = re.compile(r"(\.\d+)+$")


class CheckError(Exception):
    pass


def synthesize(files, top, units, netlist, log):
    try:
        with open(files) as handle:
            sources = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise CheckError(f"cannot read the file list: {error}")
    keep = " ".join(f"setattr -mod -set keep_hierarchy 1 {unit} {unit}$*;" for unit in units)
    script = (f"read_slang --keep-hierarchy --top {top} {' '.join(sources)}; hierarchy -check -top {top}; {keep} "
              f"synth_ecp5 -nowidelut -top {top} -json {netlist}")
    try:
        subprocess.run(["yosys", "-q", "-l", log, "-p", script], check=True, timeout=3600,
                       stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    except FileNotFoundError:
        raise CheckError("yosys is not installed")
    except subprocess.CalledProcessError as error:
        raise CheckError(f"yosys failed, see {log}: {error.stderr.strip()[-500:]}")
    except subprocess.TimeoutExpired:
        raise CheckError("yosys did not finish within an hour")


def base_name(module):
    return module.split("$", 1)[0]


def strip_index(name):
    return BIT_INDEX.sub("", name)


def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    return value.strip() if isinstance(value, str) else value


def source_line(cell):
    for part in str(cell.get("attributes", {}).get("src", "")).split("|"):
        match = re.match(r"(.+\.s?v):(\d+)", part)
        if match and "share/yosys" not in match.group(1):
            return f"{os.path.basename(match.group(1))}:{match.group(2)}"
    return None


class Source:
    """What reaches one bit through wires and logic: state elements, input port bits and the LUT depth."""

    def __init__(self, leaves=(), inputs=(), levels=0, registers=()):
        self.leaves = frozenset(leaves)
        self.inputs = frozenset(inputs)
        self.levels = levels
        self.registers = frozenset(registers)

    @staticmethod
    def merge(sources, extra_levels=0):
        leaves, inputs, registers, levels = set(), set(), set(), 0
        for source in sources:
            leaves |= source.leaves
            inputs |= source.inputs
            registers |= source.registers
            levels = max(levels, source.levels)
        return Source(leaves, inputs, levels + extra_levels, registers)

    def prefixed(self, instance, levels):
        def name(leaf):
            return leaf if leaf.startswith("register ") else f"{instance}.{leaf}"
        return Source({name(leaf) for leaf in self.leaves}, (), self.levels + levels,
                      {name(leaf) for leaf in self.registers})

    def single_register(self):
        """The register that drives the bit through wires alone, if there is one."""
        if self.levels == 0 and not self.inputs and len(self.leaves) == 1 and self.leaves == self.registers:
            return next(iter(self.leaves))
        return None


class Module:
    def __init__(self, design, name):
        self.design = design
        self.name = name
        data = design.modules[name]
        self.ports = {port: (record["direction"], record["bits"]) for port, record in data["ports"].items()}
        self.cells = data["cells"]
        self.input_bits = {}
        for port, (direction, bits) in self.ports.items():
            if direction == "input":
                for index, bit in enumerate(bits):
                    self.input_bits[bit] = (port, index)
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo":
                continue
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {cell_name} of {name} has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (cell_name, port, index)
        self.names = {}
        for net, record in data["netnames"].items():
            hidden = record.get("hide_name", 0) or net.startswith("$")
            rank = (hidden, bool(GENERATED.search(net)), net in self.ports, len(net))
            for index, bit in enumerate(record["bits"]):
                if isinstance(bit, int):
                    label = net if len(record["bits"]) == 1 else f"{net}[{index}]"
                    if bit not in self.names or rank < self.names[bit][0]:
                        self.names[bit] = (rank, label)
        self.memo = {}
        self.active = set()
        self.outputs = {}

    def bit_name(self, bit):
        return strip_index(self.names[bit][1]) if bit in self.names else f"net {bit}"

    def register_name(self, cell_name, bit):
        name = self.bit_name(bit)
        if GENERATED.search(name) or name.startswith("net "):
            line = source_line(self.cells[cell_name])
            return f"register of {line}" if line else "register without a name"
        return name

    def memory_name(self, cell_name):
        return MEMORY_INDEX.sub("", cell_name)

    def child(self, cell):
        return self.design.module(cell["type"]) if self.design.is_module(cell["type"]) else None

    def input_sources(self, cell, ports, levels):
        bits = []
        for port in ports:
            bits.extend(cell["connections"].get(port, []))
        return Source.merge([self.trace(bit) for bit in bits], levels)

    def cell_source(self, cell_name, port, index):
        """Classify one cell output: ('register', name), ('clock', name) or ('logic', Source)."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        directions = cell["port_directions"]
        inputs = [name for name, direction in directions.items() if direction == "input"]

        child = self.child(cell)
        if child is not None:
            status, detail = child.output(port, index)
            if status in ("clock", "constant"):
                return status, f"{cell_name}.{detail}"
            if status == "register":
                detail = Source([detail], (), 0, [detail])
            mapped = [detail.prefixed(cell_name, 0)]
            for child_port, child_index in detail.inputs:
                bit = cell["connections"][child_port][child_index]
                source = self.trace(bit)
                mapped.append(Source(source.leaves, source.inputs, source.levels + detail.levels, source.registers))
            merged = Source.merge(mapped)
            register = merged.single_register()
            return ("register", register) if register else ("logic", merged)

        if kind == "TRELLIS_FF":
            return "register", self.register_name(cell_name, cell["connections"][port][index])
        if kind in ("IDDRX1F", "ODDRX1F"):
            return "register", f"{cell_name} ({kind})"
        if kind == "DP16KD":
            side = port[2]
            if parameter(cell, f"REGMODE_{side}", "NOREG") == "OUTREG":
                return "register", f"{self.memory_name(cell_name)} output register"
            return "logic", Source([f"{self.memory_name(cell_name)} (block RAM without output register)"])
        if kind == "MULT18X18D":
            if port.startswith("P") or port == "SIGNEDP":
                if parameter(cell, "REG_OUTPUT_CLK", "NONE") != "NONE":
                    return "register", f"{cell_name} output register"
            leaves, traced = [], []
            for group, prefix in (("A", ("A", "SIGNEDA", "SOURCEA")), ("B", ("B", "SIGNEDB", "SOURCEB"))):
                if parameter(cell, f"REG_INPUT{group}_CLK", "NONE") != "NONE":
                    leaves.append(f"{cell_name} input register {group}")
                else:
                    traced.extend(name for name in inputs if re.match(rf"({'|'.join(prefix)})\d*$", name))
            source = self.input_sources(cell, traced, 1)
            return "logic", Source.merge([source, Source(leaves, (), 1)])
        if kind == "TRELLIS_DPR16X4":
            source = self.input_sources(cell, [name for name in inputs if name.startswith("RAD")], 1)
            return "logic", Source.merge([source, Source([f"{self.memory_name(cell_name)} (distributed RAM)"], (), 1)])
        if kind in ("CCU2C", "CCU2D"):
            # a carry chain counts as one level however long it is
            carry = self.input_sources(cell, ["CIN"], 0)
            return "logic", Source.merge([carry, self.input_sources(cell, [name for name in inputs if name != "CIN"],
                                                                    1)])
        if kind in LOGIC:
            return "logic", self.input_sources(cell, inputs, 1)
        if kind in PASSIVE:
            if port == "CFLAG":
                return "register", f"{cell_name} delay counter"
            return "logic", self.input_sources(cell, ["A"], 0)
        if kind == "TRELLIS_IO":
            pads = [self.bit_name(bit) for bit in cell["connections"].get("B", []) if isinstance(bit, int)]
            return "logic", Source([f"pin {', '.join(pads) or cell_name}"])
        if kind == "EHXPLLL":
            if port.startswith("CLKO") or port.startswith("CLKINTFB"):
                return "clock", f"{cell_name}.{port}"
            return "logic", Source([f"{cell_name}.{port} of the PLL"])
        if kind in ("DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB"):
            return "clock", f"{cell_name}.{port}"
        raise CheckError(f"cell {cell_name} of {self.name} has the unknown type {kind}")

    def trace(self, bit):
        if not isinstance(bit, int):
            return Source()
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.active:
            raise CheckError(f"combinational loop in {self.name} through {self.bit_name(bit)}")
        self.active.add(bit)
        if bit in self.input_bits:
            result = Source((), [self.input_bits[bit]])
        elif bit in self.drivers:
            status, detail = self.cell_source(*self.drivers[bit])
            if status == "register":
                result = Source([detail], (), 0, [detail])
            elif status == "clock":
                result = Source([f"clock {detail}"])
            elif status == "constant":
                result = Source()
            else:
                result = detail
        else:
            result = Source([f"undriven {self.bit_name(bit)}"])
        self.active.discard(bit)
        self.memo[bit] = result
        return result

    def output(self, port, index):
        key = (port, index)
        if key not in self.outputs:
            bit = self.ports[port][1][index]
            if not isinstance(bit, int):
                self.outputs[key] = ("constant", bit)
            elif bit in self.input_bits:
                self.outputs[key] = ("logic", self.trace(bit))
            elif bit in self.drivers:
                self.outputs[key] = self.cell_source(*self.drivers[bit])
            else:
                self.outputs[key] = ("logic", Source([f"undriven {port}"]))
        return self.outputs[key]


class Design:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.modules = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.loaded = {}

    def is_module(self, name):
        if name not in self.modules:
            return False
        flag = str(self.modules[name].get("attributes", {}).get("blackbox", "0"))
        return not any(character not in "0" for character in flag)

    def module(self, name):
        if name not in self.loaded:
            self.loaded[name] = Module(self, name)
        return self.loaded[name]


def analyse(design, units):
    """Per unit: instance count, clock outputs and, per unregistered output, its sources over all instances."""
    found = {unit: {"instances": 0, "outputs": {}, "clocks": set()} for unit in units}
    for name, data in design.modules.items():
        unit = base_name(name)
        if unit not in found or not design.is_module(name):
            continue
        module = design.module(name)
        found[unit]["instances"] += 1
        for port, (direction, bits) in module.ports.items():
            if direction != "output":
                continue
            for index in range(len(bits)):
                status, detail = module.output(port, index)
                if status == "clock":
                    found[unit]["clocks"].add(port)
                elif status == "logic":
                    record = found[unit]["outputs"].setdefault(port, {"bits": set(), "width": len(bits),
                                                                      "sources": [], "instances": set()})
                    record["width"] = max(record["width"], len(bits))
                    record["bits"].add(index)
                    record["instances"].add(name)
                    record["sources"].append(Source(detail.leaves, {port_name for port_name, _ in detail.inputs},
                                                    detail.levels))
    return found


def describe(sources):
    merged = Source.merge(sources)
    parts = []
    inputs = sorted(merged.inputs)
    leaves = sorted({strip_index(leaf) for leaf in merged.leaves})
    if inputs:
        parts.append("inputs " + ", ".join(inputs))
    if leaves:
        shown = leaves[:8]
        more = f" and {len(leaves) - 8} more" if len(leaves) > 8 else ""
        parts.append("state " + ", ".join(shown) + more)
    return "; ".join(parts) or "nothing", merged.levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", default="doc/units.rst", help="document with the Units and Unregistered "
                        "outputs tables")
    parser.add_argument("--files", default="rtl/files.f", help="list of the RTL files")
    parser.add_argument("--top", default="knn_top")
    parser.add_argument("--build", default="build/outputs", help="folder for the netlist and the log")
    parser.add_argument("--netlist", help="a netlist written earlier by this script, instead of a new synthesis")
    parser.add_argument("--out", help="write the markdown report here too")
    parser.add_argument("--routed", help="a seed folder of make seeds, to time each listed output there and print "
                        "the table with its routed delay column")
    parser.add_argument("--synth", help="the netlist that the seed was placed from, by default synth/<top>.json "
                        "two levels above the seed folder")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        units = read_units(arguments.units)
        exceptions = read_exceptions(arguments.units)
        names = [unit["unit"] for unit in units]
        netlist = arguments.netlist
        if netlist is None:
            os.makedirs(arguments.build, exist_ok=True)
            netlist = os.path.join(arguments.build, f"{arguments.top}_units.json")
            synthesize(arguments.files, arguments.top, names, netlist, os.path.join(arguments.build, "yosys.log"))
        design = Design(netlist)
        found = analyse(design, names)
    except (TableError, CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    lines.append(f"# Unregistered unit outputs\n\nNetlist {netlist}, units from {arguments.units}.\n")
    lines.append("| Unit | Output | Bits | Instances | Comes from | LUT levels | Listed |")
    lines.append("| --- | --- | --- | --- | --- | --- | --- |")
    seen = set()
    for name in names:
        record = found[name]
        if record["instances"] == 0:
            failures.append(f"unit {name} is not in the design")
            continue
        for port in sorted(record["outputs"]):
            output = record["outputs"][port]
            origin, levels = describe(output["sources"])
            listed = (name, port) in exceptions
            seen.add((name, port))
            lines.append(f"| {name} | {port} | {len(output['bits'])} of {output['width']} | "
                         f"{len(output['instances'])} of {record['instances']} | {origin} | {levels} | "
                         f"{'yes' if listed else 'no'} |")
            if not listed:
                failures.append(f"output {name}.{port} is not registered and not listed")
            elif not exceptions[(name, port)]["reason"]:
                failures.append(f"output {name}.{port} is listed without a reason")
    for name, port in sorted(exceptions):
        if name not in names:
            failures.append(f"listed output {name}.{port} belongs to no unit of the Units table")
        elif (name, port) not in seen and found[name]["instances"]:
            failures.append(f"listed output {name}.{port} is registered or does not exist")

    clocks = [f"{name}.{port}" for name in names for port in sorted(found[name]["clocks"])]
    lines.append("")
    lines.append(f"Clock outputs, outside the rule: {', '.join(clocks) or 'none'}.")
    lines.append(f"Units checked: {sum(1 for name in names if found[name]['instances'])} of {len(names)}, "
                 f"{sum(found[name]['instances'] for name in names)} instances.")
    lines.append("")

    if arguments.routed:
        synth = arguments.synth or os.path.join(arguments.routed, "..", "..", "synth", f"{arguments.top}.json")
        try:
            results, missed = measure(design, arguments.top, names, exceptions, arguments.routed, synth)
        except (CheckError, RoutedError) as error:
            results, missed = {}, [str(error)]
        failures += [f"routed: {text}" for text in missed]
        lines.append(f"## Routed delays of {arguments.routed}\n")
        lines += detail_table(results)
        lines += ["", "```rst"] + rst_table(exceptions, results) + ["```", ""]

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if not failures:
        lines.append("PASS: every unregistered unit output is listed with a reason"
                     + (", and every listed output is timed in the routed netlist" if arguments.routed else ""))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
