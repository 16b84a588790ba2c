#!/usr/bin/env python3
"""Lead of the flush request over the cleared write pointer at the core side, from a path report."""
import argparse
import re
import sys

HEADER = re.compile(r"^path (\S+) (\S+) (max|min)$")
EDGE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)/(\S+) \(")
ARRIVAL = re.compile(r"^\s*([-\d.]+)\s+data arrival time$")


def read_paths(path):
    """(label, corner, side) -> data arrival after the capture register's clock, in ps."""
    paths = {}
    key = None
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        header = HEADER.match(line)
        if header:
            key = header.groups()
            paths[key] = {"edges": [], "clock_pins": [], "arrival": None}
            continue
        if key is None:
            continue
        record = paths[key]
        edge = EDGE.match(line)
        if edge:
            record["edges"].append(float(edge.group(2)))
        pin = PIN.match(line)
        if pin and pin.group(4) == "CLK":
            record["clock_pins"].append(float(pin.group(2)))
        arrival = ARRIVAL.match(line)
        if arrival and record["arrival"] is None:
            record["arrival"] = float(arrival.group(1))
    results = {}
    for key, record in paths.items():
        if len(record["edges"]) != 2 or len(record["clock_pins"]) != 2 or record["arrival"] is None:
            sys.exit(f"unparsed path {' '.join(key)}: {record}")
        launch_edge, capture_edge = record["edges"]
        capture_clock = record["clock_pins"][1] - capture_edge
        results[key] = record["arrival"] - launch_edge - capture_clock
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--period-ps", type=float, required=True, help="core period, the lead of the third stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    results = read_paths(args.report)
    labels = sorted({key[0] for key in results})
    if "request" not in labels or not any(label.startswith("gray") for label in labels):
        sys.exit("the report holds no request or no pointer path")
    lines = ["corner  request late  pointer bit early  lag of the request  lead of the extra stage"]
    worst = None
    for corner in ("slow", "fast"):
        if (("request", corner, "max") not in results):
            sys.exit(f"no {corner} corner in the report")
        request = results[("request", corner, "max")]
        bit, early = min(((label, results[(label, corner, "min")]) for label in labels if label != "request"),
                         key=lambda item: item[1])
        lag = request - early
        worst = lag if worst is None else max(worst, lag)
        lines.append(f"{corner:6}  {request:10.1f}  {bit:>6} {early:9.1f}  {lag:16.1f}  {args.period_ps:20.1f}")
    lines.append(f"worst lag {worst:.1f} ps against {args.period_ps:.1f} ps: "
                 + ("exposed" if worst >= args.period_ps else f"{args.period_ps - worst:.1f} ps to spare"))
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if worst >= args.period_ps else 0


if __name__ == "__main__":
    sys.exit(main())
