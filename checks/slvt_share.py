#!/usr/bin/env python3
"""SLVT share of the final netlists: slvt_share.py TILE.v TOP.v [VT_PLAN_REPORT ...]

With the reports of a Vt plan (flow/vt_plan.tcl), the SLVT cells whose names carry no
unit (synthesis flattens the top) are counted under the unit of the endpoint whose path
the plan swapped them on."""
import sys

import netlist

LIMIT = 0.28


def plan_units(reports):
    """Instance to unit of the endpoint that the Vt plan swapped it for (the last stage wins)."""
    units = {}
    for path in reports:
        try:
            lines = open(path).read().splitlines()
        except FileNotFoundError:
            print(f"slvt: FAIL, missing: {path}")
            sys.exit(1)
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6:
                print(f"slvt: FAIL, unread line in {path}: {line}")
                sys.exit(1)
            endpoint, instance = fields[1], fields[3]
            units[instance] = endpoint.split(".")[0] + " (plan)"
    return units


def by_unit(level, planned=None):
    """SLVT cells by unit (the first level of an instance's name), for the units that hold
    any; cells that the layout tool named itself (repair, tree, ties) count as '(flow)'."""
    counts = {}
    for master, name, _ in level.instances:
        if not netlist.kit_cell(master) or netlist.PHYSICAL.match(master):
            continue
        if "." in name:
            unit = name.split(".")[0]
        elif planned is not None and name in planned:
            unit = planned[name]
        else:
            unit = "(flow)"
        slvt, count = counts.get(unit, (0, 0))
        counts[unit] = (slvt + master.endswith("_SL"), count + 1)
    return [(unit, slvt, count) for unit, (slvt, count) in sorted(counts.items()) if slvt]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: slvt_share.py TILE.v TOP.v [VT_PLAN_REPORT ...]")
    planned = plan_units(sys.argv[3:]) if len(sys.argv) > 3 else None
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
    for level in (tile, top):
        for unit, slvt, count in by_unit(level, planned if level is top else None):
            if unit.endswith("(plan)"):
                print(f"  {level.name:10s} {unit:28s} {slvt:6,} SLVT, of {count:,} cells that the plan swapped for"
                      f" its endpoints and the repairs kept ({100 * slvt / sum(netlist.logic_cells(level).values()):.1f}%"
                      f" of the level)")
            else:
                print(f"  {level.name:10s} {unit:28s} {slvt:6,} of {count:7,} SLVT ({100 * slvt / count:.1f}%)")
    print(f"slvt: {'FAIL' if failed else 'pass'}, {figures}, limit {100 * LIMIT:.0f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
