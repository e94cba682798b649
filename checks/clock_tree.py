#!/usr/bin/env python3
"""Clock at the tiles' registers against the top's: clock_tree.py TILE.txt TOP.txt"""
import os
import sys

# The port budgets allow this much between the clock at the top's registers and at a tile's.
ALLOWED_PS = 40.0


def figures(path):
    if not os.path.exists(path):
        print(f"clock tree: FAIL, missing: {path}")
        sys.exit(1)
    values, tiles = {}, {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["tile"]:
            tiles[words[1]] = float(words[2])
        elif len(words) == 2:
            values[words[0]] = float(words[1])
    return values, tiles


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_tree.py TILE.txt TOP.txt")
    tile, _ = figures(sys.argv[1])
    top, tiles = figures(sys.argv[2])
    if len(tiles) != 8:
        print(f"clock tree: FAIL, {sys.argv[2]} has the clock of {len(tiles)} tiles, not 8")
        sys.exit(1)

    # A tile's registers see the top's arrival at its clock pin plus the tile's own insertion.
    offsets = {name: arrival + tile["insertion_mean"] - top["insertion_mean"] for name, arrival in tiles.items()}
    worst = max(offsets, key=lambda name: abs(offsets[name]))
    verdict = "pass" if abs(offsets[worst]) <= ALLOWED_PS else "FAIL"
    print(f"clock tree: {verdict}, tile registers {offsets[worst]:+.1f} ps from the top's at {worst} "
          f"(allowed {ALLOWED_PS:.0f}); insertion tile {tile['insertion_mean']:.1f} ps, top {top['insertion_mean']:.1f} ps; "
          f"skew tile {tile['insertion_max'] - tile['insertion_min']:.1f} ps, top {top['insertion_max'] - top['insertion_min']:.1f} ps")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
