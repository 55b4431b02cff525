#!/usr/bin/env python3
"""Pin order of the block: the table in flow/pin_order.csv and its readers.

from-def writes the table from the pins of a layout, and table writes the
hand-off's pin table from the final layout after checking it against the
order.
"""

import argparse
import csv
import re
import sys

COLUMNS = ["port", "interface", "edge", "layer", "order"]
TABLE_COLUMNS = COLUMNS + ["x", "y", "width", "height"]
EDGES = ("west", "east", "north", "south")
# Side edges count from the south end, the north and south edges from the west end
ALONG = {"west": 1, "east": 1, "north": 0, "south": 0}

ORDER_HEADER = """\
# Pin order of the block aoa, one row for each port bit.
# order counts along the edge from 1, south to north on the west and east
# edges and west to east on the north edge. Layers are those of the pin
# shapes. flow/pins.py places the pins from this table, the floorplan check
# holds the placed layout to it, and the hand-off adds the final coordinates.
# The first version was written by flow/pin_order.py from-def from the pins
# of the signed-off layout (2_3_pins.def of the build of commit 1238bc9).
"""

TABLE_HEADER = """\
# Pins of the block aoa as routed, one row for each port bit, from the final
# layout and the pin order. x and y give the centre of the pin shape, and
# width and height its size, in um from the south-west corner of the outline.
# Written by flow/pin_order.py table.
"""


def interface_of(port):
    for prefix in ("srs", "dsp_cov", "dsp_inv", "res", "reg", "scan"):
        if port.startswith(prefix + "_"):
            return prefix
    if port == "clk":
        return "clock"
    if port == "rst_n":
        return "reset"
    raise ValueError(f"no interface for port {port}")


def read_order(path):
    """Rows of the pin order, checked for whole and unique entries."""
    with open(path, newline="") as source:
        lines = [line for line in source if line.strip() and not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != COLUMNS:
        raise ValueError(f"{path}: header {header}, expected {COLUMNS}")
    rows = []
    seen = set()
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}: row {number} has {len(fields)} fields")
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        if row["port"] in seen:
            raise ValueError(f"{path}: port {row['port']} listed twice")
        seen.add(row["port"])
        if row["edge"] not in EDGES:
            raise ValueError(f"{path}: port {row['port']} on no edge ({row['edge']})")
        if row["interface"] != interface_of(row["port"]):
            raise ValueError(f"{path}: port {row['port']} is of interface {interface_of(row['port'])}, "
                             f"not {row['interface']}")
        if not re.fullmatch(r"M\d", row["layer"]):
            raise ValueError(f"{path}: port {row['port']} on layer {row['layer']}")
        if not row["order"].isdigit():
            raise ValueError(f"{path}: port {row['port']} has order {row['order']}")
        row["order"] = int(row["order"])
        rows.append(row)
    for edge in EDGES:
        orders = sorted(row["order"] for row in rows if row["edge"] == edge)
        if orders != list(range(1, len(orders) + 1)):
            raise ValueError(f"{path}: the {edge} edge is not numbered 1 to {len(orders)} once each")
    return rows


def by_edge(rows):
    edges = {edge: [] for edge in EDGES}
    for row in sorted(rows, key=lambda row: row["order"]):
        edges[row["edge"]].append(row)
    return edges


def def_section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def transform(box, x, y, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}
    if orient not in turn:
        raise ValueError(f"pin orientation {orient}")
    moved = [turn[orient](a, b) for a, b in corners]
    return (min(p[0] for p in moved) + x, min(p[1] for p in moved) + y,
            max(p[0] for p in moved) + x, max(p[1] for p in moved) + y)


def read_def_pins(path):
    """Die area and pins of a DEF in database units.

    Each pin is (use, [(layer, box), ...]) with its boxes placed. A pin
    statement that this reader does not know stops it, so that no shape is
    lost without notice.
    """
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    number = re.compile(r"-?\d+")
    pins = {}
    for entry in def_section(text, "PINS").split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unread pin entry {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"{path}: pin {name}: unread word {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION"):
                index += 1
            elif keyword == "USE":
                use = words[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if shapes:
                    raise ValueError(f"{path}: pin {name}: a port without placement")
            elif keyword == "LAYER":
                layer = words[index]
                shape = words[index + 1:index + 9]
                values = [int(v) for v in shape if number.fullmatch(v)]
                if [shape[0], shape[3], shape[4], shape[7]] != ["(", ")", "(", ")"] or len(values) != 4:
                    raise ValueError(f"{path}: pin {name}: unread layer shape")
                shapes.append((layer, tuple(values)))
                index += 9
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 1]), int(words[index + 2])
                orient = words[index + 4]
                ports.extend((layer, transform(box, x, y, orient)) for layer, box in shapes)
                shapes = []
                index += 5
            else:
                raise ValueError(f"{path}: pin {name}: unread keyword {keyword}")
        if shapes:
            raise ValueError(f"{path}: pin {name} has shapes but no placement")
        pins[name] = (use, ports)
    return units, die, pins


