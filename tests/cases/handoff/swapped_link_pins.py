#!/usr/bin/env python3
"""Top layout with the places of two neighbouring link pins swapped."""

import re
import sys

source, target, first, second = sys.argv[1:5]
with open(source) as layout:
    text = layout.read()

# Swap the placements of the two pins
places = {}
for name in (first, second):
    match = re.search(rf"^\s*- {re.escape(name)} .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", text, re.M | re.S)
    if not match:
        sys.exit(f"swapped link pins: no pin {name} in {source}")
    places[name] = match
spans = sorted(places.values(), key=lambda match: match.start())
placed = [re.search(r"\( -?\d+ -?\d+ \) \w+$", match.group(0)) for match in spans]
pieces = [text[:spans[0].start() + placed[0].start()], placed[1].group(0),
          text[spans[0].start() + placed[0].end():spans[1].start() + placed[1].start()], placed[0].group(0),
          text[spans[1].start() + placed[1].end():]]
with open(target, "w") as layout:
    layout.write("".join(pieces))
print(f"swapped link pins: {first} and {second} trade places")
