#!/usr/bin/env python3
"""Every RVT cell swapped for its SLVT twin."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
swapped = 0
inside = False
with open(source) as layout, open(target, "w") as spoiled:
    for line in layout:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- ") and not re.search(r"\s(TAPCELL|FILLER|DECAP)", line):
            line, count = re.subn(r"_ASAP7_75t_R(\s)", r"_ASAP7_75t_SL\1", line, count=1)
            swapped += count
        spoiled.write(line)
print(f"slvt swap: {swapped} RVT cells now SLVT")
