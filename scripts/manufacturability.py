import argparse
import gzip
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

from layout_views import read_layout

CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
GATES = re.compile(r"^ICG")
NOT_CELLS = ("CORE_SPACER",)
BUCKET = 2000
LISTED = 12


def readable(name):
    return name.replace("\\", "")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def layer_index(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


def sequential_masters(platform):
    # flip-flops and clock gates, as the kit's Liberty describes them
    found = {}
    for path in sorted((Path(platform) / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*_TT_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    found[cell] = "flip-flop"
                elif cell and "clock_gating_integrated_cell" in line:
                    found[cell] = "clock gate"
    return found


def wire_shapes(net):
    """(layer, box, is_via) of every routed shape of a net, via boxes split by layer"""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), True))
            elif shape.getTechLayer() is not None:
                shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False))
    return shapes


# The wire iterator of the database leaves out the router's patches, so they are read from the DEF.
PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\w+)[^()]*\(\s*(-?\d+)\s+(-?\d+)[^()]*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def def_patches(def_file, dbu):
    patches = defaultdict(list)
    scale = 1.0
    name = None
    in_nets = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = dbu / float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                words = line.split()
                if words and words[0] == "-":
                    name = words[1]
                if "RECT" in line and name:
                    for layer, x, y, x1, y1, x2, y2 in PATCH.findall(line):
                        x, y, x1, y1, x2, y2 = (round(int(value) * scale) for value in (x, y, x1, y1, x2, y2))
                        patches[name].append((layer, (x + x1, y + y1, x + x2, y + y2), False))
    return patches


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)))
            elif box.getTechLayer() is not None:
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def inside(box, zone):
    return zone[0] <= box[0] and zone[1] <= box[1] and box[2] <= zone[2] and box[3] <= zone[3]


def placed_box(inst, box):
    placed = inst.getBBox()
    x, y = placed.xMin(), placed.yMin()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient == "R180":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "MX":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "MY":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "R0":
        return (x + x0, y + y0, x + x1, y + y1)
    raise ValueError(f"{inst.getName()} is turned {orient}, which this check does not place")


