#!/usr/bin/env python3
"""Outline, macro places, channels, M7 bands and power straps of the block.

The outline follows from the synthesized netlist: cell area from the LEF
sizes of its instances, plus the SRAMs, at the utilization in the flow
settings. Everything is written as Tcl for the floorplan and grid stages,
and as JSON for the pin script and the floorplan check.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M7_PITCH = 0.064
M7_OFFSET = 0.016
RAIL_PITCH = 2 * ROW_HEIGHT
# SRAMs that stand back to back keep the spacing of wide M4 between their obstructions
WIDE_M4_SPACING = 0.072

SCAN_MASTER = "fakeram_256x128"
COV_MASTER = "fakeregfile_128x64"
GROUP_PATTERNS = {
    "scan": (SCAN_MASTER, "u_scan_bank"),
    "manifold": (SCAN_MASTER, "u_mfd_bank"),
    "covariance": (COV_MASTER, "u_cov_bank"),
}


def setting(name, kind=float):
    if name not in os.environ:
        sys.exit(f"floorplan: setting {name} is missing")
    return kind(os.environ[name])


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_instances(path, top):
    """(master, instance) pairs of the top module of a flat netlist."""
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"input", "output", "inout", "wire", "assign", "module"}
    return [(m.group(1), m.group(2).lstrip("\\")) for m in pattern.finditer(body)
            if m.group(1) not in keywords]


def snap_down(value, grid, origin=0.0):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def on_track_y(y, orient, height):
    """Lowest y at or above the given one that puts the M4 pins on their tracks.

    Pin centres sit 0.06 um from the south edge of an unmirrored SRAM and
    on a 0.288 um grid, so R0 and MY need y on the 0.048 um grid of the die,
    and MX and R180 need it offset by 0.024 um.
    """
    first_pin = 0.06 if orient in ("R0", "MY") else height - 0.06
    # M4 tracks lie at 0.012 + 0.048 k
    phase = (0.012 - first_pin) % M4_PITCH
    return snap_up(y, M4_PITCH, phase)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-json", required=True)
    args = parser.parse_args()

    top = os.environ.get("DESIGN_NAME", "aoa")
    sizes = lef_sizes(args.lef)
    instances = netlist_instances(args.netlist, top)
    counts = Counter(master for master, _ in instances)
    missing = sorted(m for m in counts if m not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")

    # Areas
    macro_masters = {SCAN_MASTER, COV_MASTER}
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m not in macro_masters)
    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m in macro_masters)
    groups = {}
    for group, (master, pattern) in GROUP_PATTERNS.items():
        names = sorted((name for m, name in instances if m == master and pattern in name), key=natural_key)
        groups[group] = names
    if (len(groups["scan"]), len(groups["manifold"]), len(groups["covariance"])) != (3, 8, 8):
        sys.exit("floorplan: expected 3 scan, 8 manifold and 8 covariance banks, found "
                 f"{len(groups['scan'])}, {len(groups['manifold'])} and {len(groups['covariance'])}")

    # Outline: die width twice its height, core inside an even margin
    utilization = setting("CORE_UTILIZATION") / 100
    margin = setting("CORE_MARGIN")
    aspect = setting("CORE_ASPECT_RATIO")
    target = (cell_area + macro_area) / utilization
    # core width = (core height + 2 m) / aspect - 2 m
    extra = 2 * margin * (1 / aspect - 1)
    core_height = (-extra + math.sqrt(extra * extra + 4 * target / aspect)) / (2 / aspect)
    core_height = round(core_height / RAIL_PITCH) * RAIL_PITCH
    core_width = core_height / aspect + extra
    core_width = round(core_width / SITE_WIDTH) * SITE_WIDTH
    print(f"floorplan: 63% of this netlist gives a die of {core_width + 2 * margin:.2f} x "
          f"{core_height + 2 * margin:.2f} um")

    # The outline fixed at RTL freeze takes the place of the derived one
    frozen = os.environ.get("FROZEN_DIE", "").split()
    if frozen:
        core_width = round(float(frozen[0]) - 2 * margin, 3)
        core_height = round(float(frozen[1]) - 2 * margin, 3)
    die = (0.0, 0.0, round(core_width + 2 * margin, 3), round(core_height + 2 * margin, 3))
    core = (margin, margin, round(margin + core_width, 3), round(margin + core_height, 3))

    scan_w, scan_h = sizes[SCAN_MASTER]
    cov_w, cov_h = sizes[COV_MASTER]

    # SRAM row along the south edge: one scan bank facing west, then pairs
    # whose pins face a channel. The pair pitch is three M7 band periods, so
    # that every channel stands at the same place between two bands.
    bands_per_pair = setting("M7_BANDS_PER_SRAM_PAIR", int)
    reserved_share = setting("M7_RESERVED_SHARE", int)
    pair_grid = bands_per_pair * reserved_share * M7_PITCH
    west = core[0]
    row_x = snap_up(west + setting("WEST_REGION_WIDTH"), SITE_WIDTH)
    step = snap_up(scan_w + WIDE_M4_SPACING, SITE_WIDTH)
    free = core[2] - row_x - 10 * step - scan_w
    channel = min(max(free / 5, setting("SRAM_CHANNEL_MIN")), setting("SRAM_CHANNEL_MAX"))
    pair_pitch = snap_down(2 * step + channel, pair_grid)
    channel = round(pair_pitch - 2 * step, 3)
    # The row ends flush with the east edge, so no sliver of rows is left
    # there without straps; what the snapping frees goes to the west region.
    row_x = snap_down(core[2] - 10 * step - scan_w - 5 * channel, SITE_WIDTH)
    if channel < setting("SRAM_CHANNEL_MIN"):
        sys.exit(f"floorplan: SRAM channels of {channel} um are below the minimum; "
                 f"the core is {core_width:.1f} um wide")
    sequence = [("scan", 0, "MX")]
    sequence += [("scan", 1, "R180"), ("scan", 2, "MX")]
    for pair in range(4):
        sequence += [("manifold", 2 * pair, "MY"), ("manifold", 2 * pair + 1, "R0")]
    places = {"scan": [], "manifold": []}
    channels = []
    x = row_x
    for position, (group, index, orient) in enumerate(sequence):
        if position % 2 == 0 and position > 0:
            channels.append((round(x, 3), round(x + channel, 3)))
            x += channel
        y = on_track_y(core[1], orient, scan_h)
        places[group].append((groups[group][index], round(x, 3), round(y, 3), orient))
        x += step
    # The channel blockage spares the end caps at either end of its rows.
    inset = setting("MACRO_ROWS_HALO_X") + sizes["TAPCELL_ASAP7_75t_" + os.environ["VT_LIST"].split()[0]][0]
    inset = snap_up(inset, SITE_WIDTH)
    channel_blockages = [(round(left + inset, 3), core[1], round(right - inset, 3), round(core[1] + scan_h, 3))
                         for left, right in channels]

    # M7 bands for the top level, placed so that each channel is centred on a free stretch
    period = pair_pitch / bands_per_pair
    band_width = period / reserved_share
    free_width = period - band_width
    channel_centre = (channels[0][0] + channels[0][1]) / 2
    track_edge = M7_OFFSET - M7_PITCH / 2
    first_free = track_edge + round((channel_centre - free_width / 2 - track_edge) / M7_PITCH) * M7_PITCH
    first_free -= math.floor(first_free / period) * period
    bands = []
    left = first_free - band_width
    while left < die[2]:
        if left + band_width > 0:
            bands.append((round(max(left, 0.0), 3), round(min(left + band_width, die[2]), 3)))
        left += period

    # M9 straps alternate VDD and VSS, evenly spread over each free stretch.
    strap_width = setting("PDN_M9_WIDTH")
    per_zone = setting("PDN_M9_PER_ZONE", int)
    strap_pitch = free_width / per_zone
    m9_sets = []
    straps = []
    for index in range(per_zone):
        net = "VDD" if index % 2 == 0 else "VSS"
        x = first_free + (index + 0.5) * strap_pitch - strap_width / 2
        while x < core[0]:
            x += period
        # The grid takes a strap's offset to its centre line
        m9_sets.append((net, round(x + strap_width / 2 - core[0], 3)))
        while x + strap_width <= core[2]:
            straps.append((net, round(x, 3), round(x + strap_width, 3)))
            x += period
    straps.sort(key=lambda strap: strap[1])
    m9 = {"width": strap_width, "pitch": round(period, 3)}

    # M8 straps run midway between two rails and are narrow enough to leave
    # room for the stacks that M9 drops to the rails on either side.
    m8_width = setting("PDN_M8_WIDTH")
    m8_pitch = setting("PDN_M8_PITCH")
    m8 = {"width": m8_width, "pitch": m8_pitch,
          "vdd_offset": round(5 * RAIL_PITCH + ROW_HEIGHT / 2, 3),
          "vss_offset": round(5 * RAIL_PITCH + ROW_HEIGHT / 2 + m8_pitch / 2, 3)}

    def covers_both_nets(x0, width):
        nets = {net for net, left, right in straps if left >= x0 and right <= x0 + width}
        return nets == {"VDD", "VSS"}

    # SRAM stacks keep off a strip along the pin edge (west in R0 and MX)
    keepout = setting("PDN_PIN_EDGE_KEEPOUT")

    def sram_has_both_nets(x0, width, orient):
        if orient in ("MY", "R180"):
            return covers_both_nets(x0, width - keepout)
        return covers_both_nets(x0 + keepout, width - keepout)

    # Covariance banks: a row along the north edge from its west end, in
    # pairs whose pins face a channel, like the SRAM row in the south. The
    # pair pitch is a whole number of band periods, so every pair sees the
    # same straps. The first bank moves east and the second west by the
    # fewest sites that give each bank and each channel both nets overhead.
    halo = setting("MACRO_ROWS_HALO_X")
    keepout = setting("PDN_PIN_EDGE_KEEPOUT")
    cov_step = snap_up(cov_w + WIDE_M4_SPACING, SITE_WIDTH)
    cov_pitch = setting("COV_PAIR_PERIODS", int) * period
    inner = cov_w - keepout - halo
    shifts = range(0, int(period / SITE_WIDTH) + 1)
    row_start = None
    best = None
    for shift in shifts:
        first = snap_up(west + halo + shift * SITE_WIDTH, SITE_WIDTH)
        # The banks of neighbouring pairs stand back to back, so a strap
        # within a halo of a bank's back edge gets no stack to it.
        if not covers_both_nets(first + halo, inner):
            continue
        for second_shift in shifts:
            second = round(first + cov_pitch - cov_step - second_shift * SITE_WIDTH, 3)
            if second - first - cov_w < 2 * halo + SITE_WIDTH:
                break
            if best is not None and shift + second_shift >= best:
                break
            if covers_both_nets(second + keepout, inner) and \
                    covers_both_nets(first + cov_w + halo, second - first - cov_w - 2 * halo):
                row_start = (first, second)
                best = shift + second_shift
                break
    if row_start is None:
        sys.exit("floorplan: no place along the north edge gives the covariance banks both supply nets")
    cov_y = snap_down(core[3] - cov_h, M4_PITCH, (0.012 - 0.06) % M4_PITCH)
    places["covariance"] = []
    for index, name in enumerate(groups["covariance"]):
        pair, side = divmod(index, 2)
        orient = "MY" if side == 0 else "R0"
        x = row_start[side] + pair * cov_pitch
        places["covariance"].append((name, round(x, 3), round(cov_y, 3), orient))

    # Every SRAM and the rows of every channel need a strap of each net overhead
    for group, entries in places.items():
        width = sizes[GROUP_PATTERNS[group][0]][0]
        for name, x, y, orient in entries:
            if not sram_has_both_nets(x, width, orient):
                sys.exit(f"floorplan: {name} at x = {x} um lies under straps of one net only")
    for left, right in channels:
        if not covers_both_nets(left + halo, right - left - 2 * halo):
            sys.exit(f"floorplan: the rows of the SRAM channel at x = {left} um lie under straps of one net only")
    plan = {
        "design": top,
        "cell_area": round(cell_area, 2),
        "macro_area": round(macro_area, 2),
        "cells": sum(n for m, n in counts.items() if m not in macro_masters),
        "utilization_target": utilization,
        "die": die,
        "core": core,
        "macros": {group: [list(p) + list(sizes[GROUP_PATTERNS[group][0]]) for p in entries]
                   for group, entries in places.items()},
        "sram_channels": channel_blockages,
        "sram_channel_density": setting("SRAM_CHANNEL_DENSITY"),
        "m7_bands": bands,
        "m9": dict(m9, sets=m9_sets),
        "m9_straps": straps,
        "m8": m8,
    }
    with open(args.out_json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.out_tcl, "w") as out:
        out.write("# Generated from the synthesized netlist by flow/floorplan.py\n")
        out.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        out.write("set macro_places {\n")
        for group in ("scan", "manifold", "covariance"):
            master, pattern = GROUP_PATTERNS[group]
            positions = " ".join(f"{{{x:.3f} {y:.3f} {o}}}" for _, x, y, o in places[group])
            out.write(f"  {group} {{{master} *{pattern}* {{{positions}}}}}\n")
        out.write("}\n")
        out.write("set sram_channels {%s}\n" % " ".join(
            "{%s}" % " ".join(f"{v:.3f}" for v in box) for box in channel_blockages))
        out.write(f"set sram_channel_density {setting('SRAM_CHANNEL_DENSITY'):g}\n")
        out.write("set m7_bands {%s}\n" % " ".join(f"{{{l:.3f} {r:.3f}}}" for l, r in bands))
        out.write("set pdn_m9_sets {%s}\n" % " ".join(f"{net} {offset:g}" for net, offset in m9_sets))
        for layer, values in (("m9", m9), ("m8", m8)):
            for key, value in values.items():
                out.write(f"set pdn_{layer}_{key} {value:g}\n")

    print(f"floorplan: {plan['cells']} cells, {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of SRAMs; "
          f"die {die[2]:.2f} x {die[3]:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"{100 * (cell_area + macro_area) / (core_width * core_height):.1f}% utilized; "
          f"SRAM channels {channel:.2f} um, {len(bands)} M7 bands")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    main()
