#!/usr/bin/env python3
"""Parasitics of the whole design in one SPEF."""

import argparse
import re
import sys

INDEX = re.compile(r"^\*(\d+)")


def say(text):
    print(f"merge spef: {text}", flush=True)


def read_header(path):
    # Keep the header, the name map and the highest index of a file
    header = {}
    names = []
    highest = 0
    with open(path) as spef:
        section = "header"
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            if section == "header" and line.startswith("*"):
                key, _, value = line.partition(" ")
                header[key] = value.strip()
            elif section == "names" and line.strip():
                index, name = line.split(None, 1)
                names.append((int(index[1:]), name.strip()))
                highest = max(highest, int(index[1:]))
    return header, names, highest


def shift_node(node, offset, instance):
    # Renumber a mapped name, and turn a port of the partition into the copy's pin
    match = INDEX.match(node)
    if match:
        return f"*{int(match.group(1)) + offset}{node[match.end():]}"
    return f"{instance}:{node}"


def write_nets(path, output, offset, instance):
    nets = 0
    with open(path) as spef:
        in_nets = False
        section = ""
        for line in spef:
            if line.startswith("*D_NET"):
                in_nets = True
                fields = line.split()
                output.write(f"*D_NET {shift_node(fields[1], offset, instance)} {fields[2]}\n")
                nets += 1
                continue
            if not in_nets:
                continue
            fields = line.split()
            if not fields:
                output.write(line)
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
                output.write(line)
            elif section == "*CONN" and fields[0] == "*P":
                output.write(" ".join(["*I", f"{instance}:{fields[1]}"] + fields[2:]) + "\n")
            elif section == "*CONN" and fields[0] == "*I":
                output.write(" ".join(["*I", shift_node(fields[1], offset, instance)] + fields[2:]) + "\n")
            elif section in ("*CAP", "*RES"):
                nodes = [shift_node(node, offset, instance) for node in fields[1:-1]]
                output.write(" ".join([fields[0]] + nodes + [fields[-1]]) + "\n")
            else:
                raise ValueError(f"{path}: cannot read the line '{line.strip()}' in {section or 'no section'}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", required=True, help="the partition's SPEF")
    parser.add_argument("--instances", nargs="+", required=True, help="the partition's copies in the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        partition_header, partition_names, partition_highest = read_header(arguments.partition)
        top_header, _, top_highest = read_header(arguments.top)
    except (OSError, ValueError) as error:
        say(f"FAIL, {error}")
        sys.exit(1)

    # Refuse files whose units or separators differ
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
        if partition_header.get(key) != top_header.get(key):
            say(f"FAIL, {key} is {top_header.get(key)} in the top and {partition_header.get(key)} in the partition")
            sys.exit(1)
    divider = top_header["*DIVIDER"]
    say(f"top up to index {top_highest}, partition {len(partition_names)} names up to {partition_highest}")

    # Give each copy its own range of indices above the top's
    offsets = {instance: top_highest + number * partition_highest
               for number, instance in enumerate(arguments.instances)}
    top_nets = 0
    copy_nets = {}
    try:
        with open(arguments.out, "w") as output, open(arguments.top) as top:
            # Copy the top's header and name map, then add each copy's names
            line = ""
            for line in top:
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    break
                output.write(line)
            for instance, offset in offsets.items():
                for index, name in partition_names:
                    output.write(f"*{index + offset} {instance}{divider}{name}\n")
            output.write("\n")

            # Copy the top's ports and nets
            output.write(line)
            top_nets += line.startswith("*D_NET")
            for line in top:
                output.write(line)
                top_nets += line.startswith("*D_NET")

            # Append the nets of each copy
            for instance, offset in offsets.items():
                output.write("\n")
                copy_nets[instance] = write_nets(arguments.partition, output, offset, instance)
                say(f"{instance}: {copy_nets[instance]} nets from index {offset + 1}")
    except (OSError, ValueError) as error:
        say(f"FAIL, {error}")
        sys.exit(1)

    if len(set(copy_nets.values())) != 1 or not top_nets:
        say(f"FAIL, the copies hold {sorted(set(copy_nets.values()))} nets and the top {top_nets}")
        sys.exit(1)
    say(f"wrote {arguments.out}: {top_nets} top nets and {len(copy_nets)} copies of "
        f"{next(iter(copy_nets.values()))} partition nets")


if __name__ == "__main__":
    main()
