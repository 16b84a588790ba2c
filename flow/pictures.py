#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

TRUNK_LAYERS = ("M6", "M7")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
RECORD_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

MACRO_KINDS = {"depth": "depth", "disp": "disparity", "color": "color"}
MACRO_COLORS = {"depth": 0x4f7cac, "disparity": 0xd9822b, "color": 0x3f9b5a}

# zone contents as the specification's floorplan section places them
ZONE_CAPTIONS = {
    "west": ["west", "lanes", "input stage", "register port"],
    "band": ["band: lane write pipelines"],
    "south_east": ["south-east", "color window", "tap paths"],
    "east": ["east", "panel output"],
}
ZONE_COLORS = {"west": 0xdce8f5, "band": 0xe3f1dc, "channel": 0xf7efc8, "south_east": 0xf6e0e6, "east": 0xe8e0f3,
               "other": 0xececec}

# sizes of the texts in pixels of the picture, so that they read the same at any width
LABEL_PIXELS = 13
TITLE_PIXELS = 15
# width of a character of that font against its size, for laying out captions and the legend
CHARACTER_WIDTH = 0.8
# KLayout's sans-serif outline font; its default bitmap font neither scales nor turns
TEXT_FONT = "2"


def fail(message):
    sys.exit(f"pictures: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# floorplan record

def read_floorplan(path):
    try:
        record = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")

    def box(value, what):
        if not (isinstance(value, list) and len(value) == 4 and all(isinstance(v, (int, float)) for v in value)):
            fail(f"{path}: {what} is not a box [x0, y0, x1, y1]")
        return db.DBox(*value)

    for key in ("die", "core", "macros", "regions"):
        if key not in record:
            fail(f"{path} has no '{key}'")
    if not isinstance(record["regions"], dict) or not record["regions"]:
        fail(f"{path}: 'regions' holds no zone")
    if not isinstance(record["macros"], list):
        fail(f"{path}: 'macros' is not a list")
    macros = {}
    for entry in record["macros"]:
        if not (isinstance(entry, list) and len(entry) == 4 and all(isinstance(v, (int, float)) for v in entry[1:3])
                and entry[3] in RECORD_ORIENTS):
            fail(f"{path}: macro entry {entry} is not [name, x, y, orient]")
        macros[entry[0]] = (float(entry[1]), float(entry[2]), RECORD_ORIENTS[entry[3]])
    return {
        "die": box(record["die"], "die"),
        "core": box(record["core"], "core"),
        "macros": macros,
        "zones": {name: box(value, f"zone {name}") for name, value in record["regions"].items()},
    }


# clock net list

def read_trunk_nets(path):
    trunks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in ("trunk", "leaf"):
            fail(f"{path}:{number}: expected 'trunk|leaf CLOCK NET', found '{line.strip()}'")
        if words[0] == "trunk":
            trunks[words[2]] = words[1]
    if not trunks:
        fail(f"{path} lists no trunk net")
    return trunks


# macro sizes

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return sizes


# routed DEF

def read_wiring(net, text, units):
    """Centre lines of the wires of one net, as (layer, x1, y1, x2, y2) in microns."""
    tokens = re.findall(r"[();]|[^\s();]+", text)
    segments = []
    wiring = False
    layer = point = None
    after_via = False
    index = 0

    def values_at(start, count):
        if tokens[start] != "(":
            fail(f"net {net}: expected '(' after {tokens[start - 1]}")
        end = tokens.index(")", start)
        values = tokens[start + 1:end]
        if len(values) not in count:
            fail(f"net {net}: cannot read ( {' '.join(values)} )")
        return values, end + 1

    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            wiring = tokens[index + 1] in WIRING
            if wiring:
                layer = tokens[index + 2]
                point = None
                after_via = False
                index += 3
            else:
                index += 2
            continue
        if not wiring:
            index += 1
            continue

        if token == "NEW":
            layer = tokens[index + 1]
            point = None
            after_via = False
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            values, index = values_at(index, (2, 3))
            if point is None:
                if "*" in values[:2]:
                    fail(f"net {net}: a path on {layer} starts with '*'")
                point = (int(values[0]) / units, int(values[1]) / units)
                continue
            if after_via:
                # the wire would be on the via's other layer, which only the via's definition gives
                fail(f"net {net}: a wire continues after a via on {layer}, which is not supported")
            x = point[0] if values[0] == "*" else int(values[0]) / units
            y = point[1] if values[1] == "*" else int(values[1]) / units
            segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
        elif token == "RECT" and point is not None:
            values_at(index + 1, (4,))
            index += 7
        elif token == "VIRTUAL" and point is not None:
            values, index = values_at(index + 1, (2,))
            point = (int(values[0]) / units, int(values[1]) / units)
        elif point is not None and re.fullmatch(r"[A-Za-z_][\w\[\]$./-]*", token):
            after_via = True
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        else:
            fail(f"net {net}: cannot read '{token}' in its routing")
    return segments


def read_def(path, trunk_nets):
    units = die = None
    macros = {}
    wiring = {}
    section = None
    statement = None
    keep = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    with stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if len(words) < 4 or not words[3].isdigit():
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif len(words) == 3 and words[0] in ("COMPONENTS", "NETS"):
                    if units is None:
                        fail(f"{path}:{number}: {words[0]} before UNITS DISTANCE MICRONS")
                    section = words[0]
                continue

            if statement is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END":
                    if words[1:2] != [section]:
                        fail(f"{path}:{number}: '{line.strip()}' inside {section}")
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    fail(f"{path}:{number}: expected a statement in {section}, found '{line.strip()}'")
                if section == "COMPONENTS":
                    keep = len(words) > 2 and words[2].startswith("fakeram")
                else:
                    keep = words[1] in trunk_nets
                statement = []
            if keep:
                statement.append(line)
            if line.rstrip().endswith(";"):
                if keep:
                    text = " ".join(statement)
                    if section == "COMPONENTS":
                        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED|COVER)\s*"
                                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text, re.S)
                        if not match or match.group(5) not in ORIENTS:
                            fail(f"{path}:{number}: macro statement without a placement: {text.strip()[:120]}")
                        name, master, x, y, orient = match.groups()
                        macros[name] = (master, int(x) / units, int(y) / units, orient)
                    else:
                        name = text.split()[1]
                        try:
                            wiring[name] = read_wiring(name, text, units)
                        except (IndexError, ValueError):
                            fail(f"{path}:{number}: cannot read the routing of net {name}")
                statement = None

    if section is not None or statement is not None:
        fail(f"{path} ends inside {section}: the file is cut short")
    if units is None or die is None:
        fail(f"{path} has no {'UNITS DISTANCE MICRONS' if units is None else 'DIEAREA'}")
    if not macros:
        fail(f"{path} has no fakeram component")
    missing = sorted(set(trunk_nets) - set(wiring))
    if missing:
        fail(f"{len(missing)} trunk nets of the clock net list are not in {path}, first {missing[0]}")
    return db.DBox(*(value / units for value in die)), macros, wiring


