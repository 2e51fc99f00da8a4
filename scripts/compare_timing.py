#!/usr/bin/env python3
"""Flat timing of the hand-off views against flat timing of the levels."""

import argparse
import csv
import os
import re
import sys

FIGURE = re.compile(r"^flat timing: (\w+ \w+ (setup|hold)) WNS (\S+) ps, TNS (\S+) ps")
CLOCK = re.compile(r"^flat timing: clock (\S+), (\d+) registers from (\S+) to (\S+) ps, mean (\S+),")


def say(text):
    print(f"handoff timing: {text}", flush=True)


def read_session(folder):
    # Take the figures that the session printed and the slack at every partition pin
    log = os.path.join(folder, "flat_timing.log")
    pins = os.path.join(folder, "partition_ports.csv")
    for path in (log, pins):
        if not os.path.exists(path):
            raise ValueError(f"{path} is missing")
    figures = {}
    with open(log) as text:
        for line in text:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = (float(match.group(3)), float(match.group(4)))
            match = CLOCK.match(line)
            if match:
                figures[f"clock {match.group(1)}"] = tuple(float(value) for value in match.groups()[1:])
    if not any(key.endswith(("setup", "hold")) for key in figures):
        raise ValueError(f"{log} holds no slack figures")
    with open(pins, newline="") as table:
        slack = {(row["partition"], row["port"]): (row["setup_slack_ps"], row["hold_slack_ps"])
                 for row in csv.DictReader(table)}
    return figures, slack


def differs(first, second, tolerance):
    if first == "" or second == "":
        return first != second
    return abs(float(first) - float(second)) > tolerance + 1e-9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat sessions, one MODE_CORNER folder each")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off sessions, likewise")
    parser.add_argument("--sessions", nargs="+", default=["func_slow", "func_fast", "shift_slow", "shift_fast"])
    # Allow one step of the printed 0.1 ps, since a difference in the timer's last bits can
    # round a figure the other way (seen at two pins, 0.0002 ps apart).
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    arguments = parser.parse_args()

    mismatches = 0
    for session in arguments.sessions:
        try:
            flat_figures, flat_slack = read_session(os.path.join(arguments.flat, session))
            handoff_figures, handoff_slack = read_session(os.path.join(arguments.handoff, session))
        except ValueError as error:
            say(f"FAIL, {error}")
            sys.exit(1)

        # Compare the slack and clock figures
        found = []
        for key in sorted(set(flat_figures) | set(handoff_figures)):
            first, second = flat_figures.get(key), handoff_figures.get(key)
            if first is None or second is None or any(
                    abs(a - b) > arguments.tolerance + 1e-9 for a, b in zip(first, second)):
                found.append(f"{key}: levels {first}, hand-off {second}")

        # Compare every partition pin
        if set(flat_slack) != set(handoff_slack):
            found.append(f"{len(set(flat_slack) ^ set(handoff_slack))} partition pins in one session only")
        pins = 0
        for key in sorted(set(flat_slack) & set(handoff_slack)):
            first, second = flat_slack[key], handoff_slack[key]
            if any(differs(a, b, arguments.tolerance) for a, b in zip(first, second)):
                pins += 1
                if pins <= 5:
                    found.append(f"{key[0]}/{key[1]}: levels {first}, hand-off {second} (setup, hold)")
        if pins > 5:
            found.append(f"{pins} partition pins differ in all")

        setup = handoff_figures.get(f"{session.replace('_', ' ')} setup")
        hold = handoff_figures.get(f"{session.replace('_', ' ')} hold")
        if found:
            mismatches += 1
            say(f"{session}: FAIL, the hand-off views differ from the levels")
            for line in found[:12]:
                say(f"  {line}")
        else:
            say(f"{session}: same figures, setup WNS {setup[0]} ps, hold WNS {hold[0]} ps, "
                f"{len(handoff_slack)} partition pins")

    if mismatches:
        say(f"FAIL in {mismatches} of {len(arguments.sessions)} sessions")
        sys.exit(1)
    say(f"PASS, the hand-off views give the figures of flat timing in all {len(arguments.sessions)} sessions")


if __name__ == "__main__":
    main()
