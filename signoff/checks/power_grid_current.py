"""Supply strap, via and tap currents"""

import argparse
import collections
import csv
import math
import os
import re
import sys
import tomllib

from openroad import Design, Tech

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MACROS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET_UM = 20.0


class Miss(Exception):
    pass


def say(text):
    print(f"power_grid_current: {text}", flush=True)


def current_limits(path):
    """mA per um of width for each routing layer, mA per cut for each cut layer."""
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    limits = {}
    text = open(path, errors="replace").read()
    for name, body in re.findall(r"^[ \t]*LAYER[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not kind or not density:
            continue
        try:
            limits[name] = (kind.group(1), float(density.group(1)))
        except ValueError:
            raise Miss(f"{path}: the DCCURRENTDENSITY of {name} is a table, which this script does not read")
    if not limits:
        raise Miss(f"{path} gives no DCCURRENTDENSITY")
    return limits


class Buckets:
    """Boxes in dbu, found by point."""

    def __init__(self, size):
        self.size = size
        self.cells = collections.defaultdict(list)

    def add(self, key, box, item):
        for bx in range(box[0] // self.size, box[2] // self.size + 1):
            for by in range(box[1] // self.size, box[3] // self.size + 1):
                self.cells[key, bx, by].append(item)

    def near(self, key, x, y, reach=0):
        steps = reach // self.size + 1 if reach else 0
        found = []
        for bx in range(x // self.size - steps, x // self.size + steps + 1):
            for by in range(y // self.size - steps, y // self.size + steps + 1):
                found.extend(self.cells.get((key, bx, by), ()))
        return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def box_key(box, units):
    return ",".join(f"{value / units:.3f}" for value in box)


def box_distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def read_layout(def_file, lefs):
    for path in [def_file, *lefs]:
        if not os.path.isfile(path):
            raise Miss(f"{path} is missing")
    tech = Tech()
    for path in lefs:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_file)
    return tech, design


def supply_geometry(block, net):
    """Straps as (layer, box), vias as (cut layer, box, cuts), pins as (layer, box)."""
    straps, vias, pins = [], [], []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                definition = box.getTechVia() or box.getBlockVia()
                cuts = collections.Counter(shape.getTechLayer().getName() for shape in definition.getBoxes()
                                           if shape.getTechLayer().getType() == "CUT")
                if len(cuts) != 1:
                    raise Miss(f"via {definition.getName()} of {net.getName()} has {len(cuts)} cut layers")
                (layer, count), = cuts.items()
                vias.append((layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), count))
            else:
                straps.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                pins.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return straps, vias, pins


def read_rows(path, header, convert):
    """Yield each converted row, after the header is seen to be the expected one."""
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first != header:
            raise Miss(f"{path} has the columns {first}, not {header}")
        count = 0
        for number, row in enumerate(reader, 2):
            try:
                converted = convert(row)
            except (ValueError, IndexError):
                raise Miss(f"{path} line {number} cannot be read: {row}")
            count += 1
            yield converted
    if not count:
        raise Miss(f"{path} holds no row")


def tap_boxes(net_name, sources, straps, pins, layer_levels, units):
    """Each tap as (layer, box): a square of the wire's width at each source point, or else each top pin."""
    if sources:
        taps = []
        for layer, x, y in sources:
            point = (round(x * units), round(y * units))
            under = [box for on, box in straps + pins if on == layer and inside(point, box)]
            if not under:
                raise Miss(f"the tap of {net_name} at {layer} ({x}, {y}) lies on no wire of the net")
            left, low, right, high = under[0]
            side = min(right - left, high - low)
            x0 = min(max(point[0] - side // 2, left), right - side)
            y0 = min(max(point[1] - side // 2, low), high - side)
            taps.append((layer, (x0, y0, x0 + side, y0 + side), under[0]))
        return taps
    if not pins:
        raise Miss(f"{net_name} has no block pin and no source points")
    top = max((layer for layer, _ in pins), key=lambda layer: layer_levels[layer])
    return [(layer, box, box) for layer, box in pins if layer == top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/final/wellfleet_fec.def")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--limits", default=f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef",
                        help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--ir", default="build/signoff/wellfleet_fec/ir", help="folder of NET.current.csv and NET.voltage.csv")
    parser.add_argument("--config", default="signoff/wellfleet_fec.toml", help="sign-off configuration with power.sources")
    parser.add_argument("--taps", type=int, default=5, help="taps on each rail")
    parser.add_argument("--supply", type=float, help="volts of the power nets; default from power.corner, else 1.2")
    parser.add_argument("--share", type=float, default=70.0, help="percent of the DC limit allowed")
    parser.add_argument("--scale", type=float, default=1.25, help="power reported beside the peak")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a via to the solver's nodes")
    parser.add_argument("--balance", type=float, default=2.0, help="percent by which the rails' tap totals may differ")
    parser.add_argument("--out", default="build/checks/power_grid")
    args = parser.parse_args()
    # The layout's generated vias name the via rules of the flow's technology LEF, which the kit's lacks
    lefs = args.lef or [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"] + \
        [f"{KIT}/sg13g2_sram/lef/{name}.lef" for name in MACROS]

    # Read the limits, the layout and the tap points
    limits = current_limits(args.limits)
    say(f"DC limits at 125 C from {args.limits} (mA per um or per cut): "
        + ", ".join(f"{name} {value:g}" for name, (_, value) in limits.items()))
    # Keep both objects alive, since the block is freed with them
    tech_view, design = read_layout(args.def_file, lefs)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    tech = block.getTech()
    layer_levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
    power = {}
    if args.config:
        if not os.path.isfile(args.config):
            raise Miss(f"{args.config} is missing")
        with open(args.config, "rb") as stream:
            power = tomllib.load(stream).get("power", {})
    sources = power.get("sources", {})
    if args.supply is None:
        # The analysis runs at the supply of the power corner, the typical one unless the configuration names another
        named = re.search(r"(\d+)p(\d+)V", power.get("corner", ""))
        args.supply = float(f"{named.group(1)}.{named.group(2)}") if named else 1.2
    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getSWires()]
    if not nets:
        raise Miss(f"{args.def_file} has no routed supply net")
    os.makedirs(args.out, exist_ok=True)
    table = open(os.path.join(args.out, "em.tsv"), "w")
    table.write("net\tkind\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\twidth_um_or_cuts\tcurrent_ma\tlimit_ma"
                f"\tshare_peak_pct\tshare_{args.scale:g}_pct\n")
    tap_table = open(os.path.join(args.out, "taps.tsv"), "w")
    tap_table.write(f"net\tlayer\tx_um\ty_um\tcurrent_peak_ma\tcurrent_{args.scale:g}_ma\n")
    drop_lines = []
    misses = []
    items = []
    other_misses = 0
    rail_totals = {}

    for net in nets:
        name = net.getName()
        stem = re.sub(r"[^\w.!-]", "_", name)
        wires, vias, pins = supply_geometry(block, net)
        say(f"{name}: {len(wires)} wire shapes, {len(vias)} via arrays, {len(pins)} pin shapes in the layout")

        # Judge the pins as straps too, since sign-off turns them into wires
        straps = wires + pins
        kinds = ["strap"] * len(wires) + ["pin"] * len(pins)

        # Index the straps and vias
        size = round(BUCKET_UM * units)
        strap_index = Buckets(size)
        for number, (layer, box) in enumerate(straps):
            strap_index.add(layer, box, number)
        via_index = Buckets(size)
        for number, (layer, box, _) in enumerate(vias):
            via_index.add(layer, box, number)
        cut_between = {}
        for layer in tech.getLayers():
            if layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer():
                cut_between[layer.getLowerLayer().getName(), layer.getUpperLayer().getName()] = layer.getName()

        # Give each of the solver's segments its strap or via, and keep the segments at the taps
        net_taps = tap_boxes(name, sources.get(name), wires, pins, layer_levels, units)
        tap_layers = {layer for layer, _, _ in net_taps}
        nodes = collections.defaultdict(set)
        incident = collections.defaultdict(list)
        strap_peak = collections.defaultdict(float)
        via_current = collections.defaultdict(float)
        outside = crossing = count = 0
        largest = farthest = 0.0
        reach = round(args.reach * units)
        path = os.path.join(args.ir, f"{stem}.current.csv")
        rows = read_rows(path, CURRENT_HEADER,
                         lambda row: (row[0], round(float(row[1]) * units), round(float(row[2]) * units),
                                      row[3], round(float(row[4]) * units), round(float(row[5]) * units),
                                      abs(float(row[6]))))
        for layer0, x0, y0, layer1, x1, y1, amps in rows:
            count += 1
            largest = max(largest, amps)
            for layer in (layer0, layer1):
                if layer not in layer_levels:
                    raise Miss(f"{path} names the layer {layer}, which the layout lacks")
            for layer, x, y, other in ((layer0, x0, y0, (layer1, x1, y1)), (layer1, x1, y1, (layer0, x0, y0))):
                if layer in tap_layers:
                    nodes[layer].add((x, y))
                    incident[layer, x, y].append((other, amps))
            if layer0 == layer1:
                candidates = strap_index.near(layer0, x0, y0)
                both = [number for number in candidates
                        if inside((x0, y0), straps[number][1]) and inside((x1, y1), straps[number][1])]

                def width(number):
                    box = straps[number][1]
                    if y0 == y1 and x0 != x1:
                        return box[3] - box[1]
                    if x0 == x1 and y0 != y1:
                        return box[2] - box[0]
                    return min(box[2] - box[0], box[3] - box[1])

                if both:
                    chosen = max(both, key=width)
                else:
                    # A segment that leaves its strap is held to the narrowest shape at either end
                    ends = [number for number in set(candidates + strap_index.near(layer0, x1, y1))
                            if inside((x0, y0), straps[number][1]) or inside((x1, y1), straps[number][1])]
                    if not ends:
                        outside += 1
                        continue
                    crossing += 1
                    chosen = min(ends, key=width)
                density = 1e3 * amps / (width(chosen) / units)
                strap_peak[chosen] = max(strap_peak[chosen], density)
            else:
                cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                if cut is None:
                    raise Miss(f"no cut layer joins {layer0} and {layer1}")
                near = set(via_index.near(cut, x0, y0, reach) + via_index.near(cut, x1, y1, reach))
                ranked = sorted((min(box_distance((x0, y0), vias[number][1]), box_distance((x1, y1), vias[number][1])),
                                 number) for number in near if vias[number][0] == cut)
                if not ranked or ranked[0][0] > reach:
                    raise Miss(f"{name}: no {cut} via within {args.reach:g} um of the segment "
                               f"{layer0} ({x0 / units:g}, {y0 / units:g}) to {layer1} ({x1 / units:g}, {y1 / units:g})")
                farthest = max(farthest, ranked[0][0] / units)
                via_current[ranked[0][1]] += 1e3 * amps
        say(f"{name}: {count} segments in {stem}.current.csv, largest {1e3 * largest:.3f} mA")
        say(f"{name}: {len(strap_peak)} of {len(straps)} wire shapes carry current; {crossing} segments run from a "
            f"wire into a cell or macro pin and are held to the wire's width; {outside} lie wholly in pins and are not judged")
        say(f"{name}: {len(via_current)} of {len(vias)} via arrays carry current; the solver's via nodes lie up to "
            f"{farthest:.2f} um from their via")

        # Judge every strap and via
        worst = {}
        for number, (layer, box) in enumerate(straps):
            if layer not in limits:
                raise Miss(f"no DCCURRENTDENSITY for {layer}")
            density = strap_peak.get(number, 0.0)
            share = 100.0 * density / limits[layer][1]
            wide = min(box[2] - box[0], box[3] - box[1]) / units
            table.write(f"{name}\t{kinds[number]}\t{layer}\t" + "\t".join(f"{value / units:.3f}" for value in box)
                        + f"\t{wide:.3f}\t{density * wide:.4f}\t{limits[layer][1] * wide:.4f}"
                        + f"\t{share:.2f}\t{share * args.scale:.2f}\n")
            if share > args.share:
                items.append((f"{name}/{layer}/{box_key(box, units)}", share))
            if share > worst.get(layer, (-1,))[0]:
                worst[layer] = (share, box, f"{density:.3f} mA/um")
        for number, (layer, box, cuts) in enumerate(vias):
            if layer not in limits:
                raise Miss(f"no DCCURRENTDENSITY for {layer}")
            per_cut = via_current.get(number, 0.0) / cuts
            share = 100.0 * per_cut / limits[layer][1]
            table.write(f"{name}\tvia\t{layer}\t" + "\t".join(f"{value / units:.3f}" for value in box)
                        + f"\t{cuts}\t{via_current.get(number, 0.0):.4f}\t{limits[layer][1] * cuts:.4f}"
                        + f"\t{share:.2f}\t{share * args.scale:.2f}\n")
            if share > args.share:
                items.append((f"{name}/{layer}/{box_key(box, units)}", share))
            if share > worst.get(layer, (-1,))[0]:
                worst[layer] = (share, box, f"{per_cut:.3f} mA a cut in {cuts}")
        for layer in sorted(worst, key=lambda layer: layer_levels.get(layer, 0)):
            share, box, text = worst[layer]
            place = f"({box[0] / units:.1f}, {box[1] / units:.1f})-({box[2] / units:.1f}, {box[3] / units:.1f})"
            verdict = "over" if share > args.share else "within"
            say(f"{name} {layer}: worst {share:.1f}% of the limit at peak, {share * args.scale:.1f}% at "
                f"{args.scale:g} times, {text} at {place}, {verdict} {args.share:g}%")
            if share > args.share:
                misses.append(f"{name} {layer} at {share:.1f}%")

        # Sum the current at each tap
        total = 0.0
        for layer, box, wire in net_taps:
            held = {point for point in nodes[layer] if inside(point, box)}
            if not held:
                on_wire = [point for point in nodes[layer] if inside(point, wire)]
                if not on_wire:
                    raise Miss(f"{name}: the solver has no node on the wire under the tap at {box}")
                # Sign-off moves such a tap along its wire onto the nearest node
                held = {min(on_wire, key=lambda point: (box_distance(point, box), point))}
            # Every segment from a held node carries current away from it, since no node lies above the supply
            keys = {(layer, x, y) for x, y in held}
            amps = sum(current for key in keys for other, current in incident[key] if other not in keys)
            total += amps
            x, y = (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
            tap_table.write(f"{name}\t{layer}\t{x:.2f}\t{y:.2f}\t{1e3 * amps:.4f}\t{1e3 * amps * args.scale:.4f}\n")
            say(f"{name} tap {layer} ({x:.1f}, {y:.1f}): {1e3 * amps:.3f} mA at peak, "
                f"{1e3 * amps * args.scale:.3f} mA at {args.scale:g} times")
        rail_totals[name] = total
        say(f"{name}: {len(net_taps)} taps, {1e3 * total:.3f} mA in all at peak")
        if len(net_taps) != args.taps:
            misses.append(f"{name} has {len(net_taps)} taps, not {args.taps}")
            other_misses += 1

        # Report the static drop
        volts = args.supply if net.getSigType() == "POWER" else 0.0
        pins_volts = list(read_rows(os.path.join(args.ir, f"{stem}.voltage.csv"), VOLTAGE_HEADER,
                               lambda row: (row[0], row[1], float(row[3]), float(row[4]), float(row[5]))))
        drop, instance, terminal, x, y, _ = max((abs(row[4] - volts), *row) for row in pins_volts)
        percent = 100.0 * drop / args.supply
        drop_lines.append(f"{name}: worst static drop {1e3 * drop:.2f} mV ({percent:.3f}% of {args.supply:g} V) at "
                          f"{instance}/{terminal} ({x:g}, {y:g}); at {args.scale:g} times peak "
                          f"{1e3 * drop * args.scale:.2f} mV ({percent * args.scale:.3f}%); {len(pins_volts)} pins")
        say(drop_lines[-1])

    table.close()
    tap_table.close()
    with open(os.path.join(args.out, "ir_drop.txt"), "w") as stream:
        stream.write("\n".join(drop_lines) + "\n")

    # Compare the rails, which carry the same current when every tap was found where the solver fed the net
    values = list(rail_totals.values())
    apart = 100.0 * (max(values) - min(values)) / max(max(values), 1e-30)
    say("rail totals " + ", ".join(f"{name} {1e3 * amps:.3f} mA" for name, amps in rail_totals.items())
        + f", {apart:.2f}% apart")
    if len(values) < 2 or apart > args.balance:
        misses.append(f"the taps of the rails do not carry the same current ({apart:.2f}% apart, at most "
                      f"{args.balance:g}%), so a tap is not where the solver fed its net")
        other_misses += 1
    say(f"reports in {args.out}: em.tsv, taps.tsv, ir_drop.txt")

    # Name every strap and via over the limit, so that a pending row can excuse one by its place
    if misses:
        for key, share in items:
            say(f"FAIL item {key} {share:.1f}%")
        say(f"result: FAIL, {len(items)} items over {args.share:g}%, {other_misses} other misses")
        raise Miss("; ".join(misses))
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        say(f"FAIL: {miss}")
        # Leave at once, since openroad -python reports every SystemExit as a crash with status 1
        sys.stdout.flush()
        os._exit(1)
