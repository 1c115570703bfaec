#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def read_tests(path, wanted, build):
    tests = []
    with open(path) as table:
        for line in table:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            name, test_set, scenario, limit = fields[:4]
            if wanted is not None and test_set != wanted:
                continue
            scenario = scenario.replace("$BUILD", build)
            if not os.path.isabs(scenario):
                scenario = os.path.join(ROOT, scenario)
            tests.append((name, scenario, float(limit), fields[4:]))
    return tests


# a listed miss may give, between slashes, the pattern that every model error of its run must match
def read_misses(path):
    misses = {}
    if os.path.exists(path):
        with open(path) as table:
            for line in table:
                line = line.split("#", 1)[0].strip()
                if line:
                    name, _, reason = line.partition(" ")
                    reason = reason.strip()
                    pattern = None
                    if reason.startswith("/"):
                        ending = re.search(r"/(\s|$)", reason[1:])
                        if ending is None:
                            sys.exit("FAIL: the pattern of listed miss %s has no closing slash" % name)
                        pattern = reason[1:ending.start() + 1]
                        reason = reason[ending.end() + 1:].strip()
                    misses[name] = (pattern, reason)
    return misses


def harness_failure(line):
    return " FAIL " in line or line.startswith("FAIL")


# A model prints each protocol error as "<time> ERROR <model>: ..." and the harness counts it into the failure at
# the end of the run, so a planted run reads those lines as failure lines as well.
def model_error(line):
    return re.match(r"[0-9]+ ERROR ", line) is not None


def failure_line(line):
    return harness_failure(line) or model_error(line)


# A listed miss with a pattern fails only as listed when the harness fails on nothing but the count of model errors
# and every one of them matches the pattern, so the run's other checks still hold.
def failed_as_listed(name, output, pattern):
    lines = output.splitlines()
    errors = [line for line in lines if model_error(line)]
    failures = [line for line in lines if harness_failure(line)]
    counted = r"[0-9]+ ns FAIL %s: the PHY, HyperRAM and FT601 models reported %d protocol errors$" \
        % (re.escape(name), len(errors))
    return len(errors) > 0 and all(re.search(pattern, line) for line in errors) and len(failures) == 2 \
        and re.match(counted, failures[0]) is not None and failures[1] == "FAIL %s: 1 problems" % name \
        and re.search(r"^0 passed, 1 failed$", output, re.MULTILINE) is not None


def read_planted(path):
    rows = []
    with open(path) as table:
        for line in table:
            if line.lstrip().startswith("#") or not line.strip():
                continue
            fault, test, pattern = line.strip().split(None, 2)
            rows.append((fault, test, pattern))
    return rows


def command_of(test, simulator, build, coverage, plusargs):
    name, scenario, limit, options = test
    # an option that starts with + is a plusarg of this test alone, for the models' settings
    own = [option for option in options if option.startswith("+")]
    options = [option for option in options if not option.startswith("+")]
    command = [simulator, "+scenario=" + scenario, "+time_limit_ms=%g" % limit,
               "+options=" + " ".join(["name=" + name] + options)]
    command += plusargs + own
    if coverage:
        command.append("+verilator+coverage+file+" + os.path.join(build, "runs", name + ".dat"))
    return command


def run(test, simulator, build, coverage, wall_limit, plusargs):
    name = test[0]
    log_path = os.path.join(build, "logs", name + ".log")
    command = command_of(test, simulator, build, coverage, plusargs)
    started = time.time()
    try:
        completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=wall_limit,
                                   cwd=build)
        output = completed.stdout.decode(errors="replace")
        code = completed.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nFAIL %s: wall-clock limit\n" % name
        code = -1
    elapsed = time.time() - started
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    passed = code == 0 and re.search(r"^PASS %s$" % re.escape(name), output, re.MULTILINE) is not None \
        and re.search(r"^1 passed, 0 failed$", output, re.MULTILINE) is not None
    details = [line for line in output.splitlines() if harness_failure(line)
               or " pass " in line and "cycles" in line]
    rows = [line for line in output.splitlines() if line.startswith("| ") and not line.startswith("| Test |")
            and not line.startswith("| --- |")]
    return name, passed, elapsed, details, log_path, rows, output


# A failure that the harness or a model has printed fails the run, so a planted run is stopped once the message of
# every check that the table names for its fault has appeared.
def run_until(test, simulator, build, wall_limit, patterns):
    log_path = os.path.join(build, "logs", test[0] + ".log")
    command = command_of(test, simulator, build, False, [])
    started = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=build)
    timer = threading.Timer(wall_limit, process.kill)
    timer.start()
    lines = []
    unseen = list(patterns)
    for raw in process.stdout:
        line = raw.decode(errors="replace").rstrip("\n")
        lines.append(line)
        if failure_line(line):
            unseen = [pattern for pattern in unseen if not re.search(pattern, line)]
        if not unseen:
            lines.append("stopped once every planted message had appeared")
            process.kill()
            break
    process.wait()
    timer.cancel()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + "\n".join(lines) + "\n")
    failures = [line for line in lines if failure_line(line)]
    return unseen, failures, time.time() - started, log_path


