#!/usr/bin/env python3
"""Drop of the top and of each tile position against the limit:
ir_summary.py RESULTS VOLTS SCALE LIMIT_PCT SIGNOFF_TOP_IR"""
import csv
import os
import sys

NETS = ("VDD", "VSS")
POSITIONS = [f"u_tile_{index}" for index in range(8)]


def fail(text):
    print(f"ir: FAIL, {text}")
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"missing: {path}")
    return path


def worst_drop(path, net, volts):
    """Worst drop in % of the supply over the instance pins of a voltage file, and where."""
    worst, where = None, None
    with open(need(path)) as file:
        for row in csv.DictReader(file):
            try:
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                fail(f"unread line in {path}: {row}")
            drop = volts - voltage if net == "VDD" else voltage
            if worst is None or drop > worst:
                worst, where = drop, row["Instance"]
    if worst is None:
        fail(f"no nodes in {path}")
    return 100 * worst / volts, where


def read_feed(path):
    feed = {}
    with open(need(path)) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                feed[(row["position"], row["net"])] = float(row["top_drop_mv"])
            except (KeyError, TypeError, ValueError):
                fail(f"unread line in {path}: {row}")
    return feed


def read_numbers(path, count):
    try:
        numbers = [float(word) for word in open(need(path)).read().split()]
    except ValueError:
        numbers = []
    if len(numbers) < count:
        fail(f"unread numbers in {path}")
    return numbers


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_summary.py RESULTS VOLTS SCALE LIMIT_PCT SIGNOFF_TOP_IR")
    results, signoff_ir = sys.argv[1], sys.argv[5]
    volts, scale, limit = (float(value) for value in sys.argv[2:5])
    scale_name = f"{scale:g}"

    # Top, fed at the bumps
    top = {}
    for net in NETS:
        top[net] = {
            "scaled": worst_drop(f"{results}/top/top_{scale_name}x_{net}.csv", net, volts),
            "unit": worst_drop(f"{results}/top/top_1x_{net}.csv", net, volts),
            "maps": worst_drop(f"{results}/top_maps/top_{scale_name}x_{net}.csv", net, volts),
            "signoff": worst_drop(f"{signoff_ir}/{net}.voltage.csv", net, volts),
        }

    # Tile positions, fed at the top's voltage at their pins
    feed = read_feed(f"{results}/feed/feed.tsv")
    total_power, tile_power, memory_power = read_numbers(f"{results}/inputs/power.txt", 3)[:3]
    tile_solved_power = read_numbers(f"{results}/tile/power.txt", 1)[0]
    if abs(tile_solved_power - scale * tile_power) > 1e-6 * tile_power:
        fail(f"the tile runs drew {1e3 * tile_solved_power:.3f} mW, not {scale_name} x {1e3 * tile_power:.3f} mW")
    rows = []
    for net in NETS:
        for position in POSITIONS:
            if (position, net) not in feed:
                fail(f"{results}/feed/feed.tsv has no {position} {net}")
            at_pins = 100 * feed[(position, net)] / 1000 / volts
            tile, _ = worst_drop(f"{results}/tile/{position}_{net}.csv", net, volts)
            rows.append((position, net, tile, at_pins, tile + at_pins))

    with open(f"{results}/summary.txt", "w") as out:
        out.write(f"Static IR drop at {scale_name} times the workload's peak power, limit {limit:g}% per rail\n")
        out.write(f"Power at {scale_name} x: {1e3 * scale * total_power:.2f} mW in all, {1e3 * scale * tile_power:.2f} mW "
                  f"a tile, {1e3 * scale * memory_power:.2f} mW a memory\n\n")
        out.write("Top, fed at the bumps: worst over its cells, memories and tile pins\n")
        out.write(f"rail  {scale_name} x %  at                1 x %  sign-off 1 x %  maps' run {scale_name} x %\n")
        for net in NETS:
            figures = top[net]
            out.write(f"{net:4}  {figures['scaled'][0]:6.3f}  {figures['scaled'][1]:16}  {figures['unit'][0]:5.3f}"
                      f"  {figures['signoff'][0]:14.3f}  {figures['maps'][0]:16.3f}\n")
        out.write(f"\nTile positions at {scale_name} x, fed at the top's vias, plus the top's drop at the tile's pins\n")
        out.write("position  rail  tile %  top %  sum %\n")
        for position, net, tile, at_pins, total in rows:
            out.write(f"{position:9} {net:4}  {tile:6.3f}  {at_pins:5.3f}  {total:5.3f}\n")

    top_failed = [net for net in NETS if top[net]["scaled"][0] > limit]
    print(f"ir top: {'FAIL' if top_failed else 'pass'}, "
          + ", ".join(f"{net} {top[net]['scaled'][0]:.2f}% ({top[net]['scaled'][1]})" for net in NETS)
          + f" at {scale_name} x, " + " and ".join(f"{top[net]['unit'][0]:.2f}%" for net in NETS)
          + " at 1 x (sign-off " + " and ".join(f"{top[net]['signoff'][0]:.2f}%" for net in NETS)
          + f"), limit {limit:g}%")

    worst = max(rows, key=lambda row: row[4])
    tiles_failed = [row for row in rows if row[4] > limit]
    print(f"ir tile positions: {'FAIL' if tiles_failed else 'pass'}, {len(tiles_failed)} of {len(rows)} over the "
          f"limit, worst {worst[0]} {worst[1]} {worst[2]:.2f}% in the tile + {worst[3]:.2f}% in the top = "
          f"{worst[4]:.2f}% at {scale_name} x, limit {limit:g}% ({results}/summary.txt)")
    sys.exit(1 if top_failed or tiles_failed else 0)


if __name__ == "__main__":
    main()
