#!/usr/bin/env python3
"""Prove a mutant of the RTL against the unmutated RTL with eqcheck, both designs from reset."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def mapping(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def pair(text):
    name, _, value = text.partition("=")
    if value not in ("0", "1") or not name:
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=0 or NAME=1")
    return name, value


def listed_sources(file_list):
    names = []
    for line in file_list.read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if line and not line.startswith("+"):
            names.append(pathlib.Path(line).name)
    return names


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


# Idle macro pins are tied off in both copies alike, so that only an access (ce high) can show a
# difference at a macro: write data while we is high, address and we while ce is high.
def tie_idle_pins(rtl):
    pins = {
        "(we)": "(we & macro_enable)",
        "(addr)": "(macro_enable ? addr : '0)",
        "(wdata)": "((macro_enable & we) ? wdata : '0)",
    }
    for wrapper in sorted(rtl.glob("sram_*.sv")):
        text = wrapper.read_text()
        for pin, tied in pins.items():
            if text.count(pin) != 1:
                sys.exit(f"{wrapper}: expected one connection {pin}")
            text = text.replace(pin, tied)
        wrapper.write_text(text)


# A reset shorter than four edges of its own clock is illegal (*View renderer interface*, section
# "Resets at the ports"). The harness asserts the unit's reset after any of the last four samples
# of its input was asserted, so every pulse lasts four edges or more and every such pulse can be
# made. The reset comes from flip-flops alone, as from a reset synchronizer, because a unit's free
# reset input could otherwise change between edges and act through its combinational paths. The
# stretcher has no feedback, because the checker left one with feedback unset by the reset and
# never let it stretch.
STRETCHER = """module legal_reset #(
  parameter bit ASSERTED = 1'b1
) (
  input  logic clk,
  input  logic request,
  output logic reset
);

  logic [3:0] history;

  assign reset = history != {4{~ASSERTED}} ? ASSERTED : ~ASSERTED;

  always_ff @(posedge clk) begin
    history <= {history[2:0], request};
  end

endmodule
"""

# The direct form also passes the input straight through, so that the checker sees the reset
# reach the unit in the reset ticks. It admits pulses that no edge samples as well, so a pass
# still covers every legal sequence, but a difference needs its trace read.
DIRECT_STRETCHER = """module legal_reset #(
  parameter bit ASSERTED = 1'b1
) (
  input  logic clk,
  input  logic request,
  output logic reset
);

  logic [2:0] history;

  assign reset = request == ASSERTED || history != {3{~ASSERTED}} ? ASSERTED : ~ASSERTED;

  always_ff @(posedge clk) begin
    history <= {history[1:0], request};
  end

