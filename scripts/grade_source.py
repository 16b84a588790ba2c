#!/usr/bin/env python3
"""Write the design description and file list of the 1,188 MHz speed grade.

The grade's source is release 1.4's patched copy. Its description differs from release 1.4's in
the core clock's period and target (0.84175 ns) and in the functional constraints that the
description names; the sources, bench, model and cases stay those of the copy.
"""
import argparse
import json
import os
import shutil

GRADE_PERIOD_NS = 0.84175


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="folder with release 1.4's design.json and files.f")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True, help="folder for the grade's design.json and files.f")
    args = parser.parse_args()

    with open(os.path.join(args.release, "design.json")) as handle:
        design = json.load(handle)

    cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(cores) != 1:
        raise SystemExit("release 1.4's description has no single core_clk")
    cores[0]["period_ns"] = GRADE_PERIOD_NS
    cores[0]["target_ns"] = GRADE_PERIOD_NS
    design["flow"]["sdc"] = [args.sdc]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    shutil.copyfile(os.path.join(args.release, "files.f"), os.path.join(args.out, "files.f"))


if __name__ == "__main__":
    main()
