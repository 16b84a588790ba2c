#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "timeunit", "timeprecision"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    depth = 0
    for word in words:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        if word == ";" and depth == 0:
            yield statement
            statement = []
        elif word in ("endmodule",) and depth == 0:
            if statement:
                yield statement
            yield [word]
            statement = []
        else:
            statement.append(word)
    if statement:
        yield statement


def read_modules(path):
    modules = {}
    current = None
    for statement in statements(tokens(Path(path).read_text())):
        head = statement[0]
        if head == "module":
            current = statement[1]
            modules[current] = Counter()
        elif head == "endmodule":
            current = None
        elif current is None:
            raise ValueError(f"statement outside a module: {' '.join(statement[:6])}")
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 3 and re.fullmatch(r"[A-Za-z_][\w$]*", head):
            at = 1
            if statement[1] == "#":
                depth = 0
                for at in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[at], 0)
                    if depth == 0:
                        break
                at += 1
            if at + 1 >= len(statement) or statement[at + 1] != "(":
                raise ValueError(f"unparsed statement in {current}: {' '.join(statement[:6])}")
            modules[current][head] += 1
        else:
            raise ValueError(f"unparsed statement in {current}: {' '.join(statement[:6])}")
    if current is not None:
        raise ValueError(f"module {current} has no endmodule")
    return modules


def flatten(modules, name, counts, weight, trail):
    if name in trail:
        raise ValueError(f"module {name} instantiates itself")
    for kind, count in modules[name].items():
        if kind in modules:
            flatten(modules, kind, counts, weight * count, trail + [name])
        else:
            counts[kind] += weight * count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
    except (OSError, ValueError) as error:
        print(f"slvt share: {args.netlist}: {error}")
        return 1
    if args.top not in modules:
        print(f"slvt share: {args.netlist} has no module {args.top}")
        return 1

    counts = Counter()
    flatten(modules, args.top, counts, 1, [])

    by_vt = Counter()
    physical = 0
    macros = 0
    unknown = []
    for kind, count in counts.items():
        if MACRO.match(kind):
            macros += count
            continue
        match = CELL.match(kind)
        if not match:
            unknown.append(kind)
            continue
        if PHYSICAL.match(match.group(1)):
            physical += count
            continue
        by_vt[match.group(2)] += count

    cells = sum(by_vt.values())
    print(f"netlist {args.netlist}, top {args.top}: {cells} standard cells "
          f"(LVT {by_vt['L']}, SLVT {by_vt['SL']}, RVT {by_vt['R']}, SRAM Vt {by_vt['SRAM']}), "
          f"{physical} taps and fillers and {macros} macros not counted")
    if unknown:
        print(f"MISS  cells of no known library: {', '.join(sorted(unknown)[:8])}")
    if cells == 0:
        print("MISS  no standard cells found")
        return 1

    share = 100.0 * by_vt["SL"] / cells
    print(f"FIGURE slvt_cells {by_vt['SL']}")
    print(f"FIGURE standard_cells {cells}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    ok = share <= args.max_percent and not unknown
    print(f"{'PASS' if ok else 'FAIL'}: SLVT share {share:.2f}% against at most {args.max_percent:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