endmodule
"""

IDLE_WRITE_OUTPUTS = ["write_color", "write_depth", "write_addr", "write_entry", "write_buffer",
                      "row_complete_entry"]


def unit_header(rtl, unit):
    for source in sorted(rtl.glob("*.sv")):
        match = re.search(rf"^module\s+{unit}\b(.*?)\);", source.read_text(), re.S | re.M)
        if match:
            return match.group(0)
    sys.exit(f"{unit}: module not found in {rtl}")


def write_harness(rtl, args, resets):
    header = unit_header(rtl, args.unit)
    ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
    parameters = re.findall(r"\bparameter\s+(?:\w+\s+)?(\w+)\s*=", header)
    names = {name for _, _, name in ports}
    for reset, clock in resets.items():
        if reset not in names or clock not in names:
            sys.exit(f"{args.unit}: no port {reset} or {clock} for the reset stretcher")
    masked = {}
    if args.mask_idle_writes:
        if not {"write_valid", "row_complete"} <= names:
            sys.exit(f"{args.unit}: idle writes need write_valid and row_complete")
        for name in IDLE_WRITE_OUTPUTS:
            if name in names:
                masked[name] = "write_valid | row_complete"
    if args.mask_idle_rows:
        if not {"row_start", "row_frame_start"} <= names:
            sys.exit(f"{args.unit}: idle rows need row_start and row_frame_start")
        masked["row_frame_start"] = "row_start"

    lines = [re.sub(rf"^module\s+{args.unit}\b", f"module {args.harness}", header), ""]
    for reset in resets:
        lines.append(f"  logic unit_{reset};")
    for _, width, name in ports:
        if name in masked:
            lines.append(f"  logic {width + ' ' if width else ''}unit_{name};")
    lines.append("")

    # stretched resets
    for reset, clock in resets.items():
        asserted = args.reset_values[reset]
        lines += [
            f"  legal_reset #(.ASSERTED (1'b{asserted})) u_{reset}_stretch (",
            f"    .clk     ({clock}),",
            f"    .request ({reset}),",
            f"    .reset   (unit_{reset})",
            "  );",
            "",
        ]

    # idle outputs
    for name, qualifier in masked.items():
        lines.append(f"  assign {name} = {qualifier} ? unit_{name} : '0;")
    if masked:
        lines.append("")

    overrides = ", ".join(f".{name} ({name})" for name in parameters)
    lines.append(f"  {args.unit} " + (f"#({overrides}) " if parameters else "") + "u_unit (")
    connections = []
    for _, _, name in ports:
        inner = f"unit_{name}" if name in resets or name in masked else name
        connections.append(f"    .{name} ({inner})")
    lines += [",\n".join(connections), "  );", "", "endmodule", ""]
    stretcher = DIRECT_STRETCHER if args.direct_resets else STRETCHER
    (rtl / "proof_harness.sv").write_text(stretcher + "\n" + "\n".join(lines))


def write_reference(args, files, inputs, folder):
    command = [args.synthesis, "ref", "--top", args.harness]
    for lib in args.lib:
        command += ["--lib", lib]
    for parameter in args.parameter:
        command += ["-G", parameter]
    command += ["-o", str(inputs / "golden.v"), "--findings", str(inputs / "golden.findings")]
    command += [str(file) for file in files]
    if run(command, folder / "golden_ref.log") != 0:
        print((folder / "golden_ref.log").read_text()[-3000:])
        sys.exit(f"{args.name}: the golden reference could not be written")


# eqcheck reads no word cells in the candidate, so the mutant goes in as generic gates, dumped by
# synthesis right after bit blasting and before any bit-level optimisation
def write_gates(args, files, inputs, folder):
    parameters = "".join(f" -parameter {parameter}" for parameter in args.parameter)
    command = [
        args.synthesis, "-e",
        "read_liberty " + " ".join(args.lib),
        f"read_rtl -top {args.harness}{parameters} " + " ".join(str(file) for file in files),
        f"link_design {args.harness}",
        f"synthesize -effort low -dump blast={inputs / 'mutant.gates.v'} -stop_after blast",
    ]
    if run(command, folder / "mutant_gates.log") != 0 or not (inputs / "mutant.gates.v").exists():
        print((folder / "mutant_gates.log").read_text()[-3000:])
        sys.exit(f"{args.name}: the mutant could not be read")


def read_trace(path):
    scope, names, changes, time = [], {}, {}, 0
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append((scope[-1] if scope else "", words[4]))
            elif words[0][0] == "#":
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and not words[0].startswith("$"):
                changes.setdefault(words[0][1:], []).append((time, words[0][0]))
            elif words[0][0] == "b":
                changes.setdefault(words[1], []).append((time, words[0][1:]))
    signals = {}
    for code, places in names.items():
        for place in places:
            signals[place] = changes.get(code, [])
    return signals


def value(changes, frame):
    held = "-"
    for time, bit in changes:
        if time > frame:
            break
        held = bit
    return held


def by_bus(signals):
    buses = {}
    for (side, signal), changes in signals.items():
        match = re.fullmatch(r"(.*?)(\[(\d+)\])?", signal)
        buses.setdefault((side, match.group(1)), {})[int(match.group(3) or 0)] = changes
    return buses


def bus(buses, side, name, frame):
    single = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if single and (side, name) not in buses:
        bits = buses.get((side, single.group(1)), {})
        bits = {0: bits[int(single.group(2))]} if int(single.group(2)) in bits else {}
    else:
        bits = buses.get((side, name), {})
    text = "".join(value(bits[index], frame) for index in sorted(bits, reverse=True))
    if text and set(text) <= {"0", "1"} and len(text) > 4:
        return f"{len(text)}'h{int(text, 2):x}"
    return text


# The trace is written per frame (half a tick). Inputs of the golden, its macro enable at the
# point that differs, and the point in both designs go to trace.txt for the testbench.
def summarize_trace(folder, report):
    differences = report.get("comparison", {}).get("differences", [])
    if not differences or not (folder / "trace.vcd").exists():
        return []
    point = differences[0]["golden"]
    signals = read_trace(folder / "trace.vcd")
    frames = sorted({time for changes in signals.values() for time, _ in changes})
    signals = by_bus(signals)
    witness = differences[0].get("witness", {})
    inputs = sorted({re.sub(r"\[\d+\]$", "", name) for name in witness if not name.startswith("$")})
    macro = re.match(r"(.*)\.u_macro\.", point)
    watched = [macro.group(1) + ".macro_enable"] if macro else [point]
    lines = ["frame " + " ".join(inputs) + " | " + " ".join(watched) + " (golden/candidate)"]
    for frame in frames:
        row = [bus(signals, "golden", name, frame) for name in inputs]
        seen = []
        for name in watched:
            golden = bus(signals, "golden", name, frame)
            candidate = bus(signals, "candidate", name, frame)
            seen.append(golden if golden == candidate else f"{golden}/{candidate or '?'}")
        lines.append(f"{frame} " + " ".join(row) + " | " + " ".join(seen))
    (folder / "trace.txt").write_text("\n".join(lines) + "\n")
    last = lines[-1].split(" | ")[1]
    return [f"first difference: {point} in frame {frames[-1]}; at that frame {' '.join(watched)} = {last}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--patch", required=True, type=pathlib.Path)
    parser.add_argument("--source", required=True, type=pathlib.Path, help="golden copy, holding rtl/")
    parser.add_argument("--files", required=True, type=pathlib.Path, help="file list of the golden")
    parser.add_argument("--unit", default="view_renderer")
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the unit")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], type=pair, help="NAME=VALUE while in reset")
    parser.add_argument("--constant", action="append", default=[], type=pair, help="NAME=VALUE, held")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--mode", default="reset", choices=["reset", "twoway"])
    parser.add_argument("--golden-x", default="dont_care", choices=["dont_care", "free"])
    parser.add_argument("--active-pins", action="store_true", help="macro pins compared only in an access")
    parser.add_argument("--legal-resets", action="store_true",
                        help="every reset pulse lasts at least four edges of its own clock")
    parser.add_argument("--direct-resets", action="store_true",
                        help="with --legal-resets, the input also reaches the unit at once")
    parser.add_argument("--mask-idle-writes", action="store_true",
                        help="write outputs read as 0 while write_valid and row_complete are low")
    parser.add_argument("--mask-idle-rows", action="store_true",
                        help="row_frame_start reads as 0 while row_start is low")
    parser.add_argument("--extra", action="append", default=[], help="KEY: VALUE line for the job")
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--equivalence", default="eqcheck")
    args = parser.parse_args()

    # eqcheck refuses paths through links, so the job lives in the real folder
    folder = args.folder.resolve()
    shutil.rmtree(folder, ignore_errors=True)
    inputs = folder / "in"
    inputs.mkdir(parents=True)

    # the clock of each reset has the same stem (core_rst_n, core_clk)
    args.reset_values = dict(args.reset)
    resets = {}
    if args.legal_resets:
        for reset in args.reset_values:
            resets[reset] = re.sub(r"rst(_n)?$", "clk", reset)
            if resets[reset] not in args.clock:
                sys.exit(f"{reset}: no clock {resets[reset]} among {args.clock}")
    wrapped = bool(resets) or args.mask_idle_writes or args.mask_idle_rows
    args.harness = "proof_harness" if wrapped else args.unit

    # golden and mutated copies, with the same harness
    for name in ("golden", "mutant"):
        shutil.copytree(args.source / "rtl", folder / name / "rtl")
        if args.active_pins:
            tie_idle_pins(folder / name / "rtl")
        if wrapped:
            write_harness(folder / name / "rtl", args, resets)
    patched = run(["patch", "-p1", "-d", str(folder / "mutant"), "-i", str(args.patch.resolve())],
                  folder / "patch.log")
    if patched != 0:
        print((folder / "patch.log").read_text())
        sys.exit(f"{args.name}: {args.patch} does not apply to {args.source}")

    sources = listed_sources(args.files) + (["proof_harness.sv"] if wrapped else [])
    write_reference(args, [folder / "golden" / "rtl" / file for file in sources], inputs, folder)
    write_gates(args, [folder / "mutant" / "rtl" / file for file in sources], inputs, folder)

    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/mutant.gates.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{args.harness}'",
        f"verilog_design2_top: '{args.harness}'",
        f"liberty_files: {quoted(args.lib)}",
        f"mode: {args.mode}",
        "registers: free",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: {quoted(args.clock)}",
        f"reset: {mapping(args.reset)}",
        f"reset_cycles: {args.reset_cycles}",
    ]
    # With several clocks the reset ticks count only as rounds in which every clock ticks, and
    # such rounds are refused beside golden_x: dont_care in this mode.
    if len(args.clock) > 1:
        lines.append("settle_on: each_clock")
        lines = [line.replace("golden_x: dont_care", "golden_x: free") for line in lines]
    if args.constant:
        lines.append(f"constants: {mapping(args.constant)}")
    lines += [
        "control_rule: off",
        "crossings: best_effort",
        *args.extra,
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'trace.vcd'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")

    command = [args.equivalence, "--config", "job.yaml"]
    start = time.monotonic()
    status = run(command, folder / "run.log", cwd=folder)
    wall = time.monotonic() - start

    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer"}
    verdict = verdicts.get(status, "refused or failed")
    last = [line for line in (folder / "run.log").read_text().splitlines() if "Verdict:" in line]
    pins = " active-pins" if args.active_pins else ""
    pins += " legal-resets" if resets else ""
    pins += " direct" if resets and args.direct_resets else ""
    pins += " masked-idle-writes" if args.mask_idle_writes else ""
    pins += " masked-idle-rows" if args.mask_idle_rows else ""
    report = json.loads((folder / "report.json").read_text()) if (folder / "report.json").exists() else {}
    last += summarize_trace(folder, report)
    summary = f"{args.name} {args.unit} mode={args.mode}{pins} exit={status} ({verdict}) wall={wall:.0f}s"
    (folder / "result.txt").write_text(summary + "\n" + "\n".join(last) + "\n")
    print(summary)
    for line in last:
        print(line)
    if status != 0:
        print((folder / "run.log").read_text()[-2000:])
    sys.exit(status)


if __name__ == "__main__":
    main()
