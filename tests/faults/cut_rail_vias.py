#!/usr/bin/env python3
"""Supply rails cut from their straps over the decoders"""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/wellfleet_fec.def"
net = "VDD"

# Take the window's west and east edges in um from the command line where the decoders lie elsewhere
west_um, east_um = map(float, sys.argv[2:4]) if len(sys.argv) > 3 else (2900.0, 3450.0)

# Drop the net's Metal1 to Metal2 vias in the window, so that its rails there are fed from the straps beyond it
text = open(path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
start = text.index("\nSPECIALNETS ")
block = re.compile(rf"^    - {net} .*?;\n", re.M | re.S).search(text, start)
if not block:
    sys.exit(f"cut_rail_vias: {path} has no special net {net}")
via = re.compile(r"^\s*NEW Metal1 \d+ \+ SHAPE \w+ \( (-?\d+) -?\d+ \) via1_\S+\n", re.M)
kept, cut = [], 0
position = block.start()
for found in via.finditer(text, block.start(), block.end()):
    if west_um * units <= int(found.group(1)) <= east_um * units:
        kept.append(text[position:found.start()])
        position = found.end()
        cut += 1
kept.append(text[position:block.end()])
if not cut:
    sys.exit(f"cut_rail_vias: no {net} rail via between x {west_um:g} and {east_um:g} um in {path}")
open(path, "w").write(text[:block.start()] + "".join(kept) + text[block.end():])
print(f"cut_rail_vias: {cut} {net} rail vias removed between x {west_um:g} and {east_um:g} um in {path}")
