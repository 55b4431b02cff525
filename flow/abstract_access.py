#!/usr/bin/env python3
"""Open each signal pin of the block's abstract to the top level's router.

The abstract writer covers the wire that leaves a pin inside the block with
an obstruction of the pin's layer, so the pin lies under it. For each signal
pin shape we cut out of the obstructions on its layer the pin, the channel
from the pin to the nearest edge of the outline, and the layer's minimum
spacing around both.

The router takes a merged obstruction as wide metal and keeps the wide
spacing from it (72 nm on M4 to M7), which shuts in a pin whose cut-out is
only the minimum spacing wide. The block's own layout already keeps that
spacing between any wide metal and the pin, so the obstructions within the
wide spacing of a cut-out are written again with a design rule width of the
layer's minimum width. Everything else is copied as written.
"""

import argparse
import sys
from collections import defaultdict


def read_rules(path):
    """Minimum width, minimum spacing and largest table spacing of each routing layer, in um."""
    rules = {}
    layer = None
    table = None
    for line in open(path):
        words = line.split("#")[0].split()
        if table is not None:
            table += words
            if ";" in words:
                if table[:1] == ["PARALLELRUNLENGTH"]:
                    rules[layer]["wide"] = max(float(word) for group in " ".join(table).split("WIDTH")[1:]
                                               for word in group.replace(";", " ").split()[1:])
                table = None
        elif len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            rules[layer] = {}
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and len(words) == 3 and words[0] in ("WIDTH", "SPACING") and words[2] == ";":
            rules[layer].setdefault(words[0].lower(), float(words[1]))
        elif layer and words[:1] == ["SPACINGTABLE"]:
            table = words[1:]
    for entry in rules.values():
        if "spacing" in entry:
            entry["wide"] = max(entry.get("wide", 0), entry["spacing"])
    return rules


def overlaps(box, other):
    return box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]


def subtract(box, cuts):
    """Rectangles covering box less the cuts, split along the cuts' edges."""
    pieces = [box]
    for cut in cuts:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cut):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            cx0, cy0, cx1, cy1 = cut
            if cy0 > y0:
                remaining.append((x0, y0, x1, cy0))
            if cy1 < y1:
                remaining.append((x0, cy1, x1, y1))
            low, high = max(y0, cy0), min(y1, cy1)
            if cx0 > x0:
                remaining.append((x0, low, cx0, high))
            if cx1 < x1:
                remaining.append((cx1, low, x1, high))
        pieces = remaining
    return pieces


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = read_rules(args.tech_lef)
    lines = open(args.abstract).read().split("\n")

    # Units, outline and signal pin shapes
    units = None
    size = None
    pins = []
    pin = None
    use = "SIGNAL"
    layer = None
    shapes = []
    for row, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin, use, shapes = words[1], "SIGNAL", []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.append((layer, tuple(round(float(word) * units) for word in words[1:5])))
        elif pin and words[0] == "POLYGON":
            sys.exit(f"{args.abstract}:{row}: pin {pin} has a polygon, which this step cannot open")
        elif pin and words[:2] == ["END", pin]:
            if use not in ("POWER", "GROUND"):
                pins.extend((pin, layer, box) for layer, box in shapes)
            pin = None
    if units is None or size is None or not pins:
        sys.exit(f"{args.abstract}: no units, size or signal pins")
    width, height = size

    # Cut-outs: pin and channel to the nearest edge, grown by the minimum
    # spacing; bands around them as far as the wide spacing reaches
    cuts = defaultdict(list)
    bands = defaultdict(list)
    for name, layer, (x0, y0, x1, y1) in pins:
        if not {"width", "spacing", "wide"} <= set(rules.get(layer, {})):
            sys.exit(f"{args.tech_lef}: no width or spacing for {layer}, the layer of pin {name}")
        x0, y0, x1, y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
        edge = min((x0, "west"), (width - x1, "east"), (y0, "south"), (height - y1, "north"))[1]
        if edge == "west":
            x0 = 0
        elif edge == "east":
            x1 = width
        elif edge == "south":
            y0 = 0
        else:
            y1 = height
        for target, reach in ((cuts, rules[layer]["spacing"]), (bands, rules[layer]["wide"])):
            grow = round(reach * units)
            target[layer].append((max(x0 - grow, 0), max(y0 - grow, 0),
                                  min(x1 + grow, width), min(y1 + grow, height)))

    # Obstructions less the cut-outs, with the parts inside the bands kept
    # apart for their design rule width
    decimals = len(str(units)) - 1

    def rect(box):
        return "     RECT  " + " ".join(f"{value / units:.{decimals}f}".rstrip("0").rstrip(".") for value in box) + " ;"

    out = []
    narrow = defaultdict(list)
    in_obstructions = False
    layer = None
    rewritten = 0
    for row, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:1] == ["END"]:
            for layer_name, boxes in sorted(narrow.items()):
                out.append(f"    LAYER {layer_name} DESIGNRULEWIDTH {rules[layer_name]['width']:g} ;")
                out += [rect(box) for box in boxes]
            in_obstructions = False
        elif in_obstructions and words[:1] == ["LAYER"]:
            if len(words) != 3:
                sys.exit(f"{args.abstract}:{row}: unread layer statement {line.strip()}")
            layer = words[1]
        elif in_obstructions and words[:1] == ["POLYGON"] and layer in bands:
            sys.exit(f"{args.abstract}:{row}: polygon obstruction on {layer}, which this step cannot cut")
        elif in_obstructions and words[:1] == ["RECT"] and layer in bands:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"{args.abstract}:{row}: unread obstruction {line.strip()}")
            x0, y0, x1, y1 = (round(float(word) * units) for word in words[1:5])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            near = [band for band in bands[layer] if overlaps(box, band)]
            if near:
                rewritten += 1
                pieces = subtract(box, [cut for cut in cuts[layer] if overlaps(box, cut)])
                out += [rect(rest) for piece in pieces for rest in subtract(piece, near)]
                for index, band in enumerate(near):
                    for piece in pieces:
                        if overlaps(piece, band):
                            narrow[layer] += subtract(clip(piece, band), near[:index])
                continue
        out.append(line)

    with open(args.out, "w") as target:
        target.write("\n".join(out))
    opened = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(cuts.items()))
    print(f"abstract access: {len(pins)} signal pin shapes opened ({opened}); {rewritten} obstructions "
          f"rewritten, {sum(len(boxes) for boxes in narrow.values())} pieces of them at the minimum width")


if __name__ == "__main__":
    main()
