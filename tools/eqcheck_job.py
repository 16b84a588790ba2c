#!/usr/bin/env python3
"""Write the eqcheck job that proves a netlist of view_renderer against its RTL reference."""
import argparse
import pathlib
import re
import sys

CLOCKS = ["core_clk", "video_clk", "reg_clk"]
SCAN_OUTPUT = "scan_out"

# findings of gatesyn ref after which an x of the reference must be free to match anything
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def strip_output(source, target, port):
    """Turn an output port of the top into an inner wire, so that nothing compares it."""
    text = source.read_text()
    header = re.search(r"module\s+view_renderer\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module view_renderer header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: view_renderer has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text)
    if count != 1:
        sys.exit(f"{source}: expected one declaration of output {port}, found {count}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="folder of the job; inputs lie in FOLDER/in")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="netlist, below FOLDER")
    parser.add_argument("--stages", type=pathlib.Path, help="stages of the synthesis run, below FOLDER")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    folder = args.folder
    inputs = folder / "in"
    reference = inputs / "ref.v"
    boxes = inputs / "ref.v.boxes"
    for path in [reference, boxes, args.netlist] + ([args.stages] if args.stages else []):
        if not path.exists():
            sys.exit(f"missing input {path}")
        # eqcheck refuses inputs in its own folder and paths through links
        if path.resolve().parent != inputs.resolve():
            sys.exit(f"{path} must lie in {inputs}")

    # with stitched chains, scan_en is held at 0 and the scan outputs, which gatesyn ref
    # --remove-port took off the reference, become an unread wire in a copy of the netlist
    netlist = args.netlist
    if args.scan:
        netlist = inputs / (args.netlist.stem + ".noscan.v")
        strip_output(args.netlist, netlist, SCAN_OUTPUT)

    findings = set()
    findings_file = inputs / "ref.findings"
    if findings_file.exists():
        findings = {line.split()[0] for line in findings_file.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if findings & X_FINDINGS else "free"

    def local(path):
        return path.resolve().relative_to(folder.resolve()).as_posix()

    lines = [
        "input_paths:",
        f"  - {quoted([local(reference), local(boxes)])}",
        f"  - {quoted([local(netlist), local(boxes)])}",
        "verilog_design1_top: 'view_renderer'",
        "verilog_design2_top: 'view_renderer'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
    ]
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    if args.stages:
        lines.append(f"hints: {quoted([local(args.stages)])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
