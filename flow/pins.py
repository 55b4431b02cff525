#!/usr/bin/env python3
"""Pin order and places of the block's ports, written as place_pin commands.

Streams enter where their logic stands: SRS on the west edge, the DSP
streams on the east edge, and the result stream, register port, scan ports,
clock and reset on the north edge. Buses keep their bit order along an
edge, south to north and west to east.
"""

import argparse
import json
import re
import sys

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
EDGE_CLEARANCE = 1.0
SRAM_REACH = 10.0
HALO = 1.08
# Least step between neighbouring side pins, M4 and M6 alternating
MIN_SIDE_STEP = 0.12

# North edge: share of the core width for each group, west to east
NORTH_REGIONS = [("reg", 0.02, 0.26), ("control", 0.30, 0.52), ("res", 0.58, 0.96)]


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


def edge_of(bit):
    if bit.startswith("srs_"):
        return "west", None
    if bit.startswith("dsp_"):
        return "east", None
    if bit.startswith("res_"):
        return "north", "res"
    if bit.startswith("reg_"):
        return "north", "reg"
    if bit.startswith("scan_") or bit in ("clk", "rst_n"):
        return "north", "control"
    sys.exit(f"pins: no edge for port {bit}")


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def side_slots(count, low, high, m4_blocked):
    """Places along a west or east edge: M4 and M6 alternate, M6 alone where an SRAM blocks M4."""
    if count == 0:
        return []
    step = (high - low) / max(count - 1, 1)
    slots = []
    use_m4 = True
    for index in range(count):
        y = low + index * step
        blocked = any(start <= y <= end for start, end in m4_blocked)
        layer = "M4" if use_m4 and not blocked else "M6"
        use_m4 = not use_m4 if not blocked else use_m4
        slots.append((layer, snap(y, layer)))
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
    parser.add_argument("--out-tcl", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die = plan["die"]
    core = plan["core"]
    bits = ports_in_order(args.netlist, args.top)
    edges = {"west": [], "east": [], "north": {"reg": [], "control": [], "res": []}}
    for bit in bits:
        edge, region = edge_of(bit)
        if region:
            edges[edge][region].append(bit)
        else:
            edges[edge].append(bit)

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
        for bit, (layer, y) in zip(edges[edge], side_slots(len(edges[edge]), start, high, blocked)):
            places[edge].append((bit, layer, round(y, 3)))

    width = core[2] - core[0]
    for region, start, end in NORTH_REGIONS:
        names = edges["north"][region]
        left = core[0] + start * width
        right = core[0] + end * width
        step = (right - left) / max(len(names) - 1, 1)
        for index, bit in enumerate(names):
            places["north"].append((bit, "M5", round(snap(left + index * step, "M5"), 3)))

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