def clock_network(block, port_name):
    """trunk and leaf nets of one clock, found from its port through buffers, inverters and clock gates"""
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        return None
    nets = {}
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        feeds_cells = False
        sinks = 0
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            through = CLOCK_CELLS.match(master) and (not GATES.match(master) or term.getMTerm().getName() == "CLK")
            if through:
                feeds_cells = True
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
            else:
                sinks += 1
        nets[net.getName()] = {"net": net, "trunk": feeds_cells, "sinks": sinks}
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--design", required=True, help="design.json, for the clock ports")
    parser.add_argument("--leaf-layers", default="M2-M5")
    parser.add_argument("--pin-reach", type=float, default=0.2,
                        help="um around a pin within which a clock net may leave its layers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--offenders", help="file that gets every trunk shape that misses, one a line, for a repair")
    args = parser.parse_args()

    report = []
    say = report.append
    results = {}

    def section(title):
        say("")
        say(title)
        say("-" * len(title))

    try:
        rules = json.loads((Path(args.platform) / "rules" / "rules.json").read_text())
        clocks = [clock["port"] for clock in json.loads(Path(args.design).read_text())["clocks"]]
        tech, design, block = read_layout(args.platform, args.def_file)
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"manufacturability: {error}")
        return 1

    dbu = block.getDefUnits()
    um = lambda value: value / dbu
    die = block.getDieArea()
    nets = list(block.getNets())
    signal_nets = [net for net in nets if net.getSigType() not in ("POWER", "GROUND")]
    routed_nets = [net for net in signal_nets if net.getWire() is not None]
    routed = len(routed_nets) > 0
    patches = def_patches(args.def_file, dbu) if routed else {}

    say("Manufacturability report")
    say("========================")
    say("")
    say(f"Layout: {args.def_file} ({block.getName()}, die {um(die.dx()):.3f} x {um(die.dy()):.3f} um)")
    say(f"Rules: {Path(args.platform) / 'rules' / 'rules.json'}")
    say(f"Clock ports: {', '.join(clocks)}")
    say(f"Routed signal nets: {len(routed_nets)} of {len(signal_nets)}")
    if routed:
        say(f"Router patches read from the DEF: {sum(len(found) for found in patches.values())}")

    # shapes of every net
    shapes_of = {}
    if routed:
        for net in nets:
            if net.getSigType() in ("POWER", "GROUND"):
                shapes_of[net.getName()] = [(layer, box, False) for layer, box in special_shapes(net)]
            else:
                shapes_of[net.getName()] = (wire_shapes(net) + patches.get(net.getName(), [])
                                            + [(layer, box, False) for layer, box in special_shapes(net)])
    pin_shapes = []
    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    pin_shapes.append((port.getNet().getName() if port.getNet() else port.getName(), box.getTechLayer().getName(),
                                       (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    macro_shapes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        boxes = [(f"{inst.getName()} obstruction", box) for box in master.getObstructions()]
        boxes += [(f"{inst.getName()}/{term.getName()}", box) for term in master.getMTerms()
                  for pin in term.getMPins() for box in pin.getGeometry()]
        for owner, box in boxes:
            if box.getTechLayer() is not None:
                macro_shapes.append((owner, box.getTechLayer().getName(), placed_box(inst, box)))

    # reserved M7 tracks
    section("Reserved M7 tracks")
    pitch = round(rules["m7_pitch"] * dbu)
    first = round(rules["reserved_m7_first"] * dbu)
    step = round(rules["reserved_m7_step"] * dbu)
    half = round(rules["reserved_m7_width"] * dbu) // 2
    reserved = list(range(die.xMin() + first, die.xMax(), step))
    # trunk tracks lie midway between two reserved ones, where a minimum-width wire keeps twice
    # the spacing to both; like the reserved tracks they come from the rule, not from the DEF's grid
    trunk_first = first + step // 2
    trunk_tracks = list(range(die.xMin() + trunk_first, die.xMax() - half, step))
    say(f"Track i lies at {um(first):.3f} + {um(pitch):.3f} i um from the west edge, and every third from track 0 "
        f"is reserved: {len(reserved)} tracks, each counted {um(2 * half):.3f} um wide. The DEF's own track "
        f"patterns are not read.")
    if not routed:
        say("Result: NOT RUN, not routed (the DEF holds no signal wires)")
        results["reserved tracks"] = None
    else:
        hits = []

        def on_track(box):
            low = (box[0] - half - die.xMin() - first) // step
            high = (box[2] + half - die.xMin() - first) // step
            return [die.xMin() + first + k * step for k in range(max(0, low), high + 1)
                    if box[0] < die.xMin() + first + k * step + half and die.xMin() + first + k * step - half < box[2]]

        for name, shapes in shapes_of.items():
            for layer, box, is_via in shapes:
                if layer == "M7":
                    for x in on_track(box):
                        hits.append(f"net {readable(name)}: {'via' if is_via else 'wire'} x {um(box[0]):.3f} to {um(box[2]):.3f}, "
                                    f"y {um(box[1]):.3f} to {um(box[3]):.3f} on the track at x {um(x):.3f}")
        for name, layer, box in pin_shapes + macro_shapes:
            if layer == "M7":
                for x in on_track(box):
                    hits.append(f"{readable(name)}: pin or obstruction on the track at x {um(x):.3f}")
        for line in hits[:LISTED]:
            say(f"  {line}")
        if len(hits) > LISTED:
            say(f"  and {len(hits) - LISTED} more")
        results["reserved tracks"] = not hits
        say(f"Result: {'pass' if results['reserved tracks'] else 'MISS'}, {plural(len(hits), 'shape')} on reserved tracks")
        print(f"FIGURE reserved_track_shapes {len(hits)}")

    # clock trunks and leaves
    trunk_layers = set(rules["trunk_layers"])
    spacing = round(rules["trunk_spacing"] * dbu)
    leaf_low, leaf_high = (layer_index(name) for name in args.leaf_layers.split("-"))
    reach = round(args.pin_reach * dbu)
    networks = {clock: clock_network(block, clock) for clock in clocks}
    trunks = []
    leaves = []
    for clock, network in networks.items():
        if network is None:
            continue
        for entry in network.values():
            (trunks if entry["trunk"] else leaves).append((clock, entry["net"]))

    def pin_zones(net):
        zones = []
        for term in net.getITerms():
            box = term.getBBox()
            zones.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
        for port in net.getBTerms():
            box = port.getBBox()
            zones.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
        return zones

    section("Clock trunks")
    say(f"A trunk net feeds a buffer, inverter or clock gate of its clock's tree. Its wires must lie on "
        f"{' and '.join(sorted(trunk_layers))}, except within {args.pin_reach:g} um of its pins, and keep "
        f"{um(spacing):.3f} um from every shape of another net, a reserved M7 track included. Its M7 wires lie on the "
        f"trunk tracks, midway between two reserved tracks at {um(trunk_first):.3f} + {um(step):.3f} j um from the "
        f"west edge ({len(trunk_tracks)} tracks).")
    for clock, network in networks.items():
        if network is None:
            say(f"  {clock}: no such port with a net")
        else:
            counts = [entry["trunk"] for entry in network.values()]
            say(f"  {clock}: {plural(counts.count(True), 'trunk net')}, {plural(counts.count(False), 'leaf net')}, "
                f"{plural(sum(entry['sinks'] for entry in network.values()), 'sink')}")
    missing_clock = [clock for clock, network in networks.items() if network is None]
    if not routed:
        say("Result: NOT RUN, not routed (the DEF holds no signal wires)")
        results["clock trunks"] = None
    else:
        layer_misses = []
        unrouted = []
        trunk_shapes = []
        offenders = []
        off_track = []
        trunk_track_set = set(trunk_tracks)
        top_trunk = max(layer_index(name) for name in trunk_layers)
        for clock, net in trunks:
            shapes = shapes_of.get(net.getName(), [])
            if not shapes:
                unrouted.append(net.getName())
                continue
            zones = pin_zones(net)
            wrong = [layer for layer, box, _ in shapes if (layer_index(layer) or 0) > top_trunk
                     or layer not in trunk_layers and not any(inside(box, zone) for zone in zones)]
            offenders += [f"layer {net.getName()} {layer} {' '.join(map(str, box))}" for layer, box, _ in shapes
                          if (layer_index(layer) or 0) > top_trunk
                          or layer not in trunk_layers and not any(inside(box, zone) for zone in zones)]
            if wrong:
                layer_misses.append(f"{clock} trunk {readable(net.getName())}: {plural(len(wrong), 'shape')} away from "
                                    f"its pins on {', '.join(sorted(set(wrong)))}")
            trunk_shapes += [(net.getName(), layer, box) for layer, box, _ in shapes if layer in trunk_layers]
            off = [box for layer, box, is_via in shapes
                   if layer == "M7" and not is_via and (box[0] + box[2]) // 2 not in trunk_track_set]
            if off:
                off_track.append(f"{clock} trunk {readable(net.getName())}: {plural(len(off), 'M7 wire')} off the trunk "
                                 f"tracks, the first at x {um((off[0][0] + off[0][2]) / 2):.3f}")

        # every other shape on the trunk layers, in buckets
        buckets = defaultdict(list)

        def file_shape(owner, layer, box):
            for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    buckets[(layer, bx, by)].append((owner, box))

        for name, shapes in shapes_of.items():
            for layer, box, _ in shapes:
                if layer in trunk_layers:
                    file_shape(name, layer, box)
        for name, layer, box in pin_shapes + macro_shapes:
            if layer in trunk_layers:
                file_shape(name, layer, box)
        if "M7" in trunk_layers:
            for x in reserved:
                for y in range(die.yMin(), die.yMax(), BUCKET):
                    file_shape("reserved track", "M7", (x - half, y, x + half, min(y + BUCKET, die.yMax())))

        close_shapes = 0
        close_nets = {}
        for name, layer, box in trunk_shapes:
            closest = None
            for bx in range((box[0] - spacing) // BUCKET, (box[2] + spacing) // BUCKET + 1):
                for by in range((box[1] - spacing) // BUCKET, (box[3] + spacing) // BUCKET + 1):
                    for owner, other in buckets.get((layer, bx, by), ()):
                        if owner == name:
                            continue
                        gap = distance(box, other)
                        if gap < spacing:
                            offenders.append(f"spacing {name} {owner.replace(' ', '_')} {layer} "
                                             f"{' '.join(map(str, box))} {' '.join(map(str, other))}")
                        if gap < spacing and (closest is None or gap < closest[0]):
                            closest = (gap, owner, layer, box)
            if closest:
                close_shapes += 1
                count, nearest = close_nets.get(name, (0, closest))
                close_nets[name] = (count + 1, min(nearest, closest, key=lambda entry: entry[0]))
        spacing_misses = []
        for name, (count, (gap, owner, layer, box)) in sorted(close_nets.items(), key=lambda item: item[1][1][0]):
            spacing_misses.append(f"{readable(name)}: {plural(count, 'shape')} closer than {um(spacing):.3f} um, the nearest "
                                  f"{um(gap):.3f} um from {readable(owner)} on {layer} at x {um(box[0]):.3f}, y {um(box[1]):.3f}")
        for group in ([f"{readable(net)} has no wires" for net in unrouted] + layer_misses, off_track, spacing_misses):
            for line in group[:LISTED]:
                say(f"  {line}")
            if len(group) > LISTED:
                say(f"  and {len(group) - LISTED} more nets")
        results["clock trunks"] = (not (layer_misses or unrouted or off_track or spacing_misses or missing_clock)
                                   and len(trunks) > 0)
        say(f"Result: {'pass' if results['clock trunks'] else 'MISS'}, {plural(len(trunks), 'trunk net')}: "
            f"{len(unrouted)} not routed, {len(layer_misses)} off their layers, {len(off_track)} with M7 wires off the "
            f"trunk tracks, {len(close_nets)} too close to other shapes ({plural(close_shapes, 'shape')})")
        if args.offenders:
            Path(args.offenders).write_text("".join(line + "\n" for line in offenders))
        print(f"FIGURE clock_trunk_nets {len(trunks)}")
        print(f"FIGURE clock_trunk_layer_misses {len(layer_misses) + len(unrouted)}")
        print(f"FIGURE clock_trunk_off_track_nets {len(off_track)}")
        print(f"FIGURE clock_trunk_spacing_misses {close_shapes}")

    section("Clock leaves")
    say(f"A leaf net feeds only registers, SRAMs and other sinks. Its wires must lie on {args.leaf_layers}, "
        f"and below only within {args.pin_reach:g} um of its pins.")
    if not routed:
        say("Result: NOT RUN, not routed (the DEF holds no signal wires)")
        results["clock leaves"] = None
    else:
        leaf_misses = []
        unrouted = []
        for clock, net in leaves:
            shapes = shapes_of.get(net.getName(), [])
            if not shapes:
                if net.getITermCount() + net.getBTermCount() > 1:
                    unrouted.append(net.getName())
                continue
            zones = pin_zones(net)
            wrong = [layer for layer, box, _ in shapes if (layer_index(layer) or 0) > leaf_high
                     or (layer_index(layer) or 0) < leaf_low and not any(inside(box, zone) for zone in zones)]
            if wrong:
                leaf_misses.append(f"{clock} leaf {readable(net.getName())}: {plural(len(wrong), 'shape')} on {', '.join(sorted(set(wrong)))}")
        for line in ([f"{readable(net)} has no wires" for net in unrouted] + leaf_misses)[:LISTED]:
            say(f"  {line}")
        if len(leaf_misses) + len(unrouted) > LISTED:
            say(f"  and {len(leaf_misses) + len(unrouted) - LISTED} more")
        results["clock leaves"] = not (leaf_misses or unrouted or missing_clock) and len(leaves) > 0
        say(f"Result: {'pass' if results['clock leaves'] else 'MISS'}, {plural(len(leaves), 'leaf net')}: "
            f"{len(unrouted)} not routed, {len(leaf_misses)} off {args.leaf_layers}")
        print(f"FIGURE clock_leaf_layer_misses {len(leaf_misses) + len(unrouted)}")

    # padding
    section("Padding")
    sequential = sequential_masters(args.platform)
    sites = rules["padding_sites"]
    rows = defaultdict(list)
    padded_masters = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NOT_CELLS or master.getName().startswith(("FILLER", "DECAP")):
            continue
        needs = master.getName() in sequential or master.getMTermCount() >= 5
        if needs:
            padded_masters.add(master.getName())
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), needs, inst.getName()))
    site_width = None
    for row in block.getRows():
        site_width = row.getSite().getWidth()
        break
    if site_width is None:
        say("Result: NOT RUN, the DEF has no rows")
        results["padding"] = None
    else:
        room = sites * site_width
        crowded = []
        padded = 0
        for row in rows.values():
            row.sort()
            padded += sum(1 for entry in row if entry[2])
            for left, right in zip(row, row[1:]):
                if (left[2] or right[2]) and right[0] - left[1] < room:
                    crowded.append(f"{readable(left[3])} and {readable(right[3])} at x {um(left[1]):.3f}, {um(right[0] - left[1]):.3f} um apart")
        say(f"Flip-flops, clock gates and cells with five or more LEF pins, supply pins included, keep "
            f"{sites} empty site ({um(room):.3f} um) on each side. {len(padded_masters)} masters of the layout "
            f"need it, and {padded} placed cells.")
        for line in crowded[:LISTED]:
            say(f"  {line}")
        if len(crowded) > LISTED:
            say(f"  and {len(crowded) - LISTED} more")
        results["padding"] = not crowded and padded > 0
        say(f"Result: {'pass' if results['padding'] else 'MISS'}, {plural(len(crowded), 'pair')} of cells closer than "
            f"{plural(sites, 'site')} where one is padded")
        print(f"FIGURE padded_cells {padded}")
        print(f"FIGURE padding_misses {len(crowded)}")

    section("Summary")
    for name, result in results.items():
        say(f"  {name:<16} {'pass' if result else 'NOT RUN' if result is None else 'MISS'}")
    clean = all(result for result in results.values())
    say("")
    say("The layout meets the manufacturability rules." if clean else
        "The layout does not meet the manufacturability rules, or a part could not be checked.")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    for name, result in results.items():
        print(f"{'pass' if result else 'NOT RUN' if result is None else 'MISS'}  {name}")
    print(f"{'PASS' if clean else 'FAIL'}: manufacturability of {args.def_file}, report in {args.report}")
    return 0 if clean else 1


if __name__ == "__main__":
    sys.exit(main())
