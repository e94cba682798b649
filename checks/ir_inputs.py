#!/usr/bin/env python3
"""Bump points and instance powers of the top's IR run: ir_inputs.py TOP.toml TOP_POWER TILE_POWER OUT_FOLDER"""
import csv
import os
import sys
import tomllib

NETS = ("VDD", "VSS")
TILE_CELL = "rtu_tile"


def fail(text):
    print(f"ir inputs: FAIL, {text}")
    sys.exit(1)


def read_toml(path):
    """A sign-off configuration, with the tables of the files that it includes merged in."""
    if not os.path.exists(path):
        fail(f"missing: {path}")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in read_toml(include).items():
            if isinstance(value, dict):
                config.setdefault(key, {}).update(value)
    return config


def read_power(path):
    if not os.path.exists(path):
        fail(f"missing: {path}")
    rows = []
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                rows.append((row["instance"], row["cell"], float(row["total_w"])))
            except (KeyError, TypeError, ValueError):
                fail(f"unread line in {path}: {row}")
    if not rows:
        fail(f"no instances in {path}")
    return rows


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_inputs.py TOP.toml TOP_POWER TILE_POWER OUT_FOLDER")
    toml_path, top_power, tile_power, folder = sys.argv[1:]
    config = read_toml(toml_path)
    power = config.get("power", {})
    os.makedirs(folder, exist_ok=True)

    # Bumps, as sign-off feeds them
    counts = []
    for net in NETS:
        points = power.get("sources", {}).get(net, [])
        if not points:
            fail(f"{toml_path} has no power.sources.{net}")
        with open(os.path.join(folder, f"{net}.points"), "w") as out:
            for point in points:
                if len(point) != 3 or point[0] != "M9":
                    fail(f"power.sources.{net} has a point off M9: {point}")
                out.write(f"{point[1]:.3f} {point[2]:.3f}\n")
        counts.append(f"{net} {len(points)}")

    # Each tile draws what its own cells drew on the workload's sustained stream, and
    # each memory what the specification gives it for IR drop.
    tile_watts = sum(watts for _, _, watts in read_power(tile_power))
    macro_watts = {cell: milliwatts / 1000 for cell, milliwatts in power.get("macro_mw", {}).items()}
    tiles = memories = 0
    total = 0.0
    with open(os.path.join(folder, "powers.tsv"), "w") as out:
        for name, cell, watts in read_power(top_power):
            if cell == TILE_CELL:
                watts = tile_watts
                tiles += 1
            elif cell in macro_watts:
                watts = macro_watts[cell]
                memories += 1
            out.write(f"{name}\t{watts!r}\n")
            total += watts
    if tiles != 8:
        fail(f"{top_power} lists {tiles} tiles, not 8")
    if memories != 4:
        fail(f"{top_power} lists {memories} memories with a power in {toml_path}, not 4")
    with open(os.path.join(folder, "power.txt"), "w") as out:
        out.write(f"{total!r} {tile_watts!r} {' '.join(repr(watts) for watts in macro_watts.values())}\n")
    print(f"ir inputs: {', '.join(counts)} bump points; tile {1e3 * tile_watts:.3f} mW, memory "
          f"{', '.join(f'{1e3 * watts:.3f} mW' for watts in macro_watts.values())}, top {1e3 * total:.2f} mW at 1 x")


if __name__ == "__main__":
    main()
