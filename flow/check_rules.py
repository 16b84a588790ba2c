#!/usr/bin/env python3
import argparse
import json
import re
from collections import defaultdict
from pathlib import Path

# wire pieces up to this length count as landing pads of the vias at a pin
PAD_LENGTH = 0.2


def lef_geometry(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None and len(words) >= 2:
            widths.setdefault(layer, float(words[1]))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((via_layer, *map(float, words[1:5])))
        elif words[0] == "END" and via and len(words) > 1 and words[1] == via:
            via = None
        elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, vias


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M).group(1)
    for entry in body.split("\n    - ")[1:]:
        name = entry.split()[0]
        yield name, entry


def parse_routes(entry, units):
    """Yield (layer, kind, shape) for each wire piece, via and patch of a DEF net entry."""
    tokens = re.findall(r"\(|\)|[^\s()]+", entry)
    starts = [index for index, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER")]
    if not starts:
        return
    position = starts[0]
    layer = None
    width = None
    point = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[position + 1]
            position += 2
            width = None
            point = None
            if position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                width = int(tokens[position]) / units
                position += 1
            continue
        if token == "(":
            values = []
            position += 1
            while tokens[position] != ")":
                values.append(tokens[position])
                position += 1
            position += 1
            if point is None:
                point = (int(values[0]) / units, int(values[1]) / units)
            else:
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                yield layer, "wire", (point, (x, y), width)
                point = (x, y)
            continue
        if token == "RECT" and point is not None:
            values = [int(v) / units for v in tokens[position + 2:position + 6]]
            yield layer, "patch", (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
            position += 7
            continue
        if re.fullmatch(r"VIA\w*|\w+_VIA\w*|via\w*", token) and point is not None:
            yield layer, "via", (point, token)
        position += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = json.loads(Path(args.rules).read_text())
    widths, vias = lef_geometry(args.lef)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    kinds = {}
    for line in Path(args.clock_nets).read_text().splitlines():
        kind, _, name = line.split()
        kinds[name] = kind

    first = rules["reserved_m7_first"]
    step = rules["reserved_m7_step"]
    half = rules["reserved_m7_width"] / 2
    # trunk tracks lie midway between two reserved tracks
    trunk_first = first + step / 2
    trunk_spacing = rules["trunk_spacing"]
    trunk_layers = set(rules["trunk_layers"])
    signal_top = int(rules["signal_layer_range"][1][1:])
    min_spacing = widths["M7"]

    def reserved_gap(x_min, x_max):
        index = round(((x_min + x_max) / 2 - first) / step)
        gap = float("inf")
        for track in (index - 1, index, index + 1):
            centre = first + track * step
            if x_max <= centre - half:
                gap = min(gap, centre - half - x_max)
            elif x_min >= centre + half:
                gap = min(gap, x_min - centre - half)
            else:
                return 0.0
        return gap

    counts = defaultdict(int)
    lengths = defaultdict(float)
    places = defaultdict(list)

    def note(key, name, layer, box):
        counts[key] += 1
        if len(places[key]) < 200:
            places[key].append(f"{name} {layer} ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")

    def check_m7(name, kind, box, supply):
        gap = reserved_gap(box[0], box[2])
        if gap < min_spacing - 1e-6:
            note("m7_on_or_near_reserved", name, "M7", box)
        elif kind == "trunk" and gap < trunk_spacing - 1e-6:
            note("trunk_near_reserved", name, "M7", box)
            lengths["trunk_m7_near_reserved_um"] += max(box[2] - box[0], box[3] - box[1])

    for section, supply in (("NETS", False), ("SPECIALNETS", True)):
        for name, entry in def_statements(text, section):
            kind = kinds.get(name, "supply" if supply else "signal")
            for layer, shape_kind, shape in parse_routes(entry, units):
                boxes = []
                if shape_kind == "wire":
                    (x1, y1), (x2, y2), width = shape
                    width = width or widths.get(layer, 0.0)
                    extension = 0.0 if supply else width / 2
                    box = (min(x1, x2) - (extension if y1 == y2 else width / 2),
                           min(y1, y2) - (extension if x1 == x2 else width / 2),
                           max(x1, x2) + (extension if y1 == y2 else width / 2),
                           max(y1, y2) + (extension if x1 == x2 else width / 2))
                    length = abs(x2 - x1) + abs(y2 - y1)
                    boxes.append((layer, box))
                    if not supply and layer.startswith("M"):
                        level = int(layer[1:])
                        if level > signal_top:
                            note("signal_above_top_layer", name, layer, box)
                        if kind == "trunk":
                            lengths[f"trunk_{layer}_um"] += length
                            if layer not in trunk_layers and length > PAD_LENGTH:
                                note("trunk_off_layers", name, layer, box)
                            if layer == "M7" and abs(round((x1 - trunk_first) / step) * step + trunk_first - x1) > 1e-6:
                                note("trunk_m7_off_tracks", name, layer, box)
                        elif kind in ("leaf", "mixed"):
                            lengths[f"leaf_{layer}_um"] += length
                            if level > 5 and length > PAD_LENGTH:
                                note("leaf_above_m5", name, layer, box)
                elif shape_kind == "patch":
                    boxes.append((layer, shape))
                else:
                    (x, y), via_name = shape
                    for via_layer, a, b, c, d in vias.get(via_name, []):
                        boxes.append((via_layer, (x + a, y + b, x + c, y + d)))
                for box_layer, box in boxes:
                    if box_layer == "M7":
                        check_m7(name, kind, box, supply)

    with open(args.out, "w") as report:
        for key in ("m7_on_or_near_reserved", "trunk_near_reserved", "trunk_off_layers", "leaf_above_m5",
                    "signal_above_top_layer", "trunk_m7_off_tracks"):
            report.write(f"{key} {counts[key]}\n")
        for key in sorted(lengths):
            report.write(f"{key} {lengths[key]:.1f}\n")
        for key, lines in places.items():
            report.write(f"\n{key}, first {len(lines)}:\n")
            report.write("\n".join(lines) + "\n")
    print("rules: " + " ".join(f"{key}={counts[key]}" for key in ("m7_on_or_near_reserved", "trunk_near_reserved",
                                                       "trunk_off_layers", "leaf_above_m5",
                                                       "signal_above_top_layer", "trunk_m7_off_tracks")))


if __name__ == "__main__":
    main()
