#!/usr/bin/env python3
"""Write a copy of a placed DEF or a netlist with one planted fault, for the
project's own checks to fail on."""

import argparse
import re
import sys


def escaped(name):
    return re.escape("\\" + name + " ") if "[" in name or "." in name else re.escape(name + " ")


def move_pin(text, pin):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x_low, x_high = int(die.group(1)), int(die.group(3))
    entry = re.compile(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) )(\w+)( ;)" % re.escape(pin), re.S)
    match = entry.search(text)
    if not match:
        sys.exit("no pin %s in the PINS section" % pin)
    x = int(match.group(2))
    moved = x_high - (x - x_low) if x - x_low < x_high - x else x_low + (x_high - x)
    orient = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}.get(match.group(4), match.group(4))
    print("pin %s moved from x %d to x %d (%s)" % (pin, x, moved, orient))
    return text[:match.start(2)] + str(moved) + match.group(3) + orient + text[match.end(4):]


def instance(text, name):
    match = re.search(r"^\s*\S+\s+%s\s*\((.*?)\);" % escaped(name), text, re.M | re.S)
    if not match:
        sys.exit("no instance %s in the netlist" % name)
    return match


def pin_net(body, pin):
    match = re.search(r"\.%s\(([^()]*)\)" % pin, body)
    if not match:
        sys.exit("no pin %s in %s" % (pin, body[:60]))
    return match


def swap_scan_inputs(text, first, second):
    spans = []
    for name in (first, second):
        cell = instance(text, name)
        net = pin_net(cell.group(1), "SI")
        spans.append((cell.start(1) + net.start(1), cell.start(1) + net.end(1), net.group(1)))
    spans.sort()
    (a_start, a_end, a_net), (b_start, b_end, b_net) = spans
    print("scan inputs %s and %s swapped" % (a_net, b_net))
    return text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]


def cut_reset(text, flop):
    cell = instance(text, flop)
    data = pin_net(cell.group(1), "D")
    inverted = pin_net(cell.group(1), "QN").group(1)
    print("D of %s taken from %s to its own QN %s" % (flop, data.group(1), inverted))
    start = cell.start(1) + data.start(1)
    return text[:start] + inverted + text[cell.start(1) + data.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["pin", "scan_in", "reset"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", help="pin moved to the opposite edge")
    parser.add_argument("--flops", nargs="+", help="flops whose scan inputs are swapped, or whose reset is cut")
    args = parser.parse_args()

    text = open(args.input).read()
    if args.fault == "pin":
        text = move_pin(text, args.pin)
    elif args.fault == "scan_in":
        text = swap_scan_inputs(text, *args.flops)
    else:
        text = cut_reset(text, args.flops[0])
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
