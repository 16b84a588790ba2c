#!/usr/bin/env python3
"""Run every bench entry of a design description on a built bench at a chosen core period."""
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
import time


def run_name(entry):
    return re.sub(r"[^A-Za-z0-9_.=,-]", "", entry.replace(" ", ","))


def judge(log_text, exit_code):
    lines = log_text.splitlines()
    if exit_code is None:
        return "timed out"
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    if errors:
        return errors[0]
    if "BENCH FAIL" in lines:
        return "BENCH FAIL"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS line"
    if exit_code != 0:
        return f"exit status {exit_code}"
    return None


def pending_rows(path, key):
    """Rows of a list of open items whose key matches NAME:CHECK of this check, as item patterns."""
    rows = []
    if not path:
        return rows
    name, check = key.split(":")
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            parts = fields[0].split(":")
            if len(parts) == 3 and fnmatch.fnmatch(name, parts[0]) and parts[1] == check:
                rows.append(parts[2])
    return rows


def run_entry(entry, args):
    name = run_name(entry)
    log_path = os.path.join(args.out, name + ".log")
    command = [args.binary] + entry.split() + [f"+period_ns={args.period_ns}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            exit_code = subprocess.run(command, cwd=args.cwd, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            exit_code = None
    with open(log_path) as log:
        text = log.read()
    return name, judge(text, exit_code), time.monotonic() - start, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the bench's plusargs")
    parser.add_argument("--binary", required=True, help="the built bench")
    parser.add_argument("--cwd", default=".", help="folder that the bench runs in")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--show", action="append", default=[], help="print log lines that start with this text")
    parser.add_argument("--pending", help="list of open items, whose rows NAME:CHECK:ITEM may hold failing runs")
    parser.add_argument("--key", default="", help="NAME:CHECK of this check in the list of open items")
    args = parser.parse_args()
    args.binary = os.path.abspath(args.binary)
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        entries = json.load(handle)["bench"]["plusargs"]
    if not entries:
        sys.exit("no bench entries in " + args.design)

    rows = pending_rows(args.pending, args.key)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda entry: run_entry(entry, args), entries))

    failed = 0
    held = 0
    used = set()
    for name, fault, seconds, text in results:
        item = "run/" + name
        listed = [row for row in rows if fnmatch.fnmatch(item, row)]
        used.update(listed)
        if fault is None:
            verdict = "PASS"
            if listed:
                print(f"pending row {args.key}:{listed[0]} holds {item}, which passes")
                failed += 1
        elif listed:
            verdict = "OPEN, " + fault
            held += 1
        else:
            verdict = "FAIL, " + fault
            failed += 1
        print(f"{name}: {verdict} ({seconds:.1f} s)")
        for line in text.splitlines():
            if any(line.startswith(prefix) for prefix in args.show):
                print("  " + line)
    for row in rows:
        if row not in used:
            print(f"pending row {args.key}:{row} matches no run")
            failed += 1
    verdict = "FAIL" if failed else ("OPEN" if held else "PASS")
    passed = len(entries) - held - sum(1 for result in results if result[1] is not None and
                                        not any(fnmatch.fnmatch("run/" + result[0], row) for row in rows))
    print(f"bench at {args.period_ns} ns: {passed} of {len(entries)} runs passed, {held} open, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
