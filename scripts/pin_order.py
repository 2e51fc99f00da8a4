#!/usr/bin/env python3
"""Pin order of a routed level, edge by edge."""

import argparse
import csv
import re
import sys


def say(text):
    print(f"pin order: {text}", flush=True)


def read_pins(path):
    with open(path) as layout:
        text = layout.read()
    box, pins = pins_of(text)
    return box, pins, text


def pins_of(text):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError("no units, die area or pin section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    supplies = 0
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]

        # Leave out the supply pins, which are grid shapes, not edge pins
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies += 1
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and placed):
            raise ValueError(f"pin {name} has no direction, layer or place")
        x, y = int(placed.group(2)) / scale, int(placed.group(3)) / scale
        shape = [int(value) / scale for value in layer.groups()[1:]]
        pins.append({"pin": name, "direction": direction.group(1), "layer": layer.group(1),
                     "x_um": x, "y_um": y,
                     "box": (x + shape[0], y + shape[1], x + shape[2], y + shape[3])})
    if len(pins) + supplies != int(section.group(1)):
        raise ValueError(f"{len(pins) + supplies} pins read, the section holds {section.group(1)}")
    return box, pins


def keepout_of(text, box, scale):
    # Take the blockage that stands on the south edge of the die
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    rects = []
    if section:
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            x0, y0, x1, y1 = (int(value) / scale for value in rect)
            if abs(y0 - box[1]) < 1e-6:
                rects.append((x0, y0, x1, y1))
    if not rects:
        raise ValueError("no blockage on the south edge of the die")
    return min(rect[0] for rect in rects), box[1], max(rect[2] for rect in rects), max(rect[3] for rect in rects)


def link_order(top, partition, keepout_after):
    # Give each south die pin its port and its signal in the partition, in the partition's
    # west-to-east order, and check that it lies right below that signal's partition pin.
    top_box, top_pins, top_text = top
    part_box, part_pins, _ = partition
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_text).group(1))
    keepout = keepout_of(top_text, top_box, scale)
    places = {name: (int(x) / scale, int(y) / scale, orient) for name, x, y, orient in re.findall(
        r"^\s*- (\S+) mxs_port \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", top_text, re.M)}
    if len(places) != 8 or {place[2] for place in places.values()} != {"N"}:
        raise ValueError(f"{len(places)} partition copies placed, 8 unflipped expected")
    instances = sorted(places, key=lambda name: places[name][0])

    signals = [pin for pin in part_pins if edge_of(pin, part_box) == "south"]
    signals.sort(key=lambda pin: pin["x_um"])
    position = {pin["pin"]: index for index, pin in enumerate(signals)}
    offset = {pin["pin"]: pin["x_um"] for pin in signals}
    bases = {}
    for pin in signals:
        base = re.sub(r"\[\d+\]$", "", pin["pin"])
        bases[base] = bases.get(base, 0) + 1

    rows = {instance: [] for instance in instances}
    faults = []
    for pin in top_pins:
        if edge_of(pin, top_box) != "south":
            continue
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", pin["pin"])
        base, bit = match.group(1), int(match.group(2) or 0)
        if base not in bases:
            faults.append(f"{pin['pin']} is no link signal of the partition")
            continue
        width = bases[base]
        port, inner = bit // width, bit % width
        signal = f"{base}[{inner}]" if f"{base}[{inner}]" in position else base
        instance = instances[port]
        expected = places[instance][0] + offset[signal]
        if abs(pin["x_um"] - expected) > 0.001:
            faults.append(f"{pin['pin']} at x {pin['x_um']:.3f}, not below {instance}/{signal} at {expected:.3f}")
        if keepout[0] < pin["x_um"] < keepout[2]:
            faults.append(f"{pin['pin']} lies in the keep-out")
        rows[instance].append(dict(pin, port=port, signal=signal))

    for port, instance in enumerate(instances):
        pins = sorted(rows[instance], key=lambda pin: pin["x_um"])
        if [position[pin["signal"]] for pin in pins] != list(range(len(signals))):
            faults.append(f"port {port}: {len(pins)} die pins, not the {len(signals)} signals in the link order")
        rows[instance] = pins
    west = max(pin["x_um"] for pin in rows[instances[keepout_after]])
    east = min(pin["x_um"] for pin in rows[instances[keepout_after + 1]])
    if not west < keepout[0] < keepout[2] < east:
        faults.append(f"the keep-out ({keepout[0]:.3f} to {keepout[2]:.3f} um) is not between ports "
                      f"{keepout_after} and {keepout_after + 1}")
    return instances, rows, keepout, len(signals), faults


