#!/usr/bin/env python3
"""Overloaded reset buffer"""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/wellfleet_fec.def"
synchronizer_net = "u_clk_reset_sync.second_stage"
max_fanout = 8
text = open(path).read()

# Read each instance's cell and each net's pins
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
cells = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
pins = {}
spans = {}
drives = {}
for found in re.finditer(r"^\s*- (\S+)(.*?)(?=\+|;)", text[start:end], re.M | re.S):
    net = found.group(1)
    pins[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
    spans[net] = (start + found.start(2), start + found.end(2))
    for inst, pin in pins[net]:
        if pin in ("X", "Y") and inst in cells:
            drives[inst] = net

# Find the bypass mux behind the synchronizer, through any buffers ahead of it
muxes = []
ahead = [synchronizer_net]
while ahead:
    net = ahead.pop()
    for inst, pin in pins.get(net, []):
        if pin in ("X", "Y", "Q"):
            continue
        if cells.get(inst, "").startswith("sg13g2_mux2_"):
            muxes.append(inst)
        elif cells.get(inst, "").startswith("sg13g2_buf_") and inst in drives:
            ahead.append(drives[inst])
if len(muxes) != 1 or muxes[0] not in drives:
    sys.exit(f"overloaded_reset_buffer: {synchronizer_net} drives {len(muxes)} muxes in {path}, not one")
print(f"overloaded_reset_buffer: {muxes[0]} ({cells[muxes[0]]}) after {synchronizer_net}")

# Trace the buffers, and group each one's reset pins under the net that feeds it
leaves = {}
pending = [(drives[muxes[0]], muxes[0])]
while pending:
    net, driver = pending.pop()
    buffers = [inst for inst, pin in pins[net]
               if inst != driver and re.match(r"sg13g2_(buf|inv)_", cells.get(inst, ""))]
    for buffer in buffers:
        output = drives.get(buffer)
        if not output:
            continue
        loads = [(inst, pin) for inst, pin in pins[output] if inst != buffer]
        if loads and all(pin == "RESET_B" for _, pin in loads):
            leaves.setdefault(net, []).append((len(loads), buffer))
        pending.append((output, buffer))

# Take the two sibling leaf buffers with the most reset pins between them
pairs = []
for net, siblings in leaves.items():
    if len(siblings) > 1:
        first, second = sorted(siblings, reverse=True)[:2]
        pairs.append((first[0] + second[0], second[1], first[1], net))
if not pairs:
    sys.exit(f"overloaded_reset_buffer: no two leaf buffers of the reset tree share an input net in {path}")
total, target, sibling, parent = max(pairs)
if total <= max_fanout:
    sys.exit(f"overloaded_reset_buffer: the largest sibling pair drives {total} reset pins, "
             f"not over {max_fanout}")
print(f"overloaded_reset_buffer: {target} and {sibling} share {parent} and drive {total} reset pins")

# Move the sibling's reset pins onto the target's net and leave the routing as it is
moved_net = drives[sibling]
target_net = drives[target]
moved = re.findall(r"\(\s*\S+\s+RESET_B\s*\)", text[slice(*spans[moved_net])])
edits = {
    moved_net: re.sub(r"\s*\(\s*\S+\s+RESET_B\s*\)", "", text[slice(*spans[moved_net])]).rstrip() + " ",
    target_net: text[slice(*spans[target_net])].rstrip() + "\n      " + " ".join(moved) + " ",
}
for net in sorted(edits, key=lambda name: spans[name][0], reverse=True):
    begin, finish = spans[net]
    text = text[:begin] + edits[net] + text[finish:]
open(path, "w").write(text)
print(f"overloaded_reset_buffer: {len(moved)} reset pins moved from {moved_net} ({sibling}) to {target_net}; "
      f"{target} now drives {total} loads in {path}")
