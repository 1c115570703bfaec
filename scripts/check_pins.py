#!/usr/bin/env python3
import argparse
import re
import sys

from pin_constraints import IO_TYPE_VCCIO, Report, assign_pins, check_buffer, find_iodb, load_iodb, read_lpf, run_check

# port plan: name, width, direction, bank
PORTS = [
    ("clk25", 1, "in", 3),
    ("rst_n", 1, "in", 3),
    ("rgmii_a_rx_clk", 1, "in", 2),
    ("rgmii_a_rx_ctl", 1, "in", 2),
    ("rgmii_a_rxd", 4, "in", 2),
    ("rgmii_b_rx_clk", 1, "in", 2),
    ("rgmii_b_rx_ctl", 1, "in", 2),
    ("rgmii_b_rxd", 4, "in", 2),
    ("rgmii_a_tx_clk", 1, "out", 2),
    ("rgmii_a_tx_ctl", 1, "out", 2),
    ("rgmii_a_txd", 4, "out", 2),
    ("rgmii_b_tx_clk", 1, "out", 2),
    ("rgmii_b_tx_ctl", 1, "out", 2),
    ("rgmii_b_txd", 4, "out", 2),
    ("mdc", 1, "out", 2),
    ("mdio", 1, "inout", 2),
    ("phy_a_rst_n", 1, "out", 2),
    ("phy_b_rst_n", 1, "out", 2),
    ("hr_dq", 8, "inout", 7),
    ("hr_rwds", 1, "inout", 7),
    ("hr_cs_n", 1, "out", 7),
    ("hr_ck", 1, "out", 7),
    ("hr_ck_n", 1, "out", 7),
    ("ft_clk", 1, "in", 3),
    ("ft_data", 32, "inout", [3] * 24 + [4] * 8),
    ("ft_be", 4, "inout", [3, 3, 3, 4]),
    ("ft_txe_n", 1, "in", 3),
    ("ft_rxf_n", 1, "in", 3),
    ("ft_wr_n", 1, "out", 4),
    ("ft_rd_n", 1, "out", 4),
    ("ft_oe_n", 1, "out", 4),
    ("ft_siwu_n", 1, "out", 4),
    ("ft_rst_n", 1, "out", 4),
]

CLOCK_PINS = {
    "clk25": ("LRC_GPLL0T_IN", 25.0),
    "rgmii_a_rx_clk": ("PCLKT2_0", 125.0),
    "rgmii_b_rx_clk": ("PCLKT2_1", 125.0),
    "ft_clk": ("PCLKT3_0", 100.0),
}

BANK_VCCIO = {2: 2.5, 3: 3.3, 4: 3.3, 7: 1.8}
CONFIGURATION_BANK = 8

DQS_GROUP_PORTS = ("hr_dq", "hr_rwds", "hr_cs_n", "hr_ck", "hr_ck_n")
DQS_STROBE_PORT = "hr_rwds"

def port_bits():
    bits = {}
    for name, width, direction, bank in PORTS:
        if width == 1:
            bits[name] = (name, direction, bank)
        else:
            for index in range(width):
                bit_bank = bank[index] if isinstance(bank, list) else bank
                bits["%s[%d]" % (name, index)] = (name, direction, bit_bank)
    return bits


def dqs_group(dqs):
    match = re.match(r"^([LR])DQ(S|SN)?(\d+)$", dqs)
    if not match:
        return None, None
    return match.group(1) + match.group(3), match.group(2) or ""


def check(lpf_path, iodb_path):
    report = Report()
    pins = load_iodb(iodb_path)
    bits = port_bits()
    locates, iobufs, frequencies = read_lpf(lpf_path, report)

    location, buffers = assign_pins(bits, locates, iobufs, pins, report)

    # pins used once
    users = {}
    for port, pin in location.items():
        users.setdefault(pin, []).append(port)
    for pin, ports in sorted(users.items()):
        if len(ports) > 1:
            report.fail("pin %s used twice (%s)" % (pin, ", ".join(sorted(ports))))

    # banks
    for port, pin in sorted(location.items()):
        planned = bits[port][2]
        bank = pins[pin]["bank"]
        if bank == CONFIGURATION_BANK:
            report.fail("%s on %s in bank 8, which is reserved for the configuration flash" % (port, pin))
        elif bank != planned:
            report.fail("%s on %s in bank %d, planned bank %d" % (port, pin, bank, planned))

    # i/o standards against bank VCCIO
    bank_types = {}
    for port, attributes in sorted(buffers.items()):
        if not check_buffer(port, bits[port][1], attributes, report):
            continue
        io_type = attributes["IO_TYPE"]
        if port in location:
            bank = pins[location[port]]["bank"]
            bank_types.setdefault(bank, set()).add(io_type)
            planned_vccio = BANK_VCCIO.get(bank)
            if planned_vccio is not None and IO_TYPE_VCCIO[io_type] != planned_vccio:
                report.fail("%s uses %s (VCCIO %.1f V) in bank %d at VCCIO %.1f V"
                            % (port, io_type, IO_TYPE_VCCIO[io_type], bank, planned_vccio))
    for bank, types in sorted(bank_types.items()):
        levels = {IO_TYPE_VCCIO[io_type] for io_type in types}
        if len(levels) > 1:
            report.fail("bank %d mixes VCCIO levels %s" % (bank, sorted(levels)))

    # clock inputs on their dedicated pins
    frequency = {}
    for number, port, value in frequencies:
        if port not in CLOCK_PINS:
            report.fail("line %d: FREQUENCY on %s, which is not a clock input" % (number, port))
        elif port in frequency:
            report.fail("line %d: second FREQUENCY for %s" % (number, port))
        else:
            frequency[port] = value
    for port, (function, megahertz) in CLOCK_PINS.items():
        if port in location and function not in pins[location[port]]["function"].split("/"):
            report.fail("%s on %s (%s), must be on %s" % (port, location[port],
                        pins[location[port]]["function"] or "no clock function", function))
        if port not in frequency:
            report.fail("%s has no FREQUENCY" % port)
        elif abs(frequency[port] - megahertz) > 1e-6:
            report.fail("%s FREQUENCY %g MHz, planned %g MHz" % (port, frequency[port], megahertz))

    # hyperram in one dqs group with rwds on the strobe pin
    groups = {}
    for port, pin in location.items():
        if bits[port][0] in DQS_GROUP_PORTS:
            group, role = dqs_group(pins[pin]["dqs"])
            groups.setdefault(group, []).append(port)
            if port == DQS_STROBE_PORT and role != "S":
                report.fail("%s on %s (%s), must be on the DQS pin of its group"
                            % (port, pin, pins[pin]["dqs"] or "no DQS group"))
    if len(groups) > 1:
        report.fail("HyperRAM spans DQS groups %s"
                    % ", ".join("%s (%s)" % (group, ", ".join(sorted(ports)))
                                for group, ports in sorted(groups.items(), key=lambda item: str(item[0]))))
    elif None in groups:
        report.fail("HyperRAM pins outside any DQS group")

    return report, (len(location), len(users))


def main():
    parser = argparse.ArgumentParser(description="Check the knn_top pin constraints against the pin plan.")
    parser.add_argument("lpf")
    parser.add_argument("--iodb", help="Trellis iodb.json of the LFE5U-85F")
    arguments = parser.parse_args()

    iodb = find_iodb(arguments.iodb)
    code, counts = run_check("check_pins", (arguments.lpf, iodb), lambda: check(arguments.lpf, iodb))
    if code == 0:
        print("check_pins: pass, %d port bits on %d pins" % counts)
    return code


if __name__ == "__main__":
    sys.exit(main())
