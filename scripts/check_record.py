#!/usr/bin/env python3
"""Record check of the sign-off figures."""

import argparse
import csv
import re
import sys


def say(text):
    print(f"record check: {text}", flush=True)


def read_record(path):
    figures = {}
    with open(path, newline="") as record:
        rows = csv.reader(record)
        if next(rows, None) != ["name", "figure", "value"]:
            raise ValueError(f"{path} does not start with the header name,figure,value")
        for number, row in enumerate(rows, start=2):
            if len(row) != 3:
                raise ValueError(f"{path} line {number} has {len(row)} fields, not 3")
            name, figure, value = row
            figures[(name, figure)] = float(value)
    return figures


def count_copies(rtl, block):
    # Count the block's instances in the top's RTL
    instance = re.compile(rf"^\s*{re.escape(block)}\s+(#\s*\(.*\)\s*)?\w+\s*\(", re.MULTILINE)
    with open(rtl) as source:
        return len(instance.findall(source.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--top", required=True, help="the top level's name")
    parser.add_argument("--top-rtl", required=True, help="the top level's RTL file")
    parser.add_argument("--block", required=True, help="the hardened block's name")
    args = parser.parse_args()

    figures = read_record(args.record)
    copies = count_copies(args.top_rtl, args.block)
    if copies == 0:
        say(f"FAIL: no instance of {args.block} in {args.top_rtl}")
        return 1
    say(f"{args.top_rtl} holds {copies} copies of {args.block}")

    # The top's power counts every copy at the block's own power
    missing = [key for key in ((args.top, "power_mw"), (args.block, "power_mw")) if key not in figures]
    if missing:
        say("FAIL: no recorded figure " + ", ".join(f"{name} {figure}" for name, figure in missing))
        return 1
    top = figures[(args.top, "power_mw")]
    block = figures[(args.block, "power_mw")]
    floor = copies * block
    say(f"{args.top} power {top:.4g} mW, {copies} x {args.block} power {block:.4g} mW = {floor:.4g} mW")
    if top < floor:
        say(f"FAIL: the top's recorded power {top:.4g} mW is below its {copies} copies' {floor:.4g} mW, "
            "so it was recorded from a run that did not count the block's power")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
