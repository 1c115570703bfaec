#!/usr/bin/env python3
"""Routed pad-to-register and register-to-pad delays of the external interfaces of one seed, and their budgets."""
import argparse
import json
import os
import sys

from crossing_check import CLOCK_BUFFERS, CONSTANT_CELLS, CheckError, Clocks, TimingGraph, clock_label, \
    compare_with_nextpnr, read_log, read_report

TRELLIS_TIMING = [
    "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json",
    "/usr/share/trellis/database/ECP5/timing/speed_7/cells.json",
]


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


# the bridge runs on CLKOS of the PLL that ft_clk feeds, and samples a register that ft_clk toggles
BRIDGE_CLOCK = "clocks.bridge_clock_pll"
EDGE_MARKER = "ft_clk_toggle"
MARKER_SAMPLE = "toggle_seen"
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

# group, pins, directions that must be timed, clock that captures or launches them
PINS = [
    ("rgmii_a_rx", ["rgmii_a_rx_ctl"] + bits("rgmii_a_rxd", 4), ("in",), "rgmii_a_rx_clk"),
    ("rgmii_b_rx", ["rgmii_b_rx_ctl"] + bits("rgmii_b_rxd", 4), ("in",), "rgmii_b_rx_clk"),
    ("rgmii_a_tx", ["rgmii_a_tx_ctl"] + bits("rgmii_a_txd", 4), ("out",), "tx_clock"),
    ("rgmii_a_tx_clk", ["rgmii_a_tx_clk"], ("out",), "tx_clock"),
    ("rgmii_b_tx", ["rgmii_b_tx_ctl"] + bits("rgmii_b_txd", 4), ("out",), "tx_clock"),
    ("rgmii_b_tx_clk", ["rgmii_b_tx_clk"], ("out",), "tx_clock"),
    ("ft_data", bits("ft_data", 32), ("in", "out", "enable"), BRIDGE_CLOCK),
    ("ft_be", bits("ft_be", 4), ("enable",), BRIDGE_CLOCK),
    ("ft_flags", ["ft_txe_n", "ft_rxf_n"], ("in",), BRIDGE_CLOCK),
    ("ft_wr_n", ["ft_wr_n"], ("out",), BRIDGE_CLOCK),
    ("ft_rd_n", ["ft_rd_n"], ("out",), BRIDGE_CLOCK),
    ("ft_oe_n", ["ft_oe_n"], ("out",), BRIDGE_CLOCK),
    ("hr_dq", bits("hr_dq", 8) + ["hr_rwds"], ("in", "out", "enable"), "hram_clock"),
    ("hr_cs_n", ["hr_cs_n"], ("out",), "hram_clock"),
    ("hr_ck", ["hr_ck"], ("out",), "hram_clock_90"),
    ("mdc", ["mdc"], ("out",), "search_clock"),
    ("mdio", ["mdio"], ("in", "out", "enable"), "search_clock"),
]
CLOCK_PADS = ["rgmii_a_rx_clk", "rgmii_b_rx_clk"]
PLL_PADS = ["ft_clk"]

# outputs that must leave their I/O cell register with no logic behind it, because their budgets and the bridge
# phase count on the fixed clock-to-out of that register
IO_CELL_OUTPUTS = ["ft_data", "ft_wr_n", "ft_rd_n", "ft_oe_n"]

# every device and board figure is assumed, because the project holds no datasheet of the parts. The
# HyperRAM figures are those of the specification's timing budget.
ASSUMED = {
    # clock network from the clock buffer to a register, which neither nextpnr nor the Trellis database models
    "clock_tree": (1.5, 2.5),
    "clock_skew": 0.2,
    # RTL8211-class PHY with its internal RGMII delays on
    "rgmii_window": 1.2,
    "rgmii_tx_skew": 0.5,
    "rgmii_board_skew": 0.2,
    # RGMII receive input delay cell, a fixed number of steps
    "delay_step": 0.025,
    # bridge PLL: phase of CLKFB against CLKI
    "pll_phase_offset": 0.1,
    # FT601 in 245 synchronous FIFO mode
    "ft_output_delay": (1.0, 7.0),
    "ft_setup": 1.0,
    "ft_hold": 1.0,
    "ft_release": 7.0,
    "ft_trace": (0.2, 0.5),
    # HyperRAM
    "hr_board_skew": 0.1,
    "hr_phase_error": 0.1,
    "hr_duty_cycle": 0.25,
    "hr_setup_hold": 1.0,
    "hr_cs_setup": 3.0,
    "hr_cs_hold": 0.0,
    # MDIO as IEEE 802.3 clause 22 gives it
    "mdio_setup": 10.0,
    "mdio_hold": 10.0,
    "mdio_output_delay": (0.0, 300.0),
    "mdio_trace": (0.1, 0.5),
    "mdc_period": 400.0,
    "mdc_high_low": 160.0,
}

# cycles and design windows of the RTL
FT_RELEASE_CYCLES = 1
FT_DRIVE_CYCLES = 2
HR_HALF = 0.5
HR_CK_PHASE = 0.25
HR_CS_SETUP = 17.5
HR_CS_HOLD_WRITE = 7.5
MDIO_HALF_PERIOD = 16
MDIO_SETUP_CYCLES = MDIO_HALF_PERIOD - 1
MDIO_HOLD_CYCLES = MDIO_HALF_PERIOD + 1
MDIO_SAMPLE_CYCLES = 2 * MDIO_HALF_PERIOD - 2


class Trellis:
    def __init__(self, given=None):
        candidates = [given] if given else TRELLIS_TIMING
        path = next((candidate for candidate in candidates if os.path.exists(candidate)), None)
        if path is None:
            raise CheckError(f"no Trellis timing database for speed grade 7 at {', '.join(candidates)}")
        try:
            with open(path) as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {path}: {error}")

    def entries(self, key):
        entries = self.cells.get(key)
        if not entries:
            raise CheckError(f"the Trellis timing database has no {key}")
        return entries

    def arc(self, key, source, target):
        for entry in self.entries(key):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == target:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise CheckError(f"the Trellis timing database has no {source} to {target} arc in {key}")

    def check(self, key, pin):
        for entry in self.entries(key):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        raise CheckError(f"the Trellis timing database has no setup and hold of {pin} in {key}")

    def buffer(self, io_type, direction):
        # a complementary output has the delays of its single-ended standard
        key = f"PIO:IOTYPE={io_type}"
        if key not in self.cells and io_type.endswith("D"):
            key = f"PIO:IOTYPE={io_type[:-1]}"
        source, target = {"in": ("PAD", "PADDI"), "out": ("PADDO", "PAD"), "enable": ("PADDT", "PAD")}[direction]
        return self.arc(key, source, target)


