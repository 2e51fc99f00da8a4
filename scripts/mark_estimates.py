#!/usr/bin/env python3
"""Partition timing views marked by whether they rest on the register files' model."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="count of port paths at a register file")
    parser.add_argument("--commit", required=True, help="commit that the hand-off is built at")
    parser.add_argument("views", nargs="+", help="pairs of Liberty files, source and copy")
    arguments = parser.parse_args()

    with open(arguments.paths) as counts:
        match = re.search(r"^register_file_paths (\d+)$", counts.read(), re.M)
    if not match or len(arguments.views) % 2:
        sys.exit(f"mark estimates: FAIL, no count in {arguments.paths} or an odd list of views")
    paths = int(match.group(1))
    if paths:
        mark = (f"/* Estimate: {paths} port paths of this view start or end at a register file, whose timing "
                f"model is typical only (hand-off built at commit {arguments.commit}). */\n")
    else:
        mark = ("/* Register files: no port path of this view starts or ends at one, so no arc rests on "
                f"their typical-only model (hand-off built at commit {arguments.commit}). */\n")

    # Put the mark below the first line of each view
    for source, copy in zip(arguments.views[::2], arguments.views[1::2]):
        with open(source) as view, open(copy, "w") as output:
            output.write(view.readline())
            output.write(mark)
            for line in view:
                output.write(line)
        print(f"mark estimates: {copy}, {paths} port paths at a register file")


if __name__ == "__main__":
    main()
