#!/usr/bin/env python3
"""Global route overflow by layer, read from the stage's log."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Congestion tables: the first after the full route, the last after the
# repair's incremental route
tables = []
current = None
tightest = []
with open(args.log) as log:
    for line in log:
        if "Final congestion report" in line:
            current = []
            tables.append(current)
            continue
        if "Tightest area" in line:
            tightest.append(line.strip())
        if current is None:
            continue
        match = re.match(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if match:
            layer, resource, demand, usage, horizontal, vertical, total = match.groups()
            current.append((layer, int(resource), int(demand), float(usage), int(horizontal), int(vertical), int(total)))
            if layer == "Total":
                current = None

if len(tables) < 2 or any(not table or table[-1][0] != "Total" for table in tables):
    sys.exit(f"route_overflow: {args.log} has {len(tables)} complete congestion tables, not the two of the stage")

lines = []
for title, table in (("after the full route", tables[0]), ("after repair (incremental route)", tables[-1])):
    lines.append(f"Global route overflow {title}")
    lines.append(f"  {'layer':6} {'resource':>10} {'demand':>10} {'usage':>7} {'overflow':>9}")
    for layer, resource, demand, usage, horizontal, vertical, total in table:
        lines.append(f"  {layer:6} {resource:10d} {demand:10d} {usage:6.2f}% {total:9d}")
    lines.append("")
lines.extend(tightest)
final = tables[-1][-1][6]
lines.append(f"final overflow: {final}")
with open(args.out, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"route_overflow: final overflow {final} (report {args.out})")
