import json
import os
import re

PACKAGE = "CABGA554"

IODB_CANDIDATES = [
    "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json",
    "/usr/share/trellis/database/ECP5/LFE5U-85F/iodb.json",
]

# the complement of a differential output takes the partner pin and has no constraint of its own
COMPLEMENTS = {"hr_ck_n": "hr_ck"}

IO_TYPE_VCCIO = {
    "LVTTL33": 3.3, "LVCMOS33": 3.3, "LVCMOS33D": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVDS": 2.5,
    "SSTL25_I": 2.5, "SSTL25_II": 2.5, "SSTL25D_I": 2.5, "SSTL25D_II": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8,
    "SSTL18_I": 1.8, "SSTL18_II": 1.8, "SSTL18D_I": 1.8, "SSTL18D_II": 1.8,
    "LVCMOS15": 1.5, "SSTL15_I": 1.5, "SSTL15D_I": 1.5,
    "LVCMOS12": 1.2,
}
DIFFERENTIAL_TYPES = {"LVCMOS33D", "LVCMOS25D", "LVDS", "SSTL25D_I", "SSTL25D_II",
                      "LVCMOS18D", "SSTL18D_I", "SSTL18D_II", "SSTL15D_I"}

# the open flow programs drive strength only on 3.3 V pins and ignores it elsewhere
DRIVE_VALUES = {"4", "8", "12", "16"}
ATTRIBUTE_VALUES = {
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
}
OUTPUT_ONLY_ATTRIBUTES = ("DRIVE", "SLEWRATE")

STATEMENTS = [
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')),
    ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$')),
    ("frequency", re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHz$')),
]


class Report:
    def __init__(self):
        self.errors = []

    def fail(self, message):
        self.errors.append(message)


def find_iodb(given):
    if given:
        return given
    for candidate in IODB_CANDIDATES:
        if os.path.exists(candidate):
            return candidate
    return IODB_CANDIDATES[0]


def load_iodb(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(item["col"], item["row"], item["pio"]): item for item in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["col"], location["row"], location["pio"])
        item = metadata.get(key)
        if item is None:
            raise ValueError("pin %s has no PIO metadata" % pin)
        pins[pin] = {
            "bank": item["bank"],
            "site": key,
            "function": item.get("function", ""),
            "dqs": item.get("dqs", ""),
        }
    return pins


def read_lpf(path, report):
    with open(path) as handle:
        text = handle.read()

    statements = []
    pending = ""
    pending_line = 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not pending:
            pending_line = number
        pending = (pending + " " + line).strip()
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            statements.append((pending_line, statement.strip()))
            pending = pending.strip()
            pending_line = number
    if pending:
        report.fail("line %d: statement without closing semicolon: %s" % (pending_line, pending))

    locates, iobufs, frequencies = [], [], []
    for number, statement in statements:
        for kind, pattern in STATEMENTS:
            match = pattern.match(statement)
            if match:
                break
        else:
            report.fail("line %d: cannot parse: %s" % (number, statement))
            continue
        if kind == "locate":
            locates.append((number, match.group(1), match.group(2)))
        elif kind == "iobuf":
            attributes = {}
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                if key in attributes:
                    report.fail("line %d: %s given twice" % (number, key))
                attributes[key] = value
            iobufs.append((number, match.group(1), attributes))
        else:
            frequencies.append((number, match.group(1), float(match.group(2))))
    return locates, iobufs, frequencies


def complement_site(site):
    column, row, pio = site
    partner = {"A": "B", "C": "D"}.get(pio)
    return (column, row, partner) if partner else None


def assign_pins(bits, locates, iobufs, pins, report):
    pin_at_site = {info["site"]: pin for pin, info in pins.items()}

    # one location per port bit
    location = {}
    for number, port, pin in locates:
        if port not in bits:
            report.fail("line %d: LOCATE for unknown port %s" % (number, port))
            continue
        if port in location:
            report.fail("line %d: second LOCATE for %s" % (number, port))
            continue
        if pin not in pins:
            report.fail("line %d: %s is not a %s pin" % (number, pin, PACKAGE))
            continue
        location[port] = pin

    buffers = {}
    for number, port, attributes in iobufs:
        if port not in bits:
            report.fail("line %d: IOBUF for unknown port %s" % (number, port))
        elif port in buffers:
            report.fail("line %d: second IOBUF for %s" % (number, port))
        else:
            buffers[port] = attributes

    # complementary pins of differential outputs
    for port, true_port in COMPLEMENTS.items():
        io_type = buffers.get(true_port, {}).get("IO_TYPE")
        if io_type not in DIFFERENTIAL_TYPES:
            continue
        if port in location or port in buffers:
            report.fail("%s is driven by the differential buffer of %s and must not be constrained"
                        % (port, true_port))
            continue
        if true_port not in location:
            continue
        partner = complement_site(pins[location[true_port]]["site"])
        if partner is None:
            report.fail("%s uses differential %s on %s, which is not the true (A or C) pin of a pair"
                        % (true_port, io_type, location[true_port]))
            continue
        location[port] = pin_at_site[partner]
        buffers[port] = dict(buffers[true_port])

    for port in bits:
        if port not in location:
            report.fail("%s has no LOCATE" % port)
        if port not in buffers:
            report.fail("%s has no IOBUF" % port)
    return location, buffers


def check_buffer(port, direction, attributes, report):
    io_type = attributes.get("IO_TYPE")
    if io_type is None:
        report.fail("%s has no IO_TYPE" % port)
        return False
    if io_type not in IO_TYPE_VCCIO:
        report.fail("%s has unknown IO_TYPE %s" % (port, io_type))
        return False
    for key, value in attributes.items():
        if key == "IO_TYPE":
            continue
        if key == "DRIVE":
            if IO_TYPE_VCCIO[io_type] != 3.3:
                report.fail("%s sets DRIVE on %s, which the flow cannot program below 3.3 V" % (port, io_type))
            elif value not in DRIVE_VALUES:
                report.fail("%s has DRIVE=%s" % (port, value))
        elif key in ATTRIBUTE_VALUES:
            if value not in ATTRIBUTE_VALUES[key]:
                report.fail("%s has %s=%s" % (port, key, value))
        else:
            report.fail("%s has unchecked attribute %s" % (port, key))
        if key in OUTPUT_ONLY_ATTRIBUTES and direction == "in":
            report.fail("%s is an input but sets %s" % (port, key))
    return True


def run_check(tool, paths, work):
    for path in paths:
        if not os.path.isfile(path):
            print("%s: cannot read %s" % (tool, path))
            return 2, None
    try:
        report, result = work()
    except (ValueError, KeyError, json.JSONDecodeError) as error:
        print("%s: cannot check: %s" % (tool, error))
        return 2, None

    for message in report.errors:
        print("%s: %s" % (tool, message))
    if report.errors:
        print("%s: FAIL with %d findings" % (tool, len(report.errors)))
        return 1, None
    return 0, result