# macros and zones

def short_name(instance):
    match = re.search(r"u_(depth|disp|color)_ram_(\d+)", instance)
    if not match:
        return instance.removesuffix(".u_macro"), None
    kind = MACRO_KINDS[match.group(1)]
    return f"{kind} {match.group(2)}", kind


def macro_boxes(def_macros, sizes, floorplan):
    if set(def_macros) != set(floorplan["macros"]):
        fail("the DEF and the floorplan record name different macros: "
             f"{sorted(set(def_macros) ^ set(floorplan['macros']))[:4]}")
    boxes = []
    for instance, (master, x, y, orient) in sorted(def_macros.items()):
        record_x, record_y, record_orient = floorplan["macros"][instance]
        # a mismatch means that the DEF and the record come from different floorplans
        if abs(x - record_x) > 0.001 or abs(y - record_y) > 0.001 or orient != record_orient:
            fail(f"macro {instance} is at ({x:.3f}, {y:.3f}) {orient} in the DEF but at "
                 f"({record_x:.3f}, {record_y:.3f}) {record_orient} in the floorplan record")
        if master not in sizes:
            fail(f"no LEF given has the size of {master}")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        label, kind = short_name(instance)
        boxes.append((label, kind, db.DBox(x, y, x + width, y + height)))
    return boxes


