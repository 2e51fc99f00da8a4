#!/usr/bin/env python3
"""Partition parasitics cut off halfway."""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as spef:
    text = spef.read()

# Keep the header, the name map and the first half of the nets
first = text.find("\n*D_NET ")
if first < 0:
    sys.exit(f"truncated spef: no nets in {source}")
nets = text[first:].split("\n*D_NET ")
kept = nets[: len(nets) // 2]
print(f"truncated spef: kept {len(kept) - 1} of {len(nets) - 1} nets")
with open(target, "w") as spef:
    spef.write(text[:first] + "\n*D_NET ".join(kept) + "\n")
