#!/usr/bin/env python3
"""Cells of a layout, those not in an earlier one marked: eco1_picture.py START.def END.def OUT.svg LEF...

Every cell of END is drawn at its place, grey where START has a cell of that name and
red where it has none (added by the ECO or by its repair). Fill, tap and decap cells
are left out.
"""
import re
import sys

SCALE = 8
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def sizes(lefs):
    table = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                table[macro] = (float(words[1]), float(words[3]))
    return table


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


def main():
    start_path, end_path, out_path = sys.argv[1:4]
    table = sizes(sys.argv[4:])
    _, start = components(start_path)
    die, end = components(end_path)
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE
    shapes = {"kept": [], "new": []}
    for name, (master, x, y, orient) in end.items():
        if SKIP.match(master) or master not in table:
            continue
        w, h = table[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        kind = "kept" if name in start else "new"
        shapes[kind].append(f'<rect x="{(x - die[0]) * SCALE:.1f}" y="{height - (y - die[1] + h) * SCALE:.1f}" '
                            f'width="{w * SCALE:.1f}" height="{h * SCALE:.1f}"/>')
    with open(out_path, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black" stroke-width="2"/>\n')
        out.write('<g fill="#c8c8c8" stroke="none">\n' + "\n".join(shapes["kept"]) + "\n</g>\n")
        out.write('<g fill="#d01010" stroke="none">\n' + "\n".join(shapes["new"]) + "\n</g>\n</svg>\n")
    print(f"eco1 picture: {len(shapes['new'])} new cells of {len(shapes['new']) + len(shapes['kept'])} in {out_path}")


if __name__ == "__main__":
    main()
