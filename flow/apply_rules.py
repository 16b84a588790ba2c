#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shutil
from pathlib import Path

M7_PITCH = 0.064
M7_FIRST_TRACK = 0.016
RESERVED_EVERY = 3
TRUNK_SPACING = 0.064


def lef_macros(path):
    macros = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"class": "", "pins": []}
        elif name and words[0] == "CLASS" and not macros[name]["class"]:
            macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
        elif name and words[0] == "PIN":
            macros[name]["pins"].append(words[1])
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return macros


def sequential_cells(lib_paths):
    cells = {}
    for path in lib_paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    cells[cell] = "flop"
                elif cell and "clock_gating_integrated_cell" in line:
                    cells[cell] = "clock gate"
    return cells


def track_lines(stock_tracks):
    lines = []
    for line in stock_tracks.read_text().splitlines():
        if line.startswith("make_tracks M7 "):
            # The block routes M7 only midway between two reserved tracks, the trunk pattern. A
            # wire there keeps twice the spacing to both reserved tracks and covers the two stock
            # tracks between them, so clock trunks and signals share one grid.
            period = RESERVED_EVERY * M7_PITCH
            offset = M7_FIRST_TRACK + period / 2
            lines.append(f"make_tracks M7 -x_offset {offset:.3f} -x_pitch {period:.3f} "
                         f"-y_offset {M7_FIRST_TRACK:.3f} -y_pitch {M7_PITCH:.3f}")
        else:
            lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(kit, out, symlinks=False)

    (out / "openRoad" / "make_tracks.tcl").write_text(track_lines(kit / "openRoad" / "make_tracks.tcl"))

    # padding rule: flops, clock gates and every cell with five or more LEF pins
    sequential = sequential_cells(sorted((out / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*_TT_*.lib")))
    padded = {}
    for lef in sorted((out / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        for name, macro in lef_macros(lef).items():
            if macro["class"] != "CORE":
                continue
            reasons = []
            if name in sequential:
                reasons.append(sequential[name])
            if len(macro["pins"]) >= 5:
                reasons.append(f"{len(macro['pins'])} pins")
            if reasons:
                padded[name] = ", ".join(reasons)

    rules = out / "rules"
    rules.mkdir()
    with open(rules / "padded_masters.txt", "w") as listing:
        for name in sorted(padded):
            listing.write(f"{name} {padded[name]}\n")

    settings = {
        "padded_masters_file": "padded_masters.txt",
        "padding_sites": 1,
        "m7_pitch": M7_PITCH,
        "reserved_m7_first": M7_FIRST_TRACK,
        "reserved_m7_step": round(RESERVED_EVERY * M7_PITCH, 3),
        "reserved_m7_width": 0.032,
        # trunk: every net from a clock port to the inputs of the last buffer or gate level
        "trunk_layers": ["M6", "M7"],
        "trunk_ndr": ["-name", "clock_trunk", "-spacing", f"M6 {TRUNK_SPACING} M7 {TRUNK_SPACING}"],
        "trunk_spacing": TRUNK_SPACING,
        "trunk_m7_first": round(M7_FIRST_TRACK + RESERVED_EVERY * M7_PITCH / 2, 3),
        "trunk_m7_step": round(RESERVED_EVERY * M7_PITCH, 3),
        "signal_layer_range": ["M1", "M7"],
        "supply_pin_layers": ["M8", "M9"],
    }
    (rules / "rules.json").write_text(json.dumps(settings, indent=2) + "\n")

    with open(rules / "rules.tcl", "w") as tcl:
        for key, value in settings.items():
            if isinstance(value, list):
                value = "[list " + " ".join("{" + str(v) + "}" for v in value) + "]"
            tcl.write(f"set ::rules({key}) {value}\n")

    print(f"platform copy in {out}: {len(padded)} padded masters")


if __name__ == "__main__":
    main()
