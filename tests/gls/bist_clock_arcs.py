#!/usr/bin/env python3
# Read arcs from the SRAMs' test clock

import argparse
import re
import sys

CELL_TYPE = re.compile(r'^\s*\(CELLTYPE\s+"(RM_IHPSG13_\w+)"\s*\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*\)")
CLOCK_ARC = re.compile(r"^(\s*\(IOPATH\s+)A_CLK(\s+A_DOUT\[\d+\]\s.*)$")
TEST_CLOCK_ARC = re.compile(r"^\s*\(IOPATH\s+(\(posedge\s+)?A_BIST_CLK\b")
TEST_CLOCK_WIRE = re.compile(r"^\s*\(INTERCONNECT\s+\S+\s+(\S+)[./]A_BIST_CLK\s")
NUMBER = re.compile(r"-?\d+\.?\d*")


def fail(text):
    print(f"bist clock arcs: FAIL, {text}")
    sys.exit(1)


# Split the file into the lines before the first cell, each cell's lines, and the closing lines
def read_cells(path):
    lines = open(path).read().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.strip() == "(CELL"]
    if not starts:
        fail(f"{path} has no cells")
    cells = []
    for position, start in enumerate(starts):
        end = starts[position + 1] if position + 1 < len(starts) else len(lines) - 1
        cells.append(lines[start:end])
    return lines[:starts[0]], cells, lines[len(lines) - 1:]


def cell_name(cell):
    kind = None
    instance = None
    for line in cell[:4]:
        kind = kind or (CELL_TYPE.match(line) and CELL_TYPE.match(line).group(1))
        instance = instance or (INSTANCE.match(line) and INSTANCE.match(line).group(1).replace("\\", ""))
    return kind, instance


# Add the amount to every value of an arc's triples
def raised(line, amount):
    head, _, delays = line.partition(" A_DOUT[")
    name, _, values = delays.partition("]")
    return f"{head} A_DOUT[{name}]" + NUMBER.sub(lambda number: f"{float(number.group()) + amount:.4f}", values)


def main():
    parser = argparse.ArgumentParser(description="Copy each SRAM's A_CLK to A_DOUT delays to its A_BIST_CLK")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--raise-instance", help="raise the read arcs of this macro instance")
    parser.add_argument("--raise-by", type=float, default=0.0, help="nanoseconds added to each raised arc")
    parser.add_argument("--raise-arcs", choices=["test", "clock", "both"], default="test",
                        help="raise the arcs from A_BIST_CLK, from A_CLK or both")
    parser.add_argument("--no-copy", action="store_true", help="copy no arcs, as in the views' SDF")
    arguments = parser.parse_args()

    head, cells, tail = read_cells(arguments.source)

    # Find the macros whose test clock pin is driven
    driven = set()
    for cell in cells:
        for line in cell:
            match = TEST_CLOCK_WIRE.match(line)
            if match:
                driven.add(match.group(1).replace("\\", ""))

    # Copy each macro's read arcs, and raise one macro's if asked
    macros = 0
    copied = 0
    raised_arcs = 0
    written = []
    for cell in cells:
        kind, instance = cell_name(cell)
        if kind is None:
            written.extend(cell)
            continue
        if any(TEST_CLOCK_ARC.match(line) for line in cell):
            fail(f"{instance} already has arcs from A_BIST_CLK")
        arcs = [line for line in cell if CLOCK_ARC.match(line)]
        if not arcs:
            fail(f"{instance} ({kind}) has no arc from A_CLK to A_DOUT")
        if instance not in driven:
            fail(f"no wire reaches A_BIST_CLK of {instance}, so it is not on a clock")
        macros += 1
        chosen = instance == arguments.raise_instance
        for line in cell:
            if not CLOCK_ARC.match(line):
                written.append(line)
                continue
            copy = CLOCK_ARC.sub(r"\1A_BIST_CLK\2", line)
            if chosen and arguments.raise_arcs in ("clock", "both"):
                line = raised(line, arguments.raise_by)
                raised_arcs += 1
            written.append(line if line.endswith("\n") else line + "\n")
            if arguments.no_copy:
                continue
            if chosen and arguments.raise_arcs in ("test", "both"):
                copy = raised(copy, arguments.raise_by)
                raised_arcs += 1
            written.append(copy if copy.endswith("\n") else copy + "\n")
            copied += 1
    if macros == 0:
        fail(f"{arguments.source} has no SRAM cells")
    if arguments.raise_instance and raised_arcs == 0:
        fail(f"no SRAM {arguments.raise_instance} in {arguments.source}")

    with open(arguments.target, "w") as writer:
        writer.writelines(head + written + tail)
    print(f"bist clock arcs: {copied} arcs from A_BIST_CLK to A_DOUT copied from A_CLK on {macros} macros, "
          f"into {arguments.target}")
    if raised_arcs:
        which = {"test": "A_BIST_CLK", "clock": "A_CLK", "both": "A_CLK and A_BIST_CLK"}[arguments.raise_arcs]
        print(f"bist clock arcs: {raised_arcs} arcs from {which} of {arguments.raise_instance} raised by "
              f"{arguments.raise_by:.4f} ns")


if __name__ == "__main__":
    main()