def edge_of(box, die):
    touches = [edge for edge, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                      ("north", box[3] == die[3]), ("south", box[1] == die[1])) if hit]
    return touches[0] if len(touches) == 1 else None


def signal_pins(pins):
    """One (layer, box) for each signal pin; a pin of several shapes is an error."""
    single = {}
    for name, (use, ports) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if len(ports) != 1:
            raise ValueError(f"pin {name} has {len(ports)} shapes")
        single[name] = ports[0]
    return single


def centre(box, axis):
    return (box[axis] + box[axis + 2]) / 2


def from_def(args):
    units, die, pins = read_def_pins(args.def_file)
    rows = []
    for edge in EDGES:
        placed = []
        for name, (layer, box) in signal_pins(pins).items():
            if edge_of(box, die) == edge:
                placed.append((centre(box, ALONG[edge]), name, layer))
        placed.sort()
        for (first, _, _), (second, name, _) in zip(placed, placed[1:]):
            if first == second:
                sys.exit(f"pin_order: {name} shares its place on the {edge} edge")
        rows += [[name, interface_of(name), edge, layer, order]
                 for order, (_, name, layer) in enumerate(placed, start=1)]
    stray = sorted(set(signal_pins(pins)) - {row[0] for row in rows})
    if stray:
        sys.exit(f"pin_order: {len(stray)} pins touch no single edge: {', '.join(stray[:5])}")
    with open(args.out, "w", newline="") as out:
        out.write(ORDER_HEADER)
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"pin_order: {len(rows)} pins written to {args.out}")


def compare(order, units, die, pins):
    """Differences between the pins of a layout and the pin order, as text lines."""
    placed = signal_pins(pins)
    problems = []
    missing = sorted(set(row["port"] for row in order) - set(placed))
    extra = sorted(set(placed) - set(row["port"] for row in order))
    if missing:
        problems.append(f"{len(missing)} ports of the order have no pin: {', '.join(missing[:5])}")
    if extra:
        problems.append(f"{len(extra)} pins are not in the order: {', '.join(extra[:5])}")
    for edge, rows in by_edge(order).items():
        on_edge = []
        for row in rows:
            if row["port"] not in placed:
                continue
            layer, box = placed[row["port"]]
            if edge_of(box, die) != edge:
                problems.append(f"{row['port']} is not on the {edge} edge "
                                f"({box[0] / units:.3f} {box[1] / units:.3f} {box[2] / units:.3f} {box[3] / units:.3f})")
            if layer != row["layer"]:
                problems.append(f"{row['port']} is on {layer}, not {row['layer']}")
            on_edge.append((centre(box, ALONG[edge]), row["port"]))
        expected = [port for _, port in on_edge]
        found = [port for _, port in sorted(on_edge)]
        for position, (want, have) in enumerate(zip(expected, found), start=1):
            if want != have:
                problems.append(f"place {position} of the {edge} edge holds {have}, not {want}")
    return problems


def table(args):
    order = read_order(args.order)
    units, die, pins = read_def_pins(args.def_file)
    if die[:2] != (0, 0):
        sys.exit(f"pin_order: the outline of {args.def_file} does not start at the origin")
    problems = compare(order, units, die, pins)
    if problems:
        for line in problems[:20]:
            print(f"pin_order: {line}")
        sys.exit(f"pin_order: {args.def_file} differs from {args.order} in {len(problems)} places")
    placed = signal_pins(pins)
    with open(args.out, "w", newline="") as out:
        out.write(TABLE_HEADER)
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(TABLE_COLUMNS)
        for edge, rows in by_edge(order).items():
            for row in rows:
                layer, box = placed[row["port"]]
                writer.writerow([row[column] for column in COLUMNS] + [
                    f"{centre(box, 0) / units:.4f}", f"{centre(box, 1) / units:.4f}",
                    f"{(box[2] - box[0]) / units:.3f}", f"{(box[3] - box[1]) / units:.3f}"])
    print(f"pin_order: {len(order)} pins of {args.def_file} as ordered, written to {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("from-def")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--out", required=True)
    final = commands.add_parser("table")
    final.add_argument("--def", dest="def_file", required=True)
    final.add_argument("--order", required=True)
    final.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"from-def": from_def, "table": table}[args.command](args)
    except ValueError as error:
        sys.exit(f"pin_order: {error}")


if __name__ == "__main__":
    main()
