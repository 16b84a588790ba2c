#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import ChainMap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones as cones  # noqa: E402

CLOCK_PINS = ("CLK", "clk")
SEARCH_BITS = 2048
CHECK_BITS = 8192
NET_PREFIX = "eco12_net"
CELL_PREFIX = "eco12_cell"
BUFFER = re.compile(r"^(BUF|HB)")


class Values:
    """Random values of one netlist's nets, from one variable per register output and input port."""

    def __init__(self, netlist, functions, stimulus, width):
        self.netlist = netlist
        self.width = width
        leaves = {}
        for name in netlist.cells:
            if netlist.is_sequential(name):
                base = cones.register_name(name)
                for pin, net in netlist.pins(name, "outputs").items():
                    leaves[net] = stimulus.setdefault((base, pin), random.getrandbits(width))
        for port, direction in netlist.ports.items():
            if direction == "input":
                leaves[port] = stimulus.setdefault(("port", port), random.getrandbits(width))
        self.evaluator = cones.Evaluator(netlist, functions, leaves, width)
        self.functions = functions

    def net(self, net):
        return self.evaluator.net(net)

    def over(self, values):
        evaluator = cones.Evaluator(self.netlist, self.functions, {}, self.width)
        evaluator.values = values
        return evaluator


def input_pins(netlist, skip):
    pins = {}
    for base, name in netlist.registers.items():
        if base in skip:
            continue
        for pin, net in netlist.pins(name, "inputs").items():
            if pin not in CLOCK_PINS:
                pins[(base, pin)] = net
    return pins


def fan_in(netlist, nets):
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None or netlist.is_sequential(driver[0]):
            continue
        pending += list(netlist.pins(driver[0], "inputs").values())
    return seen


def fan_out(netlist, net, pins):
    """Nets after a net up to register inputs, and the register input pins that it reaches."""
    seen = set()
    reached = set()
    pending = [net]
    while pending:
        current = pending.pop()
        for load, pin in netlist.loads.get(current, []):
            if netlist.is_sequential(load):
                key = (cones.register_name(load), pin)
                if key in pins:
                    reached.add(key)
                continue
            for output in netlist.pins(load, "outputs").values():
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return seen, reached


def rectify(released, patched, functions, replaced, usable, log):
    """Released nets whose loads move to a patched net, chosen greedily until every register input
    pin computes what the patched netlist computes. Returns the moves and the changed pins."""
    random.seed(2)
    stimulus = {}
    width = SEARCH_BITS
    full = (1 << width) - 1
    left = Values(released, functions, stimulus, width)
    right = Values(patched, functions, stimulus, width)
    left_pins = input_pins(released, replaced)
    right_pins = input_pins(patched, replaced)
    wanted = {key: right.net(net) for key, net in right_pins.items() if key in left_pins}
    original = {key: left.net(net) for key, net in left_pins.items()}
    targets = {key for key in wanted if original[key] != wanted[key]}
    if set(left_pins) - set(wanted):
        raise ValueError(f"register pins missing in the patched netlist: {sorted(set(left_pins) - set(wanted))[:5]}")

    # candidates: patched nets feeding the changed pins whose functions the release lacks
    known = set(left.evaluator.values.values())
    candidates = []
    for net in sorted(fan_in(patched, [right_pins[key] for key in targets])):
        try:
            value = right.net(net)
        except KeyError:
            continue
        if value not in known and value ^ full not in known:
            candidates.append(net)
    cost = {net: len(fan_in(patched, [net])) for net in candidates}

    values = dict(left.evaluator.values)
    current = dict(original)
    moves = []
    while True:
        open_pins = {key for key in targets if current[key] != wanted[key]}
        if not open_pins:
            break
        best = None
        moved = {move[0] for move in moves}
        for net in sorted(fan_in(released, [left_pins[key] for key in open_pins])):
            driver = released.driver.get(net)
            if (driver is None or driver[0] is None or released.is_sequential(driver[0]) or net in moved
                    or not usable(net) or net not in values):
                continue
            cone, reached = fan_out(released, net, left_pins)
            if not reached & open_pins:
                continue
            kept = {name: value for name, value in values.items() if name not in cone}
            for candidate in candidates:
                for inverted in (False, True):
                    value = right.net(candidate) ^ (full if inverted else 0)
                    if value == values[net]:
                        continue
                    evaluator = left.over(ChainMap({net: value}, kept))
                    gain = 0
                    for key in reached:
                        result = evaluator.net(left_pins[key])
                        if key in targets:
                            if result == wanted[key]:
                                gain += current[key] != wanted[key]
                            elif current[key] == wanted[key]:
                                break
                        elif result != original[key]:
                            break
                    else:
                        rank = (gain, not inverted, -cost[candidate])
                        if gain and (best is None or rank > best[0]):
                            best = (rank, net, candidate, inverted, cone)
        if best is None:
            raise ValueError(f"no move mends {len(open_pins)} changed pins, among them {sorted(open_pins)[:3]}")
        rank, net, candidate, inverted, cone = best
        moves.append((net, candidate, inverted))
        log.append(f"  move     loads of {net} to {'the complement of ' if inverted else ''}{candidate} "
                   f"({rank[0]} pins mended)")
        for name in cone:
            values.pop(name, None)
        values[net] = right.net(candidate) ^ (full if inverted else 0)
        evaluator = left.over(values)
        current = {key: evaluator.net(pin) for key, pin in left_pins.items()}
    return moves, targets


