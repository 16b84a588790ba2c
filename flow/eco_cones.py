#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_PREFIX = "eco_cell"
NET_PREFIX = "eco_net"


def register_name(instance):
    return SUFFIX.sub("", instance)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"outputs": set(), "inputs": set(), "block": False}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                else:
                    master["inputs"].add(pin)
    return masters


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(tokens):
    # a name, an escaped name or one bit of a bus; a constant reads as None
    name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
    if re.match(r"\d+'", name):
        return None
    rest = "".join(tokens[1:])
    if rest and not re.fullmatch(r"\[\d+\]", rest):
        raise ValueError(f"cannot read the connection {' '.join(tokens)}")
    return name + rest


def connections(pin, tokens):
    if not tokens:
        return {}
    if tokens[0] != "{":
        return {pin: net_name(tokens)}
    if tokens[-1] != "}":
        raise ValueError(f"cannot read the connection of {pin}")
    parts = [[]]
    for token in tokens[1:-1]:
        if token == ",":
            parts.append([])
        else:
            parts[-1].append(token)
    # a concatenation lists the bus from its top bit down
    return {f"{pin}[{len(parts) - 1 - index}]": net_name(part) for index, part in enumerate(parts)}


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise ValueError(f"no module in {path}")
    ports = {}
    cells = {}
    for statement in module.group(3).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                names = names[5:]
            for name in [token for token in names if token != ","]:
                name = name.lstrip("\\")
                for bit in (width or [None]):
                    ports[name if bit is None else f"{name}[{bit}]"] = tokens[0]
            continue
        if tokens[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        if tokens[0] == "assign":
            raise ValueError(f"assign statements are not handled: {statement.strip()[:80]}")
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        if tokens[2] != "(":
            raise ValueError(f"cannot read the instance {statement.strip()[:80]}")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise ValueError(f"cannot read the pins of {name}")
            pin = tokens[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            for bit, connected in connections(pin, tokens[index + 3:end - 1]).items():
                if connected is not None:
                    pins[bit] = connected
            index = end
        cells[name] = {"master": master, "pins": pins}
    return ports, cells


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.masters = masters
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            master = masters.get(cell["master"])
            if master is None:
                raise ValueError(f"{path}: no LEF for {cell['master']} of {name}")
            for pin, net in cell["pins"].items():
                if pin in master["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in master["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        self.registers = {}
        for name, cell in self.cells.items():
            if self.is_sequential(name):
                base = register_name(name)
                if base in self.registers:
                    raise ValueError(f"{path}: two registers named {base}")
                self.registers[base] = name

    def is_sequential(self, name):
        master = self.cells[name]["master"]
        return self.masters[master]["block"] or bool(SEQUENTIAL.match(master))

    def pins(self, name, direction):
        cell = self.cells[name]
        return {pin: net for pin, net in cell["pins"].items() if pin in self.masters[cell["master"]][direction]}


def extract(patched, released, targets):
    cone_cells = {}
    leaves = {}
    nets = set()
    pending = []
    for base in targets:
        pending += [net for pin, net in patched.pins(patched.registers[base], "inputs").items() if pin not in ("CLK", "clk")]
    new_registers = {base for base in targets if base not in released.registers}
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        if net not in patched.driver:
            raise ValueError(f"net {net} in a cone has no driver")
        cell, pin = patched.driver[net]
        if cell is None:
            leaves[net] = ("port", pin)
            continue
        if patched.is_sequential(cell):
            base = register_name(cell)
            if base not in new_registers:
                if base not in released.registers:
                    raise ValueError(f"leaf register {base} is neither new nor released")
                leaves[net] = ("register", base, pin)
            continue
        cone_cells[cell] = patched.cells[cell]
        pending += list(patched.pins(cell, "inputs").values())
    return cone_cells, leaves, nets


# A net of a cone that the released netlist already computes is not rebuilt: the edit takes the released
# net instead. Nets are compared by their values over random assignments of the cone's leaves and then
# over every assignment of their support, which must be small enough to enumerate. Only nets that the
# routed netlist still drives from the same instance and pin are taken, so the edit means the same in
# the released synthesized netlist and in the layout.
INVERTER = "INVx1_ASAP7_75t_L"
PLAIN_NET = re.compile(r"^[A-Za-z0-9_]+$")
RANDOM_BITS = 8192
EXHAUSTIVE_LIMIT = 20


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


class Evaluator:
    def __init__(self, netlist, functions, values, width):
        self.netlist = netlist
        self.functions = functions
        self.values = dict(values)
        self.mask = (1 << width) - 1

    def net(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] is None or self.netlist.is_sequential(driver[0]):
            raise KeyError(net)
        cell, pin = driver
        function = self.functions.get(self.netlist.cells[cell]["master"], {}).get(pin)
        if function is None:
            raise KeyError(net)
        inputs = {name: self.net(value) for name, value in self.netlist.pins(cell, "inputs").items()}
        value = eval(function, {"__builtins__": {}}, inputs) & self.mask
        self.values[net] = value
        return value


def support(netlist, net, leaves, memo):
    if net in memo:
        return memo[net]
    if net in leaves:
        result = frozenset([leaves[net]])
    else:
        cell, _ = netlist.driver[net]
        result = frozenset()
        for value in netlist.pins(cell, "inputs").values():
            result |= support(netlist, value, leaves, memo)
    memo[net] = result
    return result


def reuse(patched, released, routed, functions, cone_cells, leaves):
    """Released nets that stand for cone nets, keyed by the patched netlist's net."""
    random.seed(1)
    # one variable per leaf, named by the released net it stands for
    variables = {}
    for net, leaf in leaves.items():
        if leaf[0] == "port":
            variables[net] = leaf[1]
        else:
            variables[net] = released.cells[released.registers[leaf[1]]]["pins"].get(leaf[2])
    if None in variables.values():
        return {}
    names = sorted(set(variables.values()))
    stimulus = {name: random.getrandbits(RANDOM_BITS) for name in names}

    # released nets computed from these leaves alone, found forward from them
    released_values = Evaluator(released, functions, stimulus, RANDOM_BITS)
    queue = list(names)
    seen = set(names)
    while queue:
        net = queue.pop()
        for load, _ in released.loads.get(net, []):
            if released.is_sequential(load):
                continue
            for output in released.pins(load, "outputs").values():
                if output in seen:
                    continue
                try:
                    released_values.net(output)
                except KeyError:
                    continue
                seen.add(output)
                queue.append(output)

    def usable(net):
        driver = released.driver.get(net)
        return (driver is not None and driver[0] is not None and PLAIN_NET.match(net) is not None
                and routed.driver.get(net) == driver
                and routed.cells[driver[0]]["master"][:3] == released.cells[driver[0]]["master"][:3])

    # a net can also stand for the complement of a cone net, through one new inverter
    signatures = {}
    for net, value in released_values.values.items():
        if net not in stimulus and usable(net):
            signatures.setdefault(value, (net, False))
    full = (1 << RANDOM_BITS) - 1
    for net, value in released_values.values.items():
        if net not in stimulus and usable(net):
            signatures.setdefault(value ^ full, (net, True))

    patched_values = Evaluator(patched, functions, {net: stimulus[name] for net, name in variables.items()}, RANDOM_BITS)
    patched_leaves = {net: name for net, name in variables.items()}
    released_leaves = {name: name for name in names}
    patched_memo, released_memo = {}, {}
    taken = {}
    for name in cone_cells:
        for output in patched.pins(name, "outputs").values():
            try:
                found = signatures.get(patched_values.net(output))
            except KeyError:
                continue
            if found is None:
                continue
            match, inverted = found
            used = support(patched, output, patched_leaves, patched_memo) | support(released, match, released_leaves, released_memo)
            if len(used) > EXHAUSTIVE_LIMIT:
                continue
            ordered = sorted(used)
            width = 1 << len(ordered)
            # variable i takes bit i of the row number, so every assignment appears once
            patterns = {}
            for position, variable in enumerate(ordered):
                run = 1 << position
                period = run << 1
                patterns[variable] = (((1 << run) - 1) << run) * (((1 << width) - 1) // ((1 << period) - 1))
            left = Evaluator(patched, functions, {net: patterns[variables[net]] for net in patched_leaves
                                                  if variables[net] in patterns}, width)
            right = Evaluator(released, functions, {variable: patterns[variable] for variable in ordered}, width)
            if left.net(output) == right.net(match) ^ (((1 << width) - 1) if inverted else 0):
                taken[output] = (match, inverted)
    return taken


def copied_cone(patched, targets, leaves, taken):
    """The cone gates still to copy once the reused outputs stand in for theirs."""
    cells = {}
    nets = set()
    pending = []
    for base in targets:
        pending += [net for pin, net in patched.pins(patched.registers[base], "inputs").items() if pin not in ("CLK", "clk")]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in leaves:
            continue
        if net in taken:
            match, inverted = taken[net]
            if inverted:
                cells[f"{net}_inverted"] = {"master": INVERTER, "pins": {"A": f"{net}_released", "Y": net}}
                nets.add(f"{net}_released")
            continue
        cell, _ = patched.driver[net]
        if patched.is_sequential(cell):
            continue
        cells[cell] = patched.cells[cell]
        pending += list(patched.pins(cell, "inputs").values())
    return cells, nets


def new_name(prefix, name):
    if re.fullmatch(r"_\d+_", name):
        return f"{prefix}_{name.strip('_')}"
    return f"{prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', name)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--changed", nargs="*", default=[])
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell functions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        released = Netlist(args.released, masters)
        patched = Netlist(args.patched, masters)
        routed = Netlist(args.routed, masters)
    except (OSError, ValueError) as error:
        print(f"eco cones: {error}")
        return 1

    new = sorted(set(patched.registers) - set(released.registers))
    lost = sorted(set(released.registers) - set(patched.registers))
    missing = [name for name in args.changed if name not in patched.registers or name not in released.registers]
    if lost or missing or not new:
        print(f"eco cones: {len(new)} new registers, {len(lost)} released ones missing in the patched netlist"
              + (f" ({' '.join(lost[:5])})" if lost else "") + f", changed ones not found: {' '.join(missing) or 'none'}")
        return 1
    if set(patched.ports) != set(released.ports):
        print("eco cones: the two netlists have different ports")
        return 1
    targets = new + list(args.changed)

    try:
        cone_cells, leaves, nets = extract(patched, released, targets)
    except ValueError as error:
        print(f"eco cones: {error}")
        return 1
    full_size = len(cone_cells)
    taken = reuse(patched, released, routed, read_functions(args.liberty), cone_cells, leaves)
    cone_cells, nets = copied_cone(patched, targets, leaves, taken)
    leaves = {net: leaf for net, leaf in leaves.items() if net in nets}
    for net, (match, inverted) in taken.items():
        if inverted and f"{net}_released" in nets:
            leaves[f"{net}_released"] = ("net", match)
        elif not inverted and net in nets:
            leaves[net] = ("net", match)

    # every load of a new register must lie in the edit, or the change reaches logic left out of it
    edit_cells = set(cone_cells) | {patched.registers[base] for base in targets}
    register_outputs = set()
    for base in new:
        for net in patched.pins(patched.registers[base], "outputs").values():
            outside = [load for load, _ in patched.loads.get(net, []) if load not in edit_cells]
            if outside or patched.ports.get(net) == "output":
                print(f"eco cones: new register {base} also drives {' '.join(outside[:3]) or net}")
                return 1
            register_outputs.add(net)
    edit_net = {net: new_name(NET_PREFIX, net) for net in nets | register_outputs}

    lines = []
    for net in sorted(edit_net):
        if net in leaves:
            lines.append(" ".join(["leaf", edit_net[net]] + list(leaves[net])))
        else:
            lines.append(f"net {edit_net[net]}")
    for base in new:
        instance = patched.registers[base]
        lines.append(f"register new {base} {instance} {patched.cells[instance]['master']}")
    for base in args.changed:
        lines.append(f"register changed {base}")
    for name in sorted(cone_cells):
        lines.append(f"cell {new_name(CELL_PREFIX, name)} {cone_cells[name]['master']}")
    for base in targets:
        instance = patched.registers[base]
        connected = patched.pins(instance, "inputs")
        if base in new:
            connected.update(patched.pins(instance, "outputs"))
        for pin, net in sorted(connected.items()):
            if pin not in ("CLK", "clk"):
                lines.append(f"register_pin {base} {pin} {edit_net[net]}")
            elif base in new:
                # a new register's clock comes straight from its port in the synthesized netlist
                if patched.driver.get(net, (0,))[0] is not None:
                    print(f"eco cones: the clock of {base} does not come straight from a port")
                    return 1
                lines.append(f"clock {base} {pin} {net}")
    for name in sorted(cone_cells):
        for pin, net in sorted(cone_cells[name]["pins"].items()):
            if net not in edit_net:
                continue
            lines.append(f"pin {new_name(CELL_PREFIX, name)} {pin} {edit_net[net]}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"eco cones: {len(new)} new registers, {len(args.changed)} changed, {len(cone_cells)} cells to copy "
          f"of {full_size} in the cones, {len(edit_net)} nets, leaves: {kinds.get('register', 0)} register outputs, "
          f"{kinds.get('port', 0)} ports, {kinds.get('net', 0)} released gates' outputs")
    for base in new:
        print(f"  new      {patched.registers[base]} {patched.cells[patched.registers[base]]['master']}")
    for base in args.changed:
        print(f"  changed  {patched.registers[base]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
