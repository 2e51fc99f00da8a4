#!/usr/bin/env python3
"""Hand-off views whose parasitics give one partition copy half as much capacitance again."""

import os
import sys

source, target, instance = sys.argv[1], sys.argv[2], sys.argv[3]
spef_name = "erinome_mxs_flat.spef"

# Link every view but the parasitics
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    link = os.path.join(target, name)
    if name == spef_name or os.path.lexists(link):
        continue
    os.symlink(os.path.abspath(os.path.join(source, name)), link)

# Scale the capacitances of the copy's nets
indices = set()
scaled = 0
with open(os.path.join(source, spef_name)) as spef, open(os.path.join(target, spef_name), "w") as output:
    section = ""
    ours = False
    for line in spef:
        fields = line.split()
        if section == "names" and fields and fields[0].startswith("*") and len(fields) == 2:
            if fields[1].startswith(f"{instance}/"):
                indices.add(fields[0])
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            section = "nets"
            ours = fields[1] in indices
        elif line.startswith(("*CONN", "*RES", "*END")):
            section = "nets"
        elif line.startswith("*CAP"):
            section = "caps"
        elif section == "caps" and ours and fields:
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * 1.5:g}"]) + "\n"
            scaled += 1
        output.write(line)
print(f"heavier copy: {scaled} capacitances of {instance} scaled by 1.5")
if not scaled:
    sys.exit(f"heavier copy: no net of {instance} in {source}")
