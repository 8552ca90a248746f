#!/usr/bin/env python3
"""Wrapper without its test_mode gate"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_chains import Netlist  # noqa: E402

ENABLES = ["A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
OUTPUTS = {"X", "Y", "Q", "Q_N"}
DEPTH = 4

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--macro", default="u_viterbi.u_survivor_ram.u_macro")
args = parser.parse_args()

netlist = Netlist(args.netlist, "wellfleet_fec")
instances = netlist.module["instances"]
driver = {}
readers = {}
for instance in instances:
    for pin, bits in instance["pins"].items():
        for bit in bits:
            if pin in OUTPUTS:
                driver[bit] = instance
            else:
                readers.setdefault(bit, []).append((instance, pin))

# Nets that carry test_mode through buffers and inverters, with the value each holds in functional mode
value = {"test_mode": "0"}
ahead = ["test_mode"]
while ahead:
    net = ahead.pop()
    for instance, pin in readers.get(net, []):
        cell = instance["cell"]
        if pin != "A" or not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            continue
        output = next(iter(bits[0] for name, bits in instance["pins"].items() if name in OUTPUTS))
        level = value[net] if not cell.startswith("sg13g2_inv") else "1" if value[net] == "0" else "0"
        if output not in value:
            value[output] = level
            ahead.append(output)

# Tie each test_mode input in the logic ahead of the macro's enables to its functional value
macro = next((instance for instance in instances if instance["name"] == args.macro), None)
if macro is None:
    sys.exit(f"ungated macro: {args.macro} is not in {args.netlist}")
changes = {}
front = [macro["pins"][pin][0] for pin in ENABLES]
seen = set()
for _ in range(DEPTH):
    following = []
    for net in front:
        cell = driver.get(net)
        if cell is None or cell["name"] in seen or "CLK" in cell["pins"]:
            continue
        seen.add(cell["name"])
        for pin, bits in cell["pins"].items():
            if pin in OUTPUTS or len(bits) != 1:
                continue
            if bits[0] in value and not re.match(r"sg13g2_(buf|inv|dlygate)", cell["cell"]):
                changes.setdefault(cell["name"], []).append((pin, bits[0], value[bits[0]]))
            else:
                following.append(bits[0])
    front = following
if not changes:
    sys.exit(f"ungated macro: no test_mode input found ahead of the enables of {args.macro}")


def written(name):
    """A name as the netlist's text writes it, escaped where it is no plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# Edit the instances' connections in the text
text = open(args.netlist).read()
for name, pins in changes.items():
    escaped = re.escape(written(name))
    found = re.search(rf"\s{escaped}\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"ungated macro: instance {name} not found in the text")
    body = found.group(1)
    for pin, net, level in pins:
        pattern = rf"\.{pin}\s*\(\s*{re.escape(written(net))}\s*\)"
        body, count = re.subn(pattern, f".{pin}(1'b{level})", body)
        if count != 1:
            sys.exit(f"ungated macro: pin {pin} of {name} not found on {net}")
        print(f"ungated macro: {name} ({next(i['cell'] for i in instances if i['name'] == name)}) pin {pin} "
              f"tied to {level} in place of {net}")
    text = text[:found.start(1)] + body + text[found.end(1):]
with open(args.out, "w") as stream:
    stream.write(text)
print(f"ungated macro: {args.out}, {sum(len(pins) for pins in changes.values())} test_mode inputs ahead of "
      f"{args.macro} tied to their functional values")
