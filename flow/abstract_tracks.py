#!/usr/bin/env python3
import argparse
import json
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

LAYER = "M7"


class LefError(Exception):
    pass


def to_dbu(text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise LefError(f"'{text}' is no number")
    if value != value.to_integral_value():
        raise LefError(f"{text} um lies off the {1 / Decimal(units)} um grid")
    return int(value)


def microns(value, units):
    return format((Decimal(value) / units).normalize(), "f")


def layer_rules(tech_lef, layer):
    """WIDTH and SPACING of a routing layer of the technology LEF, in microns"""
    found = {}
    inside = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words[:2] == ["END", layer]:
            break
        elif inside and len(words) == 3 and words[0] in ("WIDTH", "SPACING") and words[2] == ";":
            found[words[0]] = Decimal(words[1])
    if set(found) != {"WIDTH", "SPACING"}:
        raise LefError(f"{tech_lef} gives {LAYER} no plain WIDTH and SPACING")
    return found["WIDTH"], found["SPACING"]


def die_area(def_file):
    units = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if found and units:
                return units, tuple(int(value) for value in found.groups())
            if line.startswith("COMPONENTS"):
                break
    raise LefError(f"{def_file} has no UNITS and rectangular DIEAREA ahead of its components")


class Abstract:
    """the one MACRO of an abstract LEF, with its OBS section split by layer"""

    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines()
        self.units = None
        macros = []
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(words[2])
            elif words[:1] == ["MACRO"]:
                macros.append((words[1], index))
        if self.units is None:
            raise LefError(f"{path} has no DATABASE MICRONS")
        if len(macros) != 1:
            raise LefError(f"{path} holds {len(macros)} macros, not one")
        self.name, start = macros[0]
        end = next((i for i in range(start, len(self.lines)) if self.lines[i].split() == ["END", self.name]), None)
        if end is None:
            raise LefError(f"{path}: MACRO {self.name} has no END")
        self.size = None
        obs = []
        for index in range(start, end):
            words = self.lines[index].split()
            if words[:1] == ["ORIGIN"] and words[1:3] != ["0", "0"]:
                raise LefError(f"{path}: ORIGIN {' '.join(words[1:3])}, but tracks count from a macro origin at the die's corner")
            if words[:1] == ["FOREIGN"] and len(words) > 3 and words[2:4] != ["0", "0"]:
                raise LefError(f"{path}: FOREIGN offset {' '.join(words[2:4])} is not at the die's corner")
            if words[:1] == ["SIZE"]:
                if len(words) != 5 or words[2] != "BY":
                    raise LefError(f"{path}:{index + 1}: SIZE not understood")
                self.size = (to_dbu(words[1], self.units), to_dbu(words[3], self.units))
            if words == ["OBS"]:
                obs.append(index)
        if self.size is None:
            raise LefError(f"{path}: MACRO {self.name} has no SIZE")
        if len(obs) != 1:
            raise LefError(f"{path}: MACRO {self.name} has {len(obs)} OBS sections, not one")
        self.obs_start = obs[0]
        self.obs_end = next((i for i in range(self.obs_start, end) if self.lines[i].split() == ["END"]), None)
        if self.obs_end is None:
            raise LefError(f"{path}: the OBS section has no END")

        # obstruction groups
        self.groups = []
        for index in range(self.obs_start + 1, self.obs_end):
            words = self.lines[index].split()
            if words[:1] == ["LAYER"] and words[-1] == ";":
                self.groups.append([words[1], self.lines[index], index, index])
            elif words[:1] == ["RECT"] and len(words) == 6 and words[-1] == ";" and self.groups:
                self.groups[-1][3] = index
            else:
                raise LefError(f"{path}:{index + 1}: '{self.lines[index].strip()}' is no LAYER or plain RECT statement")

    def rects(self, layer):
        found = []
        for name, _, first, last in self.groups:
            if name != layer:
                continue
            for index in range(first + 1, last + 1):
                words = self.lines[index].split()
                found.append(tuple(to_dbu(word, self.units) for word in words[1:5]))
        if not found:
            raise LefError(f"{self.path}: no {layer} obstruction in MACRO {self.name}")
        return found

    def without(self, layer):
        """every line but those of the layer's obstruction, and where its first group stood"""
        dropped = set()
        for name, _, first, last in self.groups:
            if name == layer:
                dropped.update(range(first, last + 1))
        kept = [line for index, line in enumerate(self.lines) if index not in dropped]
        return kept, min(dropped)


def reserved_strips(rules, units, width, half_open):
    """open x intervals around the reserved tracks, clipped to the die, as the floorplan counts them"""
    first = round(rules["reserved_m7_first"] * units)
    step = round(rules["reserved_m7_step"] * units)
    if step != 3 * round(rules["m7_pitch"] * units):
        raise LefError("the rules' reserved step is not three M7 pitches")
    return [(x, max(0, x - half_open), min(width, x + half_open)) for x in range(first, width, step)]


def covering_rects(strips, width, height):
    rects = []
    edge = 0
    for _, low, high in strips:
        if low > edge:
            rects.append((edge, 0, low, height))
        edge = max(edge, high)
    if edge < width:
        rects.append((edge, 0, width, height))
    return rects


def trunk_tracks(rules, units, width, half_wire):
    """centres of the block's own M7 trunk tracks, midway between two reserved ones, that fit in the die"""
    first = round(rules["trunk_m7_first"] * units)
    step = round(rules["trunk_m7_step"] * units)
    if step != round(rules["reserved_m7_step"] * units):
        raise LefError("the rules' trunk step is not the reserved step")
    found = [x for x in range(first, width, step) if x + half_wire <= width]
    if not found:
        raise LefError("no trunk track fits in the die")
    return found


def covered_height(rects, low, high):
    """how far from the south edge the rectangles that span low to high cover without a gap"""
    reach = 0
    for _, y0, _, y1 in sorted((rect for rect in rects if rect[0] <= low and high <= rect[2]), key=lambda rect: rect[1]):
        if y0 > reach:
            break
        reach = max(reach, y1)
    return reach


def self_check(abstract, strips, trunks, half_wire):
    """every reserved strip free of the obstruction, every trunk track under it, and the rest of the die covered"""
    width, height = abstract.size
    rects = abstract.rects(LAYER)
    faults = []
    for rect in rects:
        x0, y0, x1, y1 = rect
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height or x0 >= x1 or y0 >= y1:
            faults.append(f"rectangle {rect} is empty or leaves the die")
    for track, low, high in strips:
        for rect in rects:
            if rect[0] < high and low < rect[2]:
                faults.append(f"the reserved track at x {microns(track, abstract.units)} is covered from "
                              f"{microns(max(low, rect[0]), abstract.units)} to {microns(min(high, rect[2]), abstract.units)}")

    # coverage, slice by slice
    edges = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2])} | {x for _, low, high in strips for x in (low, high)})
    by_start = sorted(rects)
    active = []
    next_rect = 0
    uncovered = []
    for left, right in zip(edges, edges[1:]):
        if left >= width or right <= 0:
            continue
        while next_rect < len(by_start) and by_start[next_rect][0] <= left:
            active.append(by_start[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        if any(low <= left and right <= high for _, low, high in strips):
            continue
        reach = 0
        for _, y0, _, y1 in sorted(active, key=lambda rect: rect[1]):
            if y0 > reach:
                break
            reach = max(reach, y1)
        if reach < height:
            uncovered.append((left, right))
    for left, right in uncovered[:10]:
        faults.append(f"M7 from x {microns(left, abstract.units)} to {microns(right, abstract.units)} is neither reserved nor covered")
    if len(uncovered) > 10:
        faults.append(f"and {len(uncovered) - 10} more uncovered slices")

    # trunk tracks
    # The block's vertical trunk wires are drawn off the kit's grid, midway between reserved tracks,
    # so a minimum-width wire there must lie wholly under the obstruction.
    exposed = [x for x in trunks if covered_height(rects, x - half_wire, x + half_wire) < height]
    for x in exposed[:10]:
        faults.append(f"the trunk track at x {microns(x, abstract.units)} is not under the obstruction over the die's height")
    if len(exposed) > 10:
        faults.append(f"and {len(exposed) - 10} more exposed trunk tracks")
    return rects, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to rewrite, or to check with --check")
    parser.add_argument("--out")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--rules", required=True, help="rules.json of the platform copy")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die")
    parser.add_argument("--check", action="store_true", help="only check the M7 obstruction of --lef")
    args = parser.parse_args()
    if not args.check and not args.out:
        parser.error("--out is needed unless --check is given")

    try:
        rules = json.loads(Path(args.rules).read_text())
        wire_width, spacing = layer_rules(args.tech, LAYER)
        abstract = Abstract(args.lef)
        def_units, die = die_area(args.def_file)
        if def_units != abstract.units:
            raise LefError(f"the DEF counts {def_units} and the LEF {abstract.units} units to the micron")
        if die[:2] != (0, 0) or (die[2], die[3]) != abstract.size:
            raise LefError(f"the DEF's die {die} is not the abstract's outline of {abstract.size} from 0 0")

        # open strip: a minimum-width chip wire on the track keeps minimum spacing to the obstruction on
        # either side, 0.032 + 2 x 0.032 = 0.096 um, so the obstruction starts 48 nm from the track's centre
        half_open = to_dbu(str(wire_width / 2 + spacing), abstract.units)
        strips = reserved_strips(rules, abstract.units, abstract.size[0], half_open)
        half_wire = to_dbu(str(wire_width / 2), abstract.units)
        trunks = trunk_tracks(rules, abstract.units, abstract.size[0], half_wire)

        if not args.check:
            before = abstract.rects(LAYER)
            rects = covering_rects(strips, *abstract.size)
            first = next(group for group in abstract.groups if group[0] == LAYER)
            indent = first[1][:len(first[1]) - len(first[1].lstrip())]
            rect_line = abstract.lines[first[2] + 1]
            rect_indent = rect_line[:len(rect_line) - len(rect_line.lstrip())]
            # the kit's technology LEF sets USEMINSPACING OBS OFF, under which a router keeps the wide-metal
            # 0.072 um from a wide obstruction and so would leave the strip unused; the block's M7 shapes
            # are all 0.032 um wide, so the obstruction claims that width
            block = [f"{indent}LAYER {LAYER} DESIGNRULEWIDTH {wire_width} ;"]
            block += [f"{rect_indent}RECT  {' '.join(microns(value, abstract.units) for value in rect)} ;" for rect in rects]
            kept, at = abstract.without(LAYER)
            Path(args.out).write_text("\n".join(kept[:at] + block + kept[at:]) + "\n")

            written = Abstract(args.out)
            if written.without(LAYER)[0] != kept:
                raise LefError(f"{args.out} differs from {args.lef} outside the {LAYER} obstruction")
            abstract = written
            print(f"{LAYER} obstruction of {args.lef}: {len(before)} rectangles in, {len(rects)} out")

        rects, faults = self_check(abstract, strips, trunks, half_wire)
        print(f"{abstract.path}: {len(strips)} reserved {LAYER} tracks, each open {microns(2 * half_open, abstract.units)} um wide; "
              f"{len(trunks)} trunk tracks; {len(rects)} obstruction rectangles")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        if faults:
            raise LefError(f"self-check: FAIL, {len(faults)} faults")
        print("self-check: pass, every reserved track open, every trunk track covered and the rest of the layer covered")
        return 0
    except (OSError, ValueError, KeyError, LefError) as error:
        print(f"abstract_tracks: {error}", file=sys.stderr)
        if args.out and not args.check:
            Path(args.out).unlink(missing_ok=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
