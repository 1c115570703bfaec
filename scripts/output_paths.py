"""Worst routed register-to-register path through each listed unit output of one routed seed."""
import json
import re
import textwrap

from crossing_check import CheckError, Clocks, TimingGraph, clock_label, read_log, read_report

GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|PFUMX|L6MUX21|MULT18X18D|DP16KD)(_|$)")
LOGIC = {"LUT4", "CCU2C", "CCU2D", "PFUMX", "L6MUX21"}
PASSIVE = {"DELAYF", "DELAYG"}
STATE = {"TRELLIS_FF", "DP16KD", "IDDRX1F", "ODDRX1F"}
ROUTED_NAME = re.compile(r"(.*)\[(\d+)\]$")
CONSTANT = "constant"
PORT = "port "


class FlatNetlist:
    """Every surviving net name of the flat netlist that nextpnr read, and the routed net of each bit."""

    def __init__(self, path, routed):
        try:
            with open(path) as handle:
                modules = json.load(handle)["modules"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read the synthesized netlist {path}: {error}")
        tops = [module for module in modules.values() if str(module.get("attributes", {}).get("top", "0")) not in
                ("0", "00000000000000000000000000000000")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.netnames = top["netnames"]

        # the seed must have been placed from this netlist
        flip_flops = sum(1 for cell in top["cells"].values() if cell["type"] == "TRELLIS_FF")
        routed_flip_flops = sum(1 for cell in routed.cells.values() if cell["type"] == "TRELLIS_FF")
        if flip_flops != routed_flip_flops:
            raise CheckError(f"{path} holds {flip_flops} flip-flops and the routed netlist {routed_flip_flops}, "
                             "so the seed was not placed from it")

        # nextpnr names each net after one alias, and a bus bit after its index. Where it puts an I/O buffer on
        # a top-level port, the port's name moves to the pad and the fabric side takes a suffix.
        self.routed_bit = {}
        buffered = {}
        pads = {bit for bit, users in routed.users.items()
                if any(port == "B" and routed.cells[cell]["type"] == "TRELLIS_IO" for cell, port in users)}
        pads |= {bit for bit, (cell, port) in routed.driver.items()
                 if port == "B" and routed.cells[cell]["type"] == "TRELLIS_IO"}
        for name, bit in routed.name_bit.items():
            if bit in pads:
                continue
            for suffix in ("$TRELLIS_IO_OUT", "$TRELLIS_IO_IN"):
                if name.endswith(suffix):
                    buffered[name[:-len(suffix)]] = bit
            flat = self.flat_bit(name)
            if flat is not None:
                self.routed_bit[flat] = bit
        for name, bit in buffered.items():
            flat = self.flat_bit(name)
            if flat is not None:
                self.routed_bit[flat] = bit

    def record_bit(self, name, index):
        record = self.netnames.get(name)
        if record is None or index >= len(record["bits"]):
            return None
        return record["bits"][index]

    def flat_bit(self, name):
        record = self.netnames.get(name)
        if record is not None and len(record["bits"]) == 1:
            bit = self.record_bit(name, 0)
            return bit if isinstance(bit, int) else None
        match = ROUTED_NAME.match(name)
        if match and match.group(1) in self.netnames:
            record = self.netnames[match.group(1)]
            width = len(record["bits"])
            offset = int(record.get("offset", 0))
            index = int(match.group(2)) - offset
            if record.get("upto"):
                index = width - 1 - index
            if 0 <= index < width:
                bit = self.record_bit(match.group(1), index)
                return bit if isinstance(bit, int) else None
        return None

    def routed(self, name, index):
        """The routed net of one bit of a flat net, CONSTANT when synthesis tied it off, or None."""
        flat = self.record_bit(name, index)
        if flat is None:
            return None
        if not isinstance(flat, int):
            return CONSTANT
        return self.routed_bit.get(flat)


class Scope:
    """One instance of a module of the unit-keeping netlist, with its users and public names by bit."""

    def __init__(self, design, module, path, parent=None, cell=None):
        self.design = design
        self.module = design.module(module)
        self.path = path
        self.parent = parent
        self.cell = cell
        data = design.modules[module]
        self.users = {}
        for cell_name, record in self.module.cells.items():
            directions = record.get("port_directions", {})
            for port, bits in record["connections"].items():
                if directions.get(port) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.users.setdefault(bit, []).append((cell_name, port, index))
        self.output_bits = {}
        for port, (direction, bits) in self.module.ports.items():
            if direction == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.output_bits.setdefault(bit, []).append((port, index))
        self.public = {}
        for net, record in data["netnames"].items():
            if record.get("hide_name", 0) or net.startswith("$") or GENERATED.search(net):
                continue
            for index, bit in enumerate(record["bits"]):
                if isinstance(bit, int):
                    self.public.setdefault(bit, []).append((net, index))
        self.children = {}

    def name(self, net):
        return f"{self.path}.{net}" if self.path else net

    def child(self, cell_name):
        if cell_name not in self.children:
            kind = self.module.cells[cell_name]["type"]
            path = f"{self.path}.{cell_name}" if self.path else cell_name
            self.children[cell_name] = Scope(self.design, kind, path, self, cell_name)
        return self.children[cell_name]

    def is_child(self, cell_name):
        return self.design.is_module(self.module.cells[cell_name]["type"])


class Hierarchy:
    def __init__(self, design, top):
        self.top = Scope(design, top, "")
        self.instances = []
        stack = [self.top]
        while stack:
            scope = stack.pop()
            self.instances.append(scope)
            for cell_name in sorted(scope.module.cells):
                if scope.is_child(cell_name):
                    stack.append(scope.child(cell_name))


def connected(connections, port, index):
    bits = connections.get(port, [])
    return bits[index] if index < len(bits) else None


def routed_net(flat, scope, bit):
    """The routed net of a bit of a scope, under any of its names in the scope or in the scopes that share it."""
    seen = set()
    pending = [(scope, bit)]
    while pending:
        here, current = pending.pop()
        if (here.path, current) in seen:
            continue
        seen.add((here.path, current))
        for net, index in here.public.get(current, []):
            routed = flat.routed(here.name(net), index)
            if routed is not None:
                return routed
        # the same wire one level up, through the port that carries it
        if here.parent is not None:
            connections = here.parent.module.cells[here.cell]["connections"]
            for port, index in here.output_bits.get(current, []):
                pending.append((here.parent, connected(connections, port, index)))
            if current in here.module.input_bits:
                port, index = here.module.input_bits[current]
                pending.append((here.parent, connected(connections, port, index)))
    return None


def source_key(attributes):
    """File and position of the always block or expression that made a cell, without the library's own."""
    for part in str(attributes.get("src", "")).split("|"):
        match = re.match(r"(.+\.s?v):(\d+\.\d+)", part)
        if match and "share/yosys" not in match.group(1):
            return f"{match.group(1).rsplit('/', 1)[-1]}:{match.group(2)}"
    return None


def state_cells(paths, scope, cell_name, structural=True):
    """Routed cells of one state element and how they were found.

    Memories and multipliers keep their cell names. A register is found through the names of its output, else
    through a cell of the same name, kind and source. Failing both, it is matched by the always block that
    assigns it, so every register of that block in every instance stands in for it, since the flat netlist's
    cell names do not tell instances apart. A register without a source, such as an FSM state bit, is matched
    by the named registers that it feeds, and every nameless register that feeds most of them stands in for it.
    """
    if cell_name.startswith(PORT):
        bit = paths.netlist.name_bit.get(cell_name[len(PORT):])
        pads = {cell for cell, _ in paths.netlist.users.get(bit, []) + [paths.netlist.driver.get(bit, (None, None))]
                if cell is not None and paths.netlist.cells[cell]["type"] == "TRELLIS_IO"}
        return pads, "name" if pads else "missing"
    record = scope.module.cells[cell_name]
    kind = record["type"]
    full = scope.name(cell_name)
    if kind == "TRELLIS_IO":
        return ({full}, "name") if full in paths.netlist.cells else (set(), "missing")
    if kind == "TRELLIS_DPR16X4":
        found = {f"{full}$DPRAM_COMB{index}" for index in range(4)} & set(paths.netlist.cells)
        if found:
            return found, "name"
        # the slices are numbered again when synthesis ties off bits across the unit boundary
        data = [bit for bit in record["connections"].get("DI", []) if isinstance(bit, int)]
        if all(routed_net(paths.flat, scope, bit) == CONSTANT for bit in data):
            return set(), "constant"
        memory = re.sub(r"(\.\d+)+$", "", full) + "."
        found = {cell for cell in paths.netlist.cells if cell.startswith(memory) and "$DPRAM_COMB" in cell}
        return found, "memory" if found else "missing"
    if kind in ("DP16KD", "MULT18X18D") and full in paths.netlist.cells:
        return {full}, "name"
    directions = record["port_directions"]
    found = set()
    constant = False
    for port, bits in record["connections"].items():
        if directions.get(port) != "output":
            continue
        for bit in bits:
            if not isinstance(bit, int):
                continue
            routed = routed_net(paths.flat, scope, bit)
            if routed == CONSTANT:
                constant = True
            elif routed is not None and routed in paths.netlist.driver:
                found.add(paths.netlist.driver[routed][0])
        if found:
            return found, "name"
    if constant:
        return set(), "constant"

    # both syntheses name a cell after the nets around it, so a nameless register of the same kind and
    # source keeps its name when the logic around it is the same
    key = source_key(record.get("attributes", {}))
    twin = paths.netlist.cells.get(full)
    if twin is not None and twin["type"] == kind and source_key(twin.get("attributes", {})) == key:
        return {full}, "name"
    if not structural:
        return set(), "missing"
    if key is not None:
        found = paths.by_source.get(key, set())
        return found, "source" if found else "missing"
    if kind != "TRELLIS_FF":
        return set(), "missing"

    fed = set()
    captures, unknown = set(), set()
    walk_forward(scope, record["connections"]["Q"][0], captures, unknown, set())
    for capture_scope, capture_cell in captures:
        if (capture_scope.path, capture_cell) != (scope.path, cell_name):
            cells, how = state_cells(paths, capture_scope, capture_cell, structural=False)
            if how == "name":
                fed |= cells
    scores = {}
    for cell in paths.nameless:
        score = len(paths.fanout(cell) & fed)
        if score:
            scores[cell] = score
    if not scores:
        return set(), "missing"
    best = max(scores.values())
    return {cell for cell, score in scores.items() if score == best}, "fanout"


def walk_back(scope, bit, launches, unknown, seen):
    """State elements and pins behind a bit, through logic, wires and unit ports."""
    pending = [(scope, bit)]
    while pending:
        here, current = pending.pop()
        key = (here.path, current)
        if key in seen or not isinstance(current, int):
            continue
        seen.add(key)
        if current in here.module.input_bits:
            if here.parent is None:
                continue
            port, index = here.module.input_bits[current]
            pending.append((here.parent, connected(here.parent.module.cells[here.cell]["connections"], port, index)))
            continue
        if current not in here.module.drivers:
            continue
        cell_name, port, index = here.module.drivers[current]
        record = here.module.cells[cell_name]
        kind = record["type"]
        if here.is_child(cell_name):
            child = here.child(cell_name)
            pending.append((child, child.module.ports[port][1][index]))
        elif kind in STATE or (kind == "MULT18X18D" and port.startswith("P")
                               and str(record.get("parameters", {}).get("REG_OUTPUT_CLK", "NONE")).strip() != "NONE"):
            launches.add((here, cell_name))
        elif kind in LOGIC or kind == "MULT18X18D":
            inputs = [name for name, direction in record["port_directions"].items() if direction == "input"]
            for name in inputs:
                pending.extend((here, source) for source in record["connections"][name])
        elif kind == "TRELLIS_DPR16X4":
            # the read is combinational from its address, and the write is timed by the RAM's own arcs
            for name in ("RAD0", "RAD1", "RAD2", "RAD3"):
                pending.extend((here, source) for source in record["connections"].get(name, []))
        elif kind in PASSIVE:
            pending.extend((here, source) for source in record["connections"].get("A", []))
        elif kind == "DCCA":
            pending.extend((here, source) for source in record["connections"].get("CLKI", []))
        elif kind in ("TRELLIS_IO", "EHXPLLL"):
            continue
        else:
            unknown.add(f"{here.name(cell_name)} ({kind})")


def walk_forward(scope, bit, captures, unknown, seen):
    """State elements and pins that a bit reaches, through logic, wires and unit ports."""
    pending = [(scope, bit)]
    while pending:
        here, current = pending.pop()
        key = (here.path, current)
        if key in seen or not isinstance(current, int):
            continue
        seen.add(key)
        if here.parent is not None:
            connections = here.parent.module.cells[here.cell]["connections"]
            for port, index in here.output_bits.get(current, []):
                pending.append((here.parent, connected(connections, port, index)))
        else:
            for port, index in here.output_bits.get(current, []):
                captures.add((here, PORT + port))
        for cell_name, port, index in here.users.get(current, []):
            record = here.module.cells[cell_name]
            kind = record["type"]
            if here.is_child(cell_name):
                child = here.child(cell_name)
                pending.append((child, child.module.ports[port][1][index]))
            elif kind in STATE or kind == "MULT18X18D":
                captures.add((here, cell_name))
            elif kind == "TRELLIS_DPR16X4":
                if port.startswith("RAD"):
                    pending.extend((here, target) for target in record["connections"].get("DO", []))
                else:
                    captures.add((here, cell_name))
            elif kind in LOGIC or kind in PASSIVE or kind == "DCCA":
                for name, direction in record["port_directions"].items():
                    if direction == "output":
                        pending.extend((here, target) for target in record["connections"][name])
            elif kind == "TRELLIS_IO":
                captures.add((here, cell_name))
            elif kind == "EHXPLLL":
                continue
            else:
                unknown.add(f"{here.name(cell_name)} ({kind})")


class Paths:
    """Routed delays of one seed, from its SDF timing graph."""

    def __init__(self, folder, synth):
        self.graph = TimingGraph(folder)
        self.netlist = self.graph.netlist
        self.clocks = Clocks(self.graph, read_report(folder), read_log(folder))
        self.flat = FlatNetlist(synth, self.netlist)
        self.targets = {}
        self.cell_targets = {}
        for pin, capture, setup, _ in self.graph.endpoints():
            self.targets.setdefault(pin, []).append((self.root(capture[0]), setup))
            self.cell_targets.setdefault(pin[0], set()).add(pin)
        for cell, record in self.netlist.cells.items():
            if record["type"] == "TRELLIS_IO":
                for port in ("I", "T"):
                    if (cell, port) in self.graph.backward:
                        self.targets.setdefault((cell, port), []).append(("pad", 0.0))
                        self.cell_targets.setdefault(cell, set()).add((cell, port))
        self.by_source = {}
        self.nameless = set()
        for cell, record in self.netlist.cells.items():
            if record["type"] not in ("TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "MULT18X18D"):
                continue
            if record["type"] == "TRELLIS_COMB" and record.get("parameters", {}).get("MODE") != "DPRAM":
                continue
            key = source_key(record.get("attributes", {}))
            if key:
                self.by_source.setdefault(key, set()).add(cell)
            elif record["type"] == "TRELLIS_FF":
                self.nameless.add(cell)
        self.fanouts = {}
        self.flat_names = None
        self.inputs = set()
        self.launch_pins = {}
        for pin in self.graph.start_domain:
            self.launch_pins.setdefault(pin[0], []).append(pin)
        self.everywhere = {}

    def fanout(self, cell):
        """Cells whose timed inputs one register stage from this cell reaches."""
        if cell not in self.fanouts:
            reached = set()
            seen = set()
            pending = list(self.launch_pins.get(cell, ()))
            while pending:
                pin = pending.pop()
                for target, _, _ in self.graph.forward.get(pin, ()):
                    if target in seen:
                        continue
                    seen.add(target)
                    if target in self.targets:
                        reached.add(target[0])
                    pending.append(target)
            self.fanouts[cell] = reached
        return self.fanouts[cell]

    def label(self, cell):
        """A readable name of a launching or capturing cell: its register's own name where one survives."""
        if self.flat_names is None:
            self.flat_names = {}
            routed_of = self.flat.routed_bit
            for name, record in self.flat.netnames.items():
                if record.get("hide_name", 0) or "$" in name or GENERATED.search(name):
                    continue
                for index, bit in enumerate(record["bits"]):
                    if isinstance(bit, int) and bit in routed_of:
                        label = name if len(record["bits"]) == 1 else f"{name}[{index}]"
                        self.flat_names.setdefault(routed_of[bit], []).append(label)
        record = self.netlist.cells[cell]
        if record["type"] == "TRELLIS_FF":
            names = self.flat_names.get(self.netlist.bit(cell, "Q"), [])
            names = [name for name in names if re.sub(r"\[\d+\]$", "", name) not in self.inputs] or names
            if names:
                return max(names, key=lambda name: (name.count("."), -len(name)))
            key = source_key(record.get("attributes", {}))
            short = re.split(r"_(?:LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21)", cell)[0]
            return f"register of {key} near {short}" if key else f"nameless register near {short}"
        return cell.split("$")[0]

    def root(self, bit):
        return self.graph.root.get(bit, bit)

    def reach(self, pins, targets, memo):
        """Per pin, the worst delay to a target pin by capturing clock, with the next pin of that path."""
        forward = self.graph.forward
        stack = [(pin, False) for pin in pins]
        while stack:
            pin, expanded = stack.pop()
            if pin in memo:
                continue
            if not expanded:
                stack.append((pin, True))
                stack.extend((target, False) for target, _, _ in forward.get(pin, ()) if target not in memo)
                continue
            best = {}
            for root, setup in targets.get(pin, ()):
                if root not in best or setup > best[root][0]:
                    best[root] = (setup, None)
            for target, _, high in forward.get(pin, ()):
                for root, (delay, _) in memo.get(target, {}).items():
                    if root not in best or high + delay > best[root][0]:
                        best[root] = (high + delay, target)
            memo[pin] = best
        return memo

    @staticmethod
    def finish(pin, root, memo):
        while True:
            step = memo[pin][root]
            if step[1] is None:
                return pin
            pin = step[1]

    def keep(self, worst, kind, total, start, end, root):
        # paths on different clocks are compared by how far they run past their period
        period = self.clocks.period(root)
        if kind not in worst or total - period > worst[kind][0] - worst[kind][4]:
            worst[kind] = (total, start, end, clock_label(self.netlist.net_name(root)), period)

    def through_net(self, bit):
        """Worst register-to-register and register-to-pad path through one routed net."""
        driver = self.netlist.driver.get(bit)
        worst = {}
        if driver is None:
            return worst
        sinks = [(target, high) for target, _, high in self.graph.forward.get(driver, ())]
        self.reach([target for target, _ in sinks], self.targets, self.everywhere)
        for domain, (_, late, _) in self.graph.arrival.get(driver, {}).items():
            if domain[0] == "unclocked":
                continue
            launch = self.root(domain[0])
            start = self.graph.path_start(driver, domain)[0]
            for target, high in sinks:
                for root, (delay, _) in self.everywhere.get(target, {}).items():
                    if root in (launch, "pad"):
                        end = self.finish(target, root, self.everywhere)[0]
                        self.keep(worst, "pad" if root == "pad" else "register", late + high + delay, start, end,
                                  launch)
        return worst

    def between(self, launches, captures):
        """Worst path from the launching cells to the capturing cells on one clock."""
        targets = {pin: self.targets[pin] for cell in captures for pin in self.cell_targets.get(cell, ())}
        starts = [pin for cell in launches for pin in self.launch_pins.get(cell, ())]
        memo = self.reach(starts, targets, {})
        worst = {}
        for pin in starts:
            bit, _, _, high = self.graph.start_domain[pin]
            launch = self.root(bit)
            for root, kind in ((launch, "register"), ("pad", "pad")):
                step = memo[pin].get(root)
                if step is not None:
                    self.keep(worst, kind, high + step[0], pin[0], self.finish(pin, root, memo)[0], launch)
        return worst


def measure(design, top, names, exceptions, folder, synth):
    """Per listed output: the worst figure over its instances and bits, how it was found, and failures."""
    paths = Paths(folder, synth)
    hierarchy = Hierarchy(design, top)
    for scope in hierarchy.instances:
        for port, (direction, _) in scope.module.ports.items():
            if direction == "input" and scope.path:
                paths.inputs.add(scope.name(port))
    results = {}
    failures = []
    for scope in hierarchy.instances:
        unit = scope.module.name.split("$", 1)[0]
        if unit not in names:
            continue
        for port, (direction, bits) in sorted(scope.module.ports.items()):
            if direction != "output" or (unit, port) not in exceptions:
                continue
            record = results.setdefault((unit, port), {"worst": {}, "bits": 0, "bounds": 0})
            for index, bit in enumerate(bits):
                if scope.module.output(port, index)[0] != "logic":
                    continue
                record["bits"] += 1
                where = f"{scope.path or top}.{port}" + (f"[{index}]" if len(bits) > 1 else "")
                routed = routed_net(paths.flat, scope, bit)
                if routed == CONSTANT:
                    continue
                if routed is not None:
                    worst = paths.through_net(routed)
                    method = "net"
                else:
                    launches, captures, unknown = set(), set(), set()
                    walk_back(scope, bit, launches, unknown, set())
                    walk_forward(scope, bit, captures, unknown, set())
                    if unknown:
                        failures.append(f"{where}: cannot follow the cells {', '.join(sorted(unknown))}")
                        continue
                    cells = {"launch": set(), "capture": set()}
                    missing = []
                    method = "bound"
                    for side, elements in (("launch", launches), ("capture", captures)):
                        for element_scope, cell_name in sorted(elements, key=lambda item: (item[0].path, item[1])):
                            found, how = state_cells(paths, element_scope, cell_name)
                            if how == "missing":
                                missing.append(element_scope.name(cell_name))
                            elif how in ("source", "fanout", "memory"):
                                method = f"{how} bound"
                            cells[side] |= found
                    if missing:
                        failures.append(f"{where} has no net in the routed netlist, and its state elements "
                                        f"{', '.join(missing[:4])}{' and more' if len(missing) > 4 else ''} "
                                        "cannot be found there")
                        continue
                    worst = paths.between(cells["launch"], cells["capture"])
                    record["bounds"] += 1
                for kind, (delay, start, end, clock, period) in worst.items():
                    previous = record["worst"].get(kind)
                    if previous is None or delay - period > previous["delay"] - previous["period"]:
                        record["worst"][kind] = {"delay": delay, "start": paths.label(start),
                                                 "end": paths.label(end), "where": where, "method": method,
                                                 "clock": clock, "period": period}
    for key in sorted(exceptions):
        if key not in results:
            failures.append(f"listed output {key[0]}.{key[1]} has no instance in the netlist")
    return results, failures


def column(record):
    """The text of the routed delay column."""
    register = record["worst"].get("register")
    pad = record["worst"].get("pad")
    if register:
        text = f"{register['delay']:.2f}"
        return text if register["method"] == "net" else text + " bound"
    if pad:
        return f"{pad['delay']:.2f} " + ("to pad" if pad["method"] == "net" else "pad bound")
    return "none"


def rst_table(exceptions, results):
    """The table of unregistered outputs with its routed delay column filled."""
    widths = (20, 22, 46, 17)
    rule = "  ".join("=" * width for width in widths)
    header = ("Unit", "Output", "Reason", "Routed delay (ns)")
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for (unit, output), entry in exceptions.items():
        reason = textwrap.wrap(entry["reason"], widths[2]) or [""]
        delay = column(results[(unit, output)]) if (unit, output) in results else "not found"
        for number, part in enumerate(reason):
            cells = (unit, output, part, delay) if number == 0 else ("", "", part, "")
            lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def detail_table(results):
    lines = ["| Unit | Output | Bits | Merged bits | Routed delay (ns) | Clock | Period (ns) | Found by | Worst bit | From | "
             "To |", "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for (unit, output), record in sorted(results.items()):
        worst = record["worst"].get("register") or record["worst"].get("pad")
        if worst is None:
            lines.append(f"| {unit} | {output} | {record['bits']} | {record['bounds']} | none | | | | | | |")
            continue
        lines.append(f"| {unit} | {output} | {record['bits']} | {record['bounds']} | {column(record)} | "
                     f"{worst['clock']} | {worst['period']:.2f} | {worst['method']} | {worst['where']} | {worst['start']} | "
                     f"{worst['end']} |")
    return lines