def delay_steps(cell):
    """Steps of the input delay cell of an I/O logic cell, from its packed parameter."""
    text = str(cell.get("parameters", {}).get("DELAY.DEL_VALUE", "0")).strip()
    try:
        return int(text, 2) if set(text) <= {"0", "1"} else int(text)
    except ValueError:
        raise CheckError(f"unparsed DELAY.DEL_VALUE {text}")


def reachable_order(edges, start):
    """Pins reachable from start, in topological order of the given edges."""
    order, seen = [], {start}
    stack = [(start, iter(edges.get(start, ())))]
    while stack:
        pin, children = stack[-1]
        for child, _, _ in children:
            if child not in seen:
                seen.add(child)
                stack.append((child, iter(edges.get(child, ()))))
                break
        else:
            stack.pop()
            order.append(pin)
    order.reverse()
    return order


class Design:
    def __init__(self, build, trellis):
        self.graph = TimingGraph(build)
        self.netlist = self.graph.netlist
        self.trellis = trellis
        log_lines = read_log(build)
        self.clocks = Clocks(self.graph, read_report(build), log_lines)
        mismatches = compare_with_nextpnr(self.graph, log_lines)
        if mismatches:
            raise CheckError(f"the routed delays here disagree with nextpnr: {mismatches[0]}")

        # pads by port bit
        self.pads = {}
        for name, port in self.netlist.ports.items():
            for index, bit in enumerate(port.get("bits", [])):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                candidates = list(self.netlist.users.get(bit, []))
                if bit in self.netlist.driver:
                    candidates.append(self.netlist.driver[bit])
                pads = {cell for cell, pin in candidates
                        if pin == "B" and self.netlist.cells[cell]["type"] == "TRELLIS_IO"}
                if len(pads) == 1:
                    self.pads[label] = pads.pop()

        # routed connections into clock pins and the delays of the clock buffers
        self.into = {sink: (source, low, high) for source, sink, low, high in self.graph.sdf.wires
                     if sink in self.graph.clock_pins or self.netlist.cells[sink[0]]["type"] in CLOCK_BUFFERS}
        self.buffer_arcs = {cell: (low, high) for cell, source, target, low, high in self.graph.sdf.arcs
                            if self.netlist.cells.get(cell, {}).get("type") in CLOCK_BUFFERS}

    def period(self, bit):
        # nextpnr derives PLL outputs in single precision (75.0019 MHz for 75 MHz), and its log rounds to 0.01 MHz
        return 1000.0 / round(1000.0 / self.clocks.period(bit), 2)

    def io_type(self, pad):
        io_type = self.netlist.cells[pad].get("attributes", {}).get("IO_TYPE")
        if not io_type:
            raise CheckError(f"pad {pad} has no IO_TYPE")
        return io_type

    def clock_source(self, bit):
        """Name of a clock: the port of its pad, or the net that its PLL output drives."""
        root = self.graph.root.get(bit, bit)
        driver = self.netlist.driver.get(root)
        if driver and self.netlist.cells[driver[0]]["type"] == "TRELLIS_IO":
            port = next((name for name, cell in self.pads.items() if cell == driver[0]), None)
            return port or clock_label(self.netlist.net_name(root))
        return clock_label(self.netlist.net_name(root))

    def clock_path(self, cell, pin):
        """Routed delay from the clock's pad or PLL output to a register's clock pin, and where it starts."""
        low = high = 0.0
        current = (cell, pin)
        for _ in range(8):
            wire = self.into.get(current)
            if wire is None:
                raise CheckError(f"no routed clock connection into {current[0]}.{current[1]}")
            source, wire_low, wire_high = wire
            low, high = low + wire_low, high + wire_high
            kind = self.netlist.cells[source[0]]["type"]
            if kind in CLOCK_BUFFERS:
                arc = self.buffer_arcs.get(source[0])
                if arc is None:
                    raise CheckError(f"no delay for the clock buffer {source[0]}")
                low, high = low + arc[0], high + arc[1]
                current = (source[0], CLOCK_BUFFERS[kind])
                continue
            return source, low, high
        raise CheckError(f"the clock of {cell}.{pin} passes more than eight buffers")

    def is_logic(self, source, target):
        return source[0] == target[0] and self.netlist.cells[source[0]]["type"] == "TRELLIS_COMB"

    def pad_to_registers(self, pad):
        """Every register that the pad's input reaches, with the routed delay and LUT levels of the way there."""
        graph, cells = self.graph, self.netlist.cells
        start = (pad, "O")
        best = {start: (0.0, 0.0, 0)}
        for pin in reachable_order(graph.forward, start):
            low, high, levels = best[pin]
            for target, arc_low, arc_high in graph.forward.get(pin, []):
                step = levels + self.is_logic(pin, target)
                entry = best.get(target)
                best[target] = (low + arc_low, high + arc_high, step) if entry is None else \
                    (min(entry[0], low + arc_low), max(entry[1], high + arc_high), max(entry[2], step))
        ends = []
        for pin, (low, high, levels) in best.items():
            cell, port = pin
            kind = cells[cell]["type"]
            if pin in graph.checks:
                for clock_pin, edge, setup, hold in graph.checks[pin]:
                    ends.append({"cell": cell, "pin": port, "clock_pin": clock_pin, "edge": edge, "low": low,
                                 "high": high, "setup": setup, "hold": hold, "levels": levels, "kind": "fabric"})
            elif kind in IO_LOGIC and port == "PADDI":
                mode = str(cells[cell].get("parameters", {}).get("MODE", ""))
                if mode == "IREG_OREG" and self.netlist.bit(cell, "INFF") is not None:
                    setup, hold = self.trellis.check("IOLOGIC:MODE=IREG", "DI")
                else:
                    setup, hold = self.trellis.check("IOLOGIC:MODE=IDDRX1F", "DI")
                    used = [name for name in ("RXDATA0", "RXDATA1") if self.netlist.bit(cell, name) is not None]
                    if not used:
                        raise CheckError(f"{cell} takes the pad but has no input register in use")
                ends.append({"cell": cell, "pin": port, "clock_pin": "CLK", "edge": "both" if mode != "IREG_OREG"
                             else "posedge", "low": low, "high": high, "setup": setup, "hold": hold,
                             "levels": levels, "kind": "I/O cell", "steps": delay_steps(cells[cell])})
            elif not graph.forward.get(pin) and pin != start:
                raise CheckError(f"{pad} reaches {cell}.{port}, which is neither a register nor an I/O cell")
        return ends

    def registers_to_pad(self, pad, port):
        """Every register that drives the pad's output or enable, with the delay from its clock edge to the pad."""
        graph, cells = self.graph, self.netlist.cells
        end = (pad, port)
        best = {end: (0.0, 0.0, 0)}
        for pin in reachable_order(graph.backward, end):
            low, high, levels = best[pin]
            for source, arc_low, arc_high in graph.backward.get(pin, []):
                step = levels + self.is_logic(source, pin)
                entry = best.get(source)
                best[source] = (low + arc_low, high + arc_high, step) if entry is None else \
                    (min(entry[0], low + arc_low), max(entry[1], high + arc_high), max(entry[2], step))
        starts = []
        for pin, (low, high, levels) in best.items():
            cell, cell_port = pin
            kind = cells[cell]["type"]
            if pin in graph.start_domain:
                bit, edge, out_low, out_high = graph.start_domain[pin]
                clock_pin = next((name for name, value in cells[cell]["connections"].items() if value == [bit]
                                  and (cell, name) in graph.clock_pins), None)
                if clock_pin is None:
                    raise CheckError(f"no clock pin of {cell} carries the clock that launches {cell}.{cell_port}")
                starts.append({"cell": cell, "clock_pin": clock_pin, "edge": edge, "low": low + out_low,
                               "high": high + out_high, "levels": levels, "kind": "fabric"})
            elif kind in IO_LOGIC and cell_port == "IOLDO":
                mode = str(cells[cell].get("parameters", {}).get("MODE", ""))
                key = "IOLOGIC:MODE=OREG" if mode == "IREG_OREG" else "IOLOGIC:MODE=ODDRX1F"
                out_low, out_high = self.trellis.arc(key, "CLK", "IOLDO")
                starts.append({"cell": cell, "clock_pin": "CLK", "edge": "both", "low": low + out_low,
                               "high": high + out_high, "levels": levels, "kind": "I/O cell"})
            elif graph.backward.get(pin) or pin == end:
                continue
            elif cell in CONSTANT_CELLS:
                continue
            else:
                raise CheckError(f"{pad}.{port} is driven from {cell}.{cell_port} ({kind}), which is not a register")
        return starts

    def measure(self, port, direction, expected):
        pad = self.pads.get(port)
        if pad is None:
            raise CheckError(f"no pad for the port {port}")
        role = {"in": "input", "out": "output", "enable": "output enable"}[direction]
        if direction == "in":
            entries = self.pad_to_registers(pad)
        else:
            pin = {"out": "I", "enable": "T"}[direction]
            if direction == "out" and self.netlist.bit(pad, "IOLDO") is not None:
                pin = "IOLDO"
            if self.netlist.bit(pad, pin) is None:
                raise CheckError(f"the {role} of {port} is not connected")
            entries = self.registers_to_pad(pad, pin)
        if not entries:
            raise CheckError(f"no register {'takes' if direction == 'in' else 'drives'} the {role} of {port}")

        clock_low, clock_high, period = None, None, None
        for entry in entries:
            bit = self.netlist.bit(entry["cell"], entry["clock_pin"])
            name = self.clock_source(bit)
            if name != expected:
                raise CheckError(f"the {role} of {port} is timed by {name} at {entry['cell']}, "
                                 f"expected {expected}")
            _, low, high = self.clock_path(entry["cell"], entry["clock_pin"])
            clock_low = low if clock_low is None else min(clock_low, low)
            clock_high = high if clock_high is None else max(clock_high, high)
            period = self.period(bit)
        io_type = self.io_type(pad)
        return {
            "port": port, "direction": direction, "clock": expected, "io_type": io_type,
            "buffer": self.trellis.buffer(io_type, direction),
            "low": min(entry["low"] for entry in entries), "high": max(entry["high"] for entry in entries),
            "setup": max(entry.get("setup", 0.0) for entry in entries),
            "hold": max(entry.get("hold", 0.0) for entry in entries),
            "levels": max(entry["levels"] for entry in entries),
            "kinds": sorted({entry["kind"] for entry in entries}),
            "clock_low": clock_low, "clock_high": clock_high, "period": period, "registers": len(entries),
            "steps": sorted({entry.get("steps", 0) for entry in entries}),
        }

    def clock_pad(self, port):
        pad = self.pads.get(port)
        if pad is None:
            raise CheckError(f"no pad for the clock port {port}")
        sinks = [sink for sink, _, _ in self.graph.forward.get((pad, "O"), [])]
        if not any(self.netlist.cells[cell]["type"] in CLOCK_BUFFERS for cell, _ in sinks):
            raise CheckError(f"the clock port {port} does not reach a clock buffer")
        return {"port": port, "io_type": self.io_type(pad), "buffer": self.trellis.buffer(self.io_type(pad), "in"),
                "period": self.period(self.netlist.bit(pad, "O"))}

    def wire(self, source, sink):
        for low, high in ((low, high) for wire_source, wire_sink, low, high in self.graph.sdf.wires
                          if wire_source == source and wire_sink == sink):
            return low, high
        raise CheckError(f"no routed delay for {source[0]}.{source[1]} -> {sink[0]}.{sink[1]}")

    def pll_pad(self, port, clock):
        """A clock pad that feeds a PLL with external feedback, and the output that clocks the interface."""
        pad = self.pads.get(port)
        if pad is None:
            raise CheckError(f"no pad for the clock port {port}")
        plls = [cell for (cell, pin), _, _ in self.graph.forward.get((pad, "O"), [])
                if self.netlist.cells[cell]["type"] == "EHXPLLL" and pin == "CLKI"]
        if len(plls) != 1:
            raise CheckError(f"the clock port {port} reaches {len(plls)} PLL inputs, expected one")
        pll = plls[0]
        parameters = self.netlist.cells[pll].get("parameters", {})
        path = str(parameters.get("FEEDBK_PATH", "")).strip()
        if path not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            raise CheckError(f"{pll} has feedback path {path or 'none'}, expected a primary clock net to CLKFB")
        output = next((name for name in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
                       if clock_label(self.netlist.net_name(self.netlist.bit(pll, name) or -1)) == clock), None)
        if output is None:
            raise CheckError(f"{pll} does not drive the clock {clock}")

        # feedback: the output, its clock buffer and the routing to CLKFB
        feedback_low = feedback_high = 0.0
        buffers = 0
        current = (pll, "CLKFB")
        while True:
            driver = self.netlist.driver.get(self.netlist.bit(*current))
            if driver is None:
                raise CheckError(f"{current[0]}.{current[1]} is not driven")
            low, high = self.wire(driver, current)
            feedback_low, feedback_high = feedback_low + low, feedback_high + high
            kind = self.netlist.cells[driver[0]]["type"]
            if kind not in CLOCK_BUFFERS:
                break
            arc = self.buffer_arcs.get(driver[0])
            if arc is None:
                raise CheckError(f"no delay for the clock buffer {driver[0]}")
            feedback_low, feedback_high = feedback_low + arc[0], feedback_high + arc[1]
            buffers += 1
            if buffers > 3:
                raise CheckError(f"{pll}.CLKFB passes more than three buffers")
            current = (driver[0], CLOCK_BUFFERS[kind])
        if driver != (pll, path):
            raise CheckError(f"{pll}.CLKFB comes from {driver[0]}.{driver[1]}, not from {path}")
        if buffers != 1:
            raise CheckError(f"{pll}.CLKFB passes {buffers} clock buffers, expected the one of a primary clock net")

        def number(name):
            text = str(parameters.get(name, "0")).strip()
            try:
                return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)
            except ValueError:
                raise CheckError(f"{pll}: unparsed {name} {text}")

        divider = number(output + "_DIV")
        if divider != number(path + "_DIV"):
            raise CheckError(f"{pll}: {output} and the feedback {path} have different dividers")
        steps = (number(output + "_CPHASE") - number(path + "_CPHASE")) * 8 \
            + number(output + "_FPHASE") - number(path + "_FPHASE")
        period = self.period(self.netlist.bit(pll, output))
        vco = period / divider
        low, high = self.wire((pad, "O"), (pll, "CLKI"))
        return {"marker": self.edge_marker(pad), "port": port, "io_type": self.io_type(pad), "buffer": self.trellis.buffer(self.io_type(pad), "in"),
                "period": period, "pll": pll, "input_low": low, "input_high": high, "feedback_low": feedback_low,
                "feedback_high": feedback_high, "phase": (steps / 8.0) * vco % period, "phase_steps": steps,
                "vco": vco, "output": output}


    def named_register(self, name):
        """The one flip-flop whose output carries a net of this name, in any instance."""
        cells = {cell for cell in self.netlist.cells
                 if any(base == name and index is None for _, base, index, _ in self.netlist.register_names(cell))}
        if len(cells) != 1:
            raise CheckError(f"{len(cells)} registers drive {name}, expected one")
        return cells.pop()

    def edge_marker(self, pad):
        """The register that ft_clk toggles, its clock path from the pad and its path to the bridge's sample."""
        marker = self.named_register(EDGE_MARKER)
        sample = self.named_register(MARKER_SAMPLE)
        source, clock_low, clock_high = self.clock_path(marker, "CLK")
        if source != (pad, "O"):
            raise CheckError(f"the clock of {marker} comes from {source[0]}.{source[1]}, not from the ft_clk pad")
        memo = {}
        for pin in ("M", "DI"):
            checks = self.graph.checks.get((sample, pin))
            if not checks:
                continue
            origins = {origin: delays for origin, delays in self.graph.sources((sample, pin), memo).items()
                       if origin[0] == marker}
            if len(origins) != 1:
                raise CheckError(f"{sample}.{pin} is not reached from {marker}.Q alone")
            low, high = next(iter(origins.values()))
            clock_pin = checks[0][0]
            _, sample_low, sample_high = self.clock_path(sample, clock_pin)
            return {"clock_low": clock_low, "clock_high": clock_high, "low": low, "high": high,
                    "setup": max(check[2] for check in checks), "hold": max(check[3] for check in checks),
                    "sample_clock_low": sample_low, "sample_clock_high": sample_high}
        raise CheckError(f"the sample register {sample} has no timed data pin")


