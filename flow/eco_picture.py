#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pictures  # noqa: E402

# marker sizes in microns; the cells themselves are a fraction of a pixel at this width
MARKER = {"fifo": 1.2, "register_port": 1.2, "added": 2.4, "removed": 2.4}
COLORS = {"fifo": 0x1f5fd0, "register_port": 0x3f9b5a, "added": 0xd02828, "removed": 0x202020}
GROUPS = {"fifo": "u_input_stage.u_fifo.", "register_port": "u_register_port."}


def read_changes(path):
    added, removed = set(), set()
    for number, line in enumerate(pictures.read_text(path).splitlines(), 1):
        # the list also names fill, leaf nets, chains and rerouted nets, which the picture does not show
        words = line.split()
        if not words or words[0] not in ("added", "removed"):
            continue
        if len(words) != 3:
            pictures.fail(f"{path}:{number}: expected 'added|removed NAME MASTER', found '{line.strip()}'")
        (added if words[0] == "added" else removed).add(words[1].replace("\\", ""))
    if not added:
        pictures.fail(f"{path} lists no added cell")
    return added, removed


def read_cells(path, wanted):
    """Placed origins of the components that a predicate selects, and the macros, from a DEF."""
    units = None
    cells = {}
    macros = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for line in pictures.read_text(path).splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif len(words) == 3 and words[0] == "COMPONENTS":
            inside = True
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            match = pattern.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if master.startswith("fakeram"):
                macros[name] = (master, int(x) / units, int(y) / units, orient)
            elif wanted(name):
                cells[name] = (int(x) / units, int(y) / units)
    if units is None:
        pictures.fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not inside:
        pictures.fail(f"{path} has no COMPONENTS section")
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's routed DEF")
    parser.add_argument("--start-def", required=True, help="the released routed DEF")
    parser.add_argument("--changes", required=True, help="the ECO stage's list of added and removed cells")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the SRAM macros")
    parser.add_argument("--out", required=True, help="picture (PNG)")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--title", default="view_renderer release 1.1: the input overflow ECO's cells, the macros and the FIFO")
    args = parser.parse_args()

    added, removed = read_changes(args.changes)
    floorplan = pictures.read_floorplan(args.floorplan)
    sizes = pictures.read_macro_sizes(args.lef)

    def wanted(name):
        return name in added or any(name.startswith(prefix) for prefix in GROUPS.values())

    cells, def_macros = read_cells(args.def_file, wanted)
    start_cells, _ = read_cells(args.start_def, lambda name: name in removed)
    missing = sorted(added - set(cells)) + sorted(removed - set(start_cells))
    if missing:
        pictures.fail(f"{len(missing)} cells of the change list are not placed in the DEFs, first {missing[0]}")
    macros = pictures.macro_boxes(def_macros, sizes, floorplan)

    die = floorplan["die"]
    canvas = pictures.Canvas(pictures.margins(die, 4, 26, 4, 16), args.width)
    outline = canvas.layer("die", 0x303030, line=2)
    macro_shapes = canvas.layer("macros", 0x909090, 0xe4e4e4)
    markers = {kind: canvas.layer(kind, color, color) for kind, color in COLORS.items()}
    labels = canvas.layer("macro labels", 0x707070, line=0)
    legend = canvas.layer("legend", 0x000000, line=0)

    outline.insert(die)
    for label, _, box in macros:
        macro_shapes.insert(box)
        canvas.text(labels, label, box.center().x, box.center().y, upright=box.height() > box.width())

    def mark(kind, x, y):
        half = MARKER[kind] / 2
        markers[kind].insert(db.DBox(x - half, y - half, x + half, y + half))

    counts = {kind: 0 for kind in COLORS}
    for name, (x, y) in sorted(cells.items()):
        if name in added:
            continue
        for kind, prefix in GROUPS.items():
            if name.startswith(prefix):
                mark(kind, x, y)
                counts[kind] += 1
    for name in sorted(added):
        mark("added", *cells[name])
        counts["added"] += 1
    for name in sorted(removed):
        mark("removed", *start_cells[name])
        counts["removed"] += 1

    canvas.text(legend, args.title,
                die.left, die.top + 8, pixels=pictures.TITLE_PIXELS, align="left")
    captions = {"added": f"{counts['added']} cells added", "removed": f"{counts['removed']} cells removed",
                "fifo": f"input FIFO ({counts['fifo']} cells)",
                "register_port": f"register port ({counts['register_port']} cells)"}
    row = die.bottom - 8
    column = die.left
    for kind in ("added", "removed", "fifo", "register_port"):
        markers[kind].insert(db.DBox(column, row - 1.5, column + 3, row + 1.5))
        canvas.text(legend, captions[kind], column + 5, row, align="left")
        column += 5 + canvas.text_width(captions[kind]) + 12
    canvas.text(legend, "markers are drawn larger than the cells", die.left, row - 9, align="left")
    canvas.save(args.out)
    print(f"{args.out}: {counts['added']} added and {counts['removed']} removed cells, "
          f"{counts['fifo']} FIFO and {counts['register_port']} register port cells")


if __name__ == "__main__":
    main()
