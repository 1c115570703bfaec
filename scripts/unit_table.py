"""Read the unit list and the table of unregistered outputs from the unit boundaries document."""
import re

RULE = re.compile(r"^=+( +=+)*\s*$")
UNDERLINE = re.compile(r"^([-=~^\"'`#*+])\1*\s*$")
CLOCK_ITEM = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*) (\d+(?:\.\d+)?)$")

UNITS_HEADING = "Units"
UNITS_COLUMNS = ("Unit", "Group", "Out-of-context clocks (MHz)")
EXCEPTIONS_HEADING = "Unregistered outputs"
EXCEPTIONS_COLUMNS = ("Unit", "Output", "Reason", "Routed delay (ns)")


class TableError(Exception):
    pass


def columns_of(rule):
    spans = []
    for match in re.finditer(r"=+", rule):
        spans.append(match.start())
    return spans


def split_line(line, starts):
    cells = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else None
        text = line[start:end] if end is not None else line[start:]
        if end is not None and len(line) > end and line[end - 1:end] not in ("", " "):
            raise TableError(f"text crosses a column boundary: '{line.rstrip()}'")
        cells.append(text.strip())
    return cells


def read_table(path, heading, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")

    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == heading and UNDERLINE.match(lines[index + 1]) \
                and len(lines[index + 1].rstrip()) >= len(heading):
            start = index + 2
            break
    if start is None:
        raise TableError(f"{path} has no section '{heading}'")

    index = start
    while index < len(lines) and not RULE.match(lines[index]):
        if index + 1 < len(lines) and lines[index].strip() and UNDERLINE.match(lines[index + 1]) \
                and not RULE.match(lines[index + 1]):
            raise TableError(f"section '{heading}' of {path} has no table")
        index += 1
    if index >= len(lines):
        raise TableError(f"section '{heading}' of {path} has no table")
    starts = columns_of(lines[index])
    header = split_line(lines[index + 1], starts)
    if tuple(header) != tuple(columns):
        raise TableError(f"table of section '{heading}' has the columns {header}, expected {list(columns)}")
    if index + 2 >= len(lines) or not RULE.match(lines[index + 2]):
        raise TableError(f"table of section '{heading}' has no rule below its header")

    rows = []
    index += 3
    while True:
        if index >= len(lines):
            raise TableError(f"table of section '{heading}' is not closed")
        line = lines[index]
        if RULE.match(line):
            break
        if line.strip():
            cells = split_line(line, starts)
            if cells[0]:
                rows.append(cells)
            elif rows:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
            else:
                raise TableError(f"table of section '{heading}' starts with a continuation line")
        index += 1
    return rows


def parse_clocks(text):
    if text == "none":
        return None
    clocks = {}
    for item in text.split(","):
        match = CLOCK_ITEM.match(item.strip())
        if not match:
            raise TableError(f"cannot read the clock item '{item.strip()}'")
        clocks[match.group(1)] = float(match.group(2))
    return clocks


def read_units(path):
    units = []
    for unit, group, clocks in read_table(path, UNITS_HEADING, UNITS_COLUMNS):
        units.append({"unit": unit, "group": group, "clocks": parse_clocks(clocks), "clocks_text": clocks})
    names = [unit["unit"] for unit in units]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise TableError(f"units listed twice: {', '.join(repeated)}")
    if not units:
        raise TableError(f"{path} lists no unit")
    return units


def read_exceptions(path):
    exceptions = {}
    for unit, output, reason, delay in read_table(path, EXCEPTIONS_HEADING, EXCEPTIONS_COLUMNS):
        names = output.replace(",", " ").split()
        if not names:
            raise TableError(f"a row of unit {unit} names no output")
        for name in names:
            key = (unit, name)
            if key in exceptions:
                raise TableError(f"output {unit}.{name} is listed twice")
            exceptions[key] = {"reason": reason, "delay": delay}
    return exceptions
