#!/usr/bin/env python3
"""Cells of a layout by flavour: slvt_picture.py LAYOUT.def OUT.svg SCALE LEF...

Every cell is drawn at its place: SLVT cells red, the rest grey, macros outlined. Fill,
tap and decap cells are left out. Prints the SLVT count of the layout.
"""
import re
import sys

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


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: slvt_picture.py LAYOUT.def OUT.svg SCALE LEF...")
    layout, out_path, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    table = sizes(sys.argv[4:])
    text = open(layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    shapes = {"plain": [], "slvt": [], "macro": []}
    missing = set()
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body):
        name, master, x, y, orient = match.groups()
        if SKIP.match(master):
            continue
        if master not in table:
            missing.add(master)
            continue
        w, h = table[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        kind = "slvt" if master.endswith("_ASAP7_75t_SL") else ("plain" if "_ASAP7_75t_" in master else "macro")
        shapes[kind].append(f'<rect x="{(x - die[0]) * scale:.1f}" y="{height - (y - die[1] + h) * scale:.1f}" '
                            f'width="{w * scale:.1f}" height="{h * scale:.1f}"/>')
    if missing:
        sys.exit(f"slvt picture: FAIL, no LEF size for {sorted(missing)[:5]}")
    with open(out_path, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black" stroke-width="2"/>\n')
        out.write('<g fill="none" stroke="#404040" stroke-width="1">\n' + "\n".join(shapes["macro"]) + "\n</g>\n")
        out.write('<g fill="#c8c8c8" stroke="none">\n' + "\n".join(shapes["plain"]) + "\n</g>\n")
        out.write('<g fill="#d01010" stroke="none">\n' + "\n".join(shapes["slvt"]) + "\n</g>\n</svg>\n")
    print(f"slvt picture: {len(shapes['slvt'])} SLVT cells of {len(shapes['slvt']) + len(shapes['plain'])} in {out_path}")


if __name__ == "__main__":
    main()
