#!/usr/bin/env python3
"""Compare the port arcs of the timing models with flat timing of the routed
netlist, port by port, and fail on a difference over the bar."""

import argparse
import re
import sys

GROUPS = [
    ("clocks and resets", re.compile(r"^(clk|reg_clk|rst_n|reg_rst_n)$")),
    ("srs_", re.compile(r"^srs_")),
    ("dsp_cov_", re.compile(r"^dsp_cov_")),
    ("dsp_inv_", re.compile(r"^dsp_inv_")),
    ("res_", re.compile(r"^res_")),
    ("reg_", re.compile(r"^reg_")),
    ("scan_", re.compile(r"^scan_")),
]
QUANTITIES = {
    "input": ("setup", "hold"),
    "output": ("clock to output, late", "clock to output, early"),
    "clock": ("insertion, late", "insertion, early"),
}
LINE = re.compile(r"^(input|output|clock) (\S+) (-|-?\d+(?:\.\d+)?) (-|-?\d+(?:\.\d+)?)$")


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.search(name):
            return group
    return None


def read_report(path):
    """{(kind, name): (late, early)} and the header of one report."""
    arcs = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unreadable line: {line!r}")
        kind, name, late, early = match.groups()
        values = tuple(None if value == "-" else float(value) for value in (late, early))
        arcs[(kind, name)] = values
    if not arcs:
        raise ValueError(f"{path}: no ports")
    return lines[0][2:], arcs


def compare(flat_path, model_path, bar_ps, bar_share):
    """Rows of the table and the failures of one flat and model pair."""
    flat_header, flat = read_report(flat_path)
    model_header, model = read_report(model_path)
    if flat_header.split()[1:] != model_header.split()[1:]:
        raise ValueError(f"{flat_path} and {model_path} are of different runs: {flat_header} / {model_header}")
    failures = []
    for key in sorted(set(flat) ^ set(model)):
        side = "model" if key in flat else "netlist"
        failures.append((key[1], f"{key[1]}: missing from the {side}"))
    stats = {}
    for key in sorted(set(flat) & set(model)):
        kind, name = key
        group = group_of(name)
        if group is None:
            failures.append((name, f"{name}: in no port group"))
            continue
        for index, quantity in enumerate(QUANTITIES[kind]):
            flat_value, model_value = flat[key][index], model[key][index]
            entry = stats.setdefault((group, quantity), {"ports": 0, "none": 0, "diffs": [], "worst": None})
            if flat_value is None and model_value is None:
                entry["none"] += 1
                continue
            if flat_value is None or model_value is None:
                where = "netlist" if flat_value is None else "model"
                failures.append((name, f"{name} {quantity}: no path in the {where}"))
                continue
            entry["ports"] += 1
            diff = model_value - flat_value
            entry["diffs"].append(diff)
            bar = max(bar_ps, bar_share * abs(flat_value))
            if entry["worst"] is None or abs(diff) > abs(entry["worst"][1]):
                entry["worst"] = (name, diff, flat_value)
            if abs(diff) > bar:
                failures.append((name, f"{name} {quantity}: model {model_value:.2f}, netlist {flat_value:.2f} ps, "
                                       f"difference {diff:+.2f} over the bar of {bar:.2f} ps"))
    for group, _ in GROUPS:
        compared = sum(entry["ports"] for (name, _), entry in stats.items() if name == group)
        if compared == 0:
            failures.append((group, f"{group}: no arc compared"))
    rows = []
    for group, _ in GROUPS:
        for (name, quantity), entry in stats.items():
            if name != group:
                continue
            if entry["diffs"]:
                worst_name, worst_diff, worst_flat = entry["worst"]
                rows.append((group, quantity, entry["ports"], entry["none"], f"{worst_diff:+.2f}",
                             f"{min(entry['diffs']):+.2f} to {max(entry['diffs']):+.2f}",
                             f"{worst_name} ({worst_flat:.2f})"))
            else:
                rows.append((group, quantity, 0, entry["none"], "", "", ""))
    return flat_header.split()[1:], rows, failures


def read_pending(path):
    """Open items of this check: keys model_DRIVE.PORT, then the reason."""
    pending = {}
    with open(path) as rows:
        for row in rows:
            words = row.split(None, 1)
            if words and words[0].startswith("model_"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("NETLIST", "MODEL"),
                        help="reports of the flat netlist and of the model at one mode, corner and drive")
    parser.add_argument("--bar-ps", type=float, default=2.0)
    parser.add_argument("--bar-share", type=float, default=0.02)
    parser.add_argument("--pending", help="open items, one a line: key model_DRIVE.PORT, then the reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header = ("group", "arc", "ports", "no path", "worst difference (ps)", "spread (ps)", "worst port (netlist ps)")
    pending = read_pending(args.pending) if args.pending else {}
    seen = set()
    failed = 0
    with open(args.out, "w") as out:
        for flat_path, model_path in args.pair:
            try:
                run, rows, failures = compare(flat_path, model_path, args.bar_ps, args.bar_share)
            except (OSError, ValueError) as error:
                out.write(f"FAIL  {error}\n\n")
                failed += 1
                continue
            listed = [(port, text) for port, text in failures if f"model_{run[2]}.{port}" in pending]
            seen.update(f"model_{run[2]}.{port}" for port, _ in listed)
            failures = [(port, text) for port, text in failures if (port, text) not in listed]
            verdict = "FAIL" if failures else "PENDING" if listed else "PASS"
            out.write(f"{verdict}  mode {run[0]}, corner {run[1]}, drive {run[2]}: model minus netlist, "
                      f"bar {args.bar_ps:g} ps or {args.bar_share:.0%}\n")
            widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
            for row in [header] + rows:
                out.write("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            for _, text in failures[:40]:
                out.write(f"  over: {text}\n")
            if len(failures) > 40:
                out.write(f"  over: {len(failures) - 40} more\n")
            for _, text in listed:
                out.write(f"  pending: {text}\n")
            out.write("\n")
            failed += bool(failures)
        stale = sorted(set(pending) - seen)
        for key in stale:
            out.write(f"FAIL  {key} is listed in {args.pending} but within the bar everywhere\n")
        failed += len(stale)
        out.write(f"{'FAIL' if failed else 'PASS'}  {len(args.pair)} comparisons, {failed} failures, "
                  f"{len(seen)} open items listed\n")
    with open(args.out) as out:
        sys.stdout.write(out.read())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
