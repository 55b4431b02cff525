#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import Counter

from pin_order import compare, read_def_pins, read_order

ROTATED = {"W", "E", "FW", "FE"}
MIRRORED_X = {"FS", "S"}
SIDE_LAYERS = {"M4", "M6"}
NORTH_LAYERS = {"M5"}
PIN_EDGE = 0.2


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, status, float(x) / units, float(y) / units, orient))
        elif entry.strip().startswith("-"):
            components.append((entry.split()[1], entry.split()[2], "UNPLACED", 0.0, 0.0, "N"))

    pins = []
    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place and "+ USE SIGNAL" in entry:
            pins.append((name.group(1).replace("\\", ""), layer.group(1),
                         float(place.group(1)) / units, float(place.group(2)) / units))

    blockages = {"layer": [], "placement": []}
    for entry in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(float(v) / units for v in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            blockages["layer"].append((layer.group(1), box))
        elif "PLACEMENT" in entry:
            density = re.search(r"PARTIAL\s+([\d.]+)", entry)
            kind = "soft" if "SOFT" in entry else f"partial {density.group(1)}" if density else "hard"
            blockages["placement"].append((kind, box))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + 0.27))

    special = section(text, "SPECIALNETS")
    return die, components, pins, blockages, rows, special, units


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    plan = json.load(open(args.plan))
    sizes = lef_sizes(args.lef)
    die, components, pins, blockages, rows, special, units = read_def(args.def_file)
    core = plan["core"]
    failures = []
    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))
        if not passed:
            failures.append(name)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline 2:1", abs(width / height - 2) < 0.002, f"{width:.3f} x {height:.3f} um")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["CORE_UTILIZATION"])
    synthesized = 100 * (plan["cell_area"] + plan["macro_area"]) / core_area
    check("utilization of the synthesized netlist", abs(synthesized - target) <= 1.0,
          f"{synthesized:.1f}% against {target:g}%")

    macros = [c for c in components if c[1] in ("fakeram_256x128", "fakeregfile_128x64")]
    cells = [c for c in components if c not in macros]
    unplaced = [c[0] for c in components if c[2] == "UNPLACED"]
    check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")
    missing = sorted({c[1] for c in components if c[1] not in sizes})
    check("every master has a LEF size", not missing, ", ".join(missing[:5]))
    # Fill and decap cells come with the fill stage, and a placed database
    # taken from a finished layout holds them
    placed_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components
                      if c[1] in sizes and not c[1].startswith(("FILLER", "DECAP")))
    placed = 100 * placed_area / core_area
    check("utilization after placement", target - 1.0 <= placed <= target + 10.0,
          f"{placed:.1f}% of the core, cells, taps and SRAMs")

    # SRAMs
    def box(component):
        w, h = sizes[component[1]]
        return (component[3], component[4], component[3] + w, component[4] + h)

    scan_banks = [c for c in macros if "u_scan_bank" in c[0]]
    check("three scan banks", len(scan_banks) == 3, f"{len(scan_banks)} found")
    wrong = [c[0] for c in scan_banks if c[5] not in MIRRORED_X]
    check("scan banks mirrored about the x axis", not wrong, ", ".join(wrong) or "MX or R180")
    rotated = [c[0] for c in macros if c[5] in ROTATED]
    check("no SRAM turned by 90 degrees", not rotated, ", ".join(rotated) or f"{len(macros)} SRAMs")
    rams = [c for c in macros if c[1] == "fakeram_256x128"]
    off_edge = [c[0] for c in rams if c[4] - core[1] > 0.05]
    check("256x128 SRAMs flush with the south edge", not off_edge, ", ".join(off_edge) or f"{len(rams)} in the row")
    clash = [(a[0], b[0]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(box(a), box(b))]
    check("SRAMs apart", not clash, f"{len(clash)} overlaps")

    # Keep-outs
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    kept = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for x0, y0, x1, y1 in map(box, macros)]
    crossing = [row for row in rows if any(overlaps(row, k) for k in kept)]
    check("rows keep the SRAM halo", not crossing, f"{len(crossing)} rows inside a halo")
    intruders = [c[0] for c in cells if c[1] in sizes and any(overlaps(box(c), k) for k in kept)]
    check("no cell inside an SRAM halo", not intruders, ", ".join(intruders[:3]) or "clear")
    channels = plan["sram_channels"]
    kinds = [kind for kind, b in blockages["placement"]
             if any(abs(ch[0] - b[0]) < 0.01 and abs(ch[2] - b[2]) < 0.01 for ch in channels) and kind != "hard"]
    check("keep-out in every SRAM channel", len(kinds) == len(channels) == 5,
          f"{len(kinds)} of {len(channels)} ({', '.join(sorted(set(kinds)))})")

    # Routing layers and the reserved M7 bands
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    layer_number = lambda name: int(name[1:])
    check("signal routing within M1 to M7", 1 <= layer_number(low) <= layer_number(high) == 7, f"{low} to {high}")
    bands = sorted(b for layer, b in blockages["layer"] if layer == "M7")
    full_height = all(b[1] <= die[1] + 1e-6 and b[3] >= die[3] - 1e-6 for b in bands)
    share = sum(b[2] - b[0] for b in bands) / width
    inner = [b for b in bands if b[0] > die[0] + 1e-6 and b[2] < die[2] - 1e-6]
    pitches = {round(b[0] - a[0], 3) for a, b in zip(inner, inner[1:])}
    widths = {round(b[2] - b[0], 3) for b in inner}
    reserved = 1 / float(settings["M7_RESERVED_SHARE"])
    check("M7 bands reserve a third of the tracks", full_height and abs(share - reserved) < 0.02
          and len(pitches) == 1 and len(widths) == 1,
          f"{len(bands)} bands, {100 * share:.1f}% of the width, pitch {sorted(pitches)}, width {sorted(widths)}")
    # Anything of the grid on M7, and the vias that land on it, must stay out of the bands.
    in_band = []
    element = re.compile(r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                         r"(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)|([A-Za-z]\w*))")
    for match in element.finditer(special):
        layer, wire_width, x0, y0, x1, y1, via = match.groups()
        x0 = float(x0) / units
        if via:
            size = re.match(r"via(\d)_(\d)_(\d+)_(\d+)", via)
            if not size or "7" not in size.group(1, 2):
                continue
            half = float(size.group(3)) / units / 2
            left, right = x0 - half, x0 + half
        elif layer == "M7":
            x1 = x0 if x1 == "*" else float(x1) / units
            half = float(wire_width) / units / 2
            left, right = min(x0, x1) - half, max(x0, x1) + half
        else:
            continue
        if any(left < b[2] - 1e-6 and right > b[0] + 1e-6 for b in bands):
            in_band.append((layer, via, round(x0, 3)))
    straps = []
    for match in re.finditer(r"M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(\*|-?\d+)", special):
        half = float(match.group(1)) / units / 2
        x = float(match.group(2)) / units
        straps.append((x - half, x + half))
    straps_in_band = [s for s in straps if any(s[0] < b[2] - 1e-6 and s[1] > b[0] + 1e-6 for b in bands)]
    check("no supply stack in an M7 band", not in_band and not straps_in_band,
          f"{len(in_band)} M7 shapes or vias, {len(straps_in_band)} of {len(straps)} M9 straps")

    # Pins on their edges and in bit order
    misplaced = []
    for name, layer, x, y in pins:
        if name.startswith("srs_"):
            ok = abs(x - die[0]) < PIN_EDGE and layer in SIDE_LAYERS
        elif name.startswith("dsp_"):
            ok = abs(x - die[2]) < PIN_EDGE and layer in SIDE_LAYERS
        else:
            ok = abs(y - die[3]) < PIN_EDGE and layer in NORTH_LAYERS
        if not ok:
            misplaced.append(f"{name} ({layer} at {x:.2f}, {y:.2f})")
    check("pins on their edges and layers", not misplaced and len(pins) > 0,
          ", ".join(misplaced[:3]) or f"{len(pins)} pins")
    buses = {}
    for name, layer, x, y in pins:
        base, index = bit_key(name)
        if index >= 0:
            along = x if name.startswith(("res_", "reg_", "scan_")) else y
            buses.setdefault(base, []).append((index, along))
    disordered = [base for base, bits in buses.items()
                  if [a for _, a in sorted(bits)] != sorted(a for _, a in bits)]
    check("buses in bit order", not disordered, ", ".join(disordered) or f"{len(buses)} buses")
    # Pins as the pin order has them
    try:
        units, die_area, def_pins = read_def_pins(args.def_file)
        order = read_order(args.order)
        differences = compare(order, units, die_area, def_pins)
    except ValueError as error:
        differences = [str(error)]
        order = []
    check("pins on the edge, layer and place of the pin order", not differences and len(order) > 0,
          "; ".join(differences[:3]) + (f" and {len(differences) - 3} more" if len(differences) > 3 else "")
          or f"{len(order)} pins as ordered")
    sides = Counter("west" if n.startswith("srs_") else "east" if n.startswith("dsp_") else "north"
                    for n, _, _, _ in pins)

    # Vt mix and scan flops
    standard = [c for c in cells if re.search(r"_ASAP7_75t_[A-Z]+$", c[1]) and not c[1].startswith("TAPCELL")]
    slvt = sum(1 for c in standard if c[1].endswith("_SL"))
    share_slvt = 100 * slvt / max(len(standard), 1)
    check("SLVT share", share_slvt <= float(settings["SLVT_MAX_SHARE"]),
          f"{share_slvt:.1f}% of {len(standard)} cells")
    plain = [c[0] for c in standard if re.match(r"(DFF|DHL|DLL)", c[1])]
    scan = sum(1 for c in standard if c[1].startswith("SDF"))
    check("every flop a scan flop", not plain and scan > 0, f"{scan} scan flops, {len(plain)} plain")

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    print(f"pins: {sides['west']} west, {sides['east']} east, {sides['north']} north")
    print(f"{len(results) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
