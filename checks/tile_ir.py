#!/usr/bin/env python3
"""Tile and top drop at each tile position: tile_ir.py RESULTS TILE_POWER TOP_REPORTS VOLTS"""
import csv
import os
import re
import sys

NETS = ("VDD", "VSS")
POSITIONS = [f"u_tile_{index}" for index in range(8)]
# Shares of the 2.4% allowed at the workload's power, which is 3% at 1.25 times that power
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
    if len(sys.argv) != 5:
        sys.exit("usage: tile_ir.py RESULTS TILE_POWER TOP_REPORTS VOLTS")
    results, power_file, top_reports, volts = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

    try:
        target_power = float(open(need(power_file)).read().split()[0])
        solved = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", open(need(os.path.join(results, "power.rpt"))).read(), re.M)
        solved_power = float(solved.group(1))
    except (ValueError, IndexError, AttributeError):
        fail(f"unread power in {power_file} or {results}/power.rpt")
    # Static drop is linear in the current, so the solve at the analysis's own power is
    # scaled to the reported figure.
    scale = target_power / solved_power

    rows = []
    for net in NETS:
        top = {}
        with open(need(os.path.join(top_reports, f"ir_{net}.csv"))) as file:
            for row in csv.DictReader(file):
                if row["Instance"] in POSITIONS:
                    top[row["Instance"]] = 100 * drop(float(row["Voltage"]), net, volts) / volts
        for position in POSITIONS:
            if position not in top:
                fail(f"{top_reports}/ir_{net}.csv has no {position}")
            with open(need(os.path.join(results, f"{position}_{net}.csv"))) as file:
                voltages = [float(row["Voltage"]) for row in csv.DictReader(file)]
            if not voltages:
                fail(f"no nodes in {results}/{position}_{net}.csv")
            worst = max(drop(voltage, net, volts) for voltage in voltages)
            tile = 100 * worst * scale / volts
            rows.append((position, net, tile, top[position], tile + top[position]))

    with open(os.path.join(results, "summary.txt"), "w") as out:
        out.write(f"tile power {1e3 * target_power:.2f} mW (solved at {1e3 * solved_power:.2f} mW)\n")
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
          f"= {worst[4]:.2f}% at {1e3 * target_power:.1f} mW a tile, {PEAK_FACTOR * worst[4]:.2f}% at {PEAK_FACTOR} x "
          f"(limit {LIMIT_PCT}%); worst tile {worst_tile:.2f}% (share {TILE_SHARE_PCT}%), worst top {worst_top:.2f}% "
          f"(share {TOP_SHARE_PCT}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
