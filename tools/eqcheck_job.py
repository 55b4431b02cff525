#!/usr/bin/env python3
"""Write the eqcheck job that proves a netlist against the gatesyn reference."""

import argparse
import collections
import sys

# Findings of the reference that a job with golden_x: dont_care would hide
REFUSED_FINDINGS = {"stop", "undriven", "z", "latch", "async"}


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def read_findings(path):
    kinds = collections.Counter()
    with open(path) as findings:
        for line in findings:
            words = line.split()
            if words and not words[0].startswith("#"):
                kinds[words[0]] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall seconds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace", help="waves of a difference")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kinds = read_findings(args.findings)
    print("reference findings: " + (", ".join("%s %d" % item for item in sorted(kinds.items())) or "none"))
    refused = sorted(REFUSED_FINDINGS & set(kinds))
    if refused:
        sys.exit("the reference has findings of kind %s (%s)" % (", ".join(refused), args.findings))

    boxes = args.reference + ".boxes"
    constants = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.constants)
    lines = [
        "input_paths:",
        "  - %s" % quoted([args.reference, boxes]),
        "  - %s" % quoted([args.netlist, boxes]),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.liberty),
        "mode: replace",
        "coarse_cells: true",
        # The reference leaves case defaults as x
        "golden_x: dont_care",
        "clock: %s" % quoted(args.clocks),
        # Two asynchronous clocks, so glitches and crossings stay unchecked
        "control_rule: off",
        "constants: {%s}" % constants,
        "hints: %s" % quoted(args.hints),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.budget,
        "report_json: '%s'" % args.report,
        "log_file: '%s'" % args.log,
    ]
    if args.trace:
        lines.append("trace_vcd: '%s'" % args.trace)
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
