#!/usr/bin/env python3
"""Tile and top drop at each tile position: tile_ir.py RESULTS TOP_IR_FOLDER VOLTS"""
import csv
import os
import sys

NETS = ("VDD", "VSS")
POSITIONS = [f"u_tile_{index}" for index in range(8)]
# Shares of the 2.4% allowed at the peak (the workload's sustained stream), which is 3%
# at 1.25 times that power
TILE_SHARE_PCT = 0.4
TOP_SHARE_PCT = 2.0
PEAK_FACTOR = 1.25
LIMIT_PCT = 3.0


def fail(text):
    print(f"tile ir: FAIL, {text}")
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"missing: {path}")
    return path


def drop(voltage, net, volts):
    return volts - voltage if net == "VDD" else voltage


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tile_ir.py RESULTS TOP_IR_FOLDER VOLTS")
    results, top_ir, volts = sys.argv[1], sys.argv[2], float(sys.argv[3])

    try:
        tile_power = float(open(need(os.path.join(results, "power.txt"))).read().split()[0])
    except (ValueError, IndexError):
        fail(f"unread power in {results}/power.txt")

    rows = []
    for net in NETS:
        top = {}
        # The top's drop at a tile is the worst over that tile's supply pins.
        with open(need(os.path.join(top_ir, f"{net}.voltage.csv"))) as file:
            for row in csv.DictReader(file):
                if row["Instance"] in POSITIONS:
                    value = 100 * drop(float(row["Voltage"]), net, volts) / volts
                    top[row["Instance"]] = max(value, top.get(row["Instance"], value))
        for position in POSITIONS:
            if position not in top:
                fail(f"{top_ir}/{net}.voltage.csv has no {position}")
            with open(need(os.path.join(results, f"{position}_{net}.csv"))) as file:
                voltages = [float(row["Voltage"]) for row in csv.DictReader(file)]
            if not voltages:
                fail(f"no nodes in {results}/{position}_{net}.csv")
            worst = max(drop(voltage, net, volts) for voltage in voltages)
            tile = 100 * worst / volts
            rows.append((position, net, tile, top[position], tile + top[position]))

    with open(os.path.join(results, "summary.txt"), "w") as out:
        out.write(f"tile power {1e3 * tile_power:.2f} mW, each instance at its sign-off workload power\n")
        out.write("position  net  tile %  top %  sum %  sum at 1.25 x %\n")
        for position, net, tile, top, total in rows:
            out.write(f"{position:9} {net:4} {tile:6.2f} {top:6.2f} {total:6.2f} {PEAK_FACTOR * total:6.2f}\n")

    worst = max(rows, key=lambda row: row[4])
    worst_tile = max(row[2] for row in rows)
    worst_top = max(row[3] for row in rows)
    failures = []
    if PEAK_FACTOR * worst[4] > LIMIT_PCT:
        failures.append("sum over the limit")
    if worst_tile > TILE_SHARE_PCT:
        failures.append("tile over its share")
    if worst_top > TOP_SHARE_PCT:
        failures.append("top over its share")
    verdict = f"FAIL ({', '.join(failures)})" if failures else "pass"
    print(f"tile ir: {verdict}, worst {worst[0]} {worst[1]} {worst[2]:.2f}% in the tile + {worst[3]:.2f}% in the top "
          f"= {worst[4]:.2f}% at {1e3 * tile_power:.1f} mW a tile, {PEAK_FACTOR * worst[4]:.2f}% at {PEAK_FACTOR} x "
          f"(limit {LIMIT_PCT}%); worst tile {worst_tile:.2f}% (share {TILE_SHARE_PCT}%), worst top {worst_top:.2f}% "
          f"(share {TOP_SHARE_PCT}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
