#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

DOMAINS = ("core_clk", "video_clk", "reg_clk")
CHAINS = 16
TESTBENCH_TOP = "scan_shift_tb"
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:L|SL|SRAM|R))\s+\S", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            words = line.split()
            if len(words) != 10 or words[2] != "clock" or words[4] != "length":
                raise ValueError(f"unparsed chain line: {line}")
            chains.append({"index": int(words[1]), "clock": words[3], "length": int(words[5]),
                           "in": words[7], "out": words[9], "flops": []})
        elif line.strip():
            if not chains:
                raise ValueError(f"flop before the first chain line: {line}")
            chains[-1]["flops"].append(line.strip())
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
        if chain["clock"] not in DOMAINS:
            raise ValueError(f"chain {chain['index']} has the unknown clock {chain['clock']}")
        if chain["in"] != f"scan_in[{chain['index']}]" or chain["out"] != f"scan_out[{chain['index']}]":
            raise ValueError(f"chain {chain['index']} runs from {chain['in']} to {chain['out']}")
    return chains


def kit_modules(folder):
    modules = {}
    for path in sorted(Path(folder).glob("*.v")):
        for name, ports, body in MODULE.findall(path.read_text()):
            directions = []
            for direction, names in DIRECTION.findall(body):
                directions += [(direction, port.strip()) for port in names.split(",") if port.strip()]
            modules[name] = {"ports": [port.strip() for port in ports.split(",") if port.strip()],
                             "directions": directions, "file": path}
    return modules


# LVT and SLVT cells behave as their RVT twins, which are the only ones the kit models
def write_cell_map(netlist, kit, own_models, out):
    own = set()
    for path in own_models:
        own.update(name for name, _, _ in MODULE.findall(Path(path).read_text()))
    used = sorted(set(CELL.findall(Path(netlist).read_text())))
    lines = []
    missing = []
    kit_files = set()
    for cell in used:
        if cell in own:
            continue
        twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if twin not in kit:
            missing.append(cell)
            continue
        kit_files.add(kit[twin]["file"])
        if cell == twin:
            continue
        ports = kit[twin]["ports"]
        lines.append(f"module {cell} ({', '.join(ports)});")
        lines += [f"  {direction} {port};" for direction, port in kit[twin]["directions"]]
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {twin} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    out.write_text("\n".join(lines))
    return used, missing, sorted(kit_files)


def pattern(chain, cycles, flush):
    # a flush longer than the chain, one walking one placed by chain number, then alternating bits
    one_at = flush + 3 * chain["index"]
    bits = [0] * one_at + [1] + [0] * 7
    while len(bits) < cycles:
        bits.append(1 - (len(bits) - one_at) % 2)
    return bits[:cycles]


