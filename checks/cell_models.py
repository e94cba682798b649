#!/usr/bin/env python3
"""Simulation models of every ASAP7 flavour used, written from the kit's RVT models."""
import glob
import os
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUT")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(folder, "empty.v")]
    missing = [path for path in sources if not os.path.exists(path)]
    if len(sources) < 6 or missing:
        sys.exit(f"cell_models: kit models missing in {folder}")

    # The kit ships RVT models only; the other flavours differ in timing alone. Its
    # primitives stand behind include guards, so repeating a file defines them once.
    with open(sys.argv[1], "w") as out:
        for flavour in FLAVOURS:
            for path in sources:
                text = open(path).read()
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                out.write("\n")


if __name__ == "__main__":
    main()
