#!/usr/bin/env python3
"""Exit 0 when two DEF files hold the same layout.

Sign-off writes the DEF it reads back out, and it lists the members of a placement
group in its own order, so the GROUPS section is compared as sets and the rest byte
for byte.
"""
import re
import sys


def split(path):
    with open(path, "rb") as handle:
        text = handle.read()
    match = re.search(rb"^GROUPS \d+ ;\n(.*?)^END GROUPS\n", text, re.S | re.M)
    if not match:
        return text, {}
    groups = {}
    for entry in match.group(1).split(b";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == b"-":
            groups[words[1]] = frozenset(words[2:])
    return text[:match.start(1)] + text[match.end(1):], groups


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_def.py A.def B.def")
    first, second = (split(path) for path in sys.argv[1:])
    sys.exit(0 if first == second else 1)


if __name__ == "__main__":
    main()