def gather(design):
    groups = {}
    for group, ports, directions, clock in PINS:
        for direction in directions:
            members = [design.measure(port, direction, clock) for port in ports]
            for member in members:
                if group in IO_CELL_OUTPUTS and direction == "out" and (member["kinds"] != ["I/O cell"]
                                                                        or member["levels"]):
                    raise CheckError(f"the output of {member['port']} comes from {' and '.join(member['kinds'])} "
                                     f"registers through {member['levels']} LUT, expected its I/O cell register alone")
            groups[(group, direction)] = {
                "group": group, "direction": direction, "clock": clock, "pins": len(members),
                "ports": ports, "io_type": members[0]["io_type"],
                "buffer": (min(m["buffer"][0] for m in members), max(m["buffer"][1] for m in members)),
                "low": min(m["low"] for m in members), "high": max(m["high"] for m in members),
                "setup": max(m["setup"] for m in members), "hold": max(m["hold"] for m in members),
                "levels": max(m["levels"] for m in members),
                "kinds": sorted({kind for m in members for kind in m["kinds"]}),
                "clock_low": min(m["clock_low"] for m in members),
                "clock_high": max(m["clock_high"] for m in members),
                "period": members[0]["period"], "members": members,
                "steps": sorted({step for m in members for step in m["steps"]}),
            }
    clock_pads = {port: design.clock_pad(port) for port in CLOCK_PADS}
    clock_pads.update({port: design.pll_pad(port, BRIDGE_CLOCK) for port in PLL_PADS})
    return groups, clock_pads


