"""Cell LEF with supply pins cut to their rails"""

import argparse
import re
import sys


def cut_to_rails(text):
    """The LEF text with each supply pin's Metal1 rectangles cut to those that span the whole cell, and the
    names of the cells whose supply pins have no such rectangle."""
    kept_whole = []

    def macro(match):
        body = match.group(0)
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
        if not size:
            return body
        width = float(size.group(1))

        def pin(found):
            block = found.group(0)
            if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", block, re.M):
                return block
            rects = re.findall(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$", block, re.M)
            rails = [rect for rect in rects if float(rect[0]) <= 0 and float(rect[2]) >= width]
            if not rails:
                kept_whole.append(match.group(1))
                return block
            return re.sub(r"^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*\n",
                          lambda line: line.group(0) if line.groups() in rails else "", block, flags=re.M)

        return re.sub(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", pin, body, flags=re.M | re.S)

    text = re.sub(r"^MACRO\s+(\S+)\s*$.*?^END\s+\1\s*$", macro, text, flags=re.M | re.S)
    return text, kept_whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()
    text, kept_whole = cut_to_rails(open(args.lef).read())
    with open(args.out, "w") as stream:
        stream.write(text)
    if kept_whole:
        print(f"rail pins: FAIL, {len(kept_whole)} cells have no supply-pin rectangle across the cell: {' '.join(kept_whole[:8])}")
        return 1
    print(f"rail pins: wrote {args.out}, every cell's supply pins cut to their rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
