#!/usr/bin/env python3
"""Run the Murphi models of the FT601 bridge and judge each against its expected outcome."""
import argparse
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK_SECONDS = 240


@dataclass
class Run:
    name: str
    model: str
    constants: dict = field(default_factory=dict)
    # None when the run must find no error, else the message of the one error it must find
    error: str | None = None
    reason: str = ""
    # covers that the constants make unreachable, left out of the variant
    unreachable: tuple = ()


RUNS = [
    Run("upstream", "upstream.m",
        reason="the every-second-clock rule with any ft_txe_n pattern, reads and two resets"),
    Run("upstream_long", "upstream.m",
        {"DATA_WORDS": "8", "MAX_RESETS": "3", "MAX_READ_BURSTS": "2"},
        reason="the same with four records, three resets and two read bursts"),
    Run("upstream_full_rate", "upstream.m", {"OFFER_RULE": "1"}, "word overtaken",
        "a word at every clock while the last ft_txe_n sample was low"),
    Run("upstream_full_rate_data", "upstream.m", {"OFFER_RULE": "1", "FIRST_REFUSAL": "3"}, "word overtaken",
        "the same, the first refusal after three data words"),
    Run("upstream_full_rate_long_refusals", "upstream.m", {"OFFER_RULE": "1", "REFUSAL_MIN": "2"},
        reason="the same rule when every ft_txe_n high run lasts two clocks or more",
        unreachable=("refusal of one clock",)),
    Run("upstream_blind_refuse_one", "upstream.m", {"OFFER_RULE": "2", "FIRST_REFUSAL": "3", "REFUSAL_MIN": "1", "REFUSAL_MAX": "1"},
        "word overtaken", "a word at every clock, ft_txe_n high runs of one clock"),
    Run("upstream_blind_refuse_two", "upstream.m", {"OFFER_RULE": "2", "FIRST_REFUSAL": "3", "REFUSAL_MIN": "2", "REFUSAL_MAX": "2"},
        "word overtaken", "a word at every clock, ft_txe_n high runs of two clocks"),
    Run("upstream_blind_refuse_three", "upstream.m", {"OFFER_RULE": "2", "FIRST_REFUSAL": "3", "REFUSAL_MIN": "3", "REFUSAL_MAX": "3"},
        "word overtaken", "a word at every clock, ft_txe_n high runs of three clocks"),
    Run("upstream_offer_behind_reoffer", "upstream.m", {"PLANTED_FAULT": "1", "FIRST_REFUSAL": "3"}, "word overtaken",
        "planted: the next word follows a re-offered one without waiting"),
    Run("upstream_room_held", "upstream.m", {"PLANTED_FAULT": "2"},
        'liveness property "every word reaches the host" violated',
        "planted: the room flag, high at reset, changes only when a word enters the buffer"),
    Run("upstream_data_cleared_by_reset", "upstream.m", {"DATA_CLEARED_BY_RESET": "true"},
        "corrupted word taken by the chip", "the reset clears the data pins at once"),
    Run("downstream", "downstream.m",
        reason="reads against ft_rxf_n with the command FIFO room rule"),
    Run("downstream_read_room_one", "downstream.m", {"READ_ROOM": "1"}, "command fifo overflow",
        "planted: the room rule leaves space for one word in flight"),
]


class Failure(Exception):
    pass