class Budget:
    def __init__(self, title, columns=("Setup", "Hold")):
        self.title = title
        self.columns = columns
        self.rows = []
        self.network = None

    def add(self, term, first, second, source):
        self.rows.append((term, first, second, source))

    def margin(self):
        return tuple(sum(row[index] for row in self.rows) for index in (1, 2))

    def at(self, delay):
        """Margins with the clock network delay at one end of its assumed range."""
        first, second = self.margin()
        if self.network is None:
            return first, second
        _, first_per_ns, second_per_ns, _ = self.network
        return first + first_per_ns * delay, second + second_per_ns * delay

    def ends(self):
        return [(delay, self.at(delay)) for delay in ASSUMED["clock_tree"]]

    def final(self):
        margins = [margin for _, margin in self.ends()]
        return min(margin[0] for margin in margins), min(margin[1] for margin in margins)

    def table(self):
        rows = list(self.rows)
        first, second = self.margin()
        if self.network is None:
            rows.append(("margin, at either end of the clock network range", first, second, ""))
            return rows
        term, first_per_ns, second_per_ns, source = self.network
        rows.append(("margin without clock network delay", first, second, ""))
        for delay, margin in self.ends():
            rows.append((f"{term}, {number(delay)} ns", first_per_ns * delay, second_per_ns * delay, source))
            rows.append((f"margin at {number(delay)} ns", margin[0], margin[1], ""))
        return rows


