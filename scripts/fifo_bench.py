#!/usr/bin/env python3
"""Run the input FIFO's bench on each release's RTL at each core period, with the open items of tb/pending."""
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

from bench_period import pending_rows


def judge(lines, exit_code, cases):
    if exit_code is None:
        return "timed out"
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        return errors[0]
    failed = [line for line in lines if line.startswith("FIFO BENCH FAIL")]
    if failed:
        return failed[0]
    passed = [re.fullmatch(r"FIFO BENCH PASS: (\d+) cases", line) for line in lines]
    passed = [match for match in passed if match]
    if not passed:
        problems = [line for line in lines if "error" in line.lower()]
        return "no FIFO BENCH PASS line" + (f" ({problems[0]})" if problems else "")
    if int(passed[0].group(1)) < cases:
        return f"only {passed[0].group(1)} cases"
    if exit_code != 0:
        return f"exit status {exit_code}"
    return None


def run(job, args):
    name, rtl, period, plusargs = job
    log_path = os.path.join(args.out, name.replace("/", "_") + ".log")
    words = [f"+seed={args.seed}", f"+cases={args.cases}", f"+period_ns={period}"] + plusargs
    command = args.simulate.replace("{rtl}", rtl).replace("{plusargs}", " ".join(words))
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            exit_code = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                       timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            exit_code = None
        except OSError as error:
            log.write(f"{error}\n")
            exit_code = -1
    seconds = time.monotonic() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    return name, judge(lines, exit_code, args.cases), seconds, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="command line, with {rtl} and {plusargs}")
    parser.add_argument("--release", nargs="+", action="append", required=True, metavar="NAME RTL [PLUSARG]",
                        help="a release's name, its RTL folder and plusargs of its own")
    parser.add_argument("--period-ns", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=3000)
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--pending", help="list of open items, whose rows NAME:CHECK:ITEM may hold failing runs")
    parser.add_argument("--key", default="", help="NAME:CHECK of this check in the list of open items")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    for release in args.release:
        if len(release) < 2:
            sys.exit(f"--release {' '.join(release)}: expected a name and an RTL folder")
        for period in args.period_ns:
            jobs.append((f"{release[0]}/{period}", release[1], period, release[2:]))

    rows = pending_rows(args.pending, args.key)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(job, args), jobs))

    failed = 0
    held = 0
    used = set()
    for name, fault, seconds, lines in results:
        listed = [row for row in rows if fnmatch.fnmatch(name, row)]
        used.update(listed)
        if fault is None:
            verdict = "PASS"
            if listed:
                print(f"pending row {args.key}:{listed[0]} holds {name}, which passes")
                failed += 1
        elif listed:
            verdict = "OPEN, " + fault
            held += 1
        else:
            verdict = "FAIL, " + fault
            failed += 1
        counted = [match.group(1) for match in map(re.compile(r"fifo bench: (\d+ cases \([^)]*\))").match, lines) if match]
        missed = [match.group(1) for match in map(re.compile(r"FIFO BENCH FAIL: (\d+) of").match, lines) if match]
        print(f"{name}: {verdict}")
        print(f"  seed {args.seed}, {counted[0] if counted else 'no case count'}, {missed[0] if missed else 0} failed, "
              f"{seconds:.1f} s")
    for row in rows:
        if row not in used:
            print(f"pending row {args.key}:{row} matches no run")
            failed += 1
    verdict = "FAIL" if failed else ("OPEN" if held else "PASS")
    passed = sum(1 for result in results if result[1] is None)
    print(f"fifo bench: {passed} of {len(results)} runs passed, {held} open, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
