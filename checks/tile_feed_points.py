#!/usr/bin/env python3
"""Where the top's grid feeds each tile, and the top's drop there:
tile_feed_points.py TOP.def TILE.lef VOLTS TOP_VDD.csv TOP_VSS.csv OUT_FOLDER"""
import csv
import os
import re
import sys

NETS = ("VDD", "VSS")


def fail(text):
    print(f"ir feed: FAIL, {text}")
    sys.exit(1)


def tile_pins(path):
    """Size and M7 pin rectangles of each supply net, from the tile's abstract."""
    if not os.path.exists(path):
        fail(f"missing: {path}")
    size, pins, net, layer = None, {net: [] for net in NETS}, None, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"] and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            net = words[1] if words[1] in NETS else None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and net and layer == "M7":
            pins[net].append(tuple(float(value) for value in words[1:5]))
    if size is None or not all(pins.values()):
        fail(f"{path} has no size or no M7 supply pins")
    return size, pins


def read_top(path):
    if not os.path.exists(path):
        fail(f"missing: {path}")
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tiles = [(name, int(x) / scale, int(y) / scale, orient) for name, x, y, orient in
             re.findall(r"^\s*- (\S+) rtu_tile \+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)]
    vias = {}
    for match in re.finditer(r"^\s*- (\S+) \+ VIARULE M8_M7\b", text, re.M):
        vias[match.group(1)] = True
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path} has no special nets")
    points = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", special.group(1)):
        net = block.split(None, 1)[0] if block.strip() else ""
        if net not in NETS:
            continue
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", block):
            if via in vias:
                points[net].append((int(x) / scale, int(y) / scale, via))
    return tiles, points


def local(x, y, origin_x, origin_y, orient, width, height):
    """A point of the top in the coordinates of a tile placed with the given orientation."""
    dx, dy = x - origin_x, y - origin_y
    return {
        "N": (dx, dy),
        "FS": (dx, height - dy),
        "FN": (width - dx, dy),
        "S": (width - dx, height - dy),
    }[orient]


def tile_voltages(path):
    """Voltage at each tile's supply pins in the top's IR run."""
    if not os.path.exists(path):
        fail(f"missing: {path}")
    voltages = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            if row.get("Instance", "").startswith("u_tile_"):
                try:
                    voltages[row["Instance"]] = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    fail(f"unread line in {path}: {row}")
    return voltages


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: tile_feed_points.py TOP.def TILE.lef VOLTS TOP_VDD.csv TOP_VSS.csv OUT_FOLDER")
    top_def, tile_lef, volts, folder = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[6]
    (width, height), pins = tile_pins(tile_lef)
    tiles, points = read_top(top_def)
    if len(tiles) != 8:
        fail(f"{top_def} places {len(tiles)} tiles, not 8")
    os.makedirs(folder, exist_ok=True)
    top = {net: tile_voltages(path) for net, path in zip(NETS, sys.argv[4:6])}
    table = open(os.path.join(folder, "feed.tsv"), "w")
    table.write("position\tnet\tvias\ttop_drop_mv\n")

    # Every M7-to-M8 via over a tile feeds that tile. Its pitch is not the bumps', so each
    # position gets its own sources, in the tile's coordinates. The solver takes one voltage
    # for all sources of a net and treats a ground source above 0 V as a supply, so the
    # tile is fed at the nominal voltage and the top's drop at its pins is added later,
    # which is the same as feeding every via at the top's voltage there.
    for name, origin_x, origin_y, orient in sorted(tiles):
        if orient not in ("N", "FS", "FN", "S"):
            fail(f"{name} is turned ({orient})")
        counts = []
        for net in NETS:
            if name not in top[net]:
                fail(f"the top's {net} run has no voltage at {name}")
            top_drop = 1000 * (volts - top[net][name] if net == "VDD" else top[net][name])
            sources = []
            for x, y, via in points[net]:
                if not (origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height):
                    continue
                tile_x, tile_y = local(x, y, origin_x, origin_y, orient, width, height)
                if not any(left <= tile_x <= right and bottom <= tile_y <= top for left, bottom, right, top in pins[net]):
                    fail(f"a {net} via at ({x:.3f}, {y:.3f}) over {name} misses the tile's {net} pins")
                via_width = int(via.split("_")[2]) / 1000.0
                sources.append((tile_x, tile_y, via_width))
            if not sources:
                fail(f"no {net} via lands on {name}")
            with open(os.path.join(folder, f"{name}_{net}.src"), "w") as out:
                for tile_x, tile_y, via_width in sorted(sources):
                    out.write(f"{tile_x:.3f}, {tile_y:.3f}, {via_width:.3f}, {volts if net == 'VDD' else 0.0:.3f}\n")
            table.write(f"{name}\t{net}\t{len(sources)}\t{top_drop:.4f}\n")
            counts.append(f"{net} {len(sources)} feed points, top {top_drop:.2f} mV")
        print(f"{name} ({orient}): {', '.join(counts)}")
    table.close()


if __name__ == "__main__":
    main()
