#!/usr/bin/env python3
"""Hold the block's abstract (LEF) to its final layout (DEF)."""

import argparse
import json
import sys

import klayout.db as db

from abstract_access import read_rules
from pin_order import read_def_pins

METALS = [f"M{n}" for n in range(1, 10)]
# Layer purposes of the DEF reader that hold no shapes of the layout
SKIPPED_PURPOSES = {"LABEL", "BLK"}


def read_abstract(path, units):
    """Macro of an abstract LEF: name, class, size, pins and obstructions in database units.

    Every statement inside the macro must be one this reader knows, so that
    no shape of the abstract goes unread.
    """
    def to_units(word):
        value = float(word) * units
        if abs(value - round(value)) > 1e-6:
            raise ValueError(f"{path}: {word} um is off the {1 / units} um grid")
        return round(value)

    macro = {"pins": {}, "obstructions": [], "rule_widths": [], "class": None, "size": None, "foreign": None}
    lines = open(path).read().split("\n")
    scope = []
    layer = None
    rule_width = None
    pin = None
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        where = scope[-1] if scope else None
        if where is None:
            if keyword == "MACRO":
                macro["name"] = words[1]
                scope.append("MACRO")
            elif keyword == "UNITS":
                scope.append("UNITS")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                pass
            elif keyword == "END" and words[1:2] == ["LIBRARY"]:
                pass
            else:
                raise ValueError(f"{path}:{number}: unread statement {keyword}")
        elif where == "UNITS":
            if keyword == "DATABASE":
                if float(words[2]) != units:
                    raise ValueError(f"{path}: {words[2]} database units a micron, the DEF has {units}")
            elif keyword == "END":
                scope.pop()
            else:
                raise ValueError(f"{path}:{number}: unread unit {keyword}")
        elif where == "MACRO":
            if keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (to_units(words[1]), to_units(words[3]))
            elif keyword == "FOREIGN":
                macro["foreign"] = (words[1], to_units(words[2]), to_units(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (to_units(words[1]), to_units(words[2]))
            elif keyword == "SYMMETRY":
                pass
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                scope.append("PIN")
            elif keyword == "OBS":
                scope.append("OBS")
            elif keyword == "END" and words[1] == macro["name"]:
                scope.pop()
            else:
                raise ValueError(f"{path}:{number}: unread macro statement {keyword}")
        elif where == "PIN":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA"):
                pass
            elif keyword == "PORT":
                scope.append("PORT")
            elif keyword == "END":
                scope.pop()
            else:
                raise ValueError(f"{path}:{number}: unread pin statement {keyword}")
        elif where in ("PORT", "OBS"):
            target = pin["shapes"] if where == "PORT" else macro["obstructions"]
            if keyword == "LAYER" and words[2:] == [";"]:
                layer, rule_width = words[1], None
            elif keyword == "LAYER" and where == "OBS" and len(words) == 5 and words[2::2] == ["DESIGNRULEWIDTH", ";"]:
                layer, rule_width = words[1], float(words[3])
            elif keyword == "RECT" and words[-1] == ";" and len(words) == 6:
                x0, y0, x1, y1 = (to_units(word) for word in words[1:5])
                target.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON" and words[-1] == ";":
                points = [to_units(word) for word in words[1:-1]]
                target.append((layer, tuple(zip(points[0::2], points[1::2]))))
            elif keyword == "END":
                scope.pop()
                layer = None
            else:
                raise ValueError(f"{path}:{number}: unread shape statement {' '.join(words[:3])}")
            if where == "OBS" and keyword in ("RECT", "POLYGON"):
                macro["rule_widths"].append(rule_width)
    if scope or "name" not in macro:
        raise ValueError(f"{path}: the macro does not end")
    return macro


def channel_box(box, die):
    """A pin's shape stretched to the nearest edge of the outline."""
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(distances, key=distances.get)
    return db.Box(die[0] if edge == "west" else x0, die[1] if edge == "south" else y0,
                  die[2] if edge == "east" else x1, die[3] if edge == "north" else y1)


def shape_region(shapes):
    region = db.Region()
    for shape in shapes:
        if len(shape) == 4 and all(isinstance(value, int) for value in shape):
            region.insert(db.Box(*shape))
        else:
            region.insert(db.Polygon([db.Point(x, y) for x, y in shape]))
    return region


def layout_regions(def_file, lefs, top):
    """Shapes of the final layout on each metal, the cells' LEF views included.

    The regions refer to the layout they were read from, so the layout is
    returned with them and must outlive them.
    """
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # The cells' and SRAMs' pins and obstructions from their LEF, as the abstract sees them
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{def_file} has no cell {top}")
    regions = {metal: db.Region() for metal in METALS}
    blockages = {}
    unread = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, _, purpose = name.partition(".")
        shapes = db.Region(cell.begin_shapes_rec(index))
        if base not in regions:
            continue
        if purpose == "BLK":
            blockages[base] = shapes
        elif purpose in SKIPPED_PURPOSES:
            continue
        elif purpose in ("", "PIN", "OBS"):
            regions[base] += shapes
        else:
            unread.append(name)
    if unread:
        raise ValueError(f"layers of unknown purpose in {def_file}: {', '.join(unread)}")
    return layout, regions, blockages


def boxes_text(region, dbu, count=3):
    boxes = [polygon.bbox() for polygon in region.each()][:count]
    return ", ".join(f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"
                     for box in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--top", default="aoa")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    try:
        units, die, def_pins = read_def_pins(args.def_file)
        macro = read_abstract(args.abstract, units)
        source, layout, blockages = layout_regions(args.def_file, args.lef, args.top)
        dbu = source.dbu
        rules = {}
        for path in args.lef:
            rules.update(read_rules(path))
    except (ValueError, OSError) as error:
        check("abstract and layout read", False, str(error))
        macro = None
    if macro is not None and round(dbu * units, 9) != 1:
        check("abstract and layout read", False, f"the layout has {1 / dbu:g} database units a micron, the DEF {units}")
        macro = None

    if macro is not None:
        um = 1 / units

        # Outline
        width, height = die[2] - die[0], die[3] - die[1]
        check("outline", macro["name"] == args.top and macro["class"] == "BLOCK"
              and macro["size"] == (width, height) and die[:2] == (0, 0)
              and macro["foreign"] in (None, (args.top, 0, 0)) and macro.get("origin", (0, 0)) == (0, 0),
              f"macro {macro['name']}, class {macro['class']}, "
              f"{macro['size'][0] * um:.3f} x {macro['size'][1] * um:.3f} um against the DEF's "
              f"{width * um:.3f} x {height * um:.3f} um")

        # Pins: names, layers and shapes, supply pins included
        abstract_pins = macro["pins"]
        missing = sorted(set(def_pins) - set(abstract_pins))
        extra = sorted(set(abstract_pins) - set(def_pins))
        differing = []
        for name in sorted(set(def_pins) & set(abstract_pins)):
            use, shapes = def_pins[name]
            if abstract_pins[name]["use"] != use or sorted(abstract_pins[name]["shapes"]) != sorted(shapes):
                differing.append(name)
        signal = [name for name, (use, _) in def_pins.items() if use not in ("POWER", "GROUND")]
        check("signal pins: names, layers, shapes and places",
              not missing and not extra and not [name for name in differing if name in signal] and bool(signal),
              f"{len(signal)} in the DEF, {len(missing)} missing from the abstract {missing[:3]}, "
              f"{len(extra)} extra {extra[:3]}, {len(differing)} differing {differing[:3]}")
        supplies = {name for name, (use, _) in def_pins.items() if use in ("POWER", "GROUND")}
        supplies |= {name for name, pin in abstract_pins.items() if pin["use"] in ("POWER", "GROUND")}
        for net in sorted(supplies | {"VDD", "VSS"}):
            use, shapes = def_pins.get(net, ("none", []))
            layers = sorted({layer for layer, _ in shapes})
            lef_shapes = abstract_pins.get(net, {"shapes": []})["shapes"]
            check(f"supply pin {net}", bool(shapes) and net not in differing and net in abstract_pins,
                  f"{len(shapes)} shapes on {', '.join(layers) or 'no layer'} in the DEF, "
                  f"{len(lef_shapes)} in the abstract, {'equal' if net not in differing else 'differing'}")

        # Pin access: the pin and its channel to the edge clear of obstructions
        # by the layer's minimum spacing. An obstruction without a design rule
        # width at the layer's minimum is wide metal to the router, and must
        # keep the wide spacing.
        outline = db.Region(db.Box(*die))
        obstructions = {metal: db.Region() for metal in METALS}
        wide = {metal: db.Region() for metal in METALS}
        for (layer, shape), rule_width in zip(macro["obstructions"], macro["rule_widths"]):
            region = shape_region([shape])
            obstructions.setdefault(layer, db.Region()).insert(region)
            if rule_width is None or rule_width > rules.get(layer, {}).get("width", 0):
                wide.setdefault(layer, db.Region()).insert(region)
        access = {metal: db.Region() for metal in METALS}
        under = []
        blocked = []
        unruled = sorted({layer for name in signal for layer, _ in def_pins[name][1]
                          if not {"spacing", "wide"} <= set(rules.get(layer, {}))})
        for name in signal:
            for layer, box in def_pins[name][1]:
                if layer in unruled:
                    continue
                pin = shape_region([box])
                channel = db.Region(channel_box(box, die))
                near = channel.sized(round(rules[layer]["spacing"] * units)) & outline
                reach = channel.sized(round(rules[layer]["wide"] * units)) & outline
                access.setdefault(layer, db.Region()).insert(near)
                if not (obstructions.get(layer, db.Region()) & pin).is_empty():
                    under.append(name)
                if not ((obstructions.get(layer, db.Region()) & (near - pin)).is_empty()
                        and (wide.get(layer, db.Region()) & (reach - pin)).is_empty()):
                    blocked.append(name)
        check("signal pins open to the edge on their layer", not under and not blocked and not unruled,
              f"{len(signal)} pins, {len(under)} under an obstruction {under[:3]}, "
              f"{len(blocked)} with the channel to the edge blocked {blocked[:3]}, "
              f"layers without spacing rules {unruled}")

        # Obstructions: every shape of the layout outside the pins' access
        # lies under an obstruction or a pin of the abstract on its layer, and
        # no obstruction leaves the outline.
        for metal in METALS:
            pins = shape_region(shape for pin in abstract_pins.values()
                                for layer, shape in pin["shapes"] if layer == metal)
            uncovered = layout[metal] - obstructions[metal] - pins
            opened = uncovered & access[metal]
            uncovered -= access[metal]
            outside = obstructions[metal] - outline
            check(f"{metal} covered", uncovered.is_empty() and outside.is_empty(),
                  f"{layout[metal].count()} layout shapes, {uncovered.merged().area() * um * um:.4f} um2 of them "
                  f"uncovered {boxes_text(uncovered, um)}; {opened.merged().area() * um * um:.4f} um2 open in "
                  f"pin access; {obstructions[metal].count()} obstructions, "
                  f"{outside.merged().area() * um * um:.4f} um2 outside the outline")

        # M7 bands: the layout's blockages are the floorplan's bands, and the
        # abstract obstructs nothing inside them.
        plan = json.load(open(args.plan))
        bands = db.Region()
        for left, right in plan["m7_bands"]:
            bands.insert(db.Box(round(left * units), die[1], round(right * units), die[3]))
        held = blockages.get("M7", db.Region())
        check("M7 bands held in the layout", not bands.is_empty() and (held ^ bands).is_empty(),
              f"{bands.count()} bands in the floorplan, {held.merged().count()} M7 blockages in the DEF")
        in_bands = obstructions["M7"] & bands
        routed = layout["M7"] & bands
        check("M7 bands free in the abstract", in_bands.is_empty() and routed.is_empty(),
              f"{in_bands.merged().area() * um * um:.4f} um2 of obstructions, "
              f"{routed.merged().area() * um * um:.4f} um2 of layout shapes inside them {boxes_text(in_bands, um)}")

    failures = [name for name, passed, _ in results if not passed]
    with open(args.report, "w") as report:
        for name, passed, detail in results:
            line = f"{'PASS' if passed else 'FAIL'}  {name}: {detail}"
            report.write(line + "\n")
            print(line)
        summary = f"{len(results) - len(failures)} passed, {len(failures)} failed"
        report.write(summary + "\n")
        print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
