#!/usr/bin/env python3
"""A top level around the block's abstract, for the router's pin access.

The block sits in the middle of a larger die. Each of its signal pins gets
a net to a port of the top on the die edge facing it. The port has the
pin's layer, size and place along the edge.
"""

import argparse
import sys


def read_pins(path):
    """Units, size and signal pins (name, direction, layer, box) of a macro LEF, in database units."""
    units = None
    size = None
    pins = []
    pin = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        elif pin and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(round(float(word) * units) for word in words[1:5])))
        elif pin and words[:2] == ["END", pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                pins.append(pin)
            pin = None
    if units is None or size is None or not pins:
        sys.exit(f"{path}: no units, size or signal pins")
    return units, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--macro", default="aoa")
    # A multiple of every track pitch of the kit's routing layers, so that
    # the top's tracks meet the block's pins as the block's own did
    parser.add_argument("--margin", type=float, default=17.28)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, (width, height), pins = read_pins(args.abstract)
    margin = round(args.margin * units)
    die = (width + 2 * margin, height + 2 * margin)

    ports = []
    for pin in pins:
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if x0 == 0:
            shape = (0, margin + y0, x1 - x0, margin + y1)
        elif x1 == width:
            shape = (die[0] - (x1 - x0), margin + y0, die[0], margin + y1)
        elif y1 == height:
            shape = (margin + x0, die[1] - (y1 - y0), margin + x1, die[1])
        elif y0 == 0:
            shape = (margin + x0, 0, margin + x1, y1 - y0)
        else:
            sys.exit(f"pin {pin['name']} touches no edge of the block")
        ports.append((pin, layer, shape))

    with open(args.out, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN top ;\n")
        out.write(f"UNITS DISTANCE MICRONS {units} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n\n")
        out.write(f"COMPONENTS 1 ;\n  - u_block {args.macro} + FIXED ( {margin} {margin} ) N ;\nEND COMPONENTS\n\n")
        out.write(f"PINS {len(ports)} ;\n")
        for pin, layer, (x0, y0, x1, y1) in ports:
            centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
            out.write(f"  - {pin['name']} + NET {pin['name']} + DIRECTION {pin['direction']}"
                      f" + USE SIGNAL\n    + LAYER {layer} ( {x0 - centre_x} {y0 - centre_y} ) "
                      f"( {x1 - centre_x} {y1 - centre_y} ) + FIXED ( {centre_x} {centre_y} ) N ;\n")
        out.write("END PINS\n\n")
        out.write(f"NETS {len(ports)} ;\n")
        for pin, _, _ in ports:
            name = pin["name"]
            out.write(f"  - {name} ( PIN {name} ) ( u_block {name} ) + USE SIGNAL ;\n")
        out.write("END NETS\n\nEND DESIGN\n")
    print(f"top_def: {len(ports)} block pins, each with a net to a port of the top; "
          f"die {die[0] / units:g} x {die[1] / units:g} um, block at ({margin / units:g}, {margin / units:g})")


if __name__ == "__main__":
    main()