def budgets(groups, clock_pads):
    result = []

    def group(name, direction):
        return groups[(name, direction)]

    def pad_clock(port):
        entry = clock_pads[port]
        return entry["buffer"], entry["period"]

    # rgmii receive: the PHY centres RXC in the data, the data wait in their delay cells, and the IDDRX1F cells
    # sample on the clock from its pin
    for port in "ab":
        data = group(f"rgmii_{port}_rx", "in")
        (buffer_low, buffer_high), _ = pad_clock(f"rgmii_{port}_rx_clk")
        if len(data["steps"]) != 1:
            raise CheckError(f"the rgmii_{port}_rx pins have different delays: {data['steps']} steps")
        steps = data["steps"][0]
        delay = steps * ASSUMED["delay_step"]
        budget = Budget(f"RGMII receive, port {port.upper()}")
        window = ASSUMED["rgmii_window"]
        budget.add("PHY data valid before and after RXC", window, window, "assumed")
        budget.add("board skew between RXC and the data", -ASSUMED["rgmii_board_skew"],
                   -ASSUMED["rgmii_board_skew"], "assumed")
        budget.add("data input buffer", -data["buffer"][1], data["buffer"][0], "Trellis")
        budget.add("data, pad to IDDRX1F", -data["high"], data["low"], "routed")
        budget.add(f"data delay cell, {steps} steps", -delay, delay, "design, assumed step")
        budget.add("clock input buffer", buffer_low, -buffer_high, "Trellis")
        budget.add("clock, pad to register through the clock buffer", data["clock_low"], -data["clock_high"],
                   "routed")
        budget.add("IDDRX1F setup and hold", -data["setup"], -data["hold"], "Trellis")
        budget.network = ("clock network", 1.0, -1.0, "assumed")
        result.append(budget)

    # rgmii transmit: clock and data leave ODDRX1F cells on one clock, and the PHY adds the delay
    for port in "ab":
        data = group(f"rgmii_{port}_tx", "out")
        clock = group(f"rgmii_{port}_tx_clk", "out")
        budget = Budget(f"RGMII transmit, port {port.upper()}")
        skew = ASSUMED["rgmii_tx_skew"]
        budget.add("data-to-TXC skew the PHY accepts", skew, skew, "assumed")
        budget.add("board skew between TXC and the data", -ASSUMED["rgmii_board_skew"],
                   -ASSUMED["rgmii_board_skew"], "assumed")
        budget.add("data, ODDRX1F to pad", -data["high"], data["low"], "routed and Trellis")
        budget.add("data output buffer", -data["buffer"][1], data["buffer"][0], "Trellis")
        budget.add("TXC, ODDRX1F to pad", clock["low"], -clock["high"], "routed and Trellis")
        budget.add("TXC output buffer", clock["buffer"][0], -clock["buffer"][1], "Trellis")
        budget.add("clock skew between the I/O cells", -ASSUMED["clock_skew"], -ASSUMED["clock_skew"], "assumed")
        result.append(budget)

    # The bridge clock comes from CLKOS of a PLL on ft_clk whose feedback returns from CLKOP through a primary
    # clock net, so the register edge follows ft_clk at the FT601 by the terms below and the network delay to the
    # I/O cells cancels against that to CLKFB. The edge that samples or launches a word lies one period ahead.
    bridge = clock_pads["ft_clk"]
    period = bridge["period"]
    trace_low, trace_high = ASSUMED["ft_trace"]
    delay_low, delay_high = ASSUMED["ft_output_delay"]
    phase = bridge["phase"] - period
    offset = ASSUMED["pll_phase_offset"]
    skew = ASSUMED["clock_skew"]

    def bridge_clock(budget, entry, later):
        """Terms of the register clock edge, which help setup at an input and hold at an output."""
        terms = [
            ("board trace, ft_clk", trace_low, trace_high, "assumed"),
            ("clock input buffer", bridge["buffer"][0], bridge["buffer"][1], "Trellis"),
            ("ft_clk, pad to the PLL input", bridge["input_low"], bridge["input_high"], "routed"),
            ("PLL, CLKFB against CLKI", -offset, offset, "assumed"),
            (f"CLKOS after CLKOP, {bridge['phase_steps']} eighths of a VCO period, less one period", phase, phase,
             "design"),
            ("bridge clock, PLL to the register", entry["clock_low"], entry["clock_high"], "routed"),
            ("feedback, PLL to CLKFB", -bridge["feedback_high"], -bridge["feedback_low"], "routed"),
            ("clock network to the register less that to CLKFB", -skew, skew, "assumed"),
        ]
        for term, low, high, source in terms:
            if later:
                budget.add(term, low, -high, source)
            else:
                budget.add(term, -high, low, source)
        budget.network = ("clock network, cancelled by the feedback", 0.0, 0.0, "design")

    for name, title in (("ft_data", "FT601 to FPGA, ft_data"), ("ft_flags", "FT601 to FPGA, ft_txe_n and ft_rxf_n")):
        data = group(name, "in")
        budget = Budget(title)
        budget.add("ft_clk period", period, 0.0, "constraint")
        budget.add("FT601 output delay", -delay_high, delay_low, "assumed")
        budget.add("board trace, data", -trace_high, trace_low, "assumed")
        budget.add("data input buffer", -data["buffer"][1], data["buffer"][0], "Trellis")
        budget.add("data, pad to register", -data["high"], data["low"], "routed")
        bridge_clock(budget, data, True)
        budget.add("register setup and hold", -data["setup"], -data["hold"], "Trellis")
        result.append(budget)

    # The edge marker toggles on ft_clk through its own primary clock net, whose delay nothing cancels, and the
    # bridge samples it with the flags, so each toggle must land between two bridge edges as a flag does.
    marker = bridge["marker"]
    budget = Budget("FT601 clock to FPGA, ft_clk edge marker")
    budget.add("ft_clk period", period, 0.0, "constraint")
    budget.add("board trace, ft_clk", -trace_high, trace_low, "assumed")
    budget.add("clock input buffer", -bridge["buffer"][1], bridge["buffer"][0], "Trellis")
    budget.add("ft_clk, pad to the marker through its clock buffer", -marker["clock_high"], marker["clock_low"],
               "routed")
    budget.add("marker clock-to-out and route to the sample", -marker["high"], marker["low"], "routed")
    bridge_clock(budget, {"clock_low": marker["sample_clock_low"], "clock_high": marker["sample_clock_high"]}, True)
    budget.add("register setup and hold", -marker["setup"], -marker["hold"], "routed")
    budget.network = ("clock network to the marker", -1.0, 1.0, "assumed")
    result.append(budget)

    outputs = (("ft_data", "FPGA to FT601, ft_data"), ("ft_wr_n", "FPGA to FT601, ft_wr_n"),
               ("ft_rd_n", "FPGA to FT601, ft_rd_n"), ("ft_oe_n", "FPGA to FT601, ft_oe_n"))
    for name, title in outputs:
        data = group(name, "out")
        budget = Budget(title)
        budget.add("ft_clk period", period, 0.0, "constraint")
        bridge_clock(budget, data, False)
        logic = f", {data['levels']} LUT" if data["levels"] else ""
        source = "routed and Trellis" if "I/O cell" in data["kinds"] else "routed"
        budget.add(f"register clock-to-out and route to the pad{logic}", -data["high"], data["low"], source)
        budget.add("output buffer", -data["buffer"][1], data["buffer"][0], "Trellis")
        budget.add("board trace", -trace_high, trace_low, "assumed")
        budget.add("FT601 setup and hold", -ASSUMED["ft_setup"], -ASSUMED["ft_hold"], "assumed")
        result.append(budget)

    # bus turnaround: the FPGA lets go one cycle before ft_oe_n falls and drives two cycles after it rises
    tree_low, tree_high = ASSUMED["clock_tree"]
    enable = group("ft_data", "enable")
    strobe = group("ft_oe_n", "out")
    budget = Budget("ft_data turnaround", columns=("Write to read", "Read to write"))
    budget.add("cycles between the enable edge and the ft_oe_n edge", FT_RELEASE_CYCLES * period,
               FT_DRIVE_CYCLES * period, "design")
    budget.add("clock path to the enable register", -enable["clock_high"], enable["clock_low"], "routed")
    budget.add("clock path to the ft_oe_n register", strobe["clock_low"], -strobe["clock_high"], "routed")
    logic = f", {enable['levels']} LUT" if enable["levels"] else ""
    budget.add(f"enable, register to pad{logic}", -enable["high"], enable["low"], "routed")
    budget.add("enable of the output buffer", -enable["buffer"][1], enable["buffer"][0], "Trellis")
    budget.add("ft_oe_n, register to pad", strobe["low"], -strobe["high"], "routed and Trellis")
    budget.add("ft_oe_n output buffer", strobe["buffer"][0], -strobe["buffer"][1], "Trellis")
    budget.add("board trace there and back", 2 * trace_low, -2 * trace_high, "assumed")
    budget.add("FT601 drives after ft_oe_n falls, lets go after it rises", delay_low, -ASSUMED["ft_release"],
               "assumed")
    budget.add("clock network spread between the two registers", tree_low - tree_high, tree_low - tree_high,
               "assumed")
    result.append(budget)

    # hyperram write data: CK leaves on the 90 degree clock, a quarter period after the data
    data = group("hr_dq", "out")
    hr_period = data["period"]
    clock = group("hr_ck", "out")
    budget = Budget("HyperRAM write data, DQ and RWDS to CK")
    quarter = HR_CK_PHASE * hr_period
    budget.add("CK edge after the data edge, 90 degrees", quarter, quarter, "design")
    budget.add("DQ, ODDRX1F to pad", -data["high"], data["low"], "routed and Trellis")
    budget.add("DQ output buffer", -data["buffer"][1], data["buffer"][0], "Trellis")
    budget.add("CK, ODDRX1F to pad", clock["low"], -clock["high"], "routed and Trellis")
    budget.add("CK output buffer", clock["buffer"][0], -clock["buffer"][1], "Trellis")
    budget.add("clock skew between the I/O cells", -ASSUMED["clock_skew"], -ASSUMED["clock_skew"], "assumed")
    budget.add("board skew", -ASSUMED["hr_board_skew"], -ASSUMED["hr_board_skew"], "assumed")
    budget.add("PLL output phase error", -ASSUMED["hr_phase_error"], -ASSUMED["hr_phase_error"], "assumed")
    budget.add("duty cycle distortion", -ASSUMED["hr_duty_cycle"], -ASSUMED["hr_duty_cycle"], "assumed")
    budget.add("device setup and hold", -ASSUMED["hr_setup_hold"], -ASSUMED["hr_setup_hold"], "assumed")
    result.append(budget)

    select = group("hr_cs_n", "out")
    budget = Budget("HyperRAM CS# to CK", columns=("Setup", "Hold, write"))
    budget.add("launch edges apart", HR_CS_SETUP, HR_CS_HOLD_WRITE, "design")
    budget.add("CS#, register to pad", -select["high"], select["low"], "routed")
    budget.add("CS# output buffer", -select["buffer"][1], select["buffer"][0], "Trellis")
    budget.add("CK, ODDRX1F to pad", clock["low"], -clock["high"], "routed and Trellis")
    budget.add("CK output buffer", clock["buffer"][0], -clock["buffer"][1], "Trellis")
    budget.add("clock skew, PLL phase error", -ASSUMED["clock_skew"] - ASSUMED["hr_phase_error"],
               -ASSUMED["clock_skew"] - ASSUMED["hr_phase_error"], "assumed")
    budget.add("device CS# setup and hold", -ASSUMED["hr_cs_setup"], -ASSUMED["hr_cs_hold"], "assumed")
    result.append(budget)

    # hyperram drivers: on before the second half of the first bus cycle, off after the last half
    drive = group("hr_dq", "enable")
    budget = Budget("HyperRAM DQ and RWDS drivers", columns=("On before the first byte", "Off after the last byte"))
    half = HR_HALF * hr_period
    budget.add("time from the enable edge to the byte edge", half, -half + hr_period, "design")
    budget.add("enable, register to pad", -drive["high"], drive["low"], "routed")
    budget.add("enable of the output buffer", -drive["buffer"][1], drive["buffer"][0], "Trellis")
    budget.add("DQ, ODDRX1F to pad", data["low"], -data["high"], "routed and Trellis")
    budget.add("DQ output buffer", data["buffer"][0], -data["buffer"][1], "Trellis")
    budget.add("clock skew between fabric and I/O cells", -ASSUMED["clock_skew"], -ASSUMED["clock_skew"], "assumed")
    result.append(budget)

    # mdio: both pins leave search clock registers, and the read sample is taken in the fabric
    clock_out = group("mdc", "out")
    search_period = clock_out["period"]
    data_out = group("mdio", "out")
    data_enable = group("mdio", "enable")
    data_in = group("mdio", "in")
    mdio_trace_low, mdio_trace_high = ASSUMED["mdio_trace"]
    budget = Budget("MDIO, FPGA to PHY")
    budget.add("search cycles between the MDIO edge and the MDC rising edge", MDIO_SETUP_CYCLES * search_period,
               MDIO_HOLD_CYCLES * search_period, "design")
    budget.add("MDC, register to pad and output buffer", clock_out["low"] + clock_out["buffer"][0],
               -clock_out["high"] - clock_out["buffer"][1], "routed and Trellis")
    latest = max(data_out["high"] + data_out["buffer"][1], data_enable["high"] + data_enable["buffer"][1])
    earliest = min(data_out["low"] + data_out["buffer"][0], data_enable["low"] + data_enable["buffer"][0])
    budget.add("MDIO and its enable, register to pad and output buffer", -latest, earliest, "routed and Trellis")
    budget.add("board skew", mdio_trace_low - mdio_trace_high, mdio_trace_low - mdio_trace_high, "assumed")
    budget.add("clock skew", -ASSUMED["clock_skew"], -ASSUMED["clock_skew"], "assumed")
    budget.add("PHY setup and hold", -ASSUMED["mdio_setup"], -ASSUMED["mdio_hold"], "assumed")
    result.append(budget)

    budget = Budget("MDIO, PHY to FPGA")
    budget.add("search cycles from the MDC rising edge",
               MDIO_SAMPLE_CYCLES * search_period, (2 * MDIO_HALF_PERIOD - MDIO_SAMPLE_CYCLES) * search_period,
               "design")
    budget.add("MDC, register to pad and output buffer", -clock_out["high"] - clock_out["buffer"][1],
               clock_out["low"] + clock_out["buffer"][0], "routed and Trellis")
    budget.add("board traces, MDC and MDIO", -2 * mdio_trace_high, 2 * mdio_trace_low, "assumed")
    output_low, output_high = ASSUMED["mdio_output_delay"]
    budget.add("PHY output delay", -output_high, output_low, "assumed")
    budget.add("MDIO input buffer", -data_in["buffer"][1], data_in["buffer"][0], "Trellis")
    budget.add("MDIO, pad to the synchronizer", -data_in["high"], data_in["low"], "routed")
    budget.add("synchronizer setup and hold", -data_in["setup"], -data_in["hold"], "routed")
    budget.add("clock skew", -ASSUMED["clock_skew"], -ASSUMED["clock_skew"], "assumed")
    result.append(budget)

    budget = Budget("MDC", columns=("Period", "High and low"))
    budget.add("search cycles", 2 * MDIO_HALF_PERIOD * search_period, MDIO_HALF_PERIOD * search_period, "design")
    budget.add("least MDC period and pulse", -ASSUMED["mdc_period"], -ASSUMED["mdc_high_low"], "assumed")
    result.append(budget)
    return result


