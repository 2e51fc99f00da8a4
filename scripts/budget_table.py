#!/usr/bin/env python3
"""Flat slack against the partition budgets."""

import argparse
import csv
import os
import re
import sys

PLACEMENTS = [f"u_port{index}" for index in range(8)]


def say(text):
    print(f"budget table: {text}", flush=True)


def number(text):
    return None if text == "" else float(text)


def read_csv(path):
    if not os.path.exists(path):
        say(f"FAIL, {path} is missing; run the timing sessions first")
        sys.exit(1)
    with open(path, newline="") as table:
        return list(csv.DictReader(table))


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat sessions, one MODE_CORNER folder each")
    parser.add_argument("--partition", required=True, help="folder of the partition sessions, likewise")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Join each placement's flat slack with the partition's own slack at the same port
    rows = []
    budgets = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            session = f"{mode}_{corner}"
            partition = {row["port"]: row for row in read_csv(f"{arguments.partition}/{session}/partition_ports.csv")}
            for port, own in partition.items():
                budget = (own["direction"], own["budget_max_ps"], own["budget_min_ps"])
                if budgets.setdefault(mode, {}).setdefault(port, budget) != budget:
                    say(f"FAIL, {port} has the {mode} budget {budgets[mode][port]} at one corner and {budget} at {corner}")
                    sys.exit(1)
            flat = read_csv(f"{arguments.flat}/{session}/partition_ports.csv")
            placements = sorted({row["partition"] for row in flat})
            if placements != PLACEMENTS:
                say(f"FAIL, {session} holds the placements {placements}")
                sys.exit(1)
            say(f"{session}: {len(flat)} flat pins against {len(partition)} partition ports")
            for row in flat:
                own = partition.get(row["port"])
                if own is None:
                    say(f"FAIL, {row['partition']}/{row['port']} is no port of the partition")
                    sys.exit(1)
                entry = {
                    "mode": mode, "corner": corner, "partition": row["partition"], "port": row["port"],
                    "direction": row["direction"], "budget_max_ps": own["budget_max_ps"],
                    "budget_min_ps": own["budget_min_ps"],
                }
                notes = []
                negative = False
                for check, column in (("setup", "setup_slack_ps"), ("hold", "hold_slack_ps")):
                    budgeted = number(own[column])
                    measured = number(row[column])
                    bound = "budget_max_ps" if check == "setup" else "budget_min_ps"
                    entry[f"partition_{check}_slack_ps"] = own[column]
                    entry[f"flat_{check}_slack_ps"] = row[column]
                    margin = ""
                    if own["clock"] == "1":
                        notes.append("clock")
                    elif own[bound] == "":
                        notes.append(f"no {check} budget")
                        negative = negative or budgeted is not None
                    elif measured is None:
                        notes.append(f"no {check} path in the flat design")
                    elif budgeted is None:
                        notes.append(f"{check} path not timed in the partition")
                        negative = True
                    else:
                        margin = f"{measured - budgeted:.1f}"
                        negative = negative or measured - budgeted < 0
                    entry[f"{check}_margin_ps"] = margin
                entry["negative"] = negative
                entry["note"] = "; ".join(sorted(set(notes)))
                rows.append(entry)

    # Write every entry
    columns = ["mode", "corner", "partition", "port", "direction", "budget_max_ps", "budget_min_ps",
               "partition_setup_slack_ps", "flat_setup_slack_ps", "setup_margin_ps",
               "partition_hold_slack_ps", "flat_hold_slack_ps", "hold_margin_ps", "note"]
    with open(f"{arguments.out}/budget_table.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)

    # Write the partition's port budgets by mode
    ports = sorted(budgets[arguments.modes[0]], key=lambda port: (bus_of(port), len(port), port))
    with open(f"{arguments.out}/port_budgets.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["port", "direction"] + [f"{mode}_{bound}_ps" for mode in arguments.modes
                                                 for bound in ("max", "min")])
        for port in ports:
            writer.writerow([port, budgets[arguments.modes[0]][port][0]]
                            + [value for mode in arguments.modes for value in budgets[mode][port][1:]])
    say(f"budgets of {len(ports)} partition ports in {' and '.join(arguments.modes)} mode in "
        f"{arguments.out}/port_budgets.csv")

    # Write the worst margin of each bus in each placement
    worst = {}
    for entry in rows:
        for check in ("setup", "hold"):
            if entry[f"{check}_margin_ps"] == "":
                continue
            key = (entry["mode"], check, bus_of(entry["port"]), entry["partition"])
            margin = float(entry[f"{check}_margin_ps"])
            if key not in worst or margin < worst[key]:
                worst[key] = margin
    lines = ["Flat slack against the partition budgets", "=" * 40, ""]
    for mode in arguments.modes:
        for check in ("setup", "hold"):
            buses = sorted({key[2] for key in worst if key[0] == mode and key[1] == check})
            title = f"{mode} mode, {check}, worst margin in ps over {' and '.join(arguments.corners)}"
            lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "",
                      "   * - Port"] + [f"     - {placement}" for placement in PLACEMENTS]
            for bus in buses:
                lines.append(f"   * - ``{bus}``")
                for placement in PLACEMENTS:
                    margin = worst.get((mode, check, bus, placement))
                    lines.append(f"     - {'' if margin is None else f'{margin:.1f}'}")
            lines.append("")
    with open(f"{arguments.out}/budget_table.rst", "w") as table:
        table.write("\n".join(lines))

    # Give the verdict
    negatives = [entry for entry in rows if entry["negative"]]
    measured = [entry for entry in rows if entry["setup_margin_ps"] != "" or entry["hold_margin_ps"] != ""]
    for check in ("setup", "hold"):
        timed = [entry for entry in rows if entry[f"{check}_margin_ps"] != ""]
        if timed:
            low = min(timed, key=lambda entry: float(entry[f"{check}_margin_ps"]))
            say(f"worst {check} margin {low[f'{check}_margin_ps']} ps at {low['partition']}/{low['port']} "
                f"({low['mode']}, {low['corner']})")
    by_bus = {}
    for entry in negatives:
        by_bus.setdefault((entry["partition"], bus_of(entry["port"])), []).append(entry)
    for (placement, bus), entries in sorted(by_bus.items())[:20]:
        say(f"negative: {placement}/{bus}, {len(entries)} entries")
    say(f"{len(rows)} entries, {len(measured)} with a margin, {len(negatives)} negative, "
        f"table in {arguments.out}/budget_table.rst and .csv")
    if not measured:
        say("FAIL, no entry has a margin")
        sys.exit(1)
    if negatives:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
