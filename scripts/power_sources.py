#!/usr/bin/env python3
"""Sign-off power sources from the top grid's bump sites."""

import argparse
import sys


def say(text):
    print(f"power sources: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True, help="bump sites written by the top's grid stage")
    parser.add_argument("--out", required=True, help="configuration fragment to write")
    arguments = parser.parse_args()

    # Read the sites, one line each: net, layer, x and y in um
    sources = {}
    with open(arguments.sites) as sites:
        for line in sites:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                net, layer, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
            except (IndexError, ValueError):
                say(f"FAIL, unreadable site '{line.strip()}'")
                sys.exit(1)
            sources.setdefault(net, []).append((layer, x, y))
    if sorted(sources) != ["VDD", "VSS"]:
        say(f"FAIL, sites for {', '.join(sorted(sources)) or 'no net'}, not VDD and VSS")
        sys.exit(1)

    # Write one source list per supply
    lines = ["# Bump sites of the top's grid, one feed point each on M9",
             "# Written by scripts/power_sources.py from the grid stage's bump_sites.txt: run",
             "# 'make power-sources' after a change to the top's floorplan or grid, never edit.",
             "[power]"]
    for net in sorted(sources):
        points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sorted(sources[net], key=lambda s: (s[1], s[2])))
        lines.append(f"sources.{net} = [{points}]")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    say(", ".join(f"{len(sources[net])} {net} sites" for net in sorted(sources)) + f" written to {arguments.out}")


if __name__ == "__main__":
    main()
