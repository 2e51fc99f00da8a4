#!/usr/bin/env python3
"""Check of the hand-off views against each other."""

import argparse
import csv
import hashlib
import os
import re
import sys

LEVELS = ("erinome_mxs", "mxs_port")
CORNERS = ("slow", "typical", "fast")
REGISTER_FILES = {"fakeregfile_64x64": 6, "fakeregfile_128x64": 6}
COPIES = 8
FILES = ["erinome_mxs.gds", "erinome_mxs_flat.v", "erinome_mxs_flat.spef", "erinome_mxs_flat.tcl",
         "mxs_port_budgets.csv", "budget_table.csv", "budget_table.rst", "erinome_mxs_link_pins.csv",
         "erinome_mxs_pins.csv", "mxs_port_pins.csv", "erinome_mxs_bump_sites.txt"] \
    + [f"{level}.lef" for level in LEVELS] + [f"{level}_{corner}.lib" for level in LEVELS for corner in CORNERS] \
    + [f"constraints/erinome_mxs.{mode}.{corner}.sdc" for mode in ("func", "shift") for corner in ("slow", "fast")]
MARK = re.compile(r"^/\* (Estimate: \d+ port paths|Register files: no port path) ")

faults = []


def say(text):
    print(f"handoff check: {text}", flush=True)


def fault(text):
    faults.append(text)
    say(f"fault: {text}")


def expand(declarations):
    # Expand the bus declarations of a module header into bit names
    bits = set()
    for width, names in declarations:
        for name in names.replace(" ", "").split(","):
            name = name.lstrip("\\")
            if width:
                high, low = (int(value) for value in width)
                bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    return bits


def read_netlist(path):
    modules = {}
    copies = {}
    module = None
    declarations = []
    with open(path) as netlist:
        for line in netlist:
            line = line.strip()
            match = re.match(r"^module (\S+)\s*\(", line)
            if match:
                module = match.group(1)
                declarations = []
                copies[module] = {}
                continue
            match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
            if module and match:
                width = (match.group(2), match.group(3)) if match.group(2) else None
                declarations.append((width, match.group(4)))
                continue
            match = re.match(r"^(\S+)\s+(\S+)\s*\(\.", line)
            if module and match:
                copies[module].setdefault(match.group(1), []).append(match.group(2))
            if line.startswith("endmodule") and module:
                modules[module] = expand(declarations)
                module = None
    return modules, copies


def read_lef(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        pins[name] = use.group(1) if use else "SIGNAL"
    if not (macro and size):
        raise ValueError("no MACRO or SIZE")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def read_liberty(path):
    with open(path) as liberty:
        head = [liberty.readline() for _ in range(4)]
        text = "".join(head) + liberty.read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    marked = any(MARK.match(line) for line in head)
    return (cell.group(1) if cell else None), pins, marked


def read_keepout(path):
    import klayout.db as db
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            if row["port"] == "keep-out":
                x0, x1 = (float(value) for value in row["x_um"].split(" to "))
                y0, y1 = (float(value) for value in row["y_um"].split(" to "))
                return db.DBox(x0, y0, x1, y1)
    raise ValueError(f"{path} places no keep-out")


def check_files(folder):
    for name in FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"{name} is missing or empty")
    sums = os.path.join(folder, "SHA256SUMS")
    if not os.path.isfile(sums):
        fault("SHA256SUMS is missing")
        return
    listed = 0
    with open(sums) as table:
        for line in table:
            digest, name = line.split(None, 1)
            name = name.strip()
            path = os.path.join(folder, name)
            listed += 1
            sha = hashlib.sha256()
            with open(path, "rb") as view:
                for block in iter(lambda: view.read(1 << 22), b""):
                    sha.update(block)
            if sha.hexdigest() != digest:
                fault(f"{name} does not match its checksum")
    say(f"{listed} files listed in SHA256SUMS, each checked")


