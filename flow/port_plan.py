#!/usr/bin/env python3
"""Port ECO plan: the top's port cells to change, from the flat port trial.

Each trial session gives the slack at every partition pin as laid and with
every candidate cell changed (flow/port_trial.tcl). Against the partition's own
slack at the same port, as the budget table counts it, that gives each pin's
margin before and after. A candidate is kept where one of its pins has a
negative setup margin at the slow corner that the change raises by at least
MIN_GAIN_PS, and where no pin that it serves loses setup margin below the
smaller of its old margin and zero, nor hold margin below the smaller of its
old margin and the hold floor of its bus. The floor is the bus's worst hold
margin as laid, or zero where that is negative, so that no bus's worst hold
entry gets worse and no entry turns negative on hold.

A partition output pin that still has a negative setup margin at the slow
corner and serves no candidate (its wire runs to the top's logic, not to a
port buffer) gets an isolating buffer at the pin, if its hold margin leaves
room for one in every session.
"""

import argparse
import csv
import os
import re
import sys

SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
MIN_GAIN_PS = 0.5
ISOLATE_HOLD_ROOM_PS = 30.0


def say(text):
    print(f"port plan: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path, newline="") as table:
        return list(csv.DictReader(table))


def number(text):
    return None if text in ("", None) else float(text)


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trial", required=True, help="folder of the trial sessions, one MODE_CORNER folder each")
    parser.add_argument("--partition", required=True, help="folder of the partition's own sessions, likewise")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Margins before and after, by session and pin
    before, after, directions = {}, {}, {}
    candidates = None
    for session in SESSIONS:
        own = {row["port"]: row for row in read(f"{arguments.partition}/{session}/partition_ports.csv")}
        for name, table in (("before", before), ("after", after)):
            path = f"{arguments.trial}/{session}/" + ("partition_ports.csv" if name == "before" else "trial_ports.csv")
            rows = read(path)
            if len(rows) != 8 * len(own):
                fail(f"{path} holds {len(rows)} pins, {8 * len(own)} expected")
            for row in rows:
                port = own.get(row["port"])
                if port is None:
                    fail(f"{row['partition']}/{row['port']} is no port of the partition")
                pin = f"{row['partition']}/{row['port']}"
                directions[pin] = row["direction"]
                margins = []
                for check, bound in (("setup", "budget_max_ps"), ("hold", "budget_min_ps")):
                    measured, budgeted = number(row[f"{check}_slack_ps"]), number(port[f"{check}_slack_ps"])
                    usable = port["clock"] != "1" and port[bound] != "" and None not in (measured, budgeted)
                    margins.append(measured - budgeted if usable else None)
                table[(session, pin)] = margins
        rows = read(f"{arguments.trial}/{session}/candidates.csv")
        if candidates is None:
            candidates = rows
        elif rows != candidates:
            fail(f"the candidates of {session} differ from those of {SESSIONS[0]}")
    if not candidates:
        fail("the trial has no candidates")

    # The hold floor of each bus, by mode
    floor = {}
    for (session, pin), (_, hold) in before.items():
        if hold is not None:
            key = (session.split("_")[0], bus_of(pin.split("/", 1)[1]))
            floor[key] = min(floor.get(key, hold), hold)
    floor = {key: max(value, 0.0) for key, value in floor.items()}

    # Keep the candidates that mend a setup margin and spoil nothing
    served = {}
    for row in candidates:
        served.setdefault(row["instance"], (row["master"], row["trial_master"], []))[2].append(row["pin"])
    kept = []
    counts = {"mends": 0, "spoils setup": 0, "spoils hold": 0, "no negative pin": 0}
    for instance, (master, trial, pins) in sorted(served.items()):
        mends = False
        spoiled = None
        for pin in pins:
            if (SESSIONS[0], pin) not in before:
                fail(f"{instance} serves {pin}, which the trial did not time")
            for session in SESSIONS:
                (setup0, hold0), (setup1, hold1) = before[(session, pin)], after[(session, pin)]
                mode, corner = session.split("_")
                if setup0 is not None:
                    if setup1 is None:
                        fail(f"{pin} has no setup slack with {trial} in {session}")
                    if corner == "slow" and setup0 < 0 and setup1 - setup0 >= MIN_GAIN_PS:
                        mends = True
                    if setup1 < min(setup0, 0.0):
                        spoiled = spoiled or "spoils setup"
                if hold0 is not None:
                    if hold1 is None:
                        fail(f"{pin} has no hold slack with {trial} in {session}")
                    if hold1 < min(hold0, floor[(mode, bus_of(pin.split('/', 1)[1]))]):
                        spoiled = spoiled or "spoils hold"
        if spoiled:
            counts[spoiled] += 1
        elif not mends:
            counts["no negative pin"] += 1
        else:
            counts["mends"] += 1
            kept.append((instance, master, trial, pins))

    # Isolate the output pins that stay negative and serve no candidate
    serving = {pin for row in candidates for pin in [row["pin"]]}
    isolated = []
    for (session, pin), (setup0, hold0) in sorted(before.items()):
        if session != "func_slow" or directions[pin] != "output" or pin in serving:
            continue
        negative = any((before[(other, pin)][0] or 0.0) < 0 for other in SESSIONS if other.endswith("slow"))
        if not negative:
            continue
        room = min((before[(other, pin)][1] for other in SESSIONS if before[(other, pin)][1] is not None),
                   default=None)
        key = bus_of(pin.split("/", 1)[1])
        floor_here = max(floor.get(("func", key), 0.0), floor.get(("shift", key), 0.0))
        if room is None or room < floor_here + ISOLATE_HOLD_ROOM_PS:
            say(f"{pin} stays: its hold margin {room} leaves no room for a buffer")
            continue
        isolated.append(pin)

    with open(arguments.out, "w") as plan:
        plan.write("# Port ECO plan, written by flow/port_plan.py from the flat port trial\n")
        plan.write("# swap INSTANCE MASTER: the cell takes MASTER; isolate PIN: a buffer at the partition pin\n")
        for instance, master, trial, pins in kept:
            plan.write(f"swap {instance} {trial}\n")
        for pin in isolated:
            plan.write(f"isolate {pin}\n")
    for reason, count in counts.items():
        say(f"{count} candidates: {reason}")
    say(f"{len(kept)} cells to swap, {len(isolated)} pins to isolate, plan in {arguments.out}")


if __name__ == "__main__":
    main()