def number(value):
    text = f"{value:.2f}"
    return "0.00" if text == "-0.00" else text


def span(low, high):
    return number(low) if number(low) == number(high) else f"{number(low)} to {number(high)}"


def delay_rows(groups, clock_pads):
    rows = []
    for (name, direction), entry in groups.items():
        logic = str(entry["levels"])
        check = f"{number(entry['setup'])} / {number(entry['hold'])}" if direction == "in" else ""
        rows.append([name, str(entry["pins"]), direction, entry["clock"], entry["io_type"],
                     span(entry["clock_low"], entry["clock_high"]), span(entry["low"], entry["high"]),
                     span(*entry["buffer"]), check, logic, ", ".join(entry["kinds"])])
    for port, entry in clock_pads.items():
        if "pll" in entry:
            rows.append([port, "1", "clock", port, entry["io_type"], "", span(entry["input_low"], entry["input_high"]),
                         span(*entry["buffer"]), "", "0", "PLL"])
        else:
            rows.append([port, "1", "clock", port, entry["io_type"], "", "", span(*entry["buffer"]), "", "", ""])
    return rows


DELAY_HEADER = ["Group", "Pins", "Direction", "Clock", "I/O type", "Clock path (ns)", "Routed (ns)",
                "Buffer (ns)", "Setup / hold (ns)", "LUTs", "Register"]


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + " --- |" * len(header)]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    return lines


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def budget_rows(budget):
    return [[term, number(first), number(second), source] for term, first, second, source in budget.table()]


