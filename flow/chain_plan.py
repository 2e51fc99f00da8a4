#!/usr/bin/env python3
"""Pick each partition's clock delay chain from the chain search of both corners.

Each choice gives the partition's mean register arrival against the top's at
the slow and the fast corner, as flat timing measures them. A choice whose
larger offset, as a share of the clock tree plan's limit at its corner, is
above 1, or that puts the partition's registers earlier at SS than the
settings' floor, is taken only if no choice meets both.

With a budget table of the layout that was searched, each choice is also
weighed by the partition's port budgets. Moving a partition's registers by
an offset moves the flat slack of each of its ports by that much: an output
loses setup and gains hold, an input the other way round. The base offsets,
those of the chain that stood when the table was made, give the move. Among
the choices that meet the plan, the pick leaves the fewest negative entries,
then the smallest sum of negative margins, then the smallest share of the
plan, then the shortest chain.
"""

import argparse
import csv
import re
import sys


def fail(text):
    sys.exit(f"chain plan: FAIL, {text}")


def read_search(path, corner):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        fail(f"{path} holds no choice")
    for row in rows:
        if row["corner"] != corner:
            fail(f"{path} holds a row of the {row['corner']} corner")
    return rows


def offsets_of(slow_path, fast_path):
    offsets = {}
    current = {}
    for corner, path in (("slow", slow_path), ("fast", fast_path)):
        for row in read_search(path, corner):
            key = (row["partition"], row["masters"])
            offset = float(row["registers_ps"]) - float(row["top_ps"])
            offsets.setdefault(key, {})[corner] = offset
            if row.get("current") == "1":
                current.setdefault(row["partition"], {})[corner] = offset
    for (partition, masters), pair in offsets.items():
        if set(pair) != {"slow", "fast"}:
            fail(f"{partition} {masters} was timed at one corner only")
    return offsets, current


def read_limits(path):
    limits = {}
    floor = None
    with open(path) as settings:
        for line in settings:
            found = re.match(r"\s*set clock_plan_limit\((slow|fast)\)\s+([0-9.]+)", line)
            if found:
                limits[found.group(1)] = float(found.group(2))
            found = re.match(r"\s*set clock_plan_floor\(slow\)\s+([-0-9.]+)", line)
            if found:
                floor = float(found.group(1))
    if set(limits) != {"slow", "fast"} or floor is None:
        fail(f"{path} gives the plan's limits for {sorted(limits)} and a floor of {floor}")
    return limits, floor


def read_budget(path):
    """Return each partition's entries: (corner, sign of a later register, margin)."""
    entries = {}
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        fail(f"{path} holds no entry")
    for row in rows:
        if row["direction"] not in ("input", "output"):
            continue
        for check in ("setup", "hold"):
            margin = row[f"{check}_margin_ps"]
            if margin == "":
                continue
            later = -1.0 if (check == "setup") == (row["direction"] == "output") else 1.0
            entries.setdefault(row["partition"], []).append((row["corner"], later, float(margin)))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="chain search at the slow corner")
    parser.add_argument("--fast", required=True, help="chain search at the fast corner")
    parser.add_argument("--settings", required=True, help="the top's layout settings, which give the plan's limits")
    parser.add_argument("--budget", help="budget table of the layout that the base search timed")
    parser.add_argument("--base-slow", help="chain search whose current rows give the table's offsets, slow")
    parser.add_argument("--base-fast", help="the same at the fast corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    limits, floor = read_limits(arguments.settings)
    offsets, _ = offsets_of(arguments.slow, arguments.fast)
    budget = {}
    base = {}
    if arguments.budget:
        budget = read_budget(arguments.budget)
        _, base = offsets_of(arguments.base_slow or arguments.slow, arguments.base_fast or arguments.fast)

    choices = {}
    for (partition, masters), pair in offsets.items():
        share = max(abs(pair["slow"]) / limits["slow"], abs(pair["fast"]) / limits["fast"])
        count = len(masters.split("+"))
        negative = 0
        shortfall = 0.0
        if budget:
            if partition not in budget or set(base.get(partition, {})) != {"slow", "fast"}:
                fail(f"{partition} has no budget entries or no base offsets")
            for corner, later, margin in budget[partition]:
                moved = margin + later * (pair[corner] - base[partition][corner])
                if moved < 0:
                    negative += 1
                    shortfall += moved
        outside = share > 1.0 or pair["slow"] < floor
        rank = (outside, negative, -round(shortfall, 3), round(share, 6), count, masters)
        choices.setdefault(partition, []).append((rank, masters, pair, negative))
    if len(choices) != 8:
        fail(f"{len(choices)} partitions searched, 8 expected")

    with open(arguments.out, "w") as plan:
        plan.write("# partition, masters from the first delay buffer to the last; written by flow/chain_plan.py\n")
        worst = 0.0
        total = 0
        for partition in sorted(choices):
            rank, masters, pair, negative = min(choices[partition])
            share = max(abs(pair["slow"]) / limits["slow"], abs(pair["fast"]) / limits["fast"])
            worst = max(worst, share)
            total += negative
            plan.write(f"{partition} {masters}\n")
            text = (f"chain plan: {partition} takes {len(masters.split('+'))} buffers ({masters}), "
                    f"{pair['slow']:+.1f} ps at SS and {pair['fast']:+.1f} ps at FF, {share:.2f} of the plan")
            if budget:
                text += f", {negative} budget entries foreseen negative"
            print(text, flush=True)
    print(f"chain plan: the largest offset is {worst:.2f} of the plan's limits"
          + (f", {total} budget entries foreseen negative" if budget else ""))


if __name__ == "__main__":
    main()
