#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options, with the LEF files given by full path: its own list counts
    # from the DEF's folder, and a DEF read from elsewhere loses its vias without an error.
    technology = db.Technology()
    technology.load(str(Path(args.tech).resolve()))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # cell views from their GDS in place of the LEF abstracts; the SRAMs have no GDS and keep
    # their abstracts as black boxes
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
    abstracts = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in drawn:
            cell.clear()
        else:
            abstracts.append(cell)
    for gds in args.gds:
        layout.read(gds)

    # Pin shapes come on datatype 251 alone, and the decks trace metal on datatype 0, so the
    # block's pins and those of the abstracts are drawn there too.
    pins = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        for cell in [top] + abstracts:
            shapes = cell.shapes(source)
            cell.shapes(target).insert(shapes)
            pins += shapes.size()

    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")}
    vias = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)
    if vias == 0:
        sys.exit("the design has no vias: the LEF files were not read")

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"{args.out}: {vias} vias at the top, {pins} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