def result_rows(budget_list):
    rows = []
    for budget in budget_list:
        row = [budget.title]
        for _, margin in budget.ends():
            row += [number(margin[0]), number(margin[1])]
        row.append("met" if min(round(value, 2) for value in budget.final()) >= 0 else "missed")
        rows.append(row)
    return rows


def report(groups, clock_pads, budget_list, style):
    table = markdown_table if style == "markdown" else rst_table
    lines = table(DELAY_HEADER, delay_rows(groups, clock_pads)) + [""]
    for budget in budget_list:
        lines += [f"{'### ' if style == 'markdown' else ''}{budget.title}", ""]
        lines += table(["Term", f"{budget.columns[0]} (ns)", f"{budget.columns[1]} (ns)", "Source"],
                       budget_rows(budget)) + [""]
    if budget_list:
        low, high = (number(delay) for delay in ASSUMED["clock_tree"])
        header = ["Budget", f"Setup at {low} ns", f"Hold at {low} ns", f"Setup at {high} ns", f"Hold at {high} ns",
                  "Result"]
        lines += [f"{'### ' if style == 'markdown' else ''}Margins at both ends of the clock network range", ""]
        lines += table(header, result_rows(budget_list)) + [""]
    return lines


def assume(settings):
    for setting in settings:
        name, _, text = setting.partition("=")
        if name not in ASSUMED:
            raise CheckError(f"--assume names an unknown figure {name}; known: {', '.join(sorted(ASSUMED))}")
        try:
            values = tuple(float(value) for value in text.split(","))
        except ValueError:
            raise CheckError(f"--assume {setting}: the value is not a number")
        width = len(ASSUMED[name]) if isinstance(ASSUMED[name], tuple) else 1
        if len(values) != width:
            raise CheckError(f"--assume {setting}: {name} takes {width} value{'s' if width > 1 else ''}")
        ASSUMED[name] = values if width > 1 else values[0]


