#!/usr/bin/env python3
"""Picture of the placed standard cells by RTL unit, with the SRAMs outlined."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from netlist import NetlistError, read_def_components, read_def_header, read_lef, read_verilog

GROUPS = [
    ("u_srs", "#1f77b4"),
    ("u_acc", "#ff7f0e"),
    ("u_dsp", "#2ca02c"),
    ("u_norm", "#d62728"),
    ("u_seq", "#9467bd"),
    ("u_mfd", "#8c564b"),
    ("u_qfa", "#e377c2"),
    ("u_fin", "#17becf"),
    ("u_peak", "#bcbd22"),
    ("u_regs", "#393b79"),
    ("u_rif", "#00e5a0"),
    ("resets", "#000000"),
    ("clock tree", "#7f7f7f"),
    ("spare cells", "#ff0000"),
    ("other", "#c7c7c7"),
]
RESETS = {"u_rst_tree", "u_core_rst_sync", "u_reg_rst_sync"}
UNITS = {name for name, _ in GROUPS[:11]}
CLOCK_PASS = re.compile(r"^(BUF|HB|INV)")
SKIPPED_PINS = {"CLK", "SE"}
SRAM_LABELS = {"u_cov_bank": "cov", "u_scan_bank": "scan", "u_mfd": "mfd"}


def unit_of(name):
    top = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    if top in RESETS:
        return "resets"
    return top if top in UNITS else None


def clock_cells(netlist):
    """Buffers, inverters and clock gates fed from the clock ports."""
    found = set()
    queue = [net for port in ("clk", "reg_clk") for net in netlist.ports[port][1]]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if CLOCK_PASS.match(master) and "Y" in pins:
                found.add(name)
                queue.append(pins["Y"])
            elif master.startswith("ICG") and pin == "CLK" and "GCLK" in pins:
                queue.append(pins["GCLK"])
    return found


def attribute(netlist, macros):
    """Unit of every logic cell.

    A cell named after a unit belongs to it. The cells that synthesis and
    repair named themselves take the unit of the nearest named cells they
    drive, by majority, and failing that of those that drive them."""
    label = {}
    logic = []
    for name, (master, _) in netlist.instances.items():
        if macros[master].kind != "CORE" and not macros[master].kind.startswith("CORE TIE"):
            continue
        logic.append(name)
        if name.startswith("spare_"):
            label[name] = "spare cells"
            continue
        unit = unit_of(name)
        if unit:
            label[name] = unit
    for name in clock_cells(netlist):
        label.setdefault(name, "clock tree")

    def spread(frontier, neighbours):
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for other in neighbours(name):
                    if other not in label:
                        votes[other][label[name]] += 1
            frontier = []
            for other, counts in votes.items():
                label[other] = counts.most_common(1)[0][0]
                frontier.append(other)

    def drivers(name):
        for pin, net in netlist.instances[name][1].items():
            if pin in SKIPPED_PINS:
                continue
            for source, _ in netlist.drivers.get(net, []):
                if source in candidates:
                    yield source

    def loads(name):
        master, pins = netlist.instances[name]
        for pin in macros[master].outputs():
            for sink, sink_pin in netlist.loads.get(pins.get(pin), []):
                if sink in candidates and sink_pin not in SKIPPED_PINS:
                    yield sink

    candidates = set(logic)
    sources = Counter({"named or on the clock tree": len(label)})
    spread([name for name in logic if label.get(name) in UNITS | {"resets"}], drivers)
    sources["by the cells they drive"] = len(label) - sources["named or on the clock tree"]
    spread([name for name in logic if label.get(name) in UNITS | {"resets"}], loads)
    sources["by the cells that drive them"] = len(label) - sum(sources.values())
    for name in logic:
        label.setdefault(name, "other")
    sources["other"] = len(label) - sum(sources.values())
    return label, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        netlist = read_verilog(args.netlist)
        netlist.connect(macros)
        units, die = read_def_header(args.def_file)
        placed = read_def_components(args.def_file)
    except (NetlistError, OSError, ValueError) as error:
        print(f"unit picture: {error}", file=sys.stderr)
        return 1
    missing = set(netlist.instances) - set(placed)
    if missing:
        print(f"unit picture: {len(missing)} instances not placed, such as {sorted(missing)[0]}", file=sys.stderr)
        return 1

    label, sources = attribute(netlist, macros)
    counts = Counter(label.values())

    # Cells and SRAMs as boxes, one layer for each group
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    layers = {group: layout.layer(index, 0) for index, (group, _) in enumerate(GROUPS)}
    sram_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    # A spare cell is drawn 3 um larger all round, or it would not show
    spare_margin = round(3 * units)
    for name, group in label.items():
        master, x, y, _ = placed[name]
        macro = macros[master]
        box = db.Box(x, y, x + round(macro.width * units), y + round(macro.height * units))
        if group == "spare cells":
            box = box.enlarged(spare_margin, spare_margin)
        top.shapes(layers[group]).insert(box)
    banks = Counter()
    for name, (master, x, y, _) in placed.items():
        if macros[master].kind != "BLOCK":
            continue
        macro = macros[master]
        box = db.Box(x, y, x + round(macro.width * units), y + round(macro.height * units))
        top.shapes(sram_layer).insert(box)
        bank = re.search(r"\[(\d+)\]", name).group(1)
        kind = SRAM_LABELS[re.sub(r"\[\d+\]$", "", name.split(".")[0])]
        banks[kind] += 1
        label_text = db.Text(f"{kind}\n{bank}", db.Trans(box.center()))
        label_text.halign = db.HAlign.HAlignCenter
        label_text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label_text)
    width, height = round((die[2] - die[0]) * units), round((die[3] - die[1]) * units)
    top.shapes(die_layer).insert(db.Path([db.Point(0, 0), db.Point(width, 0), db.Point(width, height),
                                          db.Point(0, height), db.Point(0, 0)], 0))

    # Legend below the die
    columns = 5
    step = width // columns
    swatch = round(4 * units)
    for index, (group, _) in enumerate(GROUPS):
        column, row = index % columns, index // columns
        x = column * step + round(2 * units)
        y = -round((10 + 9 * row) * units)
        top.shapes(layers[group]).insert(db.Box(x, y, x + swatch, y + swatch))
        top.shapes(text_layer).insert(db.Text(f"{group} ({counts[group]:,})",
                                              db.Trans(db.Point(x + swatch + round(1.5 * units), y + swatch // 2))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0")
    view.set_config("apply-text-trans", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer, fill, frame, pattern, line_width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    for group, color in GROUPS:
        value = int(color[1:], 16)
        add_layer(layers[group], value, value, 0)
    add_layer(sram_layer, 0xffffff, 0x000000, 1, 2)
    add_layer(die_layer, 0x000000, 0x000000, 1, 1)
    add_layer(text_layer, 0x000000, 0x000000, 1)

    margin = round(3 * units)
    legend_depth = 10 + 9 * ((len(GROUPS) - 1) // columns) + 4
    target = db.DBox(-margin / units, -legend_depth, (width + margin) / units, (height + margin) / units)
    image_height = round(args.width * target.height() / target.width())
    view.zoom_box(target)
    view.save_image_with_options(args.out, args.width, image_height, 0, 2, 0, target, False)
    print(f"unit picture: {args.out}, {args.width} x {image_height} px")
    for group, _ in GROUPS:
        print(f"{group:12} {counts[group]:7d}")
    for source, count in sources.items():
        print(f"cells {source}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
