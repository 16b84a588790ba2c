#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def netlist_ports(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise ViewError(f"{path} has no module {top}")
    header = [name.strip() for name in found.group(1).split(",") if name.strip()]
    for name in header:
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise ViewError(f"{path}: port '{name}' of {top} is not a plain name")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", found.group(2)):
        for name in names.split(","):
            name = name.strip()
            ports[name] = bits(name, int(msb), int(lsb)) if msb else [name]
    missing = [name for name in header if name not in ports]
    if missing:
        raise ViewError(f"{path}: no direction for the ports {' '.join(missing[:5])} of {top}")
    return sorted(bit for name in header for bit in ports[name])


def liberty_pins(path, cell):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    library = re.search(r"\blibrary\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not library:
        raise ViewError(f"{path} has no library group")
    if library.group(1) != Path(path).stem:
        raise ViewError(f"{path}: library {library.group(1)} is not named after its file")
    widths = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        values = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)\s*;", body))
        if set(values) != {"bit_from", "bit_to"}:
            raise ViewError(f"{path}: bus type {name} has no bit_from and bit_to")
        widths[name] = (int(values["bit_from"]), int(values["bit_to"]))
    start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
    if not start:
        raise ViewError(f"{path} has no cell {cell}")

    # the cell's groups, to its closing brace
    depth = 1
    index = start.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        raise ViewError(f"{path}: cell {cell} is not closed")
    body = text[start.end():index]

    pins = set()
    for kind, name in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body):
        if kind == "pin":
            pins.add(name)
            continue
        bus_type = re.search(rf"\bbus\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", body)
        if not bus_type or bus_type.group(1) not in widths:
            raise ViewError(f"{path}: bus {name} has no known bus_type")
        pins.update(bits(name, *widths[bus_type.group(1)]))
    timing = len(re.findall(r"\btiming\s*\(\s*\)\s*\{", body))
    return pins, timing


def lef_pins(path, macro):
    """the macro's pins with their USE, and its SIZE in microns"""
    lines = Path(path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        raise ViewError(f"{path} has no MACRO {macro}")
    pins = {}
    name = None
    size = None
    for line in lines[start + 1:]:
        words = line.split()
        if words[:2] == ["END", macro]:
            if size is None:
                raise ViewError(f"{path}: MACRO {macro} has no SIZE")
            return pins, size
        if words[:1] == ["SIZE"] and not name:
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise ViewError(f"{path}: '{line.strip()}' is not understood")
            size = (number(words[1], path), number(words[3], path))
        elif words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = "SIGNAL"
        elif name and words[:1] == ["USE"]:
            pins[name] = words[1]
        elif words[:2] == ["END", name]:
            name = None
    raise ViewError(f"{path}: MACRO {macro} has no END")


def number(text, path):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ViewError(f"{path}: '{text}' is no number")


def die_area(path):
    """the DEF's die in microns, which must be a rectangle from 0 0"""
    units = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)\s*;", line)
            if found and units:
                return tuple(Decimal(value) / units for value in found.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ViewError(f"{path} has no UNITS and DIEAREA from 0 0 ahead of its components")


def spef_ports(path, design):
    """the port names of the *PORTS section and the count of nets"""
    names = {}
    ports = []
    nets = 0
    section = None
    found_design = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                if section == "*PORTS":
                    section = None
                continue
            if words[0] == "*DESIGN":
                found_design = words[1].strip('"') if len(words) > 1 else ""
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                section = None
                nets += 1
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise ViewError(f"{path}: port line '{line.strip()}' is not understood")
                ports.append(names.get(words[0], words[0]).replace("\\", ""))
            elif words[0].startswith("*") and section == "*NAME_MAP":
                section = None
    if found_design != design:
        raise ViewError(f"{path}: *DESIGN is {found_design}, not {design}")
    if not nets:
        raise ViewError(f"{path} has no *D_NET")
    return ports, nets


def glob_pattern(text):
    """a get_ports pattern as a regular expression; brackets stand for themselves, as in bus bits"""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text))


