#!/usr/bin/env python3
"""One file of cell models for every Vt flavour that the netlist uses.

The kit ships Verilog for its RVT cells only. The other flavours behave
alike, so their models are the RVT ones under their own names. Cells without logic (taps, fillers, decaps)
get empty modules.
"""

import argparse
import glob
import os
import re

PHYSICAL = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--vt", nargs="+", required=True, help="Vt flavours, such as L R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise SystemExit(f"cell_models: no RVT models in {args.kit}")
    text = "".join(open(path).read() + "\n" for path in sources)
    # Each kit file carries the UDPs again; each is written once.
    primitives = {}
    for block in re.findall(r"^primitive\b.*?^endprimitive\b\n?", text, re.M | re.S):
        primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)
    cells = re.sub(r"^primitive\b.*?^endprimitive\b\n?", "", text, flags=re.M | re.S)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("".join(primitives.values()))
        for vt in args.vt:
            out.write(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
            for name in PHYSICAL:
                out.write(f"module {name}_ASAP7_75t_{vt};\nendmodule\n")
    print(f"cell_models: {len(sources)} kit files for Vt {' '.join(args.vt)} in {args.out}")


if __name__ == "__main__":
    main()
