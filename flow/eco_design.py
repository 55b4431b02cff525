#!/usr/bin/env python3
"""Design description of an ECO's patched copy of the RTL and bench."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design's design.json")
    parser.add_argument("--src", required=True, help="folder of the patched copy")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [f"{args.src}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{args.src}/{name}" for name in design["bench"]["files"]]
    if args.bench_define:
        design["bench"]["defines"] = list(design["bench"].get("defines") or []) + args.bench_define
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=1)


if __name__ == "__main__":
    main()