def zone_caption(name):
    match = re.fullmatch(r"channel_(\d+)_(north|south)", name)
    if match:
        return "channel", [f"channel {match.group(1)}"]
    return name, ZONE_CAPTIONS.get(name, [name.replace("_", " ")])


def free_area(zone, macros):
    """Largest part of a zone outside the macros, where its caption goes."""
    free = db.Region(zone.to_itype(0.001))
    for _, _, box in macros:
        free -= db.Region(box.to_itype(0.001))
    pieces = [piece.bbox() for piece in free.decompose_trapezoids_to_region(db.Polygon.TD_vtrapezoids).each()]
    if not pieces:
        return zone
    return max(pieces, key=lambda piece: piece.area()).to_dtype(0.001)


# drawing

class Canvas:
    def __init__(self, view_box, width):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.view_box = view_box
        self.width = width
        self.pixel = view_box.width() / width
        self.styles = []

    def layer(self, name, frame, fill=None, line=1):
        # a text layer takes line width 0, because KLayout marks the origin of every text on wider ones
        number = len(self.styles) + 1
        index = self.layout.layer(db.LayerInfo(number, 0, name))
        self.styles.append((number, frame, fill, line))
        return self.top.shapes(index)

    def text_width(self, words, pixels=LABEL_PIXELS):
        return len(words) * CHARACTER_WIDTH * pixels * self.pixel

    def text(self, shapes, words, x, y, pixels=LABEL_PIXELS, upright=False, align="center"):
        rotation = db.DTrans.R90 if upright else db.DTrans.R0
        text = db.DText(words, db.DTrans(rotation, db.DVector(x, y)))
        text.size = pixels * self.pixel
        text.halign = {"center": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft}[align]
        text.valign = db.VAlign.VAlignCenter
        shapes.insert(text)

    def lines(self, shapes, captions, area):
        # several lines of caption, centred in an area and turned upright only where they would not fit across
        centre = area.center()
        widest = max(self.text_width(caption) for caption in captions)
        upright = widest > 0.9 * area.width() and area.height() > area.width()
        step = 1.3 * LABEL_PIXELS * self.pixel
        offset = (len(captions) - 1) / 2
        for number, caption in enumerate(captions):
            shift = (offset - number) * step
            if upright:
                self.text(shapes, caption, centre.x - shift, centre.y, upright=True)
            else:
                self.text(shapes, caption, centre.x, centre.y + shift)

    def save(self, path):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", TEXT_FONT),
                           ("text-lazy-rendering", "false"), ("apply-text-trans", "true"),
                           ("drawing-workers", "1")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        # later layers are painted over earlier ones
        for number, frame, fill, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.frame_color = frame
            node.width = line
            if fill is None:
                node.dither_pattern = 1
            else:
                node.fill_color = fill
                node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)

        height = round(self.width * self.view_box.height() / self.view_box.width())
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        view.save_image_with_options(str(path), self.width, height, 0, 0, 0, self.view_box, False)
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"KLayout wrote no picture to {path}")


def margins(die, west, south, east, north):
    return db.DBox(die.left - west, die.bottom - south, die.right + east, die.top + north)


def draw_placement(floorplan, macros, path, width):
    die = floorplan["die"]
    canvas = Canvas(margins(die, 4, 6, 4, 16), width)
    zone_shapes = {kind: canvas.layer(f"zone {kind}", 0xa0a0a0, color) for kind, color in ZONE_COLORS.items()}
    core = canvas.layer("core", 0x707070)
    outline = canvas.layer("die", 0x303030, line=2)
    macro_shapes = {kind: canvas.layer(kind, 0x303030, color) for kind, color in MACRO_COLORS.items()}
    other_macros = canvas.layer("other macros", 0x303030, 0xa0a0a0)
    captions = canvas.layer("zone captions", 0x404040, line=0)
    labels = canvas.layer("macro labels", 0x000000, line=0)

    outline.insert(die)
    core.insert(floorplan["core"])
    for name, zone in floorplan["zones"].items():
        kind, caption = zone_caption(name)
        zone_shapes.get(kind, zone_shapes["other"]).insert(zone)
        canvas.lines(captions, caption, free_area(zone, macros))
    for label, kind, box in macros:
        macro_shapes.get(kind, other_macros).insert(box)
        canvas.text(labels, label, box.center().x, box.center().y, upright=box.height() > box.width())

    canvas.text(labels, f"view_renderer: macros and placement zones (die {die.width():.3f} x {die.height():.3f} um)",
                die.left, die.top + 8, pixels=TITLE_PIXELS, align="left")
    canvas.save(path)
    print(f"{path}: {len(macros)} macros, {len(floorplan['zones'])} zones")


