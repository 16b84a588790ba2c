#!/usr/bin/env python3
"""Copy a release's register port into a scratch folder once per fault, make one textual change in each copy,
and run the register port's bench on every copy. Each fault must make the bench fail, and the copy without a
fault must pass it."""
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time

# name, file, text, replacement, what the change does
FAULTS = [
    ("no_agreement", "settings_transfer.sv",
     "assign core_view_stable = core_view_now == core_view_last;",
     "assign core_view_stable = 1'b1;",
     "the register side acts on the core's four signals without two agreeing samples"),
    ("release_reset", "settings_transfer.sv",
     "core_release <= core_release & release_seen_sync;",
     "core_release <= 1'b0;",
     "core_release is reset by the register reset"),
    ("toggle_copied", "settings_transfer.sv",
     "      if (!core_released) begin\n        commit_toggle <= 1'b0;\n      end",
     "      commit_toggle <= core_released ? commit_ack_sync : 1'b0;",
     "the register reset copies the acknowledge into the toggle when the core is released"),
    ("toggle_cleared", "settings_transfer.sv",
     "      if (!core_released) begin\n        commit_toggle <= 1'b0;\n      end",
     "      commit_toggle <= 1'b0;",
     "the register reset clears the toggle when the core is released"),
    ("release_in_reset", "settings_transfer.sv",
     "core_release <= core_release & release_seen_sync;",
     "core_release <= release_seen_sync;",
     "core_release may rise during a register reset"),
    ("hold_without_seen", "settings_transfer.sv",
     "if (reset_held && release_seen && release_sync) begin",
     "if (reset_held && release_sync) begin",
     "the core leaves its hold without release_seen"),
    ("joint_keeps_transfer", "settings_transfer.sv",
     "        transfer <= DEFAULTS;",
     "        transfer <= transfer;",
     "the joint reset does not load the reset values"),
    ("ack_without_request", "register_port.sv",
     "if (commit_idle && !core_wants_settings && commit_settled) begin",
     "if (commit_idle && commit_settled) begin",
     "reg_ack of a COMMIT ignores the core's settings request"),
    ("views_unheld", "settings_transfer.sv",
     "    if (core_view_stable) begin\n      core_in_reset_view <= core_held_sync;",
     "    if (1'b1) begin\n      core_in_reset_view <= core_held_sync;",
     "core_in_reset and commit_pending follow pairs that do not agree"),
    ("resend_unsettled", "settings_transfer.sv",
     "assign resend = core_view_stable & settings_wanted_sync",
     "assign resend = settings_wanted_sync",
     "the resend goes without two agreeing samples"),
    ("no_adopt", "settings_transfer.sv",
     "        reset_held <= 1'b0;\n        commit_ack <= commit_sync;",
     "        reset_held <= 1'b0;",
     "the core does not adopt the toggle when it leaves its hold"),
    ("seen_at_once", "settings_transfer.sv",
     "if (reset_held && !release_sync) begin",
     "if (reset_held) begin",
     "the core raises release_seen without seeing core_release low"),
]


def make_copy(source, work, fault):
    folder = os.path.join(work, fault[0] if fault else "no_fault", "rtl")
    shutil.copytree(source, folder)
    if fault:
        path = os.path.join(folder, fault[1])
        with open(path) as handle:
            text = handle.read()
        found = text.count(fault[2])
        if found != 1:
            raise SystemExit(f"fault {fault[0]}: the text to change occurs {found} times in {fault[1]}, expected once")
        with open(path, "w") as handle:
            handle.write(text.replace(fault[2], fault[3]))
    return folder


def run(job, args):
    name, folder = job
    log_path = os.path.join(args.out, name + ".log")
    words = [f"+seed={args.seed}", f"+cases={args.cases}", f"+period_ns={args.period_ns}"]
    command = args.simulate.replace("{rtl}", folder).replace("{plusargs}", " ".join(words))
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            exit_code = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                       timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            exit_code = None
    seconds = time.monotonic() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    return name, exit_code, lines, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL folder of a release that the bench judges by default (1.4)")
    parser.add_argument("--simulate", required=True, help="command line, with {rtl} and {plusargs}")
    parser.add_argument("--period-ns", default="0.962")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=3000)
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--work", help="scratch folder for the copies, outside the repository; a new one by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    work = args.work or tempfile.mkdtemp(prefix="regport_faults_")
    os.makedirs(work, exist_ok=True)

    jobs = [("no_fault", make_copy(args.rtl, work, None))]
    for fault in FAULTS:
        jobs.append((fault[0], make_copy(args.rtl, work, fault)))
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda job: run(job, args), jobs))
    finally:
        if not args.work:
            shutil.rmtree(work)

    described = {fault[0]: fault[4] for fault in FAULTS}
    missed = 0
    caught = 0
    for name, exit_code, lines, seconds in results:
        verdict = [line for line in lines if line.startswith("REGPORT BENCH ")]
        failed = re.match(r"REGPORT BENCH FAIL: (\d+) of (\d+) cases failed", verdict[0]) if verdict else None
        if name == "no_fault":
            good = exit_code is not None and verdict and verdict[0].startswith("REGPORT BENCH PASS")
            print(f"{name}: {'bench passes' if good else 'bench does not pass: ' + (verdict[0] if verdict else 'no verdict')}, "
                  f"{seconds:.1f} s")
            if not good:
                missed += 1
            continue
        if not failed:
            print(f"{name} ({described[name]}): MISSED, {verdict[0] if verdict else 'no verdict'}"
                  f"{', timed out' if exit_code is None else ''}, {seconds:.1f} s")
            missed += 1
            continue
        caught += 1
        checks = {}
        for match in map(re.compile(r"  check (\S+) failed in (\d+) cases, first case (\d+)").match, lines):
            if match:
                total, first = checks.get(match.group(1), (0, None))
                case = int(match.group(3))
                checks[match.group(1)] = (total + int(match.group(2)), case if first is None else min(first, case))
        errors = [line for line in lines if line.startswith("ERROR case")]
        print(f"{name} ({described[name]}): caught, {failed.group(1)} of {failed.group(2)} cases failed, {seconds:.1f} s")
        print("  by check: " + ", ".join(f"{check} {total} (first case {first})"
                                         for check, (total, first) in sorted(checks.items(), key=lambda item: item[1][1])))
        if errors:
            print(f"  {errors[0]}")
    print(f"regport faults: {caught} of {len(FAULTS)} faults caught, {'PASS' if missed == 0 else 'FAIL'}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
