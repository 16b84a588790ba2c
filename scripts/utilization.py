import argparse
import sys

from layout_views import read_layout

# fill and decap cells stay out
NOT_COUNTED = ("CORE_SPACER",)
NOT_COUNTED_NAMES = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target, fraction of the core area")
    # the target is stated to the whole percent, so half a point either way meets it
    parser.add_argument("--utilization-tolerance", type=float, default=0.005)
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    args = parser.parse_args()

    try:
        tech, design, block = read_layout(args.platform, args.def_file)
    except (OSError, RuntimeError) as error:
        print(f"utilization: {error}")
        return 1

    dbu = block.getDefUnits()
    area = lambda width, height: width * height / dbu / dbu
    die = block.getDieArea()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        print(f"utilization: {args.def_file} has no rows, so no core area")
        return 1

    counted = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    numbers = {"cells": 0, "taps": 0, "macros": 0, "left out": 0}
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        if kind in NOT_COUNTED or master.getName().startswith(NOT_COUNTED_NAMES):
            numbers["left out"] += 1
            continue
        group = "macros" if master.isBlock() else "taps" if kind == "CORE_WELLTAP" else "cells"
        counted[group] += area(master.getWidth(), master.getHeight())
        numbers[group] += 1

    core_area = area(core.dx(), core.dy())
    used = sum(counted.values())
    utilization = used / core_area
    aspect = core.dx() / core.dy()

    print(f"read {args.def_file}: {numbers['cells']} cells ({counted['cells']:.1f} um2), "
          f"{numbers['taps']} taps ({counted['taps']:.1f} um2), {numbers['macros']} macros "
          f"({counted['macros']:.1f} um2), {numbers['left out']} fill and decap cells left out")
    print(f"FIGURE die_width_um {die.dx() / dbu:.3f}")
    print(f"FIGURE die_height_um {die.dy() / dbu:.3f}")
    print(f"FIGURE core_width_um {core.dx() / dbu:.3f}")
    print(f"FIGURE core_height_um {core.dy() / dbu:.3f}")
    print(f"FIGURE core_area_um2 {core_area:.1f}")
    print(f"FIGURE core_aspect {aspect:.3f}")
    print(f"FIGURE utilization_pct {100 * utilization:.2f}")

    misses = []
    if abs(utilization - args.utilization) > args.utilization_tolerance:
        misses.append(f"utilization {100 * utilization:.2f}% not within {100 * args.utilization_tolerance:g} points "
                      f"of {100 * args.utilization:g}%")
    if abs(aspect / args.aspect - 1) > args.aspect_tolerance:
        misses.append(f"core aspect {aspect:.3f}:1 (width over height), not {args.aspect:g}:1")
    if unplaced:
        misses.append(f"{len(unplaced)} instances not placed, such as {unplaced[0]}")
    for miss in misses:
        print(f"MISS  {miss}")
    print(f"{'FAIL' if misses else 'PASS'}: utilization {100 * utilization:.2f}% against "
          f"{100 * args.utilization:g}%, core {aspect:.3f}:1 against {args.aspect:g}:1")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
