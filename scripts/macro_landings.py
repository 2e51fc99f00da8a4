#!/usr/bin/env python3
"""Macro supply landings of a partition."""
import argparse
import collections
import re
import sys

import klayout.db as db


def say(text):
    print(f"macro landings: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def read_lef(path):
    """Return the macro name, its size and its M4 supply pin rectangles in microns."""
    name = None
    size = None
    rects = []
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and name is None:
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M4":
                rects.append(tuple(float(value) for value in words[1:5]))
    if name is None or size is None or not rects:
        fail(f"no macro, size or M4 supply pins in {path}")
    return name, size, rects


def read_macros(path, masters):
    """Return the placed instances of the given masters from a DEF, in microns."""
    units = None
    placed = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.search(line)
            if match and match.group(2) in masters:
                placed.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                               match.group(5)))
    if units is None:
        fail(f"no units in {path}")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in placed]


def place(rect, size, x, y, orient):
    """Move a macro's rectangle to its place on the die."""
    left, bottom, right, top = rect
    width, height = size
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    if orient not in ("N", "FN", "S", "FS"):
        fail(f"orientation {orient} is not handled")
    return db.DBox(x + left, y + bottom, x + right, y + top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--def", dest="layout", required=True, help="the level's DEF, for the macro places")
    parser.add_argument("--lef", action="append", required=True, help="a macro's LEF, once for each macro")
    arguments = parser.parse_args()

    # Place the macros' M4 supply pins
    masters = dict((name, (size, rects)) for name, size, rects in map(read_lef, arguments.lef))
    macros = read_macros(arguments.layout, masters)
    if not macros:
        fail(f"no macro of {', '.join(sorted(masters))} in {arguments.layout}")
    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    pins = db.Region()
    outlines = db.Region()
    for name, master, x, y, orient in macros:
        size, rects = masters[master]
        for rect in rects:
            pins.insert(place(rect, size, x, y, orient).to_itype(dbu))
        outlines.insert(place((0.0, 0.0, size[0], size[1]), size, x, y, orient).to_itype(dbu))
    say(f"{len(macros)} macros placed, {pins.count()} M4 supply pin shapes")

    # Gather the M4 landings of the grid's M4-to-M5 via arrays over the macros
    # The router's single vias (VIA_VIA45) join signal wires and are left out.
    metal4 = layout.find_layer(40, 0)
    if metal4 is None:
        fail(f"no M4 in {arguments.gds}")
    shapes = db.Region()
    found = layout.top_cell().begin_shapes_rec(metal4)
    while not found.at_end():
        if re.match(r"VIA_VIA45_\d+_\d+_", found.cell().name):
            shapes.insert(found.shape().polygon.transformed(found.trans()))
        found.next()
    landings = shapes.overlapping(outlines).merged()
    if landings.is_empty():
        fail("no M4-to-M5 via lands over a macro")

    # Check that every landing lies on a supply pin
    loose = landings - pins
    count = landings.count()
    if not loose.is_empty():
        first = loose.bbox()
        say(f"{loose.count()} of {count} landings reach off the macros' supply pins, "
            f"within ({first.left * dbu:.3f}, {first.bottom * dbu:.3f}) to "
            f"({first.right * dbu:.3f}, {first.top * dbu:.3f})")
        fail("landings off the supply pins")
    sizes = collections.Counter((box.width() * dbu, box.height() * dbu) for box in map(db.Polygon.bbox, landings.each()))
    shapes = ", ".join(f"{number} of {width:.3f} x {height:.3f} um" for (width, height), number in sorted(sizes.items()))
    say(f"PASS, {count} landings ({shapes}), each on a macro's M4 supply pin")


if __name__ == "__main__":
    main()
