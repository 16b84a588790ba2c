import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

# rule geometry, in microns from the die's west edge
RESERVED_FIRST = 0.016
RESERVED_STEP = 0.192
STOCK_PITCH = 0.064

NET_START = re.compile(r"^\s*- (\S+)")
VERTICAL_M7 = re.compile(r"((?:NEW|\+ ROUTED) M7 (?:\S+ )?\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*\(\s*\*\s+-?\d+\s*\))")


def net_entries(lines):
    """(first line, last line, name) of every net in the NETS section"""
    entries = []
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            found = NET_START.match(line)
            if found:
                start = (index, found.group(1))
            if start and line.rstrip().endswith(";"):
                entries.append((start[0], index, start[1]))
                start = None
    return entries


def move_wire(lines, want_trunk, place):
    """moves the first vertical M7 wire of a trunk net, or of a signal net, to the x that place gives"""
    for first, last, name in net_entries(lines):
        text = " ".join(lines[first:last + 1])
        trunk = "NONDEFAULTRULE clock_trunk" in text
        clock = "USE CLOCK" in text
        if want_trunk and not trunk or not want_trunk and clock:
            continue
        for index in range(first, last + 1):
            found = VERTICAL_M7.search(lines[index])
            if found:
                old_x = int(found.group(2))
                new_x = place(old_x)
                lines[index] = lines[index][:found.start()] + found.group(1) + str(new_x) + found.group(3) \
                    + lines[index][found.end():]
                return name, old_x, new_x
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", required=True, help="command of the report, with {def_file} and {report}")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_x = int(re.search(r"DIEAREA \(\s*(-?\d+)", text).group(1))
    first = round(RESERVED_FIRST * units)
    step = round(RESERVED_STEP * units)
    pitch = round(STOCK_PITCH * units)

    def reserved_below(x):
        return die_x + first + (x - die_x - first) // step * step

    probes = [
        ("trunk wire on the stock track beside a reserved one", True, lambda x: reserved_below(x) + pitch,
         "clock trunks"),
        ("signal wire on a reserved track", False, reserved_below, "reserved tracks"),
    ]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = []
    for title, want_trunk, place, item in probes:
        lines = text.splitlines()
        moved = move_wire(lines, want_trunk, place)
        if moved is None:
            print(f"probe '{title}': no vertical M7 wire to move")
            failed.append(title)
            continue
        name, old_x, new_x = moved
        stem = item.replace(" ", "_")
        probe_def = work / f"{stem}.def"
        probe_def.write_text("\n".join(lines) + "\n")
        command = args.check.format(def_file=probe_def, report=work / f"{stem}.rpt")
        run = subprocess.run(shlex.split(command), capture_output=True, text=True)
        (work / f"{stem}.log").write_text(run.stdout + run.stderr)
        missed = re.search(rf"^MISS\s+{item}$", run.stdout, re.MULTILINE) is not None
        verdict = run.returncode == 1 and missed
        print(f"probe '{title}': net {name} moved from x {old_x / units:.3f} to {new_x / units:.3f} um; "
              f"the report {'fails' if run.returncode == 1 else 'passes' if run.returncode == 0 else 'stops'}"
              f"{' on ' + item if missed else ''}: {'as it must' if verdict else 'NOT AS EXPECTED'}")
        if not verdict:
            failed.append(title)
    print(f"{'FAIL' if failed else 'PASS'}: the manufacturability report fails on {len(probes) - len(failed)} of "
          f"{len(probes)} bad layouts")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
