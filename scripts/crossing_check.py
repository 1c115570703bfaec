#!/usr/bin/env python3
"""Check every clock crossing of a routed design for a synchronizer and a routed delay bound."""
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict, deque

CLOCK_BUFFERS = {"DCCA": "CLKI", "DCC": "CLKI"}
CONSTANT_CELLS = {"$PACKER_GND", "$PACKER_VCC", "GND", "VCC"}
LOGIC_CELLS = {"TRELLIS_COMB", "TRELLIS_RAMW"}
DATA_PINS = {"DI", "M"}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
SYNCHRONIZERS = {"meta": "level", "request_meta": "request", "chain": "reset"}
BOUNDED = {("hold", "destination_data"): "handshake data", ("snapshot", "limit"): "snapshot"}
# a register on a PLL's reference, sampled on the PLL's output, whose phase the interface budget bounds
PHASE_BOUNDED = {("ft_clk_toggle", "toggle_seen"): "edge marker, bounded in the FT601 budget"}
PRIMITIVE_FIFO = "cdc_unit_fifo.sv"
TOLERANCE = 0.015


class CheckError(Exception):
    pass


def parameter_value(text):
    text = str(text).strip()
    if re.fullmatch(r"[01]{8,}", text):
        return int(text, 2)
    return int(text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def split_pin(text):
    for position in range(len(text) - 1, -1, -1):
        if text[position] == "/" and (position == 0 or text[position - 1] != "\\"):
            return unescape(text[:position]), unescape(text[position + 1:])
    raise CheckError(f"SDF pin without a cell: {text}")


def clock_label(net):
    label = net
    for decoration in ("$glbnet$", "$gbuf$", "$TRELLIS_IO_IN"):
        label = label.replace(decoration, "")
    return label.strip("$") or net


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                document = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the routed netlist {path}: {error}")
        modules = document.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.ports = module.get("ports", {})
        self.cells = module.get("cells")
        netnames = module.get("netnames")
        if not self.cells or not netnames:
            raise CheckError(f"{path}: no cells or nets")

        # names by bit
        # nextpnr writes one name a net, the alias it sorts first, but copies the attributes of every alias onto the
        # net. The hdlname attribute then keeps the signal of another alias, such as a register that yosys merged
        # into an equivalent one, though without its bit index.
        self.bit_names = defaultdict(list)
        self.bit_keep = defaultdict(set)
        self.bit_aliases = defaultdict(set)
        self.name_bit = {}
        for name, record in netnames.items():
            attributes = record.get("attributes", {})
            keep = "keep" in attributes
            alias = ".".join(str(attributes.get("hdlname", "")).split())
            bits = [bit for bit in record["bits"] if isinstance(bit, int)]
            for bit in bits:
                self.bit_names[bit].append(name)
                if keep:
                    self.bit_keep[bit].add(name)
                if alias and alias != re.sub(r"\[\d+\]$", "", name):
                    self.bit_aliases[bit].add(alias)
            if len(bits) == 1:
                self.name_bit[name] = bits[0]

        # drivers and users
        self.driver = {}
        self.users = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) in ("output", "inout"):
                        self.driver[bit] = (cell_name, port)
                    if directions.get(port) in ("input", "inout"):
                        self.users[bit].append((cell_name, port))

        # names that yosys made up from a cell type and port
        types = {cell["type"] for cell in self.cells.values()} | {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}
        self.derived = re.compile("_(" + "|".join(sorted(map(re.escape, types), key=len, reverse=True)) + ")_")

    def bit(self, cell_name, port):
        bits = self.cells[cell_name].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def is_public(self, name):
        return "$" not in name and not self.derived.search(name)

    def net_name(self, bit):
        names = self.bit_names.get(bit, [])
        public = [name for name in names if self.is_public(name)]
        return (public or names or [f"net{bit}"])[0]

    def register_names(self, cell_name):
        if self.cells[cell_name]["type"] != "TRELLIS_FF":
            return []
        bit = self.bit(cell_name, "Q")
        names = []
        for name in self.bit_names.get(bit, []):
            match = re.match(r"(?:(.*)\.)?([^.\[]+)(?:\[(\d+)\])?$", name)
            if self.is_public(name) and match:
                index = int(match.group(3)) if match.group(3) else None
                names.append((match.group(1), match.group(2), index, name in self.bit_keep.get(bit, ())))
        for alias in sorted(self.bit_aliases.get(bit, ())):
            match = re.match(r"(?:(.*)\.)?([^.\[]+)$", alias)
            if self.is_public(alias) and match:
                names.append((match.group(1), match.group(2), None, False))
        return names

    def source_files(self, cell_name):
        entries = []
        for entry in self.cells[cell_name].get("attributes", {}).get("src", "").split("|"):
            match = re.match(r"(.*):(\d+)", entry)
            if match and "/share/yosys/" not in match.group(1):
                entries.append((os.path.basename(match.group(1)), int(match.group(2))))
        return entries