def measure(driven, seen):
    # seen[t] follows the bit driven before edge t - length + 1, inverted or not
    cycles = len(driven)
    straight = "".join(str(bit) for bit in driven)
    inverted = "".join(str(1 - bit) for bit in driven)
    for length in range(1, cycles - 31):
        tail = seen[length - 1:]
        if tail == straight[:len(tail)]:
            return length, False
        if tail == inverted[:len(tail)]:
            return length, True
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in place")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--models", nargs="*", default=[], help="own models of macros and cells")
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        chains = read_chains(args.chains)
        for path in [args.netlist, args.testbench] + args.models:
            if not Path(path).is_file():
                raise FileNotFoundError(f"no file {path}")
        kit = kit_modules(args.kit_models)
        if not kit:
            raise FileNotFoundError(f"no cell models in {args.kit_models}")
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}")
        return 1
    if len(chains) != CHAINS or [chain["index"] for chain in chains] != list(range(CHAINS)):
        print(f"scan shift: {args.chains} lists {len(chains)} chains, not 0 to {CHAINS - 1}")
        return 1

    used, missing, kit_files = write_cell_map(args.netlist, kit, args.models, work / "cells.v")
    if missing:
        print(f"scan shift: no model for {', '.join(missing[:8])}")
        return 1

    # stimulus, one phase for each domain
    stimulus = []
    cycles = {}
    driven = {}
    for domain in DOMAINS:
        members = [chain for chain in chains if chain["clock"] == domain]
        longest = max((chain["length"] for chain in members), default=0)
        flush = longest + 8
        cycles[domain] = 2 * longest + 3 * CHAINS + 64
        for chain in members:
            driven[chain["index"]] = pattern(chain, cycles[domain], flush)
        for cycle in range(cycles[domain]):
            word = sum(driven[chain["index"]][cycle] << chain["index"] for chain in members)
            stimulus.append(f"{word:04x}")
    (work / "stimulus.hex").write_text("\n".join(stimulus) + "\n")

    files = [args.netlist, str(work / "cells.v")] + [str(path) for path in kit_files] + args.models + [args.testbench]
    (work / "files.f").write_text("\n".join(files) + "\n")
    plusargs = (f"+stimulus={work / 'stimulus.hex'} +core_cycles={cycles['core_clk']} "
                f"+video_cycles={cycles['video_clk']} +reg_cycles={cycles['reg_clk']} +period_ns={args.period_ns:g}")
    command = args.simulate.format(files=work / "files.f", top=TESTBENCH_TOP, plusargs=plusargs)
    print(f"netlist {args.netlist}, {len(used)} cell types, chains from {args.chains}")
    print(f"run: {command}")

    log_path = work / "sim.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"scan shift: the simulation ran past {args.timeout} s, see {log_path}")
        return 1
    except OSError as error:
        print(f"scan shift: {error}")
        return 1
    log_text = log_path.read_text(errors="replace")
    if status != 0 or "SHIFT DONE" not in log_text:
        print(f"scan shift: the simulation ended with {status} before the end of shifting, see {log_path}")
        print("\n".join(log_text.splitlines()[-10:]))
        return 1

    streams = {}
    for line in log_text.splitlines():
        if line.startswith("STREAM "):
            words = line.split()
            if len(words) != 4:
                print(f"scan shift: unparsed line in {log_path}: {line[:80]}")
                return 1
            streams[(DOMAINS[int(words[1])], int(words[2]))] = words[3].lower()

    misses = []
    passing = 0
    shifted = 0
    for chain in chains:
        index = chain["index"]
        domain = chain["clock"]
        problems = []
        seen = streams.get((domain, index))
        if seen is None or len(seen) != cycles[domain]:
            problems.append("no complete output stream")
            length, inverting = None, None
        else:
            length, inverting = measure(driven[index], seen)
            if length is None:
                problems.append("no delayed copy of the pattern at scan_out")
            else:
                if length != chain["length"]:
                    problems.append(f"length {length}, {chain['length']} listed")
                if inverting != bool(chain["length"] % 2):
                    problems.append("polarity is not that of one inversion per flop")
        for other in DOMAINS:
            if other == domain:
                continue
            still = streams.get((other, index), "")
            if len(set(still)) > 1:
                problems.append(f"moved while only {other} ran")
        state = "inverting" if inverting else "non-inverting" if inverting is not None else "unknown polarity"
        measured = length if length is not None else "no"
        print(f"{'pass' if not problems else 'MISS'}  chain {index:2d} {domain:<9} length {measured} "
              f"({chain['length']} listed), {state}" + (f": {'; '.join(problems)}" if problems else ""))
        if problems:
            misses.append(index)
        else:
            passing += 1
            shifted += length

    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_chains_passing {passing}")
    print(f"FIGURE scan_flops_shifted {shifted}")
    print(f"FIGURE scan_longest_chain {max(chain['length'] for chain in chains)}")
    failing = ", ".join(str(index) for index in misses)
    print(f"{'FAIL' if misses else 'PASS'}: {passing} of {len(chains)} chains shift at {args.period_ns:g} ns"
          + (f", not chain {failing}" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
