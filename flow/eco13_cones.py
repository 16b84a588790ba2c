#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
import tempfile
from collections import ChainMap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones as cones  # noqa: E402

CLOCK_PINS = ("CLK", "clk")
SEARCH_BITS = 2048
CHECK_BITS = 8192
BUFFER = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^(DFF|SDF)")
SPLIT = "BUFx2_ASAP7_75t_L"
ROUNDS = 8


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


# A load pin of a flop's output can move alone to a new register's output. The analysis gives the pin
# a net of its own, driven from the flop's net through a buffer that the layout never sees.
def split(netlist, cell, pin):
    net = netlist.cells[cell]["pins"][pin]
    name = f"{net}@{cell}/{pin}"
    buffer = f"split@{cell}/{pin}"
    netlist.cells[buffer] = {"master": SPLIT, "pins": {"A": net, "Y": name}}
    netlist.cells[cell]["pins"][pin] = name
    netlist.loads[net].remove((cell, pin))
    netlist.loads[net].append((buffer, "A"))
    netlist.loads[name] = [(cell, pin)]
    netlist.driver[name] = (buffer, "Y")
    return name


def unsplit(netlist, name):
    buffer, _ = netlist.driver.pop(name)
    net = netlist.cells.pop(buffer)["pins"]["A"]
    (cell, pin), = netlist.loads.pop(name)
    netlist.cells[cell]["pins"][pin] = net
    netlist.loads[net].remove((buffer, "A"))
    netlist.loads[net].append((cell, pin))


def split_pin(name):
    net, _, place = name.partition("@")
    cell, _, pin = place.rpartition("/")
    return net, cell, pin


def plant(stimulus, planted, width):
    """Random values whose lowest bits hold the given assignments of leaf variables, one bit each."""
    for position, assignment in enumerate(planted):
        for key, bit in assignment.items():
            value = stimulus.setdefault(key, random.getrandbits(width))
            stimulus[key] = (value & ~(1 << position)) | (bit << position)


