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

    # Read the sites, one line each: net, layer, x and y of the bump, the
    # strap's width, and the pad's extent along the strap, all in um
    sources = {}
    sites = {}
    with open(arguments.sites) as site_file:
        for line in site_file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                net, layer = fields[0], fields[1]
                x, y, width, bottom, top = (float(field) for field in fields[2:7])
            except (IndexError, ValueError):
                say(f"FAIL, unreadable site '{line.strip()}'")
                sys.exit(1)
            if len(fields) != 7 or width <= 0.0 or top - bottom < width or not bottom <= y <= top:
                say(f"FAIL, site '{line.strip()}' has no pad on its strap")
                sys.exit(1)
            sites[net] = sites.get(net, 0) + 1

            # Cover the strap under the pad with feed points a strap width apart
            count = int((top - bottom) / width + 1e-6)
            first = (bottom + top) / 2.0 - (count - 1) * width / 2.0
            for index in range(count):
                sources.setdefault(net, []).append((layer, x, first + index * width))
    if sorted(sources) != ["VDD", "VSS"]:
        say(f"FAIL, sites for {', '.join(sorted(sources)) or 'no net'}, not VDD and VSS")
        sys.exit(1)

    # Write one source list per supply
    lines = ["# Feed points on the M9 straps under the bump pads of the top's grid",
             "# Written by scripts/power_sources.py from the grid stage's bump_sites.txt: run",
             "# 'make power-sources' after a change to the top's floorplan or grid, never edit.",
             "[power]"]
    for net in sorted(sources):
        points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sorted(sources[net], key=lambda s: (s[1], s[2])))
        lines.append(f"sources.{net} = [{points}]")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    say(", ".join(f"{sites[net]} {net} sites ({len(sources[net])} points)" for net in sorted(sources))
        + f" written to {arguments.out}")


if __name__ == "__main__":
    main()
