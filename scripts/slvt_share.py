#!/usr/bin/env python3
"""SLVT share of a level's cells."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def say(text):
    print(f"slvt share: {text}", flush=True)


def newest_layout(layout):
    candidates = [path for path in glob.glob(os.path.join(layout, "*.def"))
                  if re.match(r"(\d+_\w+|final)\.def$", os.path.basename(path))]
    if not candidates:
        say(f"FAIL, no layout checkpoint in {layout}")
        sys.exit(1)
    return max(candidates, key=os.path.getmtime)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", help="the level's layout folder, whose newest checkpoint is read")
    parser.add_argument("--def", dest="definition", help="a DEF to read instead")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()
    definition = arguments.definition or newest_layout(arguments.layout)

    # Count the standard cells by threshold, leaving out taps, fillers and decaps
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    inside = False
    with open(definition) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    say(f"FAIL, unreadable component line in {definition}: {line.strip()}")
                    sys.exit(1)
                master = fields[2]
                flavor = CELL.search(master)
                if flavor and not PHYSICAL.match(master):
                    counts[flavor.group(1)] += 1
                elif not flavor:
                    other += 1
    cells = sum(counts.values())
    if cells == 0:
        say(f"FAIL, no standard cells in {definition}")
        sys.exit(1)

    # Give the share and the verdict
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    say(f"{arguments.level} {verdict}: {counts['SL']} of {cells} cells SLVT ({share:.1f}%, the specification's "
        f"limit {arguments.limit:.0f}%), {counts['L']} LVT, {counts['R']} RVT, in {os.path.basename(definition)}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