def rectify(released, patched, functions, replaced, usable, usable_pin, log, planted):
    """Released nets whose loads move to a patched net, chosen greedily until every register input
    pin computes what the patched netlist computes. Returns the moves and the changed pins."""
    random.seed(2)
    stimulus = {}
    width = SEARCH_BITS
    plant(stimulus, planted, width)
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
    new_outputs = [net for net in candidates if patched.driver[net][0] is not None
                   and patched.is_sequential(patched.driver[net][0])]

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
            if (driver is None or driver[0] is None or net in moved or not usable(net) or net not in values
                    or (released.is_sequential(driver[0]) and not FLOP.match(released.cells[driver[0]]["master"]))):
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
        # only flops that the released cones read and the patched ones no longer do
        dropped = set()
        for key in open_pins:
            dropped |= cone_support(released, left_pins[key], {}) - cone_support(patched, right_pins[key], {})
        flop_nets = {released.cells[released.registers[base]]["pins"][pin] for base, pin in dropped
                     if base != "port" and base in released.registers}
        for net in sorted(flop_nets):
            driver = released.driver.get(net)
            if driver is None or driver[0] is None or not FLOP.match(released.cells[driver[0]]["master"]):
                continue
            loads = [load for load in released.loads.get(net, []) if not load[0].startswith("split@")]
            if len(loads) < 2:
                continue
            for cell, pin in loads:
                if not usable_pin(net, cell, pin):
                    continue
                name = split(released, cell, pin)
                cone, reached = fan_out(released, name, left_pins)
                if reached & open_pins:
                    kept = {other: value for other, value in values.items() if other not in cone}
                    for candidate in new_outputs:
                        for inverted in (False, True):
                            value = right.net(candidate) ^ (full if inverted else 0)
                            evaluator = left.over(ChainMap({name: value}, kept))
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
                                    best = (rank, (cell, pin), candidate, inverted, cone)
                unsplit(released, name)
        if best is None:
            raise ValueError(f"no move mends {len(open_pins)} changed pins, among them {sorted(open_pins)[:3]}")
        rank, net, candidate, inverted, cone = best
        if isinstance(net, tuple):
            net = split(released, *net)
        moves.append((net, candidate, inverted))
        moved_what = "pin {1}/{2} of {0}".format(*split_pin(net)) if "@" in net else f"loads of {net}"
        log.append(f"  move     {moved_what} to {'the complement of ' if inverted else ''}{candidate} "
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


# Random values find most changes, but not one that shows only for a rare input, such as one register
# address. Pins whose cones read other register outputs in the two netlists, and every pin that a
# move reaches, are therefore compared exactly, by a miter of the two cones given to a SAT solver.
def leaf_key(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        raise ValueError(f"net {net} has no driver")
    if driver[0] is None:
        return ("port", net)
    if netlist.is_sequential(driver[0]):
        return (cones.register_name(driver[0]), driver[1])
    return None


def cone_support(netlist, net, memo):
    pending = [net]
    while pending:
        current = pending[-1]
        if current in memo:
            pending.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            memo[current] = frozenset([key])
            pending.pop()
            continue
        inputs = list(netlist.pins(netlist.driver[current][0], "inputs").values())
        open_inputs = [value for value in inputs if value not in memo]
        if open_inputs:
            pending += open_inputs
            continue
        memo[current] = frozenset().union(*(memo[value] for value in inputs))
        pending.pop()
    return memo[net]


class Miter:
    """Clauses of two cones over shared leaf variables; a released net may stand for a patched one."""

    def __init__(self, released, patched, functions, overrides):
        self.sides = {"released": released, "patched": patched}
        self.functions = functions
        self.overrides = overrides
        self.variables = {}
        self.literals = {}
        self.clauses = []
        self.count = 0
        self.tables = {}

    def fresh(self):
        self.count += 1
        return self.count

    def table(self, master, pin, inputs):
        key = (master, pin, tuple(inputs))
        if key not in self.tables:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise ValueError(f"no function for {master} pin {pin}")
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> position) & 1 for position, name in enumerate(inputs)}
                rows.append(eval(function, {"__builtins__": {}}, values) & 1)
            self.tables[key] = rows
        return self.tables[key]

    def literal(self, side, net):
        pending = [(side, net)]
        while pending:
            current = pending[-1]
            if current in self.literals:
                pending.pop()
                continue
            current_side, current_net = current
            if current_side == "released" and current_net in self.overrides:
                target, inverted = self.overrides[current_net]
                if ("patched", target) not in self.literals:
                    pending.append(("patched", target))
                    continue
                value = self.literals[("patched", target)]
                self.literals[current] = -value if inverted else value
                pending.pop()
                continue
            netlist = self.sides[current_side]
            key = leaf_key(netlist, current_net)
            if key is not None:
                if key not in self.variables:
                    self.variables[key] = self.fresh()
                self.literals[current] = self.variables[key]
                pending.pop()
                continue
            cell, pin = netlist.driver[current_net]
            inputs = netlist.pins(cell, "inputs")
            open_inputs = [(current_side, value) for value in inputs.values() if (current_side, value) not in self.literals]
            if open_inputs:
                pending += open_inputs
                continue
            names = sorted(inputs)
            rows = self.table(netlist.cells[cell]["master"], pin, names)
            output = self.fresh()
            input_literals = [self.literals[(current_side, inputs[name])] for name in names]
            for row, value in enumerate(rows):
                clause = [-lit if (row >> position) & 1 else lit for position, lit in enumerate(input_literals)]
                clause.append(output if value else -output)
                self.clauses.append(clause)
            self.literals[current] = output
            pending.pop()
        return self.literals[(side, net)]

    def differ(self, released_net, patched_net):
        left = self.literal("released", released_net)
        right = self.literal("patched", patched_net)
        self.clauses += [[left, right], [-left, -right]]


def solve(command, miter, folder):
    """An assignment of the leaf variables under which the two cones differ, or None where they cannot."""
    cnf = Path(folder) / "miter.cnf"
    with open(cnf, "w") as handle:
        handle.write(f"p cnf {miter.count} {len(miter.clauses)}\n")
        for clause in miter.clauses:
            handle.write(" ".join(map(str, clause)) + " 0\n")
    words = [word.format(cnf=cnf, proof=Path(folder) / "miter.proof") for word in shlex.split(command)]
    result = subprocess.run(words, capture_output=True, text=True)
    status = [line for line in result.stdout.splitlines() if line.startswith("s ")]
    if result.returncode == 10 and status == ["s SATISFIABLE"]:
        true = {int(word) for line in result.stdout.splitlines() if line.startswith("v ") for word in line.split()[1:]}
        return {key: int(variable in true) for key, variable in miter.variables.items()}
    if result.returncode == 20 and status == ["s UNSATISFIABLE"]:
        return None
    raise ValueError(f"the SAT solver gave exit {result.returncode} and {status or 'no status line'}")


