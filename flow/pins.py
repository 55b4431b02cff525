#!/usr/bin/env python3
"""Places of the block's ports from the pin order, written as place_pin commands.

The pin order (flow/pin_order.csv) gives each port bit its edge, layer and
place along the edge. Streams enter where their logic stands: SRS on the
west edge, the DSP streams on the east edge, and the result stream, register
port, scan ports, clock and reset on the north edge. This script spreads
each edge's pins evenly over the stretch that the floorplan leaves them.
"""

import argparse
import json
import re
import sys

from pin_order import by_edge, read_order

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
EDGE_CLEARANCE = 1.0
SRAM_REACH = 10.0
HALO = 1.08
# Least step between neighbouring side pins, M4 and M6 alternating
MIN_SIDE_STEP = 0.12

# North edge: share of the core width for each group, west to east
NORTH_REGIONS = [("reg", 0.02, 0.26), ("control", 0.30, 0.52), ("res", 0.58, 0.96)]
REGION_OF = {"reg": "reg", "clock": "control", "reset": "control", "scan": "control", "res": "res"}
EDGE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5",)}


def ports_in_order(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"pins: module {top} not found in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
    bits = []
    for match in declaration.finditer(body):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            bits.append(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits.extend(f"{name}[{index}]" for index in range(low, high + 1))
    return bits


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def side_slots(rows, low, high, m4_blocked):
    """Places along a west or east edge, on each pin's layer; M4 is closed where an SRAM lines the edge."""
    step = (high - low) / max(len(rows) - 1, 1)
    slots = []
    for index, row in enumerate(rows):
        y = low + index * step
        if row["layer"] == "M4" and any(start <= y <= end for start, end in m4_blocked):
            sys.exit(f"pins: {row['port']} is on M4 where an SRAM lines the {row['edge']} edge (y = {y:.2f} um)")
        slots.append((row["layer"], snap(y, row["layer"])))
    return slots


def check_spacing(places):
    last = {}
    for name, layer, position in sorted(places, key=lambda p: p[2]):
        pitch = TRACKS[layer][1]
        if layer in last and position - last[layer] < 2 * pitch - 1e-6:
            sys.exit(f"pins: {name} on {layer} is {position - last[layer]:.3f} um from its neighbour")
        last[layer] = position


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--top", default="aoa")
    parser.add_argument("--order", required=True)
    parser.add_argument("--out-tcl", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die = plan["die"]
    core = plan["core"]

    # The pin order against the netlist's ports
    try:
        order = read_order(args.order)
    except ValueError as error:
        sys.exit(f"pins: {error}")
    bits = set(ports_in_order(args.netlist, args.top))
    listed = {row["port"] for row in order}
    if bits != listed:
        sys.exit(f"pins: ports without a place in {args.order}: {sorted(bits - listed)[:5]}, "
                 f"places without a port: {sorted(listed - bits)[:5]}")
    edges = by_edge(order)
    if edges["south"]:
        sys.exit(f"pins: the south edge takes no pins, and {args.order} puts {len(edges['south'])} there")
    for edge, layers in EDGE_LAYERS.items():
        wrong = [row["port"] for row in edges[edge] if row["layer"] not in layers]
        if wrong:
            sys.exit(f"pins: the {edge} edge takes {' and '.join(layers)} only, and {len(wrong)} of its pins "
                     f"are on other layers: {', '.join(wrong[:5])}")

    # North groups follow each other along the edge in the order of their regions
    north = {region: [] for region, _, _ in NORTH_REGIONS}
    sequence = []
    for row in edges["north"]:
        region = REGION_OF[row["interface"]]
        north[region].append(row)
        if not sequence or sequence[-1] != region:
            sequence.append(region)
    if sequence != [region for region, _, _ in NORTH_REGIONS if north[region]]:
        sys.exit(f"pins: the north edge runs {' '.join(sequence)}, not "
                 f"{' '.join(region for region, _, _ in NORTH_REGIONS)} from west to east")

    # SRAMs next to a side edge leave that stretch to M6
    sram_boxes = []
    for group in plan["macros"].values():
        for name, x, y, orient, width, height in group:
            sram_boxes.append((x, y, x + width, y + height))
    west_blocked = [(y0 - HALO, y1 + HALO) for x0, y0, x1, y1 in sram_boxes if x0 <= core[0] + SRAM_REACH]
    east_blocked = [(y0 - HALO, y1 + HALO) for x0, y0, x1, y1 in sram_boxes if x1 >= core[2] - SRAM_REACH]

    low = core[1] + EDGE_CLEARANCE
    high = core[3] - EDGE_CLEARANCE
    places = {"west": [], "east": [], "north": []}
    for edge, blocked, x in (("west", west_blocked, die[0]), ("east", east_blocked, die[2])):
        # Where SRAMs line an edge, its logic stands north of them, so the
        # pins keep to the stretch above the SRAMs while it holds them.
        start = max([low] + [end + EDGE_CLEARANCE for begin, end in blocked])
        if (high - start) / max(len(edges[edge]) - 1, 1) < MIN_SIDE_STEP:
            start = low
        for row, (layer, y) in zip(edges[edge], side_slots(edges[edge], start, high, blocked)):
            places[edge].append((row["port"], layer, round(y, 3)))

    width = core[2] - core[0]
    for region, start, end in NORTH_REGIONS:
        rows = north[region]
        left = core[0] + start * width
        right = core[0] + end * width
        step = (right - left) / max(len(rows) - 1, 1)
        for index, row in enumerate(rows):
            places["north"].append((row["port"], row["layer"], round(snap(left + index * step, row["layer"]), 3)))

    for edge in places:
        check_spacing(places[edge])

    with open(args.out_tcl, "w") as out:
        out.write("# Generated by flow/pins.py\n")
        for bit, layer, y in places["west"]:
            out.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{die[0]:.3f} {y:.3f}}} -force_to_die_boundary\n")
        for bit, layer, y in places["east"]:
            out.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{die[2]:.3f} {y:.3f}}} -force_to_die_boundary\n")
        for bit, layer, x in places["north"]:
            out.write(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {die[3]:.3f}}} -force_to_die_boundary\n")

    counts = {edge: len(entries) for edge, entries in places.items()}
    print(f"pins: {counts['west']} west, {counts['east']} east, {counts['north']} north")


if __name__ == "__main__":
    main()