class Sdf:
    HEADER = re.compile(r"\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|DATE|VERSION)\b")
    TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)$")
    CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]*)"\)$')
    INSTANCE = re.compile(r"\(INSTANCE\s*((?:\\.|[^\\)])*)\)$")
    IOPATH = re.compile(r"\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?([\w\\.\[\]]+)\)?\s+([\w\\.\[\]]+)\s+"
                        r"\(([^)]*)\)\s*(?:\(([^)]*)\))?\)$")
    SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                           r"\(([^)]*)\)\s+\(([^)]*)\)\)$")
    INTERCONNECT = re.compile(r"\(INTERCONNECT\s+((?:\\.|[^\s\\])+)\s+((?:\\.|[^\s\\])+)\s+"
                              r"\(([^)]*)\)\s*(?:\(([^)]*)\))?\)$")
    STRUCTURE = re.compile(r"(\((CELL|DELAY|ABSOLUTE|INCREMENT|TIMINGCHECK))?\)*$")

    def __init__(self, path):
        self.cell_types = {}
        self.arcs = []
        self.checks = []
        self.wires = []
        self.scale = None
        celltype, instance, text = None, None, ""
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read the SDF file {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text:
                    continue
                where = f"{path}:{number}"
                match = self.TIMESCALE.match(text)
                if match:
                    self.scale = float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                    continue
                if self.HEADER.match(text):
                    continue
                match = self.CELLTYPE.match(text)
                if match:
                    celltype = match.group(1)
                    continue
                match = self.INSTANCE.match(text)
                if match:
                    instance = unescape(match.group(1).strip())
                    self.cell_types[instance] = celltype
                    continue
                match = self.INTERCONNECT.match(text)
                if match:
                    low, high = self.delays(match.group(3), match.group(4), where)
                    self.wires.append((split_pin(match.group(1)), split_pin(match.group(2)), low, high))
                    continue
                match = self.IOPATH.match(text)
                if match:
                    low, high = self.delays(match.group(3), match.group(4), where)
                    self.arcs.append((instance, unescape(match.group(1)), unescape(match.group(2)), low, high))
                    continue
                match = self.SETUPHOLD.match(text)
                if match:
                    setup = max(self.triple(match.group(5), where))
                    hold = max(self.triple(match.group(6), where))
                    self.checks.append((instance, unescape(match.group(2)), unescape(match.group(4)), match.group(3),
                                        setup, hold))
                    continue
                if self.STRUCTURE.match(text):
                    continue
                raise CheckError(f"{where}: unparsed SDF line: {text}")
        if self.scale is None or not self.cell_types:
            raise CheckError(f"{path}: no TIMESCALE or no cells, the file is not a complete SDF")
        if text != ")":
            raise CheckError(f"{path}: the SDF file ends early")

    def triple(self, text, where):
        if self.scale is None:
            raise CheckError(f"{where}: delay before TIMESCALE")
        try:
            values = [float(value) * self.scale for value in text.split(":") if value.strip()]
        except ValueError:
            raise CheckError(f"{where}: unparsed delay ({text})")
        if not values:
            raise CheckError(f"{where}: empty delay")
        return values

    def delays(self, rise, fall, where):
        values = self.triple(rise, where) + (self.triple(fall, where) if fall else [])
        return min(values), max(values)


class TimingGraph:
    def __init__(self, build):
        self.netlist = Netlist(os.path.join(build, "routed.json"))
        self.sdf = Sdf(os.path.join(build, "routed.sdf"))
        netlist = self.netlist
        unknown = [name for name in self.sdf.cell_types if name and name not in netlist.cells]
        if unknown:
            raise CheckError(f"SDF cells missing from the routed netlist, first {unknown[0]}")

        # timing checks, one per data pin, clock pin and edge
        merged = {}
        for cell, data_pin, clock_pin, edge, setup, hold in self.sdf.checks:
            previous = merged.get((cell, data_pin, clock_pin, edge), (setup, hold))
            merged[(cell, data_pin, clock_pin, edge)] = (max(previous[0], setup), max(previous[1], hold))
        self.checks = defaultdict(list)
        self.cell_edges = defaultdict(dict)
        for (cell, data_pin, clock_pin, edge), (setup, hold) in merged.items():
            self.checks[(cell, data_pin)].append((clock_pin, edge, setup, hold))
            self.cell_edges[cell][clock_pin] = edge

        # clock nets and every pin on them
        self.clock_nets = set()
        for cell, edges in self.cell_edges.items():
            for clock_pin in edges:
                bit = netlist.bit(cell, clock_pin)
                if bit is None:
                    raise CheckError(f"clock pin {cell}.{clock_pin} is not connected")
                self.clock_nets.add(bit)
        self.clock_pins = {pin for bit in self.clock_nets for pin in netlist.users[bit]}

        # launching arcs and combinational arcs
        launch = defaultdict(set)
        self.forward = defaultdict(list)
        self.backward = defaultdict(list)
        has_arc = set()
        for cell, source, target, low, high in self.sdf.arcs:
            has_arc.add((cell, target))
            if (cell, source) in self.clock_pins:
                launch[(cell, target)].add((source, low, high))
            else:
                self.forward[(cell, source)].append(((cell, target), low, high))
                self.backward[(cell, target)].append(((cell, source), low, high))
        for source, sink, low, high in self.sdf.wires:
            if sink not in self.clock_pins:
                self.forward[source].append((sink, low, high))
                self.backward[sink].append((source, low, high))

        # every routed connection carries a delay
        wired = {(source, sink) for source, sink, _, _ in self.sdf.wires}
        for bit, driver in netlist.driver.items():
            for user in netlist.users[bit]:
                if user != driver and driver[0] not in CONSTANT_CELLS and (driver, user) not in wired:
                    raise CheckError(f"no routed delay for {driver[0]}.{driver[1]} -> {user[0]}.{user[1]}")

        # clock roots behind the global buffers
        self.root = {}
        for bit in self.clock_nets:
            current, seen = bit, set()
            while current in netlist.driver and current not in seen:
                seen.add(current)
                cell = netlist.driver[current][0]
                buffer_input = CLOCK_BUFFERS.get(netlist.cells[cell]["type"])
                upstream = netlist.bit(cell, buffer_input) if buffer_input else None
                if upstream is None:
                    break
                current = upstream
            self.root[bit] = current

        # launching pins
        self.start_domain = {}
        for pin, arcs in launch.items():
            clocks = {clock for clock, _, _ in arcs}
            if len(clocks) != 1:
                raise CheckError(f"{pin[0]}.{pin[1]} is launched by {len(clocks)} clock pins")
            clock = clocks.pop()
            edge = self.cell_edges[pin[0]].get(clock)
            if edge is None:
                mux = str(netlist.cells[pin[0]].get("parameters", {}).get(clock + "MUX", ""))
                edge = "negedge" if mux == "INV" else "posedge"
            low = min(arc[1] for arc in arcs)
            high = max(arc[2] for arc in arcs)
            self.start_domain[pin] = (netlist.bit(pin[0], clock), edge, low, high)

        # outputs without any arc, such as pins, PLL lock and I/O logic
        # Logic cell outputs without an arc are skipped as constants, because only unconnected inputs lie behind them.
        self.unclocked = {}
        for bit, (cell, port) in netlist.driver.items():
            celltype = netlist.cells[cell]["type"]
            if (cell, port) in has_arc or bit in self.clock_nets or cell in CONSTANT_CELLS or celltype in LOGIC_CELLS:
                continue
            if celltype in CLOCK_BUFFERS or (celltype == "EHXPLLL" and port in PLL_OUTPUTS):
                continue
            if (cell, port) in self.forward:
                self.unclocked[(cell, port)] = "pin" if celltype == "TRELLIS_IO" else celltype

        self.propagate()

    def propagate(self):
        indegree = defaultdict(int)
        for edges in self.forward.values():
            for target, _, _ in edges:
                indegree[target] += 1
        self.arrival = defaultdict(dict)
        for pin, (bit, edge, low, high) in self.start_domain.items():
            self.arrival[pin][(bit, edge)] = [low, high, None]
        for pin, kind in self.unclocked.items():
            self.arrival[pin][("unclocked", kind)] = [0.0, 0.0, None]

        queue = deque(pin for pin in self.forward if indegree[pin] == 0)
        while queue:
            pin = queue.popleft()
            here = self.arrival.get(pin)
            for target, low, high in self.forward[pin]:
                if here:
                    there = self.arrival[target]
                    for domain, (early, late, _) in here.items():
                        entry = there.get(domain)
                        if entry is None:
                            there[domain] = [early + low, late + high, pin]
                            continue
                        if early + low < entry[0]:
                            entry[0] = early + low
                        if late + high > entry[1]:
                            entry[1] = late + high
                            entry[2] = pin
                indegree[target] -= 1
                if indegree[target] == 0:
                    queue.append(target)
        looped = [pin for pin, count in indegree.items() if count > 0]
        if looped:
            raise CheckError(f"combinational loop through {len(looped)} pins, first {looped[0][0]}.{looped[0][1]}")

    def path_start(self, pin, domain):
        while True:
            entry = self.arrival[pin].get(domain)
            if entry is None or entry[2] is None:
                return pin
            pin = entry[2]

    def endpoints(self):
        for (cell, pin), entries in self.checks.items():
            for clock_pin, edge, setup, hold in entries:
                yield (cell, pin), (self.netlist.bit(cell, clock_pin), edge), setup, hold

    def sources(self, pin, memo):
        stack = [(pin, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            inputs = self.backward.get(current, [])
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source, _, _ in inputs if source not in memo)
                continue
            result = {}
            if current in self.start_domain:
                result[current] = tuple(self.start_domain[current][2:])
            elif current in self.unclocked:
                result[current] = (0.0, 0.0)
            for source, low, high in inputs:
                for origin, (early, late) in memo.get(source, {}).items():
                    entry = result.get(origin)
                    if entry is None:
                        result[origin] = (early + low, late + high)
                    else:
                        result[origin] = (min(entry[0], early + low), max(entry[1], late + high))
            memo[current] = result
        return memo[pin]


class Clocks:
    def __init__(self, graph, report, log_lines):
        self.graph = graph
        self.frequency = {}
        for name, entry in report.get("fmax", {}).items():
            root = self.root_of_name(name)
            if root is not None:
                self.frequency[root] = float(entry["constraint"])
        for line in log_lines:
            match = re.search(r"constraining clock net '([^']+)' to ([\d.]+) MHz", line)
            if match:
                name, frequency = match.group(1), float(match.group(2))
            else:
                match = re.search(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", line)
                if not match:
                    continue
                name, frequency = match.group(2), float(match.group(1))
            root = self.root_of_name(name)
            if root is not None:
                self.frequency.setdefault(root, frequency)

    def root_of_name(self, name):
        bit = self.graph.netlist.name_bit.get(name)
        if bit is None:
            return None
        return self.graph.root.get(bit, bit)

    def name(self, bit):
        root = self.graph.root.get(bit, bit)
        return clock_label(self.graph.netlist.net_name(root))

    def period(self, bit):
        frequency = self.frequency.get(self.graph.root.get(bit, bit))
        if not frequency:
            raise CheckError(f"clock {self.name(bit)} has no frequency constraint")
        return 1000.0 / frequency

    def pll_output(self, bit):
        driver = self.graph.netlist.driver.get(self.graph.root.get(bit, bit))
        if driver and self.graph.netlist.cells[driver[0]]["type"] == "EHXPLLL" and driver[1] in PLL_OUTPUTS:
            return driver
        return None

    def related(self, first, second):
        one, two = self.pll_output(first), self.pll_output(second)
        return bool(one and two and one[0] == two[0])

    def window(self, launch, capture):
        """Least time from a launching edge to the next capturing edge, and latest capturing edge at or before it.

        Outputs of one PLL are placed by their dividers and phase settings, with zero phase at CPHASE = DIV / 2 - 1
        as ecppll writes it. Times are counted in sixteenths of a VCO period, which holds FPHASE and half periods.
        """
        (launch_bit, launch_edge), (capture_bit, capture_edge) = launch, capture
        if self.graph.root.get(launch_bit) == self.graph.root.get(capture_bit):
            period = self.period(launch_bit)
            return (period, 0.0) if launch_edge == capture_edge else (period / 2, -period / 2)
        parameters = self.graph.netlist.cells[self.pll_output(launch_bit)[0]].get("parameters", {})
        clocks = []
        for bit, edge in ((launch_bit, launch_edge), (capture_bit, capture_edge)):
            port = self.pll_output(bit)[1]
            try:
                divider = parameter_value(parameters.get(port + "_DIV", 1))
                coarse = parameter_value(parameters.get(port + "_CPHASE", divider // 2 - 1))
                fine = parameter_value(parameters.get(port + "_FPHASE", 0))
            except ValueError:
                raise CheckError(f"unparsed PLL parameters for {self.name(bit)}")
            period = divider * 16
            phase = ((coarse - (divider // 2 - 1)) * 16 + fine * 2 + (divider * 8 if edge == "negedge" else 0)) % period
            clocks.append((period, phase, self.period(bit) / period))
        (launch_period, launch_phase, unit), (capture_period, capture_phase, other_unit) = clocks
        if abs(unit - other_unit) > 1e-3 * unit:
            raise CheckError(f"clocks {self.name(launch_bit)} and {self.name(capture_bit)} disagree on the VCO period")
        hyperperiod = launch_period * capture_period // math.gcd(launch_period, capture_period)
        setup_window, hold_offset = None, None
        for launch_time in range(launch_phase, launch_phase + hyperperiod, launch_period):
            before = capture_phase + ((launch_time - capture_phase) // capture_period) * capture_period
            after = before + capture_period
            setup_window = after - launch_time if setup_window is None else min(setup_window, after - launch_time)
            hold_offset = before - launch_time if hold_offset is None else max(hold_offset, before - launch_time)
        return setup_window * unit, hold_offset * unit


def read_rtl_blocks(folder):
    """Registers assigned in each always block of the crossing primitives, by file and line.

    A block is its always line and every following line indented deeper, which is how these files are laid out.
    """
    blocks = {}
    try:
        names = sorted(os.listdir(folder))
    except OSError as error:
        raise CheckError(f"cannot read the crossing primitives in {folder}: {error}")
    for name in names:
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(folder, name)) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            match = re.match(r"(\s*)always(_ff|_latch)?\b", line)
            if not match:
                continue
            indent = len(match.group(1))
            body = [line]
            for following in lines[number:]:
                depth = len(following) - len(following.lstrip())
                if following.strip() and depth <= indent:
                    if following.strip().startswith("end") and depth == indent:
                        body.append(following)
                    break
                body.append(following)
            registers = set()
            for text in body:
                while re.search(r"\[[^\[\]]*\]", text):
                    text = re.sub(r"\[[^\[\]]*\]", "", text)
                for group in re.findall(r"\{([^}]*)\}\s*<=", text):
                    registers.update(re.findall(r"\b([A-Za-z_]\w*)\b", group))
                registers.update(re.findall(r"\b([A-Za-z_]\w*)\s*<=", text))
            blocks[(name, number)] = registers
    if not blocks:
        raise CheckError(f"no always blocks found in {folder}")
    return blocks


def cell_registers(netlist, cell, blocks):
    """Instance, candidate register names, bit index and whether the identity can be trusted.

    The always block named by the cell's src attribute limits the candidates. A register that yosys merged with an
    equivalent one of the same block keeps the names of both. Without a matching name the instance is unknown and
    every register of the block is a candidate. Such an identity is trusted only when the block assigns a single
    register, so a synchronizer stage in a block of several registers must be known by name, as every first stage
    is through its keep attribute. Without a block, a kept name is trusted and any other public name is only
    reported.
    """
    names = netlist.register_names(cell)
    block = next((blocks[entry] for entry in netlist.source_files(cell) if entry in blocks), None)
    if block is not None:
        matching = [entry for entry in names if entry[1] in block]
        if matching:
            instance = max(matching, key=lambda entry: entry[3])[0]
            same = [entry for entry in matching if entry[0] == instance]
            index = next((entry[2] for entry in same if entry[2] is not None), None)
            return instance, {entry[1] for entry in same}, index, True
        return None, set(block), None, len(block) == 1
    kept = [entry for entry in names if entry[3]]
    if kept:
        instance, register, index, _ = kept[0]
        return instance, {register}, index, True
    if names:
        instance, register, index, _ = names[0]
        return instance, {register}, index, False
    return None, set(), None, False


def read_log(build):
    path = os.path.join(build, "nextpnr.log")
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_report(build):
    path = os.path.join(build, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def compare_with_nextpnr(graph, log_lines):
    netlist = graph.netlist

    def event(text):
        text = text.strip()
        if text == "<async>":
            return "async"
        edge, _, name = text.partition(" ")
        if name not in netlist.name_bit:
            raise CheckError(f"the nextpnr log names an unknown clock net {name}")
        return (netlist.name_bit[name], edge)

    reported = {}
    for line in log_lines:
        match = re.match(r"Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns$", line)
        if match:
            reported[(event(match.group(1)), event(match.group(2)))] = float(match.group(3))
    if not reported:
        raise CheckError("the nextpnr log has no 'Max delay' lines for cross-domain paths")

    endpoints = [(pin, capture, setup) for pin, capture, setup, _ in graph.endpoints()]
    for cell, record in netlist.cells.items():
        if record["type"] == "TRELLIS_IO":
            endpoints += [((cell, port), "async", 0.0) for port in ("I", "T") if (cell, port) in graph.arrival]
    computed = {}
    for pin, capture, setup in endpoints:
        for launch, (_, late, _) in graph.arrival.get(pin, {}).items():
            if launch[0] == "unclocked":
                if launch[1] != "pin":
                    continue
                launch = "async"
            if launch != "async" and capture != "async" and launch[0] == capture[0]:
                continue
            computed[(launch, capture)] = max(computed.get((launch, capture), 0.0), late + setup)

    def show(key):
        return " -> ".join("<async>" if item == "async" else f"{item[1]} {netlist.net_name(item[0])}" for item in key)

    mismatches = []
    for key, value in reported.items():
        mine = computed.get(key)
        if mine is None or abs(mine - value) > TOLERANCE:
            mismatches.append(f"{show(key)}: nextpnr {value:.2f} ns, here "
                              + ("none" if mine is None else f"{mine:.3f} ns"))
    mismatches += [f"{show(key)}: found here, not in the nextpnr log" for key in computed if key not in reported]
    return mismatches


def analyse(build, rtl_folder):
    graph = TimingGraph(build)
    log_lines = read_log(build)
    report = read_report(build)
    clocks = Clocks(graph, report, log_lines)
    netlist = graph.netlist
    blocks = read_rtl_blocks(rtl_folder)
    memo = {}
    findings = []
    failures = []

    def describe(cell):
        instance, registers, index, _ = cell_registers(netlist, cell, blocks)
        if len(registers) == 1:
            text = ".".join(part for part in (instance, next(iter(registers))) if part)
            return text + (f"[{index}]" if index is not None else "")
        public = [name for name in netlist.bit_names.get(netlist.bit(cell, "Q"), []) if netlist.is_public(name)]
        return public[0] if public else cell

    def fail(record, text):
        record["failed"] = True
        failures.append(text)

    # crossings at timed endpoints
    for pin, capture, setup, hold in graph.endpoints():
        cell, port = pin
        arrivals = graph.arrival.get(pin, {})
        foreign = {launch: entry for launch, entry in arrivals.items()
                   if launch[0] != "unclocked" and graph.root.get(launch[0]) != graph.root.get(capture[0])}
        asynchronous = netlist.cells[cell]["type"] == "TRELLIS_FF" and port == "LSR" and \
            netlist.cells[cell].get("parameters", {}).get("SRMODE") == "ASYNC"
        instance, registers, _, trusted = cell_registers(netlist, cell, blocks)
        synchronizer = next((SYNCHRONIZERS[name] for name in registers if name in SYNCHRONIZERS), None) \
            if trusted else None

        # unclocked sources
        for launch in arrivals:
            if launch[0] != "unclocked":
                continue
            if asynchronous and synchronizer != "reset":
                failures.append(f"the asynchronous reset of {describe(cell)} comes from a {launch[1]} "
                                "without reset_sync")
            elif launch[1] == "EHXPLLL" and synchronizer is None:
                failures.append(f"a PLL output reaches {describe(cell)}.{port} without a synchronizer")

        if not foreign:
            continue
        cone = graph.sources(pin, memo)
        for launch, (early, late, _) in foreign.items():
            starts = [origin for origin in cone if origin in graph.start_domain
                      and graph.root.get(graph.start_domain[origin][0]) == graph.root.get(launch[0])]
            if not starts:
                raise CheckError(f"{cell}.{port}: no launching register found for its {clocks.name(launch[0])} arrival")
            record = {
                "from": clocks.name(launch[0]), "to": clocks.name(capture[0]), "to_bit": capture[0],
                "endpoint": describe(cell), "pin": port, "instance": instance, "registers": registers,
                "sources": sorted({describe(origin[0]) for origin in starts}),
                "min": min(cone[origin][0] for origin in starts),
                "max": max(cone[origin][1] for origin in starts) + setup,
            }
            findings.append(record)
            source_identities = [cell_registers(netlist, origin[0], blocks) for origin in starts]
            source_registers = set().union(*(identity[1] for identity in source_identities))
            source_instances = {identity[0] for identity in source_identities}

            if synchronizer in ("level", "request") and port in DATA_PINS:
                record["kind"] = "toggle" if source_registers == {"source_toggle"} else synchronizer
                drivers = [origin for origin in cone if graph.unclocked.get(origin) != "pin"]
                if len(drivers) != 1:
                    names = ", ".join(sorted({describe(origin[0]) for origin in drivers}))
                    fail(record, f"{record['endpoint']} samples {len(drivers)} registers through logic, "
                                 f"so its input can glitch: {names}")
            elif synchronizer == "reset" and asynchronous:
                record["kind"] = "reset"
            elif synchronizer is not None:
                record["kind"] = "synchronizer on a wrong pin"
                fail(record, f"{record['endpoint']} is a synchronizer stage reached from {record['from']} "
                             f"on pin {port}")
            elif clocks.related(launch[0], capture[0]):
                setup_window, hold_offset = clocks.window(launch, capture)
                record["kind"] = "related clocks"
                record["bound"] = setup_window
                record["slack"] = setup_window - record["max"]
                hold_slack = record["min"] - hold - hold_offset
                if record["slack"] < 0 or hold_slack < 0:
                    fail(record, f"{record['endpoint']}: the transfer {record['from']} -> {record['to']} misses its "
                                 f"window (setup slack {record['slack']:.3f} ns, hold slack {hold_slack:.3f} ns)")
            elif any(target in registers and source_registers == {source} for source, target in PHASE_BOUNDED):
                record["kind"] = next(kind for (source, target), kind in PHASE_BOUNDED.items()
                                      if target in registers and source_registers == {source})
                record["bound"] = clocks.period(capture[0])
                record["slack"] = record["bound"] - record["max"]
                if record["slack"] < 0:
                    fail(record, f"{record['endpoint']}: edge marker path of {record['max']:.3f} ns exceeds "
                                 f"one {record['to']} period ({record['bound']:.3f} ns)")
            else:
                owner = instance or next(iter(source_instances - {None}), None)
                same_instance = instance is None or source_instances == {instance}
                match = next(((source, target) for source, target in BOUNDED
                              if target in registers and source_registers == {source} and same_instance), None)
                if match is None:
                    record["kind"] = "unsynchronized"
                    fail(record, f"{record['from']} -> {record['to']}: {', '.join(record['sources'])} "
                                 f"reaches {record['endpoint']}.{port} without a synchronizer")
                    continue
                record["kind"] = BOUNDED[match]
                record["endpoint"] = ".".join(part for part in (owner, match[1]) if part)
                record["bound"] = clocks.period(capture[0])
                record["slack"] = record["bound"] - record["max"]
                if record["slack"] < 0:
                    fail(record, f"{record['endpoint']}: {record['kind']} path of {record['max']:.3f} ns exceeds "
                                 f"one {record['to']} period ({record['bound']:.3f} ns)")

    # skew of multi-bit synchronizers
    groups = defaultdict(list)
    for record in findings:
        if record["kind"] in ("level", "request", "toggle") and record["instance"] is not None:
            groups[(record["from"], record["to"], record["instance"], tuple(sorted(record["registers"])))].append(record)
    buses = []
    for (source, target, instance, registers), members in sorted(groups.items()):
        if len(members) < 2:
            continue
        bus = {"from": source, "to": target, "name": f"{instance}.{registers[0]}", "bits": len(members),
               "skew": max(member["max"] for member in members) - min(member["min"] for member in members),
               "bound": clocks.period(members[0]["to_bit"])}
        bus["failed"] = bus["skew"] >= bus["bound"]
        if bus["failed"]:
            failures.append(f"{bus['name']}: skew {bus['skew']:.3f} ns is not below one {target} period")
        buses.append(bus)

    # memories written on one clock and read on another
    memories = {}
    for cell, record in netlist.cells.items():
        celltype = record["type"]
        if celltype == "TRELLIS_COMB" and record.get("parameters", {}).get("MODE") == "DPRAM":
            kind, write_bit = "distributed RAM", netlist.bit(cell, "WCK")
            write_pins = [(cell, f"WAD{index}") for index in range(4)]
            read_pins = [(cell, pin) for pin in "ABCD"]
            if write_bit is None:
                continue
            read_roots = {graph.root.get(launch[0]) for pin in read_pins for launch in graph.arrival.get(pin, {})
                          if launch[0] != "unclocked"}
        elif celltype == "DP16KD":
            # Only AD4 and up are compared, because the low address pins carry byte enables at wider data widths.
            kind, ports = "block RAM", []
            for side in "AB":
                pins = [(cell, f"AD{side}{index}") for index in range(4, 14)]
                found = set()
                for pin in pins:
                    for origin in graph.sources(pin, memo):
                        if origin in graph.start_domain:
                            found |= cell_registers(netlist, origin[0], blocks)[1]
                ports.append((netlist.bit(cell, f"CLK{side}"), pins, found))
            ports.sort(key=lambda entry: "write_pointer" not in entry[2])
            (write_bit, write_pins, _), (read_bit, read_pins, _) = ports
            if write_bit is None or read_bit is None:
                continue
            read_roots = {graph.root.get(read_bit)}
        else:
            continue
        read_roots.discard(graph.root.get(write_bit))
        if not read_roots:
            continue

        # both address ports come from one unit FIFO's pointers
        sides = {}
        for side, pins in (("write", write_pins), ("read", read_pins)):
            sides[side] = []
            for pin in pins:
                for origin in graph.sources(pin, memo):
                    if origin in graph.start_domain:
                        origin_instance, origin_registers, _, _ = cell_registers(netlist, origin[0], blocks)
                        in_fifo = any(name == PRIMITIVE_FIFO for name, _ in netlist.source_files(origin[0]))
                        sides[side].append((origin_instance, origin_registers, in_fifo))
        # The pointers must be known by name, because every register of their always block is a candidate otherwise.
        instances = {entry[0] for entry in sides["write"] + sides["read"]}
        valid = bool(sides["write"] and sides["read"]) and len(instances) == 1 and None not in instances \
            and all("write_pointer" in names and in_fifo for _, names, in_fifo in sides["write"]) \
            and all("read_pointer" in names and in_fifo for _, names, in_fifo in sides["read"])
        named = instances - {None}
        name = next(iter(named)) if len(named) == 1 else cell
        key = (kind, clocks.name(write_bit), ", ".join(sorted(clocks.name(root) for root in read_roots)), name)
        entry = memories.setdefault(key, {"kind": kind, "from": key[1], "to": key[2], "name": name, "cells": 0,
                                          "failed": False, "max": None, "bound": None})
        entry["cells"] += 1
        if not valid:
            entry["failed"] = True
            failures.append(f"{kind} {cell} is written on {key[1]} and read on {key[2]} "
                            "but is not addressed by one unit FIFO's write and read pointers")
        if kind == "distributed RAM":
            entry["bound"] = min(clocks.period(root) for root in read_roots)
            for sink, _, high in graph.forward.get((cell, "F"), []):
                setup = max((check[2] for check in graph.checks.get(sink, [])), default=0.0)
                entry["max"] = max(entry["max"] or 0.0, high + setup)
            if entry["max"] is not None and entry["max"] >= entry["bound"]:
                entry["failed"] = True
                failures.append(f"{cell}: RAM output to read register {entry['max']:.3f} ns is not below one "
                                "reader period")

    # no other cell may be clocked by two clocks
    for cell, edges in graph.cell_edges.items():
        roots = {graph.root.get(netlist.bit(cell, pin)) for pin in edges}
        record = netlist.cells[cell]
        if len(roots) > 1 and record["type"] != "DP16KD" and record.get("parameters", {}).get("MODE") != "DPRAM":
            failures.append(f"{cell} ({record['type']}) is clocked by {len(roots)} clocks")

    mismatches = compare_with_nextpnr(graph, log_lines)
    failures += [f"the delays here disagree with nextpnr: {text}" for text in mismatches]
    untimed = defaultdict(int)
    for kind in graph.unclocked.values():
        untimed[kind] += 1
    return {"findings": findings, "buses": buses, "memories": list(memories.values()), "failures": failures,
            "untimed": dict(untimed)}


def summarise(findings):
    groups = defaultdict(list)
    for record in findings:
        name = re.sub(r"\[\d+\]$", "", record["endpoint"])
        groups[(record["from"], record["to"], record["kind"], name)].append(record)
    rows = []
    for (source, target, kind, name), members in sorted(groups.items()):
        rows.append({"from": source, "to": target, "kind": kind, "endpoint": name, "bits": len(members),
                     "max": max(member["max"] for member in members),
                     "bound": members[0].get("bound"), "failed": any(member.get("failed") for member in members)})
    return rows


def summary_by_kind(result):
    rows = defaultdict(lambda: {"endpoints": 0, "max": None, "skew": None, "bound": None, "failed": False})
    for record in result["findings"]:
        row = rows[(record["from"], record["to"], record["kind"])]
        row["endpoints"] += 1
        row["max"] = max(row["max"] or 0.0, record["max"])
        row["bound"] = record.get("bound", row["bound"])
        row["failed"] |= bool(record.get("failed"))
    for bus in result["buses"]:
        row = rows[(bus["from"], bus["to"], "bus skew")]
        row["endpoints"] += bus["bits"]
        row["skew"] = max(row["skew"] or 0.0, bus["skew"])
        row["bound"] = bus["bound"]
        row["failed"] |= bus["failed"]
    for memory in result["memories"]:
        row = rows[(memory["from"], memory["to"], memory["kind"])]
        row["endpoints"] += memory["cells"]
        if memory["max"] is not None:
            row["max"] = max(row["max"] or 0.0, memory["max"])
        row["bound"] = memory["bound"]
        row["failed"] |= memory["failed"]
    return [dict(row, **{"from": key[0], "to": key[1], "kind": key[2]}) for key, row in sorted(rows.items())]


def number(value):
    return "" if value is None else f"{value:.3f}"


def markdown(result):
    lines = ["| From | To | Kind | Endpoint | Bits or cells | Max delay (ns) | Skew (ns) | Bound (ns) | Result |",
             "| --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for row in summarise(result["findings"]):
        lines.append(f"| {row['from']} | {row['to']} | {row['kind']} | {row['endpoint']} | {row['bits']} | "
                     f"{number(row['max'])} | | {number(row['bound']) or 'none'} | "
                     f"{'FAIL' if row['failed'] else 'pass'} |")
    for bus in result["buses"]:
        lines.append(f"| {bus['from']} | {bus['to']} | bus skew | {bus['name']} | {bus['bits']} | | "
                     f"{number(bus['skew'])} | {number(bus['bound'])} | {'FAIL' if bus['failed'] else 'pass'} |")
    for memory in result["memories"]:
        lines.append(f"| {memory['from']} | {memory['to']} | {memory['kind']} | {memory['name']} | "
                     f"{memory['cells']} | {number(memory['max'])} | | {number(memory['bound']) or 'none'} | "
                     f"{'FAIL' if memory['failed'] else 'pass'} |")
    if result["untimed"]:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(result["untimed"].items()))
        lines += ["", f"Outputs without a timing arc in nextpnr ({kinds}) start no timed path. Only where their "
                      "paths end is checked here."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="one seed's folder with report.json, nextpnr.log, routed.json and routed.sdf")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cdc"),
                        help="folder of the crossing primitives")
    parser.add_argument("--out", help="write the table as markdown to this file")
    arguments = parser.parse_args()
    try:
        result = analyse(arguments.build, arguments.rtl)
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
    if not result["findings"] and not result["memories"]:
        print("FAIL: no clock crossing was found, so nothing was checked")
        return 1
    if result["failures"]:
        return 1
    cells = sum(memory["cells"] for memory in result["memories"])
    print(f"crossings: {len(result['findings'])} endpoints and {cells} memory cells pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
