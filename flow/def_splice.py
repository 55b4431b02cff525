#!/usr/bin/env python3
"""Copy the wiring of the named nets from a routed DEF into another DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Yield (name, first, last) for each entry of the NETS section."""
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        match = ENTRY.match(line)
        if match and name is None:
            # Escapes differ between port nets and hierarchical names
            name = match.group(1).replace("\\", "")
            first = index
        if name is not None and line.rstrip().endswith(";"):
            yield name, first, index
            name = None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    routed_lines = open(args.routed).read().splitlines(keepends=True)
    routed = {name: routed_lines[first:last + 1]
              for name, first, last in net_entries(routed_lines) if name in wanted}
    target_lines = open(args.into).read().splitlines(keepends=True)
    places = {name: (first, last) for name, first, last in net_entries(target_lines) if name in wanted}

    missing = sorted(wanted - set(routed)) + sorted(wanted - set(places))
    if missing:
        sys.exit(f"def_splice: nets not found in both DEFs: {' '.join(missing)}")
    unrouted = [name for name, entry in routed.items() if "ROUTED" not in "".join(entry)]
    if unrouted:
        sys.exit(f"def_splice: nets without wiring in {args.routed}: {' '.join(sorted(unrouted))}")

    out = []
    position = 0
    for name, (first, last) in sorted(places.items(), key=lambda item: item[1][0]):
        out.extend(target_lines[position:first])
        out.extend(routed[name])
        position = last + 1
    out.extend(target_lines[position:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: wiring of {len(places)} nets copied into {args.out}")


if __name__ == "__main__":
    main()
