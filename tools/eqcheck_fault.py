#!/usr/bin/env python3
"""Copy the netlist of the equivalence check with the output buffer of one
port turned into an inverter."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    buffer = re.compile(r"^(\s*)BUF(x\d+_ASAP7_75t_\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(%s\)\);)" % re.escape(args.port), re.M)
    found = buffer.findall(text)
    if len(found) != 1:
        sys.exit("%d output buffers drive %s, not one" % (len(found), args.port))
    text = buffer.sub(r"\1INV\2\3", text)
    with open(args.output, "w") as out:
        out.write(text)
    print("output buffer of %s turned into INV%s" % (args.port, found[0][1]))


if __name__ == "__main__":
    main()
