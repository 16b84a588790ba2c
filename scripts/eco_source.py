#!/usr/bin/env python3
"""Write the design description and file list of the patched copy, with paths from the project's root."""
import argparse
import json
import os


def prefixed(prefix, paths):
    return [os.path.join(prefix, path) for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the patched copy")
    parser.add_argument("--out", required=True, help="folder for design.json and files.f")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    # sources, bench and model come from the copy; the specification stays the project's
    design["files"] = prefixed(args.source, design["files"])
    design["inc"] = prefixed(args.source, design.get("inc") or [])
    bench = design["bench"]
    bench["files"] = prefixed(args.source, bench["files"])
    bench["inc"] = prefixed(args.source, bench.get("inc") or [])
    bench["data"] = prefixed(args.source, bench.get("data") or [])
    defines = bench.get("defines") or []
    defines.append(f"CASE_ROOT=\"{os.path.join(args.source, 'tests/cases')}/\"")
    bench["defines"] = defines
    if design.get("model"):
        design["model"] = os.path.join(args.source, design["model"])

    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    with open(os.path.join(args.source, "rtl/files.f")) as handle:
        entries = [line.strip() for line in handle if line.strip()]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for entry in entries:
            handle.write(os.path.join(args.source, entry) + "\n")


if __name__ == "__main__":
    main()