def draw_clock_trunk(die, macros, trunk_nets, wiring, path, width):
    canvas = Canvas(margins(die, 4, 26, 4, 16), width)
    outline = canvas.layer("die", 0x303030, line=2)
    macro_outlines = canvas.layer("macros", 0x909090)
    wire_colors = {"M6": 0x1f5fd0, "M7": 0xd02828}
    wires = {layer: canvas.layer(layer, color, color, line=2) for layer, color in wire_colors.items()}
    labels = canvas.layer("macro labels", 0x909090, line=0)
    legend = canvas.layer("legend", 0x000000, line=0)

    outline.insert(die)
    for label, _, box in macros:
        macro_outlines.insert(box)
        canvas.text(labels, label, box.center().x, box.center().y, upright=box.height() > box.width())

    lengths = Counter()
    counts = Counter()
    other_length = 0.0
    drawn = set()
    for net in trunk_nets:
        for layer, x1, y1, x2, y2 in wiring[net]:
            length = abs(x2 - x1) + abs(y2 - y1)
            if layer not in wires:
                other_length += length
                continue
            wires[layer].insert(db.DEdge(x1, y1, x2, y2))
            lengths[layer] += length
            counts[layer] += 1
            drawn.add(net)

    clocks = Counter(trunk_nets.values())
    per_clock = ", ".join(f"{clock} {count}" for clock, count in clocks.most_common())
    canvas.text(legend, "view_renderer clock trunk: M6 and M7 wires over the macro outlines",
                die.left, die.top + 8, pixels=TITLE_PIXELS, align="left")
    row = die.bottom - 8
    summary = f"{len(trunk_nets)} trunk nets ({per_clock})"
    canvas.text(legend, summary, die.left, row, align="left")
    column = die.left + canvas.text_width(summary) + 12
    swatch = 8
    for layer in TRUNK_LAYERS:
        wires[layer].insert(db.DBox(column, row - 1.2, column + swatch, row + 1.2))
        words = f"{layer} {lengths[layer]:,.1f} um"
        canvas.text(legend, words, column + swatch + 3, row, align="left")
        column += swatch + 3 + canvas.text_width(words) + 12
    canvas.text(legend, "lines are drawn wider than the wires", die.left, row - 9, align="left")
    canvas.save(path)
    print(f"{path}: {len(trunk_nets)} trunk nets, {len(drawn)} of them with M6 or M7 wires, "
          + ", ".join(f"{layer} {lengths[layer]:.1f} um in {counts[layer]} segments" for layer in TRUNK_LAYERS)
          + f", {other_length:.1f} um on other layers not drawn")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the SRAM macros")
    parser.add_argument("--placement", required=True, help="placement picture (PNG)")
    parser.add_argument("--clock-trunk", required=True, help="clock trunk picture (PNG)")
    parser.add_argument("--placement-width", type=int, default=900)
    parser.add_argument("--clock-trunk-width", type=int, default=1200)
    args = parser.parse_args()

    floorplan = read_floorplan(args.floorplan)
    trunk_nets = read_trunk_nets(args.clock_nets)
    sizes = read_macro_sizes(args.lef)
    die, def_macros, wiring = read_def(args.def_file, trunk_nets)
    if die.to_itype(0.001) != floorplan["die"].to_itype(0.001):
        fail(f"die {die} in the DEF but {floorplan['die']} in the floorplan record")
    macros = macro_boxes(def_macros, sizes, floorplan)

    draw_placement(floorplan, macros, args.placement, args.placement_width)
    draw_clock_trunk(die, macros, trunk_nets, wiring, args.clock_trunk, args.clock_trunk_width)


if __name__ == "__main__":
    main()
