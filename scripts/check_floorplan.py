import argparse
import os
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

TARGET_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
DIE_ASPECT_RANGE = (1.599, 1.601)
DIE_AREA_MAX_UM2 = 63873
MIN_HALO_UM = 2.0
MAX_REGION_DENSITY = 0.60
MIN_ROW_PIECE_UM = 14.0
CHAINS = 16
WEST_PORTS = r"^(video_|reg_|scan_)"
EAST_PORTS = r"^(panel_|core_clk$|core_rst_n$)"
SIGNAL_TOP_LAYER = 7
SUPPLY_PIN_LAYERS = {"M8", "M9"}
THROUGH_CELLS = r"^(BUF|INV|CKINV|HB)"

# pin order of each edge from north to south, by interface; buses in bit order, bit 0 northmost
PIN_ORDER = {
    "west": [("video", ["video_clk", "video_rst_n", "video_valid", "video_frame_start", "video_line_start",
                        ("video_rgb", 30), ("video_depth", 8)]),
             ("register", ["reg_clk", "reg_rst_n", "reg_req", "reg_write", ("reg_addr", 8), ("reg_wdata", 32),
                           "reg_ack", ("reg_rdata", 32)]),
             ("scan", ["scan_en", "scan_mode", ("scan_in", 16), ("scan_out", 16)])],
    "east": [("panel", ["core_clk", "core_rst_n", "panel_ready", "panel_valid", "panel_frame_start",
                        "panel_line_start", ("panel_data", 30)])],
}
CLOCK_PORTS = {"core_clk", "video_clk", "reg_clk"}
PIN_PITCH_UM = 0.96
GROUP_GAP_UM = 4.8

misses = []


