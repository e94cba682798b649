#!/usr/bin/env python3
"""Exceptions of the ECO tile's [frozen] table: eco1_frozen.py CHANGES CONFIG [--write]

CHANGES is the report of the ECO stage. The cells that the sweep removed and the flops
that the ECO added must be exactly the names under frozen.except in CONFIG, between the
two marker comments. Without --write a difference fails; with it the list is rewritten.
"""
import re
import sys

BEGIN = "# except: written by flow/eco1_frozen.py from the ECO stage's report\n"
END = "# end of except\n"


def wanted(changes):
    removed = []
    added = []
    for line in open(changes):
        words = line.split()
        if words and words[0] == "removed":
            removed.append(words[1])
        elif words and words[0] == "added":
            added.append(words[1])
    if not removed and not added:
        sys.exit(f"eco1_frozen: FAIL, {changes} lists no removed or added cell")
    return sorted(removed) + sorted(added)


def main():
    changes, config = sys.argv[1:3]
    names = [name.replace("\\", "") for name in wanted(changes)]
    text = open(config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"eco1_frozen: FAIL, {config} has no except markers")
    head, rest = text.split(BEGIN, 1)
    block, tail = rest.split(END, 1)
    listed = re.findall(r'"([^"]+)"', block)
    if "--write" in sys.argv:
        lines = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
        open(config, "w").write(head + BEGIN + lines + END + tail)
        print(f"eco1_frozen: {len(names)} names written to {config}")
        return
    if listed != names:
        missing = sorted(set(names) - set(listed))
        extra = sorted(set(listed) - set(names))
        sys.exit(f"eco1_frozen: FAIL, {config} differs from the ECO: missing {missing[:5]}, extra {extra[:5]}")
    print(f"eco1_frozen: pass, {len(names)} names under except match the ECO's removed cells and added flops")


if __name__ == "__main__":
    main()