def set_bridge_phase(bridge, steps):
    vco = bridge["vco"]
    if steps < 0 or steps >= round(8 * bridge["period"] / vco):
        raise CheckError(f"--bridge-phase {steps}: not a phase step of one period")
    bridge["phase_steps"] = steps
    bridge["phase"] = (steps / 8.0) * vco % bridge["period"]


def phase_sweep(groups, clock_pads):
    """Worst FT601 margins at each phase of CLKOS, the phase the design uses marked."""
    bridge = clock_pads["ft_clk"]
    design_steps = bridge["phase_steps"]
    print("| CLKOS phase (eighths) | Worst FT601 setup (ns) | Worst FT601 hold (ns) | Worst of the two (ns) |")
    print("| --- | --- | --- | --- |")
    best = None
    for steps in range(round(8 * bridge["period"] / bridge["vco"])):
        set_bridge_phase(bridge, steps)
        bridge_budgets = [budget for budget in budgets(groups, clock_pads) if "FT601" in budget.title]
        setup = min(budget.final()[0] for budget in bridge_budgets)
        hold = min(budget.final()[1] for budget in bridge_budgets)
        mark = " (design)" if steps == design_steps else ""
        print(f"| {steps}{mark} | {setup:.2f} | {hold:.2f} | {min(setup, hold):.2f} |")
        if best is None or min(setup, hold) > best[1]:
            best = (steps, min(setup, hold))
    print(f"best phase: {best[0]} eighths, worst FT601 margin {best[1]:.2f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="one seed's folder with report.json, nextpnr.log, routed.json and routed.sdf")
    parser.add_argument("--out", help="write the tables as markdown to this file")
    parser.add_argument("--rst", help="write the tables as reStructuredText to this file")
    parser.add_argument("--delays-only", action="store_true", help="extract the delays without the budgets")
    parser.add_argument("--trellis", help="Trellis timing database of speed grade 7 (cells.json)")
    parser.add_argument("--assume", action="append", default=[], metavar="NAME=VALUE[,VALUE]",
                        help="replace an assumed figure, for example clock_tree=1.0,2.0")
    parser.add_argument("--bridge-phase", type=int, metavar="STEPS",
                        help="time the bridge with CLKOS this many eighths of a VCO period after CLKOP")
    parser.add_argument("--phase-sweep", action="store_true",
                        help="print the worst FT601 setup and hold margins at every CLKOS phase and stop")
    arguments = parser.parse_args()
    try:
        assume(arguments.assume)
        design = Design(arguments.build, Trellis(arguments.trellis))
        groups, clock_pads = gather(design)
        if arguments.bridge_phase is not None:
            set_bridge_phase(clock_pads["ft_clk"], arguments.bridge_phase)
        if arguments.phase_sweep:
            return phase_sweep(groups, clock_pads)
        budget_list = [] if arguments.delays_only else budgets(groups, clock_pads)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    lines = report(groups, clock_pads, budget_list, "markdown")
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(report(groups, clock_pads, budget_list, "rst")) + "\n")

    misses = [(budget.title, column, value) for budget in budget_list
              for column, value in zip(budget.columns, budget.final()) if round(value, 2) < 0]
    for title, column, value in misses:
        print(f"FAIL: {title}: {column.lower()} margin {value:.2f} ns")
    pins = sum(entry["pins"] for entry in groups.values())
    print(f"interfaces: {pins} pin paths in {len(groups)} groups extracted, "
          f"{len(budget_list)} budgets, {len(misses)} margins below zero")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