def variant(run, folder):
    text = (HERE / run.model).read_text()
    for name, value in run.constants.items():
        pattern = re.compile(rf"^(  {name}: )[^;]+;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            raise Failure(f"constant {name} found {count} times in {run.model}")

    # rumur counts a cover that is never hit as an error and then skips the
    # liveness check, so a run that must fail keeps no cover at all
    covers = None if run.error else run.unreachable
    pattern = re.compile(r'^\s*cover "([^"]+)"[^;]*;\n', re.MULTILINE)
    found = [match.group(1) for match in pattern.finditer(text)]
    if covers is not None:
        missing = set(covers) - set(found)
        if missing:
            raise Failure(f"cover {', '.join(sorted(missing))} not found in {run.model}")
    text = pattern.sub(lambda match: "" if covers is None or match.group(1) in covers else match.group(0), text)
    path = folder / f"{run.name}.m"
    path.write_text(text)
    return path, text


def constant(text, name):
    match = re.search(rf"^  {name}: (\d+);", text, re.MULTILINE)
    if not match:
        raise Failure(f"constant {name} not found")
    return int(match.group(1))


def build(run, folder):
    source, text = variant(run, folder)
    generated = folder / f"{run.name}.c"
    checker = folder / run.name
    subprocess.run(["rumur", "--threads", "1", "--output-format", "machine-readable",
                    "--counterexample-trace", "full", str(source), "--output", str(generated)],
                   check=True, capture_output=True, text=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", str(generated), "-lpthread", "-o", str(checker)],
                   check=True, capture_output=True, text=True)
    return checker, text


def parse(output):
    try:
        root = ElementTree.fromstring(output)
    except ElementTree.ParseError as error:
        raise Failure(f"checker output not parsed: {error}")
    if root.tag != "rumur_run":
        raise Failure(f"unexpected root element {root.tag}")
    summary = root.find("summary")
    if summary is None:
        raise Failure("no summary in the checker output")
    errors = []
    for element in root.findall("error"):
        message = element.findtext("message")
        if message is None:
            raise Failure("error without a message")
        steps = []
        state = {}
        rule = None
        parameters = {}
        for child in element:
            if child.tag == "transition":
                rule = (child.text or "").strip()
                parameters = {p.get("name"): p.text for p in child.findall("parameter")}
            elif child.tag == "state":
                state = dict(state)
                state.update({c.get("name"): c.get("value") for c in child.findall("state_component")})
                steps.append((rule, parameters, state))
        errors.append((message, steps))
    covers = {c.get("message"): int(c.get("count")) for c in root.findall("cover_result")}
    return {
        "states": int(summary.get("states")),
        "rules": int(summary.get("rules_fired")),
        "errors": int(summary.get("errors")),
        "error_list": errors,
        "covers": covers,
    }


def word_name(value, data_words):
    if value in (None, "Undefined"):
        return ""
    number = int(value)
    if number <= data_words:
        return f"w{number}"
    return {data_words + 1: "0xF0000000", data_words + 2: "0x5AC3E10F"}.get(number, "mixed bits")


def transitions(steps):
    for (_, _, before), (rule, parameters, state) in zip(steps, steps[1:]):
        yield before, rule, parameters, state


def upstream_table(steps, text):
    data_words = constant(text, "DATA_WORDS")
    rows = [("edge", "ft_txe_n", "ft_wr_n", "ft_data", "chip takes", "bridge confirms")]
    edge = 0
    for before, rule, parameters, state in transitions(steps):
        strobe = before["strobe"] == "true"
        pins = word_name(before["pins.value"], data_words) if strobe else ""
        if rule.startswith('Rule "edge"'):
            edge += 1
            high = parameters.get("txe_n") == "true"
            confirms = ""
            if before["offered"] == "true" and before["txe_seen"] == "false":
                slot = int(before["accept_pointer"]) % constant(text, "REPLAY_DEPTH")
                confirms = word_name(before[f"replay[{slot}].value"], data_words)
            rows.append((str(edge), "1" if high else "0", "0" if strobe else "1", pins,
                         pins if strobe and not high else "", confirms))
        elif parameters.get("corrupt_taken") == "true":
            edge += 1
            rows.append((str(edge), "0", "0, reset", pins, "mixed bits", "reset starts before the edge"))
        else:
            rows.append(("", "", "", "", "", "reset"))
    return rows


def downstream_table(steps, text):
    rows = [("edge", "ft_rxf_n", "ft_oe_n", "ft_rd_n", "chip hands", "fifo count", "parser takes")]
    edge = 0
    for before, rule, parameters, state in transitions(steps):
        edge += 1
        low = {name: before[name] == "false" for name in ("chip_rxf_n", "oe_n", "rd_n")}
        transfer = low["chip_rxf_n"] and low["oe_n"] and low["rd_n"] and before["oe_was_low"] == "true"
        consumed = parameters.get("parser_ready") == "true" and before["command_count"] != "0"
        rows.append((str(edge), "0" if low["chip_rxf_n"] else "1", "0" if low["oe_n"] else "1",
                     "0" if low["rd_n"] else "1", f"c{before['chip_head']}" if transfer else "",
                     before["command_count"], f"c{before['parser_next']}" if consumed else ""))
    return rows


def format_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def judge(run, folder):
    checker, text = build(run, folder)
    start = time.monotonic()
    try:
        completed = subprocess.run([str(checker)], capture_output=True, text=True, timeout=CHECK_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"checker ran past {CHECK_SECONDS} s")
    seconds = time.monotonic() - start
    (folder / f"{run.name}.xml").write_text(completed.stdout)
    result = parse(completed.stdout)
    result["seconds"] = seconds

    if run.error is None:
        if result["error_list"]:
            messages = "; ".join(message for message, _ in result["error_list"])
            raise Failure(f"error found: {messages}")
        never = sorted(name for name, count in result["covers"].items() if count == 0)
        if never:
            raise Failure(f"cover never hit: {', '.join(never)}")
        if result["errors"] or completed.returncode != 0:
            raise Failure(f"{result['errors']} errors and exit status {completed.returncode}")
        declared = len(re.findall(r"^\s*cover ", text, re.MULTILINE))
        if len(result["covers"]) != declared:
            raise Failure(f"{len(result['covers'])} cover results for {declared} covers")
        result["outcome"] = "no error"
        return result

    if completed.returncode == 0 or len(result["error_list"]) != 1:
        raise Failure(f"expected the error '{run.error}', found {len(result['error_list'])} errors")
    message, steps = result["error_list"][0]
    if run.error not in message:
        raise Failure(f"expected the error '{run.error}', found '{message}'")
    if not steps:
        raise Failure("error without a trace")
    table = upstream_table if run.model == "upstream.m" else downstream_table
    result["trace"] = format_table(table(steps, text))
    result["outcome"] = f"error: {run.error}"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--only", help="run this one model run")
    arguments = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not installed")
            return 1

    folder = arguments.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    runs = [run for run in RUNS if arguments.only in (None, run.name)]
    if not runs:
        print(f"FAIL: no run named {arguments.only}")
        return 1

    passed = 0
    failed = 0
    report = ["Model runs", "==========", ""]
    for run in runs:
        try:
            result = judge(run, folder)
        except (Failure, subprocess.CalledProcessError) as error:
            detail = error.stderr.strip() if isinstance(error, subprocess.CalledProcessError) else str(error)
            print(f"FAIL {run.name}: {detail}")
            report += [f"{run.name}: FAIL, {detail}", ""]
            failed += 1
            continue
        passed += 1
        line = (f"{run.name}: {result['outcome']} as expected, {result['states']} states, "
                f"{result['rules']} rules fired, {result['seconds']:.1f} s")
        print(f"ok   {line}")
        report += [line, f"  {run.reason}", ""]
        for name, count in result["covers"].items():
            report.append(f"  cover {name}: {count}")
        if result["covers"]:
            report.append("")
        if "trace" in result:
            report += [result["trace"], ""]

    (folder / "report.txt").write_text("\n".join(report) + "\n")
    print(f"report in {folder / 'report.txt'}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