def result(item, ok, text):
    print(f"{'pass' if ok else 'MISS'}  {item:<12} {text}")
    if not ok:
        misses.append(item)


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def load(platform, def_file):
    tech = Tech()
    lef = Path(platform) / "lef"
    tech.readLef(str(lef / "asap7_tech_1x_201209.lef"))
    for vt in ("L", "SL"):
        tech.readLef(str(lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for ram in ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"):
        tech.readLef(str(lef / f"{ram}.lef"))
    design = Design(tech)
    design.readDef(def_file)
    return tech, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins", required=True, help="pins.json of the floorplan stage")
    args = parser.parse_args()

    floorplan = json.loads(Path(args.floorplan).read_text())
    place = json.loads(Path(args.place).read_text())
    rules = json.loads((Path(args.platform) / "rules" / "rules.json").read_text())
    listed = {line.split()[0] for line in
              (Path(args.platform) / "rules" / rules["padded_masters_file"]).read_text().splitlines()}
    tech, design = load(args.platform, args.def_file)
    block = design.getBlock()
    dbu = block.getDefUnits()
    um = lambda value: value / dbu

    core = block.getCoreArea()
    die = block.getDieArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    core_width = um(core.dx())
    core_height = um(core.dy())
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    box_of = lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())

    # utilization
    macro_area = sum(um(m.getMaster().getWidth()) * um(m.getMaster().getHeight()) for m in macros)
    cell_area = sum(um(c.getMaster().getWidth()) * um(c.getMaster().getHeight()) for c in cells)
    placed = (cell_area + macro_area) / (core_width * core_height)
    sized = float(floorplan["sized_utilization"])
    growth = (cell_area - floorplan["taps"] * 0.02916) / float(floorplan["synthesized_cell_area_um2"])
    result("utilization", abs(sized - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE and placed <= TARGET_UTILIZATION,
           f"{100 * sized:.1f}% at the sized outline (cells x {floorplan['growth']}), {100 * placed:.1f}% placed, "
           f"cells grown x {growth:.2f} since synthesis")

    # aspect
    aspect = core_width / core_height
    result("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 east-west, die {um(die.dx()):.2f} x {um(die.dy()):.2f} um")

    # outline
    die_aspect = die.dx() / die.dy()
    die_area = um(die.dx()) * um(die.dy())
    result("outline", DIE_ASPECT_RANGE[0] <= die_aspect <= DIE_ASPECT_RANGE[1] and die_area <= DIE_AREA_MAX_UM2,
           f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {die_aspect:.4f}:1, {die_area:,.0f} um2 "
           f"(at most {DIE_AREA_MAX_UM2:,} um2, {DIE_ASPECT_RANGE[0]} to {DIE_ASPECT_RANGE[1]}:1)")

    # pins in their order, on their layers, at the positions the floorplan stage recorded
    listed_pins = {entry["port"]: entry for entry in json.loads(Path(args.pins).read_text())}
    pin_misses = []
    pin_count = 0
    for edge, groups in PIN_ORDER.items():
        edge_x = die.xMin() if edge == "west" else die.xMax()
        expected_y = None
        for group_index, (group, members) in enumerate(groups):
            names = []
            for member in members:
                names += [f"{member[0]}[{bit}]" for bit in range(member[1])] if isinstance(member, tuple) else [member]
            for index, name in enumerate(names):
                pin_count += 1
                port = block.findBTerm(name)
                boxes = [box for pin in port.getBPins() for box in pin.getBoxes()] if port else []
                if not boxes:
                    pin_misses.append(f"{name} missing")
                    continue
                box = boxes[0]
                layer = box.getTechLayer().getName()
                centre_y = (box.yMin() + box.yMax()) // 2
                if expected_y is not None:
                    step = round((GROUP_GAP_UM if index == 0 else PIN_PITCH_UM) * dbu)
                    # a pin sits on the nearest track of its layer, at most half a track pitch off
                    if abs(expected_y - step - centre_y) > round(0.032 * dbu):
                        pin_misses.append(f"{name} at y {um(centre_y):.3f}, not {um(expected_y - step):.3f}")
                expected_y = centre_y if expected_y is None else expected_y - step
                if layer != ("M6" if name in CLOCK_PORTS else "M4"):
                    pin_misses.append(f"{name} on {layer}")
                if not (box.xMin() == edge_x or box.xMax() == edge_x):
                    pin_misses.append(f"{name} not on the {edge} edge")
                entry = listed_pins.get(name)
                if entry is None or entry["layer"] != layer or abs(round(entry["y"] * dbu) - centre_y) > 1:
                    pin_misses.append(f"{name} moved since the floorplan")
    signal_ports = [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]
    if len(signal_ports) != pin_count:
        pin_misses.append(f"{len(signal_ports)} signal ports, {pin_count} in the pin order")
    result("pin order", not pin_misses, f"{pin_count} pins by interface, {PIN_PITCH_UM} um apart, "
           f"clocks on M6 and the rest on M4" + (f"; {', '.join(pin_misses[:5])}" if pin_misses else ""))

    # halos
    halo = round(MIN_HALO_UM * dbu)
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = box_of(macro)
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        for cell in cells:
            if overlaps(box_of(cell), keep_out):
                intruders.append(f"{cell.getName()} near {macro.getName()}")
    result("halos", not intruders, f"no cell within {MIN_HALO_UM} um of a macro"
           + (f"; {len(intruders)} are, such as {intruders[0]}" if intruders else ""))

    # channel mouths: every channel between macros of the north and south rows has a soft blockage at its band end
    soft = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
            for b in block.getBlockages() if b.isSoft()]
    mouths_missing = []
    channels = 0
    for row_name, at_edge in (("north", lambda box: box[3] == core_box[3]), ("south", lambda box: box[1] == core_box[1])):
        row = sorted((box_of(m) for m in macros if at_edge(box_of(m))), key=lambda box: box[0])
        for left, right in zip(row, row[1:]):
            if um(right[0] - left[2]) < MIN_ROW_PIECE_UM:
                continue
            channels += 1
            mouth_y = min(left[1], right[1]) if row_name == "north" else max(left[3], right[3])
            mouth = (left[2] + dbu, mouth_y - dbu, right[0] - dbu, mouth_y + dbu)
            if not any(box[0] <= mouth[0] and box[2] >= mouth[2] and box[1] <= mouth[1] and box[3] >= mouth[3]
                       for box in soft):
                mouths_missing.append(f"{row_name} at x {um(left[2]):.1f}")
    result("blockages", channels > 0 and not mouths_missing,
           f"{channels} channels, {len(soft)} soft blockages"
           + (f"; no blockage at the mouth {', '.join(mouths_missing)}" if mouths_missing else ""))

    # pin sides
    wrong_side = []
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong_side.append(f"{name} unplaced")
            continue
        if re.match(EAST_PORTS, name):
            if not all(box.xMax() == die.xMax() for box in boxes):
                wrong_side.append(f"{name} not east")
        elif re.match(WEST_PORTS, name) or name in ("video_clk", "reg_clk", "video_rst_n", "reg_rst_n"):
            if not all(box.xMin() == die.xMin() for box in boxes):
                wrong_side.append(f"{name} not west")
        else:
            wrong_side.append(f"{name} has no side")
    result("pin sides", not wrong_side, "video, register, scan ports and their clocks west; panel and core clock east"
           + (f"; {', '.join(wrong_side[:5])}" if wrong_side else ""))

    # macro orientation: the pin edge must face open rows, not another macro or the core edge
    probe = round(10.0 * dbu)
    turned_away = []
    for macro in macros:
        pins = [term.getBBox() for term in macro.getITerms()
                if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getSigType() not in ("POWER", "GROUND")]
        x0, y0, x1, y1 = box_of(macro)
        pin_x0 = min(p.xMin() for p in pins)
        pin_x1 = max(p.xMax() for p in pins)
        if pin_x0 == x0:
            side, space = "west", (x0 - halo - probe, y0, x0 - halo, y1)
        elif pin_x1 == x1:
            side, space = "east", (x1 + halo, y0, x1 + halo + probe, y1)
        else:
            turned_away.append(f"{macro.getName()} pins on no side")
            continue
        inside = core_box[0] <= space[0] and space[2] <= core_box[2]
        blocked = [other.getName() for other in macros if other is not macro and overlaps(box_of(other), space)]
        if not inside or blocked:
            turned_away.append(f"{macro.getName()} {macro.getOrient()} pins {side} toward "
                               + (blocked[0] if blocked else "the core edge"))
    result("orientation", not turned_away, f"{len(macros)} macros with pin edges toward the logic"
           + (f"; {'; '.join(turned_away)}" if turned_away else ""))

    # padding: the list covers the rule, and every listed cell keeps a free site on each side
    site = round(0.054 * dbu) * rules["padding_sites"]
    unlisted = set()
    for cell in cells:
        master = cell.getMaster()
        if master.getType() != "CORE":
            continue
        name = master.getName()
        rule = master.getMTermCount() >= 5 or re.match(r"^(DFF|SDF|ICG)", name)
        if rule and name not in listed:
            unlisted.add(name)
    rows = defaultdict(list)
    for cell in cells:
        x0, y0, x1, y1 = box_of(cell)
        rows[y0].append((x0, x1, cell.getMaster().getName() in listed, cell.getName()))
    crowded = []
    padded = 0
    for row in rows.values():
        row.sort()
        padded += sum(1 for entry in row if entry[2])
        for left, right in zip(row, row[1:]):
            if (left[2] or right[2]) and right[0] - left[1] < site:
                crowded.append(f"{left[3]} and {right[3]}")
    result("padding", not unlisted and not crowded and place["padding_sites"] >= 1,
           f"{len(listed)} listed masters, {padded} placed cells padded by {rules['padding_sites']} site"
           + (f"; not listed: {', '.join(sorted(unlisted)[:5])}" if unlisted else "")
           + (f"; {len(crowded)} without the free site, such as {crowded[0]}" if crowded else ""))

    # reserved M7 tracks: an obstruction on each, no track and no block shape there
    first = round(rules["reserved_m7_first"] * dbu)
    step = round(rules["reserved_m7_step"] * dbu)
    half = round(rules["reserved_m7_width"] * dbu / 2)
    reserved = list(range(die.xMin() + first, die.xMax(), step))
    obstructed = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "M7" and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            obstructed.add((box.xMin() + box.xMax()) // 2)
    unprotected = [x for x in reserved if x not in obstructed]
    track_x = set()
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == "M7":
            track_x.update(grid.getGridX())
    on_track = [x for x in reserved if x in track_x]
    m7_shapes = []
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vx, vy = box.getViaXY()
                    m7_shapes += [(b.xMin() + vx, b.xMax() + vx) for b in via.getBoxes()
                                  if b.getTechLayer() and b.getTechLayer().getName() == "M7"]
                elif box.getTechLayer().getName() == "M7":
                    m7_shapes.append((box.xMin(), box.xMax()))
    on_reserved = [shape for shape in m7_shapes
                   if any(shape[0] < x + half and x - half < shape[1] for x in
                          reserved[max(0, (shape[0] - first) // step - 1):(shape[1] - first) // step + 2])]
    result("m7 tracks", not unprotected and not on_track and not on_reserved,
           f"{len(reserved)} reserved tracks, {len(obstructed)} obstructions, {len(m7_shapes)} M7 supply shapes off them"
           + (f"; {len(unprotected)} unprotected, such as x {um(unprotected[0]):.3f}" if unprotected else "")
           + (f"; {len(on_track)} still routing tracks" if on_track else "")
           + (f"; {len(on_reserved)} supply shapes on them" if on_reserved else ""))

    # routing layers
    layer_misses = []
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in place[key].split("-"))
        if low < 1 or high > SIGNAL_TOP_LAYER:
            layer_misses.append(f"{key} {place[key]}")
    for port in block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
        if port.getSigType() in ("POWER", "GROUND"):
            if not layers or not layers <= SUPPLY_PIN_LAYERS:
                layer_misses.append(f"supply pin {port.getName()} on {sorted(layers)}")
        elif any(layer_number(layer) > SIGNAL_TOP_LAYER for layer in layers):
            layer_misses.append(f"pin {port.getName()} on {sorted(layers)}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shape = odb.dbShape()
        shapes.begin(wire)
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and (layer_number(layer.getName()) or 0) > SIGNAL_TOP_LAYER:
                layer_misses.append(f"net {net.getName()} above M{SIGNAL_TOP_LAYER}")
                break
    supply_top = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for wire in net.getSWires() if net else []:
            for box in wire.getWires():
                if not box.isVia():
                    supply_top.add(box.getTechLayer().getName())
    if not SUPPLY_PIN_LAYERS <= supply_top:
        layer_misses.append(f"supply grid lacks {sorted(SUPPLY_PIN_LAYERS - supply_top)}")
    result("layers", not layer_misses, f"signals {place['signal_layers']}, clocks {place['clock_layers']}, "
           f"supply pins on {'/'.join(sorted(SUPPLY_PIN_LAYERS))}" + (f"; {'; '.join(layer_misses[:5])}" if layer_misses else ""))

    # density of each region, padding included
    row_boxes = [(r.getBBox().xMin(), r.getBBox().yMin(), r.getBBox().xMax(), r.getBBox().yMax()) for r in block.getRows()]
    dense = []
    lines = []
    for name, region in floorplan["regions"].items():
        box = tuple(round(value * dbu) for value in region)
        row_area = 0
        for row in row_boxes:
            dx = min(row[2], box[2]) - max(row[0], box[0])
            dy = min(row[3], box[3]) - max(row[1], box[1])
            if dx > 0 and dy > 0:
                row_area += dx * dy
        used = 0
        for cell in cells:
            x0, y0, x1, y1 = box_of(cell)
            if box[0] <= (x0 + x1) / 2 < box[2] and box[1] <= (y0 + y1) / 2 < box[3]:
                width = x1 - x0 + (2 * site if cell.getMaster().getName() in listed else 0)
                used += width * (y1 - y0)
        density = used / row_area if row_area else 0.0
        lines.append(f"{name} {100 * density:.1f}%")
        if density > MAX_REGION_DENSITY:
            dense.append(name)
    result("density", not dense, ", ".join(lines))

    # scan chains
    inst_by_name = {inst.getName(): inst for inst in insts}

    def source(net):
        while net is not None:
            for port in net.getBTerms():
                if port.getIoType() == "INPUT":
                    return ("port", port.getName())
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not drivers:
                return (None, None)
            inst = drivers[0].getInst()
            name = inst.getMaster().getName()
            if re.match(THROUGH_CELLS, name):
                net = inst.findITerm("A").getNet()
            elif name.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            else:
                return ("pin", drivers[0])
        return (None, None)

    def loads_reach(net, target):
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            if any(port.getName() == target for port in net.getBTerms()):
                return True
            for term in net.getITerms():
                inst = term.getInst()
                if term.isInputSignal() and re.match(THROUGH_CELLS, inst.getMaster().getName()):
                    todo.append(inst.findITerm("Y").getNet())
        return False

    def domain(inst):
        kind, found = source(inst.findITerm("CLK").getNet())
        return found if kind == "port" else None

    chains = []
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("chain "):
            words = line.split()
            chains.append({"clock": words[3], "in": words[7], "out": words[9], "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDF")}
    chained = [name for chain in chains for name in chain["flops"]]
    scan_misses = []
    if len(chains) != CHAINS:
        scan_misses.append(f"{len(chains)} chains")
    if sorted(chained) != sorted(scan_flops):
        scan_misses.append(f"{len(scan_flops)} scan flops, {len(chained)} in chains ({len(set(chained))} distinct)")
    domain_of = {}
    for chain in chains:
        for name in chain["flops"]:
            inst = inst_by_name.get(name)
            if inst is None:
                scan_misses.append(f"{name} not in the layout")
                continue
            domain_of[name] = domain(inst)
    per_domain = defaultdict(list)
    for index, chain in enumerate(chains):
        domains = {domain_of.get(name) for name in chain["flops"]}
        if len(domains) != 1 or None in domains:
            scan_misses.append(f"chain {index} spans {sorted(str(d) for d in domains)}")
        per_domain[chain["clock"]].append(len(chain["flops"]))
        previous_name = None
        for name in chain["flops"]:
            inst = inst_by_name.get(name)
            if inst is None:
                break
            kind, found = source(inst.findITerm("SI").getNet())
            expected = ("port", chain["in"]) if previous_name is None else None
            if previous_name is None:
                if (kind, found) != expected:
                    scan_misses.append(f"chain {index} does not start at {chain['in']}")
            elif kind != "pin" or found.getInst().getName() != previous_name or found.getMTerm().getName() != "QN":
                scan_misses.append(f"chain {index} broken before {name}")
            kind, found = source(inst.findITerm("SE").getNet())
            if (kind, found) != ("port", "scan_en"):
                scan_misses.append(f"{name} SE not on scan_en")
            previous_name = name
        last = inst_by_name.get(chain["flops"][-1]) if chain["flops"] else None
        if last is not None:
            if not loads_reach(last.findITerm("QN").getNet(), chain["out"]):
                scan_misses.append(f"chain {index} does not end at {chain['out']}")
            kind, found = source(last.findITerm("D").getNet())
            from_port = kind == "port" and found.endswith("_rst_n")
            from_other_domain = kind == "pin" and found.getInst().getMaster().getName().startswith(("SDF", "DFF")) \
                and domain(found.getInst()) != domain_of.get(last.getName())
            if from_port or from_other_domain:
                scan_misses.append(f"chain {index} ends on a synchronizer's first stage {last.getName()}")
    longest = max((max(lengths) for lengths in per_domain.values()), default=0)
    for clock, lengths in per_domain.items():
        if max(lengths) - min(lengths) > 1:
            scan_misses.append(f"{clock} chains of {min(lengths)} to {max(lengths)}")
    for clock, lengths in per_domain.items():
        if max(lengths) < longest:
            continue
        for other, other_lengths in per_domain.items():
            if other != clock and len(other_lengths) > 1:
                if math.ceil(sum(other_lengths) / (len(other_lengths) - 1)) < longest and \
                        math.ceil(sum(lengths) / (len(lengths) + 1)) < longest:
                    scan_misses.append(f"a chain of {other} would shorten those of {clock}")
    summary = ", ".join(f"{clock} {len(lengths)} x {min(lengths)}..{max(lengths)}" for clock, lengths in per_domain.items())
    result("scan", not scan_misses, f"{len(chains)} chains ({summary})"
           + (f"; {'; '.join(scan_misses[:5])}" + (f" and {len(scan_misses) - 5} more" if len(scan_misses) > 5 else "")
              if scan_misses else ""))

    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} of 13 items missed")
    # the OpenROAD shell turns SystemExit into a failure, so the status goes straight to the OS
    sys.stdout.flush()
    os._exit(1 if misses else 0)


if __name__ == "__main__":
    main()
