#!/usr/bin/env python3
"""Shifted macros for the landing check."""
import re
import sys

# Move every macro 0.2 um north in a copy of a DEF, so that the grid's landings
# miss the macros' supply pins.
source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r"(-\s+\S+\s+fakeregfile_\w+\s+\+\s+FIXED\s+\(\s*-?\d+\s+)(-?\d+)")
moved = 0
with open(source) as text, open(target, "w") as copy:
    for line in text:
        line, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 200), line)
        moved += count
        copy.write(line)
print(f"shift macros: {moved} macros moved 0.2 um north in {target}")
sys.exit(0 if moved else 1)
