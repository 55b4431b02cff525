"""Latency draws of the synchronizer models, from the logs of the jitter runs."""

import argparse
import collections
import pathlib
import re
import sys

DRAWS = re.compile(r"^SYNC DRAWS (\S+) latency((?: \d+:\d+)+)\s*$")


def read_draws(path):
    draws = {}
    for line in path.read_text(errors="replace").splitlines():
        match = DRAWS.match(line)
        if match:
            counts = dict(tuple(int(x) for x in pair.split(":")) for pair in match.group(2).split())
            draws[match.group(1)] = counts
    return draws


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--early", type=int, required=True)
    parser.add_argument("--late", type=int, required=True)
    parser.add_argument("--instances", type=int, required=True,
                        help="models that each run must report")
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    # Totals by run and instance, and the seeds that missed a draw
    totals = collections.defaultdict(collections.Counter)
    seeds = collections.Counter()
    missing = []
    for log in args.logs:
        run, seed = log.name[:-len(".log")].rsplit(".seed", 1)
        draws = read_draws(log)
        seeds[run] += 1
        if len(draws) != args.instances:
            missing.append(f"{run} seed {seed}: {len(draws)} models report draws, expected {args.instances}")
        for instance, counts in draws.items():
            totals[(run, instance)].update(counts)
            for latency, name in ((args.early, "early"), (args.late, "late")):
                if counts.get(latency, 0) == 0:
                    missing.append(f"{run} seed {seed}: {instance} has no {name} draw")

    latencies = sorted({latency for counts in totals.values() for latency in counts})
    header = ["run", "seeds", "instance"] + [f"{n} edges" for n in latencies]
    rows = [[run, str(seeds[run]), instance] + [str(counts.get(n, 0)) for n in latencies]
            for (run, instance), counts in sorted(totals.items())]
    widths = [max(len(row[k]) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    for line in missing:
        print(f"draws: {line}")
    if missing or not rows:
        print("draws: FAIL")
        return 1
    print(f"draws: every model drew {args.early} and {args.late} edges in every run and seed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