# A planted fault is caught when its run fails with the message of every check that the table names for it.
def run_planted(arguments, build, wall_limit):
    tests = {test[0]: test for test in read_tests(os.path.join(ROOT, "tb", "tests.txt"), None, build)}
    groups = {}
    for fault, test, pattern in read_planted(arguments.planted):
        groups.setdefault((fault, test), []).append(pattern)
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for (fault, test), patterns in groups.items():
            if test not in tests:
                print("FAIL  %s on %s: no such test" % (fault, test))
                missed += 1
                continue
            name, scenario, limit, options = tests[test]
            planted = ("%s_%s" % (name, fault), scenario, limit, options + ["plant=" + fault, "+plant=" + fault])
            futures[(fault, test)] = pool.submit(run_until, planted, arguments.simulator, build, wall_limit,
                                                 groups[(fault, test)])
        for (fault, test), future in futures.items():
            unseen, failures, elapsed, log_path = future.result()
            if not unseen:
                caught += 1
                print("ok    %-24s on %-16s %6.1f s" % (fault, test, elapsed))
                for pattern in groups[(fault, test)]:
                    print("    " + next(line for line in failures if re.search(pattern, line)).strip()[:160])
            else:
                missed += 1
                print("FAIL  %-24s on %-16s %6.1f s  %s" % (fault, test, elapsed, log_path))
                for pattern in unseen:
                    print("    no failure matches: " + pattern)
    print("%d planted faults caught, %d missed" % (caught, missed))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--set", default="short")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--wall-limit", type=float, default=None)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--table", help="writes the pass table of every run to this file")
    parser.add_argument("--planted", help="runs the planted faults of this table instead of a set")
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    os.makedirs(os.path.join(build, "runs"), exist_ok=True)
    if arguments.planted:
        if not os.access(arguments.simulator, os.X_OK):
            print("FAIL: simulator %s is missing" % arguments.simulator)
            return 1
        return run_planted(arguments, build, arguments.wall_limit or 600)
    tests = read_tests(os.path.join(ROOT, "tb", "tests.txt"), arguments.set, build)
    if arguments.only:
        tests = [test for test in tests if test[0] in arguments.only]
    if not tests:
        print("no tests in set %s" % arguments.set)
        print("0 passed, 1 failed")
        return 1
    for test in tests:
        if not os.path.exists(test[1]):
            print("FAIL %s: scenario %s is missing" % (test[0], test[1]))
    if not os.access(arguments.simulator, os.X_OK):
        print("FAIL: simulator %s is missing" % arguments.simulator)
        print("0 passed, %d failed" % len(tests))
        return 1

    wall_limit = arguments.wall_limit or (600 if arguments.set == "short" else 30000)
    misses = read_misses(os.path.join(ROOT, "tb", "known_misses.txt"))
    passed = failed = missed = 0
    table = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, test, arguments.simulator, build, arguments.coverage, wall_limit,
                               ["+" + plusarg for plusarg in arguments.plusarg])
                   for test in tests]
        for future in futures:
            name, ok, elapsed, details, log_path, rows, output = future.result()
            table += rows
            # a listed miss stays in the run and is reported, and one that starts to pass must leave the list
            as_listed = False
            if name in misses:
                pattern, reason = misses[name]
                as_listed = not ok and (pattern is None or failed_as_listed(name, output, pattern))
                if ok:
                    verdict = "FAIL listed miss now passes, take it off known_misses.txt"
                else:
                    verdict = "MISS" if as_listed else "FAIL listed miss failed otherwise than listed"
            else:
                verdict = "PASS" if ok else "FAIL"
            print("%s %-18s %7.1f s  %s" % (verdict, name, elapsed, log_path))
            if name in misses and not ok:
                print("    listed miss: " + reason)
            for line in details[:12]:
                print("    " + line)
            if ok and name not in misses:
                passed += 1
            elif as_listed:
                missed += 1
            else:
                failed += 1
    if arguments.table:
        lines = ["| Test | Pass | Records | Cycles, word 5 | Model estimate | Pass time | Last query to end | "
                 "Raised, unsearched | Tail raised, tail unsearched, stopped | Limits |",
                 "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"] + table
        with open(arguments.table, "w") as output:
            output.write("\n".join(lines) + "\n")
        print("\n".join([""] + lines + [""]))
    if missed:
        print("%d listed misses failed as listed" % missed)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
