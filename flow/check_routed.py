#!/usr/bin/env python3
"""Gate on the routed design: layout and timing figures against the open items."""

import argparse
import math
import re
import sys

LAYOUT_KEYS = ("placement_faults", "supply_pins", "supply_pins_unconnected", "signal_nets",
               "unrouted_nets", "wiring_faults", "wiring_opens", "drc_violations")
TIMING_KEYS = ("setup_worst_slack_ps", "setup_tns_ps", "hold_worst_slack_ps", "hold_tns_ps",
               "unconstrained_endpoints")
# A worst slack this large means that no path was timed at all.
NO_PATH_PS = 1e20


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text


def read_figures(path, keys):
    """Key and value lines; repeated keys gather their values in a list."""
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            figures.setdefault(words[0], []).append(words[1].strip())
    missing = [key for key in keys if key not in figures]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    return figures


def number(figures, key, path, kind=float):
    try:
        value = kind(figures[key][0])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{path}: {key} is '{figures[key][0]}', not a number")
    return value


def read_pending(path):
    # An empty list is valid: nothing is open
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")
    pending = {}
    for line in text.splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def check_layout(path, fail):
    figures = read_figures(path, LAYOUT_KEYS)
    count = {key: number(figures, key, path, int) for key in LAYOUT_KEYS}
    if count["placement_faults"]:
        fail("route_placement", f"{count['placement_faults']} placement faults", path)
    grids = {key[len("supply_grid_"):]: values[0] for key, values in figures.items() if key.startswith("supply_grid_")}
    if not count["supply_pins"] or not grids:
        raise Unreadable(f"{path} names {count['supply_pins']} supply pins and {len(grids)} supply nets")
    if count["supply_pins_unconnected"]:
        first = figures.get("supply_pin_unconnected", ["?"])[0]
        fail("route_supply", f"{count['supply_pins_unconnected']} of {count['supply_pins']} supply pins "
             f"off their supply net, first {first}", path)
    for net, state in sorted(grids.items()):
        if state != "connected":
            fail("route_supply", f"grid of {net} {state}", path)
    if count["unrouted_nets"]:
        first = figures.get("unrouted_net", ["?"])[0]
        fail("route_unrouted", f"{count['unrouted_nets']} of {count['signal_nets']} signal nets unrouted, "
             f"first {first}", path)
    if count["wiring_opens"]:
        first = figures.get("wiring_open", ["?"])[0]
        fail("route_unrouted", f"{count['wiring_opens']} opens, first on {first}", path)
    if count["drc_violations"]:
        fail("route_drc", f"{count['drc_violations']} router DRC violations", path)
    return {
        "route_placement": f"{count['placement_faults']} placement faults",
        "route_supply": f"{count['supply_pins']} supply pins on their nets, grids of {', '.join(sorted(grids))} connected",
        "route_unrouted": f"{count['signal_nets']} signal nets routed, {count['wiring_opens']} opens "
                          f"({count['wiring_faults']} wiring faults of any kind)",
        "route_drc": f"{count['drc_violations']} router DRC violations",
    }


def check_timing(path, log, fail):
    figures = read_figures(path, TIMING_KEYS + ("mode", "corner"))
    where = f"{figures['mode'][0]} {figures['corner'][0]}"
    slack = {}
    for check in ("setup", "hold"):
        worst = number(figures, f"{check}_worst_slack_ps", path)
        total = number(figures, f"{check}_tns_ps", path)
        if worst >= NO_PATH_PS:
            raise Unreadable(f"{path}: no {check} path timed in {where}")
        if worst < 0:
            fail(f"route_{check}", f"{where} {check} worst slack {worst:+.1f} ps, TNS {total:.1f} ps", path)
        slack[check] = worst
    unconstrained = number(figures, "unconstrained_endpoints", path, int)
    if unconstrained:
        first = figures.get("unconstrained_endpoint", ["?"])[0]
        fail("route_unconstrained", f"{where} {unconstrained} unconstrained endpoints, first {first}", path)

    # The session's log: the constraints must have been read, and the
    # timer must have had nothing to say about them.
    lines = read_text(log).splitlines()
    if not any(re.match(r"read \S+\.sdc\b", line) for line in lines):
        raise Unreadable(f"{log} shows no constraints read")
    warnings = [line for line in lines if line.startswith("[WARNING STA-")]
    if warnings:
        fail("route_sdc", f"{where} {len(warnings)} timer warnings, first: {warnings[0]}", log)
    return where, slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout figures of the final database")
    parser.add_argument("--timing", nargs=2, action="append", required=True, metavar=("REPORT", "LOG"),
                        help="timing figures of one mode and corner, and the log of their session")
    parser.add_argument("--pending", required=True, help="open items, one a line: key, then the reason")
    args = parser.parse_args()

    failures = {}

    def fail(item, figure, path):
        failures.setdefault(item, []).append(f"{figure} ({path})")

    unreadable = []
    pending = {}
    try:
        pending = read_pending(args.pending)
    except Unreadable as error:
        unreadable.append(str(error))

    passed = {}
    try:
        passed.update(check_layout(args.layout, fail))
    except Unreadable as error:
        unreadable.append(str(error))

    worst = {}
    timed = 0
    for report, log in args.timing:
        try:
            where, slack = check_timing(report, log, fail)
        except Unreadable as error:
            unreadable.append(str(error))
            continue
        timed += 1
        for check, value in slack.items():
            if check not in worst or value < worst[check][0]:
                worst[check] = (value, where)
    if timed == len(args.timing):
        for check, (value, where) in worst.items():
            passed[f"route_{check}"] = f"worst {check} slack {value:+.1f} ps ({where}), {timed} modes and corners"
        passed["route_unconstrained"] = f"no unconstrained endpoint in {timed} modes and corners"
        passed["route_sdc"] = f"no timer warning in the {timed} sessions that read the constraints"

    items = ("route_setup", "route_hold", "route_unconstrained", "route_sdc", "route_placement",
             "route_supply", "route_unrouted", "route_drc")
    count = {"PASS": 0, "FAIL": 0, "PENDING": 0}
    for item in items:
        if item in failures:
            state = "PENDING" if item in pending else "FAIL"
            for figure in failures[item]:
                print(f"{state}  {item}: {figure}")
            if item in pending:
                print(f"         listed in {args.pending}: {pending[item]}")
        elif item in passed:
            state = "PASS"
            print(f"PASS  {item}: {passed[item]}")
            if item in pending:
                print(f"         passes, but {args.pending} still lists it")
        else:
            state = "FAIL"
            print(f"FAIL  {item}: not checked, since a report cannot be read")
        count[state] += 1
    for problem in unreadable:
        print(f"FAIL  report: {problem}")
    print(f"{count['PASS']} items passed, {count['FAIL']} failed, {count['PENDING']} pending; "
          f"{len(unreadable)} reports unreadable")
    return 1 if count["FAIL"] or unreadable else 0


if __name__ == "__main__":
    sys.exit(main())
