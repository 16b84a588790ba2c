#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import kit_modules, write_cell_map

TESTBENCH_TOP = "xprop_netlist_tb"
CORE_PERIOD_NS = 0.962
VIDEO_PERIOD_NS = 6.734
PHASES = 8

# register edges after which the core and the register resets end, all three being low from time 0
RULE_SCHEDULES = ((4, 4), (4, 8), (8, 4))
SHORT_PHASES = (0, 2, 4, 6)

UNKNOWN = re.compile(r"^UNKNOWN (.+) at ([\d.]+) ns, after (\w+) edge (\d+)$")
SUMMARY = re.compile(r"^XPROP NETLIST (PASS|FAIL)")


def plan():
    runs = []
    for core_edge, reg_edge in RULE_SCHEDULES:
        for phase in range(PHASES):
            runs.append({"kind": "rule", "core_edge": core_edge, "reg_edge": reg_edge,
                         "core_phase": CORE_PERIOD_NS * phase / PHASES,
                         "video_phase": VIDEO_PERIOD_NS * ((3 * phase) % PHASES) / PHASES})
    for phase in SHORT_PHASES:
        runs.append({"kind": "short", "core_edge": 4, "reg_edge": 4,
                     "core_phase": CORE_PERIOD_NS * phase / PHASES,
                     "video_phase": VIDEO_PERIOD_NS * ((3 * phase) % PHASES) / PHASES})
    for index, run in enumerate(runs):
        run["name"] = f"{index:02d}_{run['kind']}"
        run["plusargs"] = (f"+core_reset={run['kind']} +core_release_edge={run['core_edge']} "
                           f"+reg_release_edge={run['reg_edge']} +core_phase_ns={run['core_phase']:.4f} "
                           f"+video_phase_ns={run['video_phase']:.4f}")
    return runs


def describe(run):
    if run["kind"] == "rule":
        release = f"core after register edge {run['core_edge']}, register after edge {run['reg_edge']}"
    else:
        release = f"core after core edge 4, register after edge {run['reg_edge']}"
    return (f"{run['kind']:<5} {release}, phases core {run['core_phase']:.3f} ns "
            f"video {run['video_phase']:.3f} ns")


def simulate(run, command, work, timeout):
    log_path = work / f"{run['name']}.log"
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    run["seconds"] = time.monotonic() - start
    run["status"] = status
    run["log"] = log_path
    return run


def judge(run):
    lines = run["log"].read_text(errors="replace").splitlines()
    unknowns = []
    for line in lines:
        if line.startswith("UNKNOWN"):
            match = UNKNOWN.match(line)
            if not match:
                return None, f"unparsed line: {line[:80]}"
            unknowns.append(f"{match[1]} at {match[2]} ns (after {match[3]} edge {match[4]})")
    summaries = [line for line in lines if SUMMARY.match(line)]
    errors = [line for line in lines if line.startswith("ERROR")]
    run["unknowns"] = unknowns
    if run["status"] != 0 or len(summaries) != 1:
        tail = lines[-1] if lines else "no output"
        return None, f"the simulation ended with {run['status']} without its summary: {tail[:100]}"
    passed = summaries[0] == "XPROP NETLIST PASS" and not unknowns and not errors
    if passed:
        return True, "no unknown output, COMMIT and STATUS read complete"
    if unknowns:
        return False, "; ".join(unknowns[:4])
    return False, "; ".join(line[6:] for line in errors[:3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in place")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="own models of the macros")
    parser.add_argument("--testbench", default="tests/xprop_netlist_tb.sv")
    parser.add_argument("--work", default="build/checks/xprop_netlist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.log"):
        stale.unlink()

    for path in [args.netlist, args.testbench] + args.models:
        if not Path(path).is_file():
            print(f"xprop netlist: no file {path}")
            return 1
    kit = kit_modules(args.kit_models)
    if not kit:
        print(f"xprop netlist: no cell models in {args.kit_models}")
        return 1
    used, missing, kit_files = write_cell_map(args.netlist, kit, args.models, work / "cells.v")
    if missing:
        print(f"xprop netlist: no model for {', '.join(missing[:8])}")
        return 1
    files = [args.netlist, str(work / "cells.v")] + [str(path) for path in kit_files] + args.models + [args.testbench]
    (work / "files.f").write_text("\n".join(files) + "\n")
    print(f"netlist {args.netlist}, {len(used)} cell types, from unknown with every clock running")

    runs = plan()
    commands = {run["name"]: args.simulate.format(files=work / "files.f", top=TESTBENCH_TOP, plusargs=run["plusargs"])
                for run in runs}
    print(f"run: {commands[runs[0]['name']]}")
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda run: simulate(run, commands[run["name"]], work, args.timeout), runs))
    wall = time.monotonic() - start

    clean = 0
    seen = 0
    broken = 0
    misses = 0
    for run in done:
        verdict, detail = judge(run)
        if verdict is None:
            broken += 1
            word = "BROKEN"
        elif run["kind"] == "rule":
            clean += verdict
            misses += not verdict
            word = "pass" if verdict else "MISS"
        else:
            seen += not verdict and bool(run["unknowns"])
            misses += verdict or not run["unknowns"]
            word = "seen" if not verdict and run["unknowns"] else "MISS"
            if verdict:
                detail = "no unknown output, so the run cannot see the fault"
            elif not run["unknowns"]:
                detail = f"no unknown output but {detail}"
        print(f"{word:<6} {run['name']} {describe(run)}, {run['seconds']:.1f} s: {detail}")

    rule_runs = sum(run["kind"] == "rule" for run in runs)
    short_runs = len(runs) - rule_runs
    print(f"FIGURE xprop_netlist_rule_runs_clean {clean} of {rule_runs}")
    print(f"FIGURE xprop_netlist_short_runs_unknown {seen} of {short_runs}")
    print(f"FIGURE xprop_netlist_longest_run_s {max(run['seconds'] for run in done):.1f}")
    print(f"FIGURE xprop_netlist_wall_s {wall:.1f}")
    if broken or misses:
        print(f"FAIL: {clean} of {rule_runs} runs under the power-up rule clean, {seen} of {short_runs} runs "
              f"with the short core reset show an unknown output, {broken} runs broken")
        return 1
    print(f"PASS: {rule_runs} runs under the power-up rule clean, and each of {short_runs} runs with the short "
          "core reset shows an unknown output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
