#!/usr/bin/env python3
"""Scan link swapped between two flops."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

# Find the scan input of every scan flop
links = list(re.finditer(r"\n\s*SDF\w+\s+(\S+)\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text))
if len(links) < 2:
    sys.exit(f"swapped link: only {len(links)} scan flops in {source}")

# Swap the scan inputs of the first flop and the one halfway down the list
first = links[0]
second = links[len(links) // 2]
print(f"swapped link: {first.group(1)} now takes {second.group(2)}, {second.group(1)} takes {first.group(2)}")
pieces = [
    text[:first.start(2)], second.group(2), text[first.end(2):second.start(2)], first.group(2), text[second.end(2):],
]
with open(target, "w") as netlist:
    netlist.write("".join(pieces))
