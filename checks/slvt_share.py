#!/usr/bin/env python3
"""SLVT share of the final netlists: slvt_share.py TILE.v TOP.v"""
import sys

import netlist

LIMIT = 0.28


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slvt_share.py TILE.v TOP.v")
    tile = netlist.read(sys.argv[1], "slvt")
    top = netlist.read(sys.argv[2], "slvt")
    copies = top.masters().get(tile.name, 0)
    if copies == 0:
        print(f"slvt: FAIL, {top.path} holds no {tile.name}")
        sys.exit(1)

    shares = []
    total_slvt = total_cells = 0
    for level, weight in ((tile, copies), (top, 1)):
        cells = netlist.logic_cells(level)
        count = sum(cells.values())
        slvt = sum(number for master, number in cells.items() if master.endswith("_SL"))
        shares.append((level.name, slvt, count))
        total_slvt += weight * slvt
        total_cells += weight * count
    shares.append(("all levels", total_slvt, total_cells))

    failed = [name for name, slvt, count in shares if slvt > LIMIT * count]
    figures = ", ".join(f"{name} {100 * slvt / count:.1f}% ({slvt:,} of {count:,})" for name, slvt, count in shares)
    print(f"slvt: {'FAIL' if failed else 'pass'}, {figures}, limit {100 * LIMIT:.0f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
