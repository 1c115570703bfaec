#!/usr/bin/env python3
"""Run one place-and-route seed and stop it when the router no longer converges."""
import argparse
import os
import re
import signal
import subprocess
import sys
import time

ITERATION = re.compile(r"iter=(\d+) wires=\d+ overused=\d+ overuse=(\d+)")


class Watch:
    """Judges the router's overuse, one iteration at a time."""

    def __init__(self, growth, floor, patience, after, last):
        self.growth = growth
        self.floor = floor
        self.patience = patience
        self.after = after
        self.last = last
        self.least = None
        self.rising = 0

    def step(self, iteration, overuse):
        if self.least is None or overuse < self.least:
            self.least = overuse
        if iteration > self.last:
            return f"the router passed iteration {self.last} with {overuse} overused wires"
        if iteration < self.after:
            return None
        # small counts come and go near the end, so only a large rise counts
        rising = overuse > self.growth * self.least and overuse > self.floor
        self.rising = self.rising + 1 if rising else 0
        if self.rising >= self.patience:
            return (f"overuse stayed above {self.growth:g} times its least value ({self.least}) for "
                    f"{self.patience} iterations, reaching {overuse} at iteration {iteration}")
        return None


def judge_log(text, watch):
    for match in ITERATION.finditer(text):
        verdict = watch.step(int(match.group(1)), int(match.group(2)))
        if verdict:
            return verdict
    return None


def read_stamp(path):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="seed folder holding inputs.sha and nextpnr.log")
    parser.add_argument("--growth", type=float, default=4.0)
    parser.add_argument("--floor", type=int, default=500, help="overuse below this is never judged rising")
    parser.add_argument("--patience", type=int, default=5)
    parser.add_argument("--after", type=int, default=30, help="first iteration that is judged")
    parser.add_argument("--last", type=int, default=400, help="last iteration allowed")
    parser.add_argument("--minutes", type=float, default=240.0, help="time allowed for the whole seed")
    parser.add_argument("--check-log", help="judge a finished log and exit, for the flow tests")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()

    watch = Watch(arguments.growth, arguments.floor, arguments.patience, arguments.after, arguments.last)
    if arguments.check_log:
        try:
            text = open(arguments.check_log).read()
        except OSError as error:
            print(f"FAIL: cannot read {arguments.check_log}: {error}")
            return 2
        if not ITERATION.search(text):
            print(f"FAIL: {arguments.check_log} has no router iteration")
            return 2
        verdict = judge_log(text, watch)
        print(f"stopped: {verdict}" if verdict else "converging")
        return 3 if verdict else 0

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        print("FAIL: no place-and-route command given")
        return 2
    stamp = read_stamp(os.path.join(arguments.folder, "inputs.sha"))
    if stamp is None:
        print(f"FAIL: {arguments.folder}/inputs.sha is missing")
        return 2

    # a seed stopped on the same inputs is not run again
    stopped_path = os.path.join(arguments.folder, "not_routed.txt")
    stopped = read_stamp(stopped_path)
    if stopped and stopped.splitlines()[0] == stamp:
        print(f"FAIL: not routed on these inputs: {stopped.splitlines()[-1]}")
        return 3
    if stopped is not None:
        os.remove(stopped_path)

    log_path = os.path.join(arguments.folder, "nextpnr.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    process = subprocess.Popen(command, start_new_session=True)
    start = time.monotonic()
    position = 0
    text = ""
    verdict = None
    while process.poll() is None:
        time.sleep(5)
        try:
            with open(log_path) as handle:
                handle.seek(position)
                chunk = handle.read()
                position = handle.tell()
        except OSError:
            chunk = ""
        # judge whole lines only
        text += chunk
        complete, _, text = text.rpartition("\n")
        verdict = judge_log(complete, watch)
        if verdict is None and time.monotonic() - start > arguments.minutes * 60:
            verdict = f"the seed ran past {arguments.minutes:g} minutes"
        if verdict:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            break

    if verdict:
        with open(stopped_path, "w") as handle:
            handle.write(f"{stamp}\n{verdict}\n")
        print(f"FAIL: seed stopped, not routed: {verdict}")
        return 3
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
