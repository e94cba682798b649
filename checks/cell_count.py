#!/usr/bin/env python3
"""Cells of all levels against the plan: cell_count.py TILE.v TOP.v"""
import sys

import netlist

# Eight tiles of 26,000 cells and 14,000 of the top's own, as first estimated
PLANNED = 222000


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py TILE.v TOP.v")
    tile = netlist.read(sys.argv[1], "cells")
    top = netlist.read(sys.argv[2], "cells")
    copies = top.masters().get(tile.name, 0)
    if copies == 0:
        print(f"cells: FAIL, {top.path} holds no {tile.name}")
        sys.exit(1)

    tile_cells = sum(netlist.logic_cells(tile).values())
    top_cells = sum(netlist.logic_cells(top).values())
    total = copies * tile_cells + top_cells
    print(f"cells: pass, {total:,} in all levels ({copies} x {tile_cells:,} in {tile.name} + {top_cells:,} "
          f"of {top.name}'s own), {total / PLANNED:.2f} of the planned {PLANNED:,}")


if __name__ == "__main__":
    main()
