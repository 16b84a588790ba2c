#!/usr/bin/env python3
"""Run the register port's bench on each release's RTL at each core period and seed, with the open items of tb/pending."""
import argparse
import bisect
import concurrent.futures
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time

from bench_period import pending_rows

ASSERTION = re.compile(r"ERROR: (\S+?):(\d+): \[(\w+)\]")
ASSERTION_TIME = re.compile(r"\s+Time: (\d+)")
SWEEP = re.compile(r"sweep (.+?): (\d+) cases, (\d+) failed(?:, first case (\d+) \((.*)\): (.*))?$")
CHECK = re.compile(r"  check (\S+) failed in (\d+) cases, first case (\d+)")


def read_cases(path):
    """Start times and labels of the cases, from the bench's case log."""
    starts, labels = [], {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split(" ", 3)
                if len(fields) == 4:
                    starts.append((int(fields[1]), int(fields[0])))
                    labels[int(fields[0])] = fields[3]
    starts.sort()
    return starts, labels


def case_at(starts, time_fs):
    index = bisect.bisect_right(starts, (time_fs, sys.maxsize)) - 1
    return starts[index][1] if index >= 0 else None


def judge(run, lines, exit_code, cases):
    """Failure items of one run: RUN/CHECK for each failed check of the bench, RUN/FILE-LINE for a design assertion,
    or RUN/bench for what stopped it."""
    name = run["name"]
    items = {}
    if exit_code is None:
        items[f"{name}/timeout"] = "timed out"
        return items
    verdicts = [line for line in lines if line.startswith("REGPORT BENCH ")]
    passed = [re.fullmatch(r"REGPORT BENCH PASS: (\d+) cases", line) for line in verdicts]
    passed = [match for match in passed if match]
    if not verdicts:
        problems = [line for line in lines if "error" in line.lower()]
        items[f"{name}/bench"] = "no REGPORT BENCH line" + (f" ({problems[0]})" if problems else "")
    elif not passed:
        # every failed case is charged to one of the bench's named checks, so each check is an item
        checks = {}
        for match in filter(None, map(CHECK.match, lines)):
            checks.setdefault(match.group(1), f"{verdicts[0]}; check {match.group(1)} failed in {match.group(2)} "
                                              f"cases, first case {match.group(3)}")
        for check, text in checks.items():
            items[f"{name}/{check}"] = text
        if not checks:
            items[f"{name}/bench"] = verdicts[0]
    elif int(passed[0].group(1)) < cases:
        items[f"{name}/bench"] = f"only {passed[0].group(1)} cases"
    other = [line for line in lines if line.startswith("ERROR") and not line.startswith("ERROR case")
             and not ASSERTION.match(line)]
    if other:
        items.setdefault(f"{name}/bench", other[0])
    for location, found in run["assertions"].items():
        items[f"{name}/{location}"] = (f"design assertion at {location} failed {found['count']} times, first at "
                                       f"{found['first'] / 1e6:.3f} ns in case {found['case']}")
    if exit_code != 0 and not items:
        items[f"{name}/bench"] = f"exit status {exit_code}"
    return items


def run(job, args):
    name, rtl, period, seed, plusargs, state = job
    stem = os.path.join(args.out, name.replace("/", "_"))
    log_path = stem + ".log"
    case_path = stem + ".cases"
    cases = args.cases if state is None else args.start_cases
    words = [f"+seed={seed}", f"+cases={cases}", f"+period_ns={period}", f"+case_log={case_path}"] + plusargs
    if state is None:
        command = args.simulate
    else:
        command = args.simulate_start.replace("{state}", str(state))
        words.append("+sweeps=0")
    command = command.replace("{rtl}", rtl).replace("{plusargs}", " ".join(words))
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
    starts, labels = read_cases(case_path)

    # design assertions, by file and line, with the case that each first fired in
    assertions = {}
    for index, line in enumerate(lines):
        match = ASSERTION.match(line)
        if not match:
            continue
        location = f"{os.path.basename(match.group(1))}-{match.group(2)}"
        stamp = ASSERTION_TIME.match(lines[index + 1]) if index + 1 < len(lines) else None
        at = int(stamp.group(1)) if stamp else -1
        found = assertions.setdefault(location, {"count": 0, "first": at, "case": case_at(starts, at)})
        found["count"] += 1
    result = {"name": name, "seed": seed, "lines": lines, "seconds": seconds, "assertions": assertions,
              "labels": labels, "log": log_path}
    result["items"] = judge(result, lines, exit_code, cases)
    return result


def report(result):
    lines = result["lines"]
    counted = [match.group(1) for match in map(re.compile(r"regport bench: (\d+ cases),").match, lines) if match]
    missed = [match.group(1) for match in map(re.compile(r"REGPORT BENCH FAIL: (\d+) of").match, lines) if match]
    print(f"  seed {result['seed']}, {counted[0] if counted else 'no case count'}, {missed[0] if missed else 0} failed, "
          f"{result['seconds']:.1f} s, log {result['log']}")
    for line in lines:
        match = SWEEP.match(line)
        if match and int(match.group(3)) > 0:
            print(f"  sweep {match.group(1)}: {match.group(3)} of {match.group(2)} cases failed, first case "
                  f"{match.group(4)} ({match.group(5)}): {match.group(6)}")
        match = CHECK.match(line)
        if match:
            print(f"    check {match.group(1)}: {match.group(2)} cases, first case {match.group(3)}")
    for location, found in result["assertions"].items():
        label = result["labels"].get(found["case"], "")
        print(f"  design assertion {location}: {found['count']} failures, first at {found['first'] / 1e6:.3f} ns in "
              f"case {found['case']} ({label})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="command line, with {rtl} and {plusargs}")
    parser.add_argument("--release", nargs="+", action="append", default=[], metavar="NAME RTL [PLUSARG]",
                        help="a release that must pass: its name, its RTL folder and plusargs of its own")
    parser.add_argument("--figures", nargs="+", action="append", default=[], metavar="NAME RTL [PLUSARG]",
                        help="a release whose results are reported only")
    parser.add_argument("--period-ns", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, default=[1])
    parser.add_argument("--cases", type=int, default=3000)
    parser.add_argument("--simulate-start", help="command line for runs from a random start state, with {state} too")
    parser.add_argument("--start-states", type=int, default=0, help="runs from random start states for each release")
    parser.add_argument("--start-cases", type=int, default=20, help="random cases after each of those power-ups")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--pending", help="list of open items, whose rows NAME:CHECK:ITEM may hold failures")
    parser.add_argument("--key", default="", help="NAME:CHECK of this check in the list of open items")
    args = parser.parse_args()
    if not args.release:
        sys.exit("at least one --release must pass")
    if args.start_states and not args.simulate_start:
        sys.exit("--start-states needs --simulate-start")
    os.makedirs(args.out, exist_ok=True)

    jobs = []
    gating = set()
    for group, must_pass in ((args.release, True), (args.figures, False)):
        for release in group:
            if len(release) < 2:
                sys.exit(f"{' '.join(release)}: expected a name and an RTL folder")
            for period in args.period_ns:
                for seed in args.seeds:
                    name = f"{release[0]}/{period}/seed{seed}"
                    jobs.append((name, release[1], period, seed, release[2:], None))
                    if must_pass:
                        gating.add(name)
            for state in range(1, args.start_states + 1):
                period = args.period_ns[state % len(args.period_ns)]
                name = f"{release[0]}/{period}/start{state}"
                jobs.append((name, release[1], period, state, release[2:], state))
                if must_pass:
                    gating.add(name)

    rows = pending_rows(args.pending, args.key)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(job, args), jobs))

    failed = 0
    held = 0
    used = set()
    for result in results:
        name = result["name"]
        items = result["items"]
        open_items = []
        for item, text in items.items():
            listed = [row for row in rows if fnmatch.fnmatch(item, row)]
            used.update(listed)
            if listed:
                open_items.append(text)
            elif name in gating:
                failed += 1
        unheld = [text for item, text in items.items() if not any(fnmatch.fnmatch(item, row) for row in rows)]
        if name not in gating:
            verdict = "FIGURES, " + ("passes" if not items else "; ".join(items.values()))
        elif not items:
            verdict = "PASS"
        elif unheld:
            verdict = "FAIL, " + "; ".join(unheld)
        else:
            verdict = "OPEN, " + "; ".join(open_items)
            held += 1
        print(f"{name}: {verdict}")
        report(result)
    for row in rows:
        if row not in used:
            print(f"pending row {args.key}:{row} matches no failure")
            failed += 1
    gated = [result for result in results if result["name"] in gating]
    passed = sum(1 for result in gated if not result["items"])
    verdict = "FAIL" if failed else ("OPEN" if held else "PASS")
    print(f"regport bench: {passed} of {len(gated)} runs passed, {held} open, "
          f"{len(results) - len(gated)} for figures only, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
