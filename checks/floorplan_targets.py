#!/usr/bin/env python3
"""Tile utilization and the channels between tiles: floorplan_targets.py TILE.def TOP.def LEF..."""
import os
import re
import sys

TARGET_UTILIZATION = 0.58
# Placement comes before the clock tree and hold buffers, which the floorplan leaves room for.
UTILIZATION_BAND = 0.04
MAX_CHANNEL_UM = 12.0
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(text):
    print(f"floorplan: FAIL, {text}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing: {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    if not os.path.exists(path):
        fail(f"missing: {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or components")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count_x * max(step_x, 1) / scale))
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)((?:(?!;).)*?)\( (-?\d+) (-?\d+) \) (\w+)\s*;", section.group(2), re.M | re.S):
        name, master, _, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if len(components) != int(section.group(1)):
        fail(f"{path}: read {len(components)} of {section.group(1)} placed components")
    die_box = [int(value) / scale for value in die.groups()]
    return die_box, rows, components


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: floorplan_targets.py TILE.def TOP.def LEF...")
    tile_def, top_def, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = lef_sizes(lefs)
    failures = []

    # Tile utilization: cells with taps, without fill, over the rows
    die, rows, components = read_def(tile_def)
    row_height = min(size[1] for size in sizes.values() if size[1] > 0)
    row_area = sum(length * row_height for _, _, length in rows)
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components if not FILL.match(master))
    utilization = cell_area / row_area
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_BAND:
        failures.append(f"utilization {100 * utilization:.1f}% is more than {100 * UTILIZATION_BAND:.0f} points "
                        f"from {100 * TARGET_UTILIZATION:.0f}%")

    # Channels: gaps between neighbouring tiles of one row
    _, _, placed = read_def(top_def)
    tiles = [(name, x, y, orient) for name, master, x, y, orient in placed if master == "rtu_tile"]
    if len(tiles) != 8:
        fail(f"{top_def} places {len(tiles)} tiles, not 8")
    tile_width, tile_height = sizes["rtu_tile"]
    channels = []
    for y in sorted({y for _, _, y, _ in tiles}):
        row = sorted((x, name, orient) for name, x, row_y, orient in tiles if row_y == y)
        for (x, name, orient), (next_x, next_name, _) in zip(row, row[1:]):
            span = tile_height if orient in ("E", "W", "FE", "FW") else tile_width
            gap = next_x - (x + span)
            channels.append(gap)
            if gap < 0:
                failures.append(f"{name} overlaps {next_name}")
            elif gap > MAX_CHANNEL_UM:
                failures.append(f"channel {name} to {next_name} is {gap:.2f} um")

    figures = (f"tile utilization {100 * utilization:.1f}% ({cell_area:,.0f} of {row_area:,.0f} um2, target "
               f"{100 * TARGET_UTILIZATION:.0f}% +-{100 * UTILIZATION_BAND:.0f}), tile {width:.2f} x {height:.2f} um, "
               f"channels {min(channels):.2f} to {max(channels):.2f} um (limit {MAX_CHANNEL_UM:.0f})")
    if failures:
        print(f"floorplan: FAIL, {'; '.join(failures)}; {figures}")
        sys.exit(1)
    print(f"floorplan: pass, {figures}")


if __name__ == "__main__":
    main()