def exact_check(released, patched, functions, pins, overrides, command):
    """The released pins, with the overrides, that can compute something else than their patched pins,
    each with an assignment that shows it."""
    differ = {}
    with tempfile.TemporaryDirectory() as folder:
        for key, (released_net, patched_net) in sorted(pins.items()):
            miter = Miter(released, patched, functions, overrides)
            miter.differ(released_net, patched_net)
            assignment = solve(command, miter, folder)
            if assignment is not None:
                differ[key] = assignment
    return differ


def pairs(texts, flag):
    result = []
    for text in texts:
        old, separator, new = text.partition("=")
        if not separator or not old or not new:
            raise ValueError(f"{flag} takes OLD=NEW, not {text}")
        result.append((old, new))
    return result


def under(base, prefix):
    return base == prefix or base.startswith(prefix + ".")


def clock_port(netlist, instance):
    for pin in CLOCK_PINS:
        net = netlist.cells[instance]["pins"].get(pin)
        if net is not None:
            return net
    return None


def rename(netlists, names):
    """Registers of the released netlists under their patched names, with every map rebuilt."""
    for netlist in netlists:
        for old, new in names.items():
            if old not in netlist.cells:
                raise ValueError(f"{netlist.path}: no register {old} to rename")
            netlist.cells[new] = netlist.cells.pop(old)
        rebuild(netlist)


def drop_buffers(netlist):
    """The netlist without its buffers, whose loads take the buffers' inputs. The layout's own
    buffers carry the loads of a moved net, so the edit copies none."""
    through = {}
    for name, cell in list(netlist.cells.items()):
        source, output = cell["pins"].get("A"), cell["pins"].get("Y")
        if BUFFER.match(cell["master"]) and source and output and netlist.ports.get(output) != "output":
            through[output] = source
            del netlist.cells[name]

    def origin(net):
        while net in through:
            net = through[net]
        return net

    for cell in netlist.cells.values():
        for pin, net in cell["pins"].items():
            cell["pins"][pin] = origin(net)
    rebuild(netlist)
    return len(through)


