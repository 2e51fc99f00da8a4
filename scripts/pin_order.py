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
    arguments = parser.parse_args()
    try:
        box, pins = read_pins(arguments.definition)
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


if __name__ == "__main__":
    main()