def edge_of(pin, box):
    # Take the edge nearest to the pin's shape, which touches the edge it sits on
    x0, y0, x1, y1 = box
    left, bottom, right, top = pin["box"]
    distances = {"south": bottom - y0, "north": y1 - top, "west": left - x0, "east": x1 - right}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--out", required=True, help="CSV file to write")
    parser.add_argument("--partition-def", help="the partition's layout, for the link order of the top's south pins")
    parser.add_argument("--link-out", help="CSV file of the south pins in the link layers' order")
    parser.add_argument("--keepout-after", type=int, default=2, help="port west of the keep-out")
    arguments = parser.parse_args()
    try:
        top = read_pins(arguments.definition)
        box, pins, _ = top
    except (OSError, ValueError) as error:
        say(f"FAIL, {arguments.definition}: {error}")
        sys.exit(1)

    # Sort west to east along north and south, south to north along west and east
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    for pin in pins:
        pin["edge"] = edge_of(pin, box)
    pins.sort(key=lambda pin: (order[pin["edge"]],
                               pin["x_um"] if pin["edge"] in ("south", "north") else pin["y_um"]))
    with open(arguments.out, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=["edge", "position", "pin", "direction", "layer", "x_um", "y_um"])
        writer.writeheader()
        position = {}
        for pin in pins:
            position[pin["edge"]] = position.get(pin["edge"], 0) + 1
            writer.writerow({"edge": pin["edge"], "position": position[pin["edge"]], "pin": pin["pin"],
                             "direction": pin["direction"], "layer": pin["layer"],
                             "x_um": f"{pin['x_um']:.3f}", "y_um": f"{pin['y_um']:.3f}"})
    counts = ", ".join(f"{count} {edge}" for edge, count in sorted(position.items(), key=lambda item: order[item[0]]))
    say(f"{len(pins)} pins written to {arguments.out}: {counts}")
    if not arguments.link_out:
        return

    # Write the south pins port by port, with the keep-out in its place in the row
    try:
        instances, rows, keepout, signals, faults = link_order(
            top, read_pins(arguments.partition_def), arguments.keepout_after)
    except (OSError, ValueError, AttributeError) as error:
        say(f"FAIL, link order: {error}")
        sys.exit(1)
    with open(arguments.link_out, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["port", "position", "pin", "signal", "direction", "layer", "x_um", "y_um"])
        for port, instance in enumerate(instances):
            for position, pin in enumerate(rows[instance], 1):
                writer.writerow([port, position, pin["pin"], pin["signal"], pin["direction"], pin["layer"],
                                 f"{pin['x_um']:.3f}", f"{pin['y_um']:.3f}"])
            if port == arguments.keepout_after:
                writer.writerow(["keep-out", "", "", "", "", "all", f"{keepout[0]:.3f} to {keepout[2]:.3f}",
                                 f"{keepout[1]:.3f} to {keepout[3]:.3f}"])
    for port, instance in enumerate(instances):
        say(f"port {port} ({instance}): {len(rows[instance])} pins from x {rows[instance][0]['x_um']:.3f} "
            f"to {rows[instance][-1]['x_um']:.3f} um")
        if port == arguments.keepout_after:
            say(f"keep-out from x {keepout[0]:.3f} to {keepout[2]:.3f} um, {keepout[3] - keepout[1]:.3f} um tall")
    for fault in faults[:20]:
        say(f"fault: {fault}")
    if faults:
        say(f"FAIL, {len(faults)} faults in the link order, written to {arguments.link_out}")
        sys.exit(1)
    say(f"link order PASS, {len(instances)} ports of {signals} pins each below their partition pins, "
        f"written to {arguments.link_out}")


if __name__ == "__main__":
    main()