def rebuild(netlist):
    netlist.driver = {}
    netlist.loads = {}
    for name, cell in netlist.cells.items():
        master = netlist.masters[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin in master["outputs"]:
                netlist.driver[net] = (name, pin)
            elif pin in master["inputs"]:
                netlist.loads.setdefault(net, []).append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = (None, port)
    netlist.registers = {cones.register_name(name): name for name in netlist.cells if netlist.is_sequential(name)}


def pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the release as synthesized and edited")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers whose inputs change, as listed; * matches any text")
    parser.add_argument("--replaced-by", nargs="*", default=[],
                        help="released registers that a new one of another name replaces, as OLD=NEW")
    parser.add_argument("--renamed", nargs="*", default=[],
                        help="released registers, or instances holding them, that keep their function under a new "
                        "name, as OLD=NEW")
    parser.add_argument("--solver", required=True,
                        help="SAT solver command with {cnf} and {proof}, exit 10 for a solution and 20 for none")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell functions")
    parser.add_argument("--out", required=True, help="the edit")
    parser.add_argument("--replaced-out", required=True, help="released flops that new instances replace")
    parser.add_argument("--moves-out", required=True, help="released nets whose loads move to the edit's nets")
    parser.add_argument("--changed-out", required=True, help="registers whose inputs change")
    parser.add_argument("--renamed-out", required=True, help="released register instances and their new names")
    parser.add_argument("--prefix", default="eco13", help="start of the new cells' and nets' names")
    args = parser.parse_args()
    net_prefix = f"{args.prefix}_net"
    cell_prefix = f"{args.prefix}_cell"

    try:
        masters = cones.read_lef(args.lef)
        released = cones.Netlist(args.released, masters)
        patched = cones.Netlist(args.patched, masters)
        routed = cones.Netlist(args.routed, masters)
    except (OSError, ValueError) as error:
        print(f"eco cones: {error}")
        return 1
    functions = cones.read_functions(args.liberty)
    buffers = drop_buffers(patched)

    # A renamed register keeps its instance in the layout under the patched name. A register replaced
    # by one of another name is analysed under the new name too, and gets a new instance below.
    try:
        replaced_by = pairs(args.replaced_by, "--replaced-by")
        renamed_prefixes = pairs(args.renamed, "--renamed")
    except ValueError as error:
        print(f"eco cones: {error}")
        return 1
    names = {}
    original = {}
    renamed = []
    for old, new_base in replaced_by:
        if old not in released.registers or new_base not in patched.registers or new_base in released.registers:
            print(f"eco cones: {old} is not a released register that the new {new_base} can replace")
            return 1
        names[released.registers[old]] = patched.registers[new_base]
        original[new_base] = released.registers[old]
    for old_prefix, new_prefix in renamed_prefixes:
        matched = [base for base in released.registers if under(base, old_prefix)]
        if not matched:
            print(f"eco cones: no released register under {old_prefix} to rename")
            return 1
        for base in matched:
            new_base = new_prefix + base[len(old_prefix):]
            instance = released.registers[base]
            if new_base not in patched.registers or new_base in released.registers:
                print(f"eco cones: renamed register {base} is not the new {new_base}")
                return 1
            if clock_port(released, instance) != clock_port(patched, patched.registers[new_base]):
                print(f"eco cones: renamed register {base} changes its clock")
                return 1
            names[instance] = new_base + instance[len(base):]
            renamed.append((base, new_base, instance, names[instance]))
    try:
        rename([released, routed], names)
    except ValueError as error:
        print(f"eco cones: {error}")
        return 1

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
    replaced = sorted(set(original) | {base for base in set(patched.registers) & set(released.registers)
                                       if patched.registers[base] != released.registers[base]})
    for base in replaced:
        original.setdefault(base, released.registers[base])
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
        # a flop's output may also feed the next scan input, which stays, but none may lie behind a buffer
        pending = [load for load, pin in routed.loads.get(net, []) if BUFFER.match(routed.cells[load]["master"])]
        while pending:
            buffer = pending.pop()
            for output in routed.pins(buffer, "outputs").values():
                for load, pin in routed.loads.get(output, []):
                    if pin == "SI":
                        return False
                    if BUFFER.match(routed.cells[load]["master"]):
                        pending.append(load)
        return True

    # a single load pin moves only where the layout has it on the flop's net itself
    def usable_pin(net, cell, pin):
        return (pin != "SI" and cones.PLAIN_NET.match(net) is not None and routed.driver.get(net) == released.driver.get(net)
                and cell in routed.cells and routed.cells[cell]["pins"].get(pin) == net)

    # Pins whose change shows only for rare inputs are found exactly, and their assignments join the
    # random values of the search. Each round checks every pin that the moves reach exactly, and an
    # assignment that shows a wrong move joins the values of the next round.
    left_pins = input_pins(released, set(replaced))
    right_pins = input_pins(patched, set(replaced))
    try:
        random.seed(1)
        stimulus = {}
        left = Values(released, functions, stimulus, CHECK_BITS)
        right = Values(patched, functions, stimulus, CHECK_BITS)
        shown = {key[0] for key, net in left_pins.items() if left.net(net) != right.net(right_pins[key])}
        released_memo, patched_memo = {}, {}
        suspects = {key: (net, right_pins[key]) for key, net in left_pins.items() if key[0] not in shown
                    and cone_support(released, net, released_memo) != cone_support(patched, right_pins[key], patched_memo)}
        hidden = exact_check(released, patched, functions, suspects, {}, args.solver)
        planted = list(hidden.values())
        copied = []
        moves = []
        for round_number in range(1, ROUNDS + 1):
            log = []
            for net, _, _ in moves:
                if "@" in net:
                    unsplit(released, net)
            moves = []
            try:
                moves, targets = rectify(released, patched, functions, set(replaced) | set(copied), usable,
                                         usable_pin, log, planted)
            except ValueError as error:
                if copied or not hidden:
                    raise
                # a register that no move mends gets its whole patched cone
                copied = sorted({key[0] for key in hidden})
                planted = []
                log.append(f"  no move for the exactly found pins ({error}), so their cones are copied")
                continue
            overrides = {net: (candidate, inverted) for net, candidate, inverted in moves}
            reached = set(hidden)
            for net, _, _ in moves:
                reached |= fan_out(released, net, left_pins)[1]
            edited = {key: (left_pins[key], right_pins[key]) for key in reached if key[0] not in copied}
            broken = exact_check(released, patched, functions, edited, overrides, args.solver)
            if not broken:
                break
            planted += list(broken.values())
        else:
            print(f"eco cones: after {ROUNDS} rounds the exact check still finds {len(broken)} pins that the moves "
                  f"leave wrong: {sorted(broken)[:5]}")
            return 1
    except (KeyError, ValueError) as error:
        print(f"eco cones: {error}")
        return 1
    differ, changed = check_moves(released, patched, functions, set(replaced) | set(copied), moves)
    if differ:
        print(f"eco cones: {len(differ)} register pins still differ after the moves: {sorted(differ)[:5]}")
        return 1
    changed |= {key[0] for key in targets} | {key[0] for key in hidden}
    log.append(f"  exact    {len(suspects)} pins whose cones read other registers, {len(hidden)} of them changed; "
               f"{len(edited)} pins after the moves equal in round {round_number}")
    kept = [base for base, new_base, _, _ in renamed if new_base in changed]
    if kept:
        print(f"eco cones: renamed registers whose next state changes, so they are no renames: {' '.join(kept)}")
        return 1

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
    targets = new + replaced + copied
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
            if net in {move[1] for move in moves}:
                outside = []
            if outside or patched.ports.get(net) == "output":
                print(f"eco cones: new register {base} also drives {' '.join(outside[:3]) or net}")
                return 1
            register_outputs.add(net)
    edit_net = {net: cones.new_name(net_prefix, net) for net in nets | register_outputs}

    lines = []
    for net in sorted(edit_net):
        if net in leaves:
            lines.append(" ".join(["leaf", edit_net[net]] + list(leaves[net])))
        else:
            lines.append(f"net {edit_net[net]}")
    for base in new:
        instance = patched.registers[base]
        lines.append(f"register new {base} {instance} {patched.cells[instance]['master']}")
    for base in replaced + copied:
        lines.append(f"register changed {base}")
    for name in sorted(cone_cells):
        lines.append(f"cell {cones.new_name(cell_prefix, name)} {cone_cells[name]['master']}")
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
                lines.append(f"pin {cones.new_name(cell_prefix, name)} {pin} {edit_net[net]}")

    move_lines = []
    for net, candidate, inverted in moves:
        source = f"{candidate}_moved" if inverted else candidate
        leaf = leaves.get(source)
        moved = "pin {1} {2} {0}".format(*split_pin(net)) if "@" in net else f"net {net}"
        if leaf is None:
            move_lines.append(f"{moved} edit {edit_net[source]}")
        elif leaf[0] == "net":
            move_lines.append(f"{moved} net {leaf[1]}")
        else:
            print(f"eco cones: move of {net} to a {leaf[0]} is not handled")
            return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.moves_out).write_text("".join(line + "\n" for line in move_lines))
    Path(args.replaced_out).write_text("".join(
        f"{base} {original[base]} {patched.registers[base]} {patched.cells[patched.registers[base]]['master']}\n"
        for base in replaced))
    Path(args.renamed_out).write_text("".join(f"{old} {new_instance}\n" for _, _, old, new_instance in renamed))
    Path(args.changed_out).write_text("".join(f"{released.registers[base]}\n" for base in sorted(changed)))

    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"eco cones: {len(new)} new registers, {len(replaced)} replaced, {len(changed)} changed as listed, "
          f"{len(renamed)} renamed, {len(copied)} copied whole, {len(moves)} released nets moved, {len(cone_cells)} cells to copy of {full_size} in the cones, "
          f"{len(edit_net)} nets, leaves: {kinds.get('register', 0)} register outputs, {kinds.get('port', 0)} ports, "
          f"{kinds.get('net', 0)} released gates' outputs, {buffers} buffers of the patched netlist left out")
    for base in new:
        print(f"  new      {patched.registers[base]} {patched.cells[patched.registers[base]]['master']}")
    for base in replaced:
        print(f"  replaced {original[base]} by {patched.registers[base]}")
    for base, new_base, _, _ in renamed:
        print(f"  renamed  {base} to {new_base}, with its clock and next state")
    for base in copied:
        print(f"  copied   {patched.registers[base]}, whose change the random values miss")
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
