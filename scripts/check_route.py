#!/usr/bin/env python3
"""Route check of the routed levels."""

import argparse
import fnmatch
import os
import re
import sys

CHECKS = ("setup", "hold")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
ITEMS = [(check, mode, corner) for mode in MODES for corner in CORNERS for check in CHECKS]
FIGURES = ["router_violations"] + [f"{check}_{mode}_{corner}_{kind}_ps"
                                   for check, mode, corner in ITEMS for kind in ("wns", "tns")]

# A row's WNS is the worst negative time (ps or ns) in its text outside a TNS,
# and its TNS the worst time that follows "TNS". A row that quotes both
# sign-off's figure and the flow's thus holds the flow to the worse of them.
TIME = re.compile(r"(TNS\s+)?(?<![\w.])(-\d[\d,]*(?:\.\d+)?)\s*(ps|ns)\b")


def say(text):
    print(f"route check: {text}", flush=True)


def read_pending(path):
    rows = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                fields = line.split(None, 1)
                rows.append((fields[0], fields[1] if len(fields) > 1 else ""))
    return rows


def row_figures(text):
    wns = []
    tns = []
    for match in TIME.finditer(text):
        value = float(match.group(2).replace(",", ""))
        if match.group(3) == "ns":
            value = round(value * 1000, 6)
        (tns if match.group(1) else wns).append(value)
    return (min(wns) if wns else None, min(tns) if tns else None)


def naming_rows(rows, level, item):
    # Match a row NAME:slack:ITEM, with * allowed in NAME and ITEM
    for key, text in rows:
        parts = key.split(":")
        if (len(parts) >= 3 and parts[1] == "slack" and fnmatch.fnmatchcase(level, parts[0])
                and fnmatch.fnmatchcase(item, ":".join(parts[2:]))):
            yield key, text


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


def judge_slack(rows, level, item, wns, tns):
    unreadable = []
    short = []
    covered = None
    for key, text in naming_rows(rows, level, item):
        row_wns, row_tns = row_figures(text)
        if row_wns is None:
            unreadable.append(f"{key} names {item} but gives no negative figure in ps or ns")
        elif wns < row_wns:
            short.append(f"{item} WNS {wns:.3f} ps is worse than the {row_wns:g} ps of {key}")
        elif row_tns is not None and tns < row_tns:
            short.append(f"{item} TNS {tns:.3f} ps is worse than the {row_tns:g} ps of {key}")
        elif covered is None:
            covered = key
    if unreadable:
        return unreadable
    if covered:
        say(f"{level}: {item} WNS {wns:.3f} ps, TNS {tns:.3f} ps is open under {covered}")
        return []
    return short or [f"{item} WNS {wns:.3f} ps, TNS {tns:.3f} ps, which no open item names"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder with one folder per level")
    parser.add_argument("--pending", required=True, help="the list of open sign-off items")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    rows = read_pending(arguments.pending)

    failed = 0
    for level in arguments.levels:
        path = os.path.join(arguments.build, level, "final_results.txt")
        try:
            figures = read_results(path)
        except (OSError, ValueError) as error:
            say(f"{level} FAIL, no results in {path}: {error}")
            failed += 1
            continue
        say(f"{level}: {figures['router_violations']:.0f} router violations")
        for mode in MODES:
            for corner in CORNERS:
                line = ", ".join(f"{check} WNS {figures[f'{check}_{mode}_{corner}_wns_ps']:.1f} ps, "
                                 f"TNS {figures[f'{check}_{mode}_{corner}_tns_ps']:.1f} ps" for check in CHECKS)
                say(f"{level}: {mode} at {corner}: {line}")

        # Allow no router violation
        if figures["router_violations"] != 0:
            say(f"{level} FAIL, {figures['router_violations']:.0f} router violations")
            failed += 1

        # Allow negative slack only within a row that names its check, mode and corner
        for check, mode, corner in ITEMS:
            wns = figures[f"{check}_{mode}_{corner}_wns_ps"]
            tns = figures[f"{check}_{mode}_{corner}_tns_ps"]
            if wns < 0:
                for problem in judge_slack(rows, level, f"{check}/{mode}/{corner}", wns, tns):
                    say(f"{level} FAIL, {problem}")
                    failed += 1

    if failed:
        say(f"FAIL, {failed} problems")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
