#!/usr/bin/env python3
"""Hand-off views whose partition abstract has lost one pin."""

import os
import re
import sys

source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
lef_name = "mxs_port.lef"

# Link every view but the abstract
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    if name != lef_name:
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

# Write the abstract without the pin
with open(os.path.join(source, lef_name)) as lef:
    text = lef.read()
block = re.compile(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", re.M | re.S)
text, removed = block.subn("", text)
if removed != 1:
    sys.exit(f"lost pin: {pin} is not a pin of {lef_name}")
with open(os.path.join(target, lef_name), "w") as lef:
    lef.write(text)
print(f"lost pin: {lef_name} without {pin}")