def check_views(folder):
    modules, copies = read_netlist(os.path.join(folder, "erinome_mxs_flat.v"))
    for level in LEVELS:
        if level not in modules:
            fault(f"erinome_mxs_flat.v has no module {level}")
            return {}
    placed = copies["erinome_mxs"].get("mxs_port", [])
    if len(placed) != COPIES:
        fault(f"the top's netlist holds {len(placed)} partition copies, {COPIES} expected")
    say(f"netlist: modules {', '.join(sorted(modules))}, {len(placed)} copies of mxs_port")

    sizes = {}
    for level in LEVELS:
        ports = modules[level]
        macro, size, pins = read_lef(os.path.join(folder, f"{level}.lef"))
        sizes[level] = size
        signals = {name for name, use in pins.items() if use == "SIGNAL"}
        supplies = sorted(name for name, use in pins.items() if use in ("POWER", "GROUND"))
        if macro != level or signals != ports:
            fault(f"{level}.lef: macro {macro}, {len(signals ^ ports)} pins differ from the netlist "
                  f"(first {sorted(signals ^ ports)[:3]})")
        if supplies != ["VDD", "VSS"]:
            fault(f"{level}.lef: supply pins {supplies}")
        say(f"{level}.lef: {size[0]} x {size[1]} um, {len(signals)} signal pins, supplies {', '.join(supplies)}")
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            cell, lib_pins, marked = read_liberty(os.path.join(folder, name))
            if cell != level or lib_pins != ports:
                fault(f"{name}: cell {cell}, {len(lib_pins ^ ports)} pins differ from the netlist "
                      f"(first {sorted(lib_pins ^ ports)[:3]})")
            if level == "mxs_port" and not marked:
                fault(f"{name} does not say whether it rests on the register files' model")
            say(f"{name}: cell {cell}, {len(lib_pins)} pins{', marked' if marked else ''}")
    return sizes


def check_gds(folder, sizes):
    import klayout.db as db
    layout = db.Layout()
    layout.read(os.path.join(folder, "erinome_mxs.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["erinome_mxs"]:
        fault(f"the GDS has the top cells {tops}")
        return
    top = layout.cell("erinome_mxs")
    partition = layout.cell("mxs_port")
    if partition is None:
        fault("the GDS has no partition cell")
        return

    # Compare the outlines with the abstracts
    for cell in (top, partition):
        size = sizes.get(cell.name)
        if not size:
            continue
        outline = db.DBox(0, 0, size[0], size[1])
        for layer in layout.layer_indexes():
            box = cell.dbbox(layer)
            if not box.empty() and not box.inside(outline.enlarged(0.0005, 0.0005)):
                fault(f"{cell.name}: shapes on layer {layout.get_info(layer)} reach {box} um, "
                      f"outside the outline of its LEF, {size[0]} x {size[1]} um")

    # Count the partition copies and check that they lie apart inside the die
    boxes = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == "mxs_port"]
    if len(boxes) != COPIES:
        fault(f"the top holds {len(boxes)} partition copies in the GDS, {COPIES} expected")
    for index, box in enumerate(boxes):
        if not top.dbbox().contains(box.p1) or not top.dbbox().contains(box.p2):
            fault(f"partition copy at {box} lies outside the die")
        for other in boxes[index + 1:]:
            if box.overlaps(other):
                fault(f"partition copies at {box} and {other} overlap")

    # Check that the PLL keep-out holds no shape but the die boundary
    keepout = read_keepout(os.path.join(folder, "erinome_mxs_link_pins.csv"))
    outline = db.DBox(0, 0, *sizes.get("erinome_mxs", (0, 0)))
    boundary = {layer for layer in layout.layer_indexes()
                if any(shape.is_box() and shape.dbox.inside(outline.enlarged(0.0005, 0.0005))
                       and outline.inside(shape.dbox.enlarged(0.0005, 0.0005)) for shape in top.shapes(layer).each())}
    inside = keepout.enlarged(-0.001, -0.001).to_itype(layout.dbu)
    crowded = []
    for layer in layout.layer_indexes():
        if layer in boundary:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, layer, inside, True)
        if not shapes.at_end():
            crowded.append(str(layout.get_info(layer)))
    if crowded:
        fault(f"the keep-out {keepout} holds shapes on the layers {', '.join(crowded)}")

    # Check that only the register files are empty, since the kit has no layout for them
    for name, count in REGISTER_FILES.items():
        cell = layout.cell(name)
        used = sum(1 for instance in partition.each_inst() if instance.cell.name == name)
        if cell is None or not cell.is_empty() or used != count:
            fault(f"{name}: {used} in the partition, {count} expected, and it must be an empty cell")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in REGISTER_FILES)
    if empty:
        fault(f"{len(empty)} cells have no layout: {', '.join(empty[:5])}")
    say(f"GDS: top erinome_mxs, {len(boxes)} partition copies, keep-out {keepout} clear, "
        f"{COPIES * sum(REGISTER_FILES.values())} empty register-file cells in them, "
        f"{layout.cells()} cells in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--skip-gds", action="store_true", help="leave out the GDS, which takes the longest")
    arguments = parser.parse_args()

    check_files(arguments.folder)
    try:
        sizes = check_views(arguments.folder)
        if not arguments.skip_gds:
            check_gds(arguments.folder, sizes)
    except (OSError, ValueError) as error:
        fault(str(error))
    if faults:
        say(f"FAIL, {len(faults)} faults in {arguments.folder}")
        sys.exit(1)
    say(f"PASS, {arguments.folder}")


if __name__ == "__main__":
    main()