def check_sdc(path, ports):
    """a hand-off SDC that stands alone: no source or sign-off procedure, every budget a number against its clock"""
    text = Path(path).read_text().replace("\\\n", " ")
    lines = text.splitlines()
    mode = re.fullmatch(r".*_(\w+?)", Path(path).stem)
    if not mode:
        raise ViewError(f"{path}: the file name names no mode")
    if not lines or not re.match(rf"#.*\bmode {re.escape(mode.group(1))}\b.*\bresolved from\b", lines[0]):
        raise ViewError(f"{path}: the first line does not say which mode it holds and what it was resolved from")
    defined = set()
    budgets = 0
    for index, line in enumerate(lines, 1):
        code = line.strip()
        if not code or code.startswith("#"):
            continue
        where = f"{path}:{index}"
        outside = re.search(r"(?:^|[\s\[])(source|at_mean_arrival|mean_clock_arrival|-reference_pin)\b|\{\*\}|/opt/", code)
        if outside:
            raise ViewError(f"{where}: '{outside.group(0).strip()}' does not stand alone")
        for name in re.findall(r"\$(\w+)", code):
            if name not in defined:
                raise ViewError(f"{where}: ${name} is not set above")
        assigned = re.match(r"set\s+(\w+)\s", code)
        if assigned:
            defined.add(assigned.group(1))
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", code):
            for pattern in group.strip("{}").split():
                if not any(glob_pattern(pattern).fullmatch(port) for port in ports):
                    raise ViewError(f"{where}: get_ports {pattern} matches no port of the netlist")
        if re.match(r"set_(input|output)_delay\b", code):
            words = code.split()
            if "-clock" not in words or words.index("-clock") + 1 >= len(words):
                raise ViewError(f"{where}: a port budget without -clock")
            values = [words[i + 1] for i, word in enumerate(words[:-1]) if word in ("-max", "-min")]
            if not values:
                values = [words[1]]
            for value in values:
                number(value, where)
            budgets += 1
    if not budgets:
        raise ViewError(f"{path} sets no port budget")
    return budgets


def compare(view, ports, pins):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        raise ViewError(f"{view} lacks {len(missing)} of the netlist's ports: {' '.join(missing[:8])}")
    if extra:
        raise ViewError(f"{view} has {len(extra)} pins that are no port of the netlist: {' '.join(extra[:8])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, whose die the abstract must have")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[], help="hand-off SDC, which must stand alone")
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--report", action="append", default=[], help="report that must end with a summary")
    parser.add_argument("--file", action="append", default=[], help="any other view, which must exist and hold something")
    args = parser.parse_args()

    views = [args.netlist, args.lef] + args.lib + args.sdc + args.spef + args.report + args.file
    failed = 0
    for path in views + [args.def_file]:
        file = Path(path)
        if not file.is_file() or file.stat().st_size == 0:
            print(f"{path}: MISSING or empty")
            failed += 1
        else:
            print(f"{path}: {file.stat().st_size} bytes")
    if failed:
        print(f"views: FAIL, {failed} missing or empty")
        return 1

    try:
        ports = netlist_ports(args.netlist, args.top)
        print(f"{args.netlist}: module {args.top} has {len(ports)} port bits")

        # abstract
        pins, size = lef_pins(args.lef, args.top)
        supply = {name for name, use in pins.items() if use in ("POWER", "GROUND")}
        if not supply:
            raise ViewError(f"{args.lef}: MACRO {args.top} has no supply pin")
        compare(args.lef, ports, set(pins) - supply)
        die = die_area(args.def_file)
        if size != die:
            raise ViewError(f"{args.lef}: SIZE {size[0]} BY {size[1]} is not the die of {args.def_file}, {die[0]} by {die[1]}")
        print(f"{args.lef}: MACRO {args.top}, a pin for every port, supplies {' '.join(sorted(supply))}, "
              f"SIZE {size[0]} BY {size[1]} as the DEF's die")

        # timing views
        if not args.lib:
            raise ViewError("no Liberty view given")
        for lib in args.lib:
            pins, timing = liberty_pins(lib, args.top)
            compare(lib, ports, pins)
            if not timing:
                raise ViewError(f"{lib}: cell {args.top} has no timing group")
            print(f"{lib}: library {Path(lib).stem}, cell {args.top}, a pin for every port, {timing} timing groups")

        # constraints
        if not args.sdc:
            raise ViewError("no hand-off SDC given")
        for sdc in args.sdc:
            budgets = check_sdc(sdc, ports)
            print(f"{sdc}: stands alone, {budgets} port budgets against a clock, every port name matches")

        # parasitics
        if not args.spef:
            raise ViewError("no SPEF given")
        for spef in args.spef:
            spef_pins, nets = spef_ports(spef, args.top)
            compare(spef, ports, spef_pins)
            print(f"{spef}: design {args.top}, a port for every port of the netlist, {nets} nets")

        # reports
        for report in args.report:
            lines = Path(report).read_text().splitlines()
            if "Summary" not in lines:
                raise ViewError(f"{report} has no summary")
            results = [" ".join(line.split()) for line in lines[lines.index("Summary") + 1:] if line.startswith("  ")]
            if not results:
                raise ViewError(f"{report}: the summary lists no result")
            print(f"{report}: {', '.join(results)}")
    except (OSError, UnicodeDecodeError, ViewError) as error:
        print(f"views: FAIL, {error}")
        return 1
    print(f"views: pass, {len(views)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
