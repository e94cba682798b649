#!/usr/bin/env python3
"""Cells that the ECO added to and removed from the tile, by class: eco1_census.py START.def END.def

Fill, tap and decap cells are left out. A class is the cell's function without its size
and threshold voltage (NAND2, SDFH, BUF).
"""
import collections
import re
import sys

SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    body = open(path).read().split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    return {name: master for name, master in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+", body) if not SKIP.match(master)}


def kind(master):
    return re.sub(r"(x\w*)?_ASAP7_75t_\w+$", "", master)


def origin(name):
    if name.startswith("eco1_"):
        return "cone"
    if name.startswith("flush_"):
        return "register"
    return "repair"


def main():
    start, end = components(sys.argv[1]), components(sys.argv[2])
    added = {name: master for name, master in end.items() if name not in start}
    removed = {name: master for name, master in start.items() if name not in end}
    resized = sum(1 for name in end if name in start and end[name] != start[name])
    table = collections.Counter((origin(name), kind(master)) for name, master in added.items())
    for (source, cell), count in sorted(table.items()):
        print(f"added\t{source}\t{cell}\t{count}")
    for cell, count in sorted(collections.Counter(kind(master) for master in removed.values()).items()):
        print(f"removed\t-\t{cell}\t{count}")
    sources = collections.Counter(origin(name) for name in added)
    print(f"total\tadded {len(added)} ({', '.join(f'{k} {v}' for k, v in sorted(sources.items()))}), "
          f"removed {len(removed)}, resized {resized}, cells {len(start)} -> {len(end)}")


if __name__ == "__main__":
    main()
