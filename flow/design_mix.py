#!/usr/bin/env python3
"""Vt mix, die area, scan chain share and clock gate share of the final netlist."""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_def_header, read_lef, read_verilog

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PASS_THROUGH = re.compile(r"^(BUF|HB)")
# The repairs may take a clock inverter (CKINVDC) for data too
INVERTER = re.compile(r"^(INV|CKINV)")


def kind_of(master):
    if master.startswith("SDF"):
        return "scan flop"
    if master.startswith("DFF"):
        return "plain flop"
    if master.startswith(("DHL", "DLL")):
        return "latch"
    if master.startswith("ICG"):
        return "clock gate"
    return None


def next_stages(netlist, net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_nets.get(net, []):
            if port == "scan_out":
                found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", name, parity))
            elif PASS_THROUGH.match(master) and "Y" in pins:
                queue.append((pins["Y"], parity))
            elif INVERTER.match(master) and "Y" in pins:
                queue.append((pins["Y"], 1 - parity))
    return found


def trace_chain(netlist, index, length):
    net = f"scan_in[{index}]"
    order = []
    while True:
        found = next_stages(netlist, net)
        if len(found) != 1:
            raise NetlistError(f"chain {index}: stage {len(order) + 1} reaches {len(found)} scan inputs or outputs")
        kind, target, parity = found[0]
        if parity:
            raise NetlistError(f"chain {index}: odd number of inverters ahead of stage {len(order) + 1}")
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends at {target}")
            return order
        order.append(target)
        if len(order) > length:
            raise NetlistError(f"chain {index} runs past the {length} flops of the stitch")
        pins = netlist.instances[target][1]
        net = pins.get("QN") or pins.get("Q")
        if net is None:
            raise NetlistError(f"chain {index}: {target} has no output net")


def clock_root(netlist, name):
    """Clock port and clock gates on the way back from a flop's clock pin."""
    gates = []
    net = netlist.instances[name][1].get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        ports = netlist.port_nets.get(net, [])
        if ports:
            return ports[0], gates
        driver = netlist.driver(net)
        if driver is None:
            break
        source, pin = driver
        master, pins = netlist.instances[source]
        if master.startswith("ICG") and pin == "GCLK":
            gates.append(source)
            net = pins.get("CLK")
        elif (PASS_THROUGH.match(master) or INVERTER.match(master)) and pin == "Y":
            net = pins.get("A")
        else:
            break
    return None, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--slvt-max", type=float, required=True, help="largest SLVT share of logic cells, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def check(name, passed, detail):
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            failures.append(name)

    try:
        macros = read_lef(args.lef)
        netlist = read_verilog(args.netlist)
        netlist.connect(macros)
        units, die = read_def_header(args.def_file)
    except (NetlistError, OSError, ValueError) as error:
        print(f"design mix: {error}", file=sys.stderr)
        return 1

    # Vt mix
    # Fill, decap and tap cells are counted apart, since they are placed by
    # area after routing and would dilute the share of the logic.
    logic = Counter()
    physical = Counter()
    unknown = []
    for name, (master, _) in netlist.instances.items():
        macro = macros[master]
        if macro.kind == "BLOCK":
            continue
        match = VT.search(master)
        if match is None:
            unknown.append(f"{name} ({master})")
            continue
        target = physical if macro.kind in ("CORE SPACER", "CORE WELLTAP") else logic
        target[VT_NAMES[match.group(1)]] += 1
    check("every standard cell has a Vt", not unknown, ", ".join(unknown[:3]) or "SLVT, LVT or RVT")
    lines.append("")
    lines.append(f"{'Vt':6} {'logic':>8} {'share':>7} {'with fill':>10} {'share':>7}")
    logic_total = sum(logic.values())
    all_total = logic_total + sum(physical.values())
    for vt in ("SLVT", "LVT", "RVT"):
        both = logic[vt] + physical[vt]
        lines.append(f"{vt:6} {logic[vt]:8d} {100 * logic[vt] / max(logic_total, 1):6.1f}% "
                     f"{both:10d} {100 * both / max(all_total, 1):6.1f}%")
    lines.append(f"{'total':6} {logic_total:8d} {'':7} {all_total:10d}")
    lines.append("")
    slvt_share = 100 * logic["SLVT"] / logic_total if logic_total else 0.0
    check("SLVT share of logic cells", logic_total > 0 and slvt_share <= args.slvt_max,
          f"{slvt_share:.1f}% of {logic_total} cells, limit {args.slvt_max:g}%")

    # Die
    width, height = die[2] - die[0], die[3] - die[1]
    macro_count = sum(1 for master, _ in netlist.instances.values() if macros[master].kind == "BLOCK")
    lines.append(f"INFO  die: {width:.2f} x {height:.2f} um, {width * height:,.1f} um2, "
                 f"{macro_count} SRAMs, {len(netlist.instances)} instances")

    # Sequential cells
    kinds = Counter()
    flops = []
    for name, (master, _) in netlist.instances.items():
        kind = kind_of(master)
        if kind:
            kinds[kind] += 1
            if kind.endswith("flop"):
                flops.append(name)
    lines.append(f"INFO  sequential cells: {kinds['scan flop']} scan flops (SDF*), {kinds['plain flop']} plain flops "
                 f"(DFF*, with or without asynchronous set and reset), {kinds['latch']} latches (DHL*, DLL*), "
                 f"{kinds['clock gate']} clock gates (ICG*)")

    # Spare flops wait off the clock trees and the chains, with the clock pin
    # tied low, until a fix joins them. One whose clock is not tied counts as
    # a flop of the design.
    spares = []
    for name in flops:
        if not name.startswith("spare_"):
            continue
        driver = netlist.driver(netlist.instances[name][1].get("CLK"))
        if driver is not None and netlist.instances[driver[0]][0].startswith("TIELO"):
            spares.append(name)
    flops = [name for name in flops if name not in spares]
    lines.append(f"INFO  spare flops with the clock pin tied low, left out below: {len(spares)}")

    # Scan chains, traced from each scan input to its scan output
    on_chain = set()
    chain_errors = []
    recorded = 0
    try:
        with open(args.chains) as chain_file:
            entries = [line.split() for line in chain_file if line.strip()]
    except OSError as error:
        entries = []
        chain_errors.append(str(error))
    for entry in entries:
        if len(entry) != 5 or not entry[0].isdigit() or not entry[1].isdigit():
            chain_errors.append(f"line not read: {' '.join(entry)}")
            continue
        index, length, domain, first, last = int(entry[0]), int(entry[1]), entry[2], entry[3], entry[4]
        recorded += length
        try:
            order = trace_chain(netlist, index, length)
        except NetlistError as error:
            chain_errors.append(str(error))
            continue
        first, last = first.replace("\\", ""), last.replace("\\", "")
        if len(order) != length or order[0] != first or order[-1] != last:
            chain_errors.append(f"chain {index}: {len(order)} flops from {order[0] if order else '-'} "
                                f"to {order[-1] if order else '-'}, the stitch made {length} from {first} to {last}")
        twice = on_chain.intersection(order)
        if twice:
            chain_errors.append(f"chain {index}: {len(twice)} flops also on another chain")
        on_chain.update(order)
    check("scan chains traced as stitched", entries and not chain_errors,
          "; ".join(chain_errors[:3]) or f"{len(entries)} chains, {recorded} flops")
    off_chain = [name for name in flops if name not in on_chain]
    scan_share = 100 * len(on_chain) / len(flops) if flops else 0.0
    lines.append(f"INFO  flops on scan chains: {len(on_chain)} of {len(flops)}, {scan_share:.2f}%"
                 + (f", off: {', '.join(sorted(off_chain)[:3])}" if off_chain else ""))

    # Clock gates ahead of each flop
    roots = {}
    unresolved = []
    reached = set()
    for name in flops:
        root, gates = clock_root(netlist, name)
        if root not in args.clocks:
            unresolved.append(f"{name} ({root or 'no port'})")
            continue
        roots.setdefault(root, []).append(len(gates))
        reached.update(gates)
    check("every flop clock traced to a clock port", flops and not unresolved,
          ", ".join(sorted(unresolved)[:3]) or f"{len(flops)} flops")
    lines.append("")
    lines.append(f"{'clock':8} {'flops':>7} {'gated':>7} {'share':>7} {'two gates':>10}")
    gated_total = 0
    for root in sorted(roots):
        depths = roots[root]
        gated = sum(1 for depth in depths if depth > 0)
        gated_total += gated
        lines.append(f"{root:8} {len(depths):7d} {gated:7d} {100 * gated / len(depths):6.1f}% "
                     f"{sum(1 for depth in depths if depth > 1):10d}")
    resolved = sum(len(depths) for depths in roots.values())
    lines.append(f"{'total':8} {resolved:7d} {gated_total:7d} {100 * gated_total / max(resolved, 1):6.1f}%")
    lines.append("")
    lines.append(f"INFO  clock gates ahead of a flop: {len(reached)} of {kinds['clock gate']}")

    lines.append(f"{len(failures)} failed" if failures else "design mix passed")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