def check_moves(released, patched, functions, replaced, moves):
    """Every register input pin of the edited release against the patched netlist, with new random values."""
    random.seed(3)
    stimulus = {}
    width = CHECK_BITS
    full = (1 << width) - 1
    left = Values(released, functions, stimulus, width)
    right = Values(patched, functions, stimulus, width)
    values = dict(left.evaluator.values)
    for net, candidate, inverted in moves:
        values[net] = right.net(candidate) ^ (full if inverted else 0)
    evaluator = left.over(values)
    right_pins = input_pins(patched, replaced)
    differ = []
    changed = set()
    for key, pin in input_pins(released, replaced).items():
        if evaluator.net(pin) != right.net(right_pins[key]):
            differ.append(key)
        if left.net(pin) != right.net(right_pins[key]):
            changed.add(key[0])
    return differ, changed


def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the release as synthesized and edited")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers whose inputs change, as listed; * matches any text")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell functions")
    parser.add_argument("--out", required=True, help="the edit")
    parser.add_argument("--replaced-out", required=True, help="released flops that new instances replace")
    parser.add_argument("--moves-out", required=True, help="released nets whose loads move to the edit's nets")
    parser.add_argument("--changed-out", required=True, help="registers whose inputs change")
    args = parser.parse_args()

    try:
        masters = cones.read_lef(args.lef)
        released = cones.Netlist(args.released, masters)
        patched = cones.Netlist(args.patched, masters)
        routed = cones.Netlist(args.routed, masters)
    except (OSError, ValueError) as error:
        print(f"eco cones: {error}")
        return 1
    functions = cones.read_functions(args.liberty)

    new = sorted(set(patched.registers) - set(released.registers))
    lost = sorted(set(released.registers) - set(patched.registers))
    if lost or not new:
        print(f"eco cones: {len(new)} new registers, {len(lost)} released ones missing in the patched netlist"
              + (f" ({' '.join(lost[:5])})" if lost else ""))
        return 1
    if set(patched.ports) != set(released.ports):
        print("eco cones: the two netlists have different ports")
        return 1

    # a register that synthesis names otherwise (another cell suffix) gets a new instance in place of the released one
    replaced = sorted(base for base in set(patched.registers) & set(released.registers)
                      if patched.registers[base] != released.registers[base])
    for base in replaced:
        if routed.registers.get(base) != released.registers[base]:
            print(f"eco cones: replaced register {base} is not in the routed netlist as {released.registers[base]}")
            return 1

    # A released net can only be moved where the layout still drives it from the same pin and every
    # released load reaches it, directly or through buffers that repair put in.
    def usable(net):
        driver = released.driver.get(net)
        if cones.PLAIN_NET.match(net) is None or routed.driver.get(net) != driver:
            return False
        for load, pin in released.loads.get(net, []):
            if load not in routed.cells:
                return False
            reached = routed.cells[load]["pins"].get(pin)
            while reached != net:
                source = routed.driver.get(reached)
                if source is None or source[0] is None or not BUFFER.match(routed.cells[source[0]]["master"]):
                    return False
                reached = routed.cells[source[0]]["pins"].get("A")
        return True

    log = []
    try:
        moves, targets = rectify(released, patched, functions, set(replaced), usable, log)
    except (KeyError, ValueError) as error:
        print(f"eco cones: {error}")
        return 1
    differ, changed = check_moves(released, patched, functions, set(replaced), moves)
    if differ:
        print(f"eco cones: {len(differ)} register pins still differ after the moves: {sorted(differ)[:5]}")
        return 1
    changed |= {key[0] for key in targets}

    # the listed changed registers must be exactly those whose inputs compute something else
    patterns = [pattern(text) for text in args.changed]
    unmatched = [text for text, compiled in zip(args.changed, patterns)
                 if not any(compiled.match(base) for base in changed)]
    missing = sorted(base for base in changed if not any(compiled.match(base) for compiled in patterns))
    extra = sorted(base for base in set(released.registers) - changed - set(replaced)
                   if any(compiled.match(base) for compiled in patterns))
    if missing or extra or unmatched:
        Path(args.changed_out).write_text("".join(f"{base}\n" for base in sorted(changed)))
        print(f"eco cones: the changed registers differ from the list: {len(missing)} not listed"
              + (f" ({' '.join(missing[:8])})" if missing else "") + f", {len(extra)} listed but unchanged"
              + (f" ({' '.join(extra[:8])})" if extra else "") + f", entries that match nothing: "
              + (" ".join(unmatched) or "none"))
        return 1

    # cones of the new and replaced registers and of the moved-to nets, with released nets taken where they agree
    targets = new + replaced
    roots = [net for base in targets for pin, net in patched.pins(patched.registers[base], "inputs").items()
             if pin not in CLOCK_PINS] + [move[1] for move in moves]
    cone_cells, leaves, nets = extract(patched, released, set(new), roots)
    full_size = len(cone_cells)
    taken = cones.reuse(patched, released, routed, functions, cone_cells, leaves)
    cone_cells, nets = copied_cone(patched, roots, leaves, taken)
    leaves = {net: leaf for net, leaf in leaves.items() if net in nets}
    for net, (match, inverted) in taken.items():
        if inverted and f"{net}_released" in nets:
            leaves[f"{net}_released"] = ("net", match)
        elif not inverted and net in nets:
            leaves[net] = ("net", match)
    for net, candidate, inverted in moves:
        if inverted:
            name = f"{candidate}_moved"
            cone_cells[name] = {"master": cones.INVERTER, "pins": {"A": candidate, "Y": name}}
            nets.add(name)

    edit_cells = set(cone_cells) | {patched.registers[base] for base in targets}
    register_outputs = set()
    for base in new:
        for net in patched.pins(patched.registers[base], "outputs").values():
            outside = [load for load, _ in patched.loads.get(net, []) if load not in edit_cells]
            if outside or patched.ports.get(net) == "output":
                print(f"eco cones: new register {base} also drives {' '.join(outside[:3]) or net}")
                return 1
            register_outputs.add(net)
    edit_net = {net: cones.new_name(NET_PREFIX, net) for net in nets | register_outputs}

    lines = []
    for net in sorted(edit_net):
        if net in leaves:
            lines.append(" ".join(["leaf", edit_net[net]] + list(leaves[net])))
        else:
            lines.append(f"net {edit_net[net]}")
    for base in new:
        instance = patched.registers[base]
        lines.append(f"register new {base} {instance} {patched.cells[instance]['master']}")
    for base in replaced:
        lines.append(f"register changed {base}")
    for name in sorted(cone_cells):
        lines.append(f"cell {cones.new_name(CELL_PREFIX, name)} {cone_cells[name]['master']}")
    for base in targets:
        instance = patched.registers[base]
        connected = patched.pins(instance, "inputs")
        if base in new:
            connected.update(patched.pins(instance, "outputs"))
        for pin, net in sorted(connected.items()):
            if pin not in CLOCK_PINS:
                lines.append(f"register_pin {base} {pin} {edit_net[net]}")
            elif base in new:
                if patched.driver.get(net, (0,))[0] is not None:
                    print(f"eco cones: the clock of {base} does not come straight from a port")
                    return 1
                lines.append(f"clock {base} {pin} {net}")
    for name in sorted(cone_cells):
        for pin, net in sorted(cone_cells[name]["pins"].items()):
            if net in edit_net:
                lines.append(f"pin {cones.new_name(CELL_PREFIX, name)} {pin} {edit_net[net]}")

    move_lines = []
    for net, candidate, inverted in moves:
        source = f"{candidate}_moved" if inverted else candidate
        leaf = leaves.get(source)
        if leaf is None:
            move_lines.append(f"{net} edit {edit_net[source]}")
        elif leaf[0] == "net":
            move_lines.append(f"{net} net {leaf[1]}")
        else:
            print(f"eco cones: move of {net} to a {leaf[0]} is not handled")
            return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.moves_out).write_text("".join(line + "\n" for line in move_lines))
    Path(args.replaced_out).write_text("".join(
        f"{base} {released.registers[base]} {patched.registers[base]} {patched.cells[patched.registers[base]]['master']}\n"
        for base in replaced))
    Path(args.changed_out).write_text("".join(f"{released.registers[base]}\n" for base in sorted(changed)))

    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"eco cones: {len(new)} new registers, {len(replaced)} replaced, {len(changed)} changed as listed, "
          f"{len(moves)} released nets moved, {len(cone_cells)} cells to copy of {full_size} in the cones, "
          f"{len(edit_net)} nets, leaves: {kinds.get('register', 0)} register outputs, {kinds.get('port', 0)} ports, "
          f"{kinds.get('net', 0)} released gates' outputs")
    for base in new:
        print(f"  new      {patched.registers[base]} {patched.cells[patched.registers[base]]['master']}")
    for base in replaced:
        print(f"  replaced {released.registers[base]} by {patched.registers[base]}")
    print("\n".join(log))
    return 0


def extract(patched, released, new_registers, roots):
    cone_cells = {}
    leaves = {}
    nets = set()
    pending = list(roots)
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
            base = cones.register_name(cell)
            if base not in new_registers:
                if base not in released.registers:
                    raise ValueError(f"leaf register {base} is neither new nor released")
                leaves[net] = ("register", base, pin)
            continue
        cone_cells[cell] = patched.cells[cell]
        pending += list(patched.pins(cell, "inputs").values())
    return cone_cells, leaves, nets


def copied_cone(patched, roots, leaves, taken):
    cells = {}
    nets = set()
    pending = list(roots)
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
                cells[f"{net}_inverted"] = {"master": cones.INVERTER, "pins": {"A": f"{net}_released", "Y": net}}
                nets.add(f"{net}_released")
            continue
        cell, _ = patched.driver[net]
        if patched.is_sequential(cell):
            continue
        cells[cell] = patched.cells[cell]
        pending += list(patched.pins(cell, "inputs").values())
    return cells, nets


if __name__ == "__main__":
    sys.exit(main())
