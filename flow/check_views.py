#!/usr/bin/env python3
import argparse
import re
import sys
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
    lines = Path(path).read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["MACRO", macro]), None)
    if start is None:
        raise ViewError(f"{path} has no MACRO {macro}")
    pins = {}
    name = None
    for line in lines[start + 1:]:
        words = line.split()
        if words[:2] == ["END", macro]:
            return pins
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = "SIGNAL"
        elif name and words[:1] == ["USE"]:
            pins[name] = words[1]
        elif words[:2] == ["END", name]:
            name = None
    raise ViewError(f"{path}: MACRO {macro} has no END")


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
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--file", action="append", default=[], help="any other view, which must exist and hold something")
    args = parser.parse_args()

    failed = 0
    for path in [args.netlist, args.lef] + args.lib + args.file:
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
        pins = lef_pins(args.lef, args.top)
        supply = {name for name, use in pins.items() if use in ("POWER", "GROUND")}
        if not supply:
            raise ViewError(f"{args.lef}: MACRO {args.top} has no supply pin")
        compare(args.lef, ports, set(pins) - supply)
        print(f"{args.lef}: MACRO {args.top}, a pin for every port, supplies {' '.join(sorted(supply))}")
        if not args.lib:
            raise ViewError("no Liberty view given")
        for lib in args.lib:
            pins, timing = liberty_pins(lib, args.top)
            compare(lib, ports, pins)
            if not timing:
                raise ViewError(f"{lib}: cell {args.top} has no timing group")
            print(f"{lib}: cell {args.top}, a pin for every port, {timing} timing groups")
    except (OSError, UnicodeDecodeError, ViewError) as error:
        print(f"views: FAIL, {error}")
        return 1
    print(f"views: pass, {2 + len(args.lib) + len(args.file)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
