#!/usr/bin/env python3
"""Hold buffers of the final netlist, counted by the start and end of the path they sit on.

The hold repair names its buffers hold<N>. A buffer's start is the first cell
or port met upstream through other hold buffers, its ends are the cells and
ports met downstream through them. The classes, in this order:

  scan shift      every end is the SI pin of a scan flop
  input ports     the start is an input port
  SRAM pins       the start or an end is an SRAM (class BLOCK)
  flop to flop    the rest: the start is a flop or a logic cell
"""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_lef, read_verilog

HOLD = re.compile(r"^hold\d+$")
CLASSES = ("scan shift", "input ports", "SRAM pins", "flop to flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        netlist = read_verilog(args.netlist)
        netlist.connect(macros)
    except (NetlistError, OSError, ValueError) as error:
        print(f"hold cells: {error}", file=sys.stderr)
        return 1

    holds = {name for name in netlist.instances if HOLD.match(name)}
    if not holds:
        print("hold cells: no instance named hold<N> in the netlist", file=sys.stderr)
        return 1

    def hold_output(name):
        master, pins = netlist.instances[name]
        outputs = [pins[pin] for pin in macros[master].outputs() if pin in pins]
        if len(outputs) != 1:
            raise NetlistError(f"{name} ({master}) has {len(outputs)} connected outputs")
        return outputs[0]

    def hold_input(name):
        master, pins = netlist.instances[name]
        inputs = [net for pin, net in pins.items() if macros[master].pins.get(pin) == "INPUT"]
        if len(inputs) != 1:
            raise NetlistError(f"{name} ({master}) has {len(inputs)} connected inputs")
        return inputs[0]

    def start_of(name):
        net = hold_input(name)
        for _ in range(len(holds) + 1):
            if netlist.port_nets.get(net):
                return ("port", netlist.port_nets[net][0])
            driver = netlist.driver(net)
            if driver is None:
                raise NetlistError(f"net {net} ahead of {name} has no single driver")
            if driver[0] in holds:
                net = hold_input(driver[0])
                continue
            return ("cell", driver[0])
        raise NetlistError(f"a loop of hold buffers ahead of {name}")

    def ends_of(name):
        ends = []
        queue = [hold_output(name)]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in netlist.port_nets.get(net, []):
                ends.append(("port", port, None))
            for load, pin in netlist.loads.get(net, []):
                if load in holds:
                    queue.append(hold_output(load))
                else:
                    ends.append(("cell", load, pin))
        return ends

    counts = Counter()
    areas = Counter()
    masters = Counter()
    try:
        for name in sorted(holds):
            master = netlist.instances[name][0]
            kind, start = start_of(name)
            ends = ends_of(name)
            if not ends:
                raise NetlistError(f"{name} drives nothing")

            def is_block(end):
                return end[0] == "cell" and macros[netlist.instances[end[1]][0]].kind == "BLOCK"

            if all(end[0] == "cell" and end[2] == "SI" and netlist.instances[end[1]][0].startswith("SDF")
                   for end in ends):
                group = "scan shift"
            elif kind == "port":
                group = "input ports"
            elif (kind == "cell" and macros[netlist.instances[start][0]].kind == "BLOCK") or any(map(is_block, ends)):
                group = "SRAM pins"
            else:
                group = "flop to flop"
            counts[group] += 1
            areas[group] += macros[master].width * macros[master].height
            masters[master] += 1
    except NetlistError as error:
        print(f"hold cells: {error}", file=sys.stderr)
        return 1

    lines = [f"Hold buffers (instances hold<N>) of {args.netlist}", ""]
    lines.append(f"{'class':14} {'count':>7} {'area um2':>10}")
    for group in CLASSES:
        lines.append(f"{group:14} {counts[group]:7d} {areas[group]:10.1f}")
    lines.append(f"{'all':14} {sum(counts.values()):7d} {sum(areas.values()):10.1f}")
    lines.append("")
    lines.append("cells: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
