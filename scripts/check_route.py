#!/usr/bin/env python3
"""Route check of the routed levels."""

import argparse
import fnmatch
import os
import re
import sys

FIGURES = ("router_violations", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def say(text):
    print(f"route check: {text}", flush=True)


def read_pending(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    # Match a row NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] == check:
            return key
    return None


def read_results(path):
    figures = {}
    with open(path) as results:
        for line in results:
            match = re.fullmatch(r"(\w+) (-?\d+(\.\d+)?)", line.strip())
            if not match:
                raise ValueError(f"unreadable line '{line.strip()}'")
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"missing {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder with one folder per level")
    parser.add_argument("--pending", required=True, help="the list of open sign-off items")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    keys = read_pending(arguments.pending)

    failed = 0
    for level in arguments.levels:
        path = os.path.join(arguments.build, level, "final_results.txt")
        try:
            figures = read_results(path)
        except (OSError, ValueError) as error:
            say(f"{level} FAIL, no results in {path}: {error}")
            failed += 1
            continue
        say(f"{level}: {figures['router_violations']:.0f} router violations, "
            f"setup WNS {figures['setup_wns_ps']:.1f} ps, TNS {figures['setup_tns_ps']:.1f} ps, "
            f"hold WNS {figures['hold_wns_ps']:.1f} ps, TNS {figures['hold_tns_ps']:.1f} ps")

        # Allow no router violation
        if figures["router_violations"] != 0:
            say(f"{level} FAIL, {figures['router_violations']:.0f} router violations")
            failed += 1

        # Allow negative slack only where the open items list it
        for kind in ("setup", "hold"):
            if figures[f"{kind}_wns_ps"] < 0:
                key = listed(keys, level, "slack")
                if key:
                    say(f"{level}: negative {kind} slack is listed as open under {key}")
                else:
                    say(f"{level} FAIL, negative {kind} slack that the open items do not list")
                    failed += 1

    if failed:
        say(f"FAIL, {failed} problems")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
