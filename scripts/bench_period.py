#!/usr/bin/env python3
"""Run every bench entry of a design description on a built bench at a chosen core period."""
import argparse
import concurrent.futures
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
    args = parser.parse_args()
    args.binary = os.path.abspath(args.binary)
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        entries = json.load(handle)["bench"]["plusargs"]
    if not entries:
        sys.exit("no bench entries in " + args.design)

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda entry: run_entry(entry, args), entries))
    for name, fault, seconds, text in results:
        print(f"{name}: {'PASS' if fault is None else 'FAIL, ' + fault} ({seconds:.1f} s)")
        for line in text.splitlines():
            if any(line.startswith(prefix) for prefix in args.show):
                print("  " + line)
        failed += fault is not None
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"bench at {args.period_ns} ns: {len(entries) - failed} of {len(entries)} runs passed, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
