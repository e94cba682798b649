#!/usr/bin/env python3
"""Delay and slew of each segment of the operand broadcast at the slow corner.

broadcast_plan.py FLOW_HOME ROOT INNER OUTER: prints the table of the floorplan document
(Operand broadcast) for the given cells, from the kit's SS Liberty and its layer RC.
"""
import gzip
import math
import re
import sys

# Layer RC of the kit's RC script, ohm and fF per um
LAYERS = {"M5": (19.3005, 0.171593), "M6": (11.8619, 0.176146), "M7": (12.5311, 0.147030)}

# Floorplan (floorplan document, Die and macros, Track table)
TILE_PITCH = 79.344      # column to column
SPINE_CROSSING = 130.41  # south tile pins to north tile pins
TRUNK_REACH = 79.0       # operand gap to the farther inner tap, at most
TAP_OFFSET = 27.0        # a tap row past a bank, from the spine's middle
TILE_PIN_FF = 1.33       # rtu_tile op_* input, slow view


def table(cell_text, name):
    match = re.search(name + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      cell_text, re.S)
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def lookup(tab, slew, load):
    slews, loads, rows = tab

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1] or i == len(axis) - 2:
                return i, (value - axis[i]) / (axis[i + 1] - axis[i])
        return 0, 0.0

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


class Cell:
    def __init__(self, library, name):
        start = library.index(f"cell ({name})")
        text = library[start:library.index("cell (", start + 10)]
        self.name = name
        self.input = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+)", text, re.S).group(1))
        self.tables = {kind: table(text, kind) for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    def drive(self, slew, load):
        delay = max(lookup(self.tables["cell_rise"], slew, load), lookup(self.tables["cell_fall"], slew, load))
        out = max(lookup(self.tables["rise_transition"], slew, load), lookup(self.tables["fall_transition"], slew, load))
        return delay, out


def segment(cell, slew_in, branches):
    """A cell driving branches of wire from its output, each a list of (layer, um) and a
    load at its end; gives the load, the cell's delay, the worst branch's Elmore delay
    and the slew at that branch's end."""
    load = 0.0
    worst = (0.0, None)
    for wires, far_load in branches:
        resistance = sum(LAYERS[layer][0] * length for layer, length in wires) / 1000.0  # kohm
        capacitance = sum(LAYERS[layer][1] * length for layer, length in wires)
        load += capacitance + far_load
        worst = max(worst, (resistance * (capacitance / 2 + far_load), wires))
    delay, slew = cell.drive(slew_in, load)
    wire = worst[0]  # kohm x fF = ps
    return load, delay, wire, math.sqrt(slew ** 2 + (2.2 * wire) ** 2)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: broadcast_plan.py FLOW_HOME ROOT INNER OUTER")
    path = f"{sys.argv[1]}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
    library = gzip.open(path, "rt").read()
    root, inner, outer = (Cell(library, name) for name in sys.argv[2:5])

    rows = []
    slew = 30.0
    half = SPINE_CROSSING / 2
    load, delay, wire, slew = segment(root, slew, [([("M6", TRUNK_REACH), ("M5", TAP_OFFSET)], inner.input),
                                                   ([("M6", 5.0), ("M5", TAP_OFFSET)], inner.input)])
    rows.append(("root to the inner taps", root.name, "M6 84, M5 54", load, delay, wire, slew))
    pin = ([("M5", half)], TILE_PIN_FF)
    load, delay, wire, slew_inner = segment(inner, slew, [pin, pin, ([("M6", TILE_PITCH)], outer.input)])
    rows.append(("inner tap to its pins and the outer tap", inner.name, "M5 130, M6 79", load, delay, wire, slew_inner))
    load, delay, wire, slew = segment(outer, slew_inner, [pin, pin])
    rows.append(("outer tap to its pins", outer.name, "M5 130", load, delay, wire, slew))
    total = sum(row[4] + row[5] for row in rows)

    print(f"{'segment':42s}{'cell':22s}{'wire':16s}{'load fF':>9s}{'cell ps':>9s}{'wire ps':>9s}{'slew ps':>9s}")
    for name, cell, wires, load, delay, wire, slew in rows:
        print(f"{name:42s}{cell:22s}{wires:16s}{load:9.1f}{delay:9.1f}{wire:9.1f}{slew:9.1f}")
    print(f"root input to the farthest tile pin: {total:.0f} ps")


if __name__ == "__main__":
    main()
