#!/usr/bin/env python3
"""Survivors of earlier mutant draws and their verdicts in later draws of the same seeds.

mutant_table.py BEFORE_PATTERN AFTER_PATTERN LEVEL:SEED ...
The patterns are sign-off output folders with {level} and {seed} in them, for example
build/signoff/mutants_{level}_seed{seed}. Prints an RST table of every mutant that
survived in the first draw: its verdict in the second, the run that caught it and the
first error line of that run's log. Mutants that differ between the two draws, a
missing folder or an unread log stop it with an error.
"""
import csv
import os
import re
import sys


def read_draw(folder):
    path = os.path.join(folder, "mutants", "mutants.csv")
    if not os.path.exists(path):
        sys.exit(f"mutant_table: missing {path}")
    with open(path, newline="") as handle:
        return {row["number"]: row for row in csv.DictReader(handle)}


def first_error(folder, number):
    path = os.path.join(folder, "mutants", "runs", f"{number}.log")
    if not os.path.exists(path):
        sys.exit(f"mutant_table: missing {path}")
    for line in open(path, errors="replace"):
        if re.match(r"(ERROR|%Error|\[.*\] %Error|.*Assertion failed|BENCH FAIL)", line.strip()):
            return line.strip()
    sys.exit(f"mutant_table: no error line in {path}")


def short_change(change):
    text = re.sub(r", in the logic of .*", "", change)
    text = re.sub(r" \(Yosys's .*\)", "", text)
    return text.replace("rtl/", "")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    before_pattern, after_pattern = sys.argv[1], sys.argv[2]
    rows = []
    for draw in sys.argv[3:]:
        level, seed = draw.split(":")
        before_folder = before_pattern.format(level=level, seed=seed)
        after_folder = after_pattern.format(level=level, seed=seed)
        before, after = read_draw(before_folder), read_draw(after_folder)
        for number, row in before.items():
            if row["verdict"] != "survived":
                continue
            later = after.get(number)
            if later is None or later["change"] != row["change"]:
                sys.exit(f"mutant_table: {level} seed {seed} mutant {number} is not the same in both draws")
            line = first_error(after_folder, number) if later["verdict"] == "caught" else ""
            rows.append((f"{level} {seed}", f"{number} ({row['draw']})", short_change(row["change"]),
                         later["verdict"], later["run"], line))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("draw", "mutant", "change", "after", "run", "first error line")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            cell = f"``{cell}``" if cell and row is not header and index in (2, 4, 5) else cell
            print(f"   {'*' if index == 0 else ' '} - {cell}")


if __name__ == "__main__":
    main()
