#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import collections
import fnmatch
import math
import os
import re
import subprocess
import sys

# Leave no byte code beside the imported scripts
sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import handoff_run  # noqa: E402
from handoff_run import Miss  # noqa: E402

# Edges from the specification, first match wins
EDGES = [("cell_*", "west"), ("pkt_*", "east"), ("cfg_*", "south"), ("clk", "south"), ("rst_n", "south"),
         ("test_mode", "south"), ("scan_en", "south"), ("scan_in*", "south"), ("scan_out*", "south")]
SUPPLIES = ["VDD", "VSS"]
SUPPLY_LAYER = "TopMetal2"
CLOCK_PIN = "clk"
CLOCK_REACH_UM = 50.0
EDGE_SLACK_UM = 0.001
OUTPUT_KINDS = {"max": "output setup", "min": "output hold"}
INPUT_KINDS = {"max": ("setup", "recovery"), "min": ("hold", "removal")}


def say(text):
    print(f"handoff read-back: {text}", flush=True)


def run_tool(command, environment, log):
    with open(log, "w") as stream:
        done = subprocess.run(command, env={**os.environ, **environment}, stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        tail = open(log, errors="replace").read().splitlines()[-15:]
        raise Miss(f"{' '.join(command)} failed with status {done.returncode}; last lines of {log}:\n  " + "\n  ".join(tail))


def netlist_ports(path):
    """Port bits of the netlist's top module, with their directions."""
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    text = open(path, errors="replace").read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Miss(f"{path} holds no module")
    ports = {}
    buses = []
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module.group(3), re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                buses.append((direction, int(high), int(low), name))
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                buses.append((direction, None, None, name))
                ports[name] = direction
    if not ports:
        raise Miss(f"{path} declares no port")
    return module.group(1), ports, buses


def liberty_pins(path):
    """Signal pins of the view with their directions; supply pins are pg_pin groups and are left out."""
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    text = open(path, errors="replace").read()
    pins = {}
    for name, body in re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{(.*?)\}', text, re.S):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if direction:
            pins[name] = direction.group(1)
    if not pins:
        raise Miss(f"{path} has no pin with a direction")
    return pins


def view_name(design, mode, role):
    """A timing view's library name: DESIGN_CORNER in the functional mode, DESIGN_MODE_CORNER in another."""
    return f"{design}_{role}" if mode == "func" else f"{design}_{mode}_{role}"


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Miss("braces do not balance")


def delayed_copy(path, pin, delay, out):
    """A copy of a timing view whose late arcs to one output are later by delay ns, a bad view for the read-back."""
    text = open(path, errors="replace").read()
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not found:
        raise Miss(f"{path} has no pin {pin}")
    end = closing_brace(text, found.end() - 1)
    parts = [text[:found.end()]]
    at = found.end()
    changed = 0
    for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[:end]):
        if group.start() < at:
            continue
        stop = closing_brace(text, group.end() - 1)
        body = text[group.start():stop]
        if "sdf_cond" not in body and re.search(r"timing_type\s*:\s*(rising|falling)_edge", body):
            body = re.sub(r"((?:cell_rise|cell_fall)\s*\(\w*\)\s*\{\s*values\s*\()([^;]*)",
                          lambda table: table.group(1) + re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                                                                lambda number: f"{float(number.group()) + delay:.5f}",
                                                                table.group(2)), body)
            changed += 1
        parts += [text[at:group.start()], body]
        at = stop
    if not changed:
        raise Miss(f"{path} has no late clock-to-output group of {pin}")
    parts.append(text[at:])
    with open(out, "w") as stream:
        stream.write("".join(parts))
    return changed


def edge_of(box, width, height):
    touched = set()
    if abs(box[0]) <= EDGE_SLACK_UM:
        touched.add("west")
    if abs(box[2] - width) <= EDGE_SLACK_UM:
        touched.add("east")
    if abs(box[1]) <= EDGE_SLACK_UM:
        touched.add("south")
    if abs(box[3] - height) <= EDGE_SLACK_UM:
        touched.add("north")
    return touched


def check_pins(args, work):
    """Pins of the abstract against the specification's edges, and the port lists of LEF, netlist and Liberty."""
    dump = os.path.join(work, "pins.tsv")
    run_tool([args.openroad, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "handoff_pins.tcl")],
             {"TECH_LEF": args.tech_lef, "HANDOFF_LEF": args.lef, "DESIGN_NAME": args.design, "HANDOFF_OUT": dump},
             os.path.join(work, "pins.log"))
    size = None
    shapes = collections.defaultdict(list)
    kinds = {}
    for number, line in enumerate(open(dump), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "size":
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin":
                shapes[fields[1]].append((fields[4], tuple(float(value) for value in fields[5:9])))
                kinds[fields[1]] = (fields[2], fields[3])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Miss(f"{dump} line {number} cannot be read: {line.strip()}")
    if not size or not shapes:
        raise Miss(f"{dump} gives no outline or no pins")
    width, height = size
    say(f"abstract {args.lef}: {width:g} x {height:g} um, {len(shapes)} pins")

    failures = []
    items = 0

    # Signal pins on their edges
    for name in sorted(shapes):
        if kinds[name][1] in ("POWER", "GROUND"):
            continue
        expected = next((edge for pattern, edge in EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        found = set()
        for _, box in shapes[name]:
            found |= edge_of(box, width, height) or {"inside"}
        layer, box = shapes[name][0]
        place = f"{layer} ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
        items += 1
        if expected is None:
            failures.append(f"{name}: the specification gives no edge for it")
            say(f"pin {name:<14} {place:<28} on {'/'.join(sorted(found))}: FAIL, no edge given for it")
        elif found != {expected}:
            failures.append(f"{name} on {'/'.join(sorted(found))}, not {expected}")
            say(f"pin {name:<14} {place:<28} on {'/'.join(sorted(found))}, wanted {expected}: FAIL")
        else:
            say(f"pin {name:<14} {place:<28} on {expected}: ok")

    # Clock pin near the southwest corner
    items += 1
    if CLOCK_PIN not in shapes:
        failures.append(f"{CLOCK_PIN} has no pin")
    else:
        reach = max(math.hypot((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in shapes[CLOCK_PIN])
        verdict = "ok" if reach <= CLOCK_REACH_UM else "FAIL"
        if reach > CLOCK_REACH_UM:
            failures.append(f"{CLOCK_PIN} lies {reach:.1f} um from the southwest corner")
        say(f"pin {CLOCK_PIN} lies {reach:.1f} um from the southwest corner (at most {CLOCK_REACH_UM:g}): {verdict}")

    # Supply taps on the north edge
    for name in SUPPLIES:
        items += 1
        taps = [box for layer, box in shapes.get(name, []) if layer == SUPPLY_LAYER and edge_of(box, width, height) == {"north"}]
        stray = len(shapes.get(name, [])) - len(taps)
        places = ", ".join(f"{(box[0] + box[2]) / 2:.2f}" for box in sorted(taps))
        if len(taps) != args.taps or stray:
            failures.append(f"{name} has {len(taps)} {SUPPLY_LAYER} taps on the north edge and {stray} other shapes")
            say(f"supply {name}: {len(taps)} taps on the north edge, {stray} other shapes, wanted {args.taps}: FAIL")
        else:
            say(f"supply {name}: {len(taps)} {SUPPLY_LAYER} taps on the north edge at x = {places} um: ok")

    # Same ports in abstract, netlist and every timing view
    lef_ports = {name: kind[0].lower() for name, kind in kinds.items() if kind[1] not in ("POWER", "GROUND")}
    _, ports, _ = netlist_ports(args.netlist)
    views = {"netlist": ports}
    for mode in args.modes:
        for role in args.corners:
            path = os.path.join(args.views, f"{view_name(args.design, mode, role)}.lib")
            views[f"{mode} {role} timing view"] = liberty_pins(path)
    for label, found in views.items():
        items += 1
        missing = sorted(set(lef_ports) - set(found))
        extra = sorted(set(found) - set(lef_ports))
        turned = sorted(name for name in set(lef_ports) & set(found) if found[name] != lef_ports[name])
        if missing or extra or turned:
            failures.append(f"the {label} differs from the abstract: missing {missing}, extra {extra}, "
                            f"other direction {turned}")
            say(f"ports of the {label}: {len(found)}, against {len(lef_ports)} in the abstract: FAIL "
                f"(missing {missing[:5]}, extra {extra[:5]}, other direction {turned[:5]})")
        else:
            say(f"ports of the {label}: the same {len(found)} with the same directions as the abstract: ok")

    # Each timing view at its own corner, as the run names that corner
    for mode in args.modes:
        for role in args.corners:
            items += 1
            name = view_name(args.design, mode, role)
            path = os.path.join(args.views, f"{name}.lib")
            corner = os.path.basename(handoff_run.corner_folder(args.run, mode, role))
            named = re.match(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
            header = open(path, errors="replace").read(20000)
            library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)", header, re.M)
            voltage = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.]+)", header, re.M)
            temperature = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)", header, re.M)
            label = f"{mode} {role} timing view"
            if not (named and library and voltage and temperature):
                failures.append(f"{path}: cannot read its library name and corner, or the corner {corner}")
                say(f"{label}: library name or corner unreadable: FAIL")
                continue
            volts = float(f"{named.group(1)}.{named.group(2)}")
            degrees = float(named.group(4)) * (-1 if named.group(3) else 1)
            found = f"library {library.group(1)} at {float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"
            if library.group(1) != name or abs(float(voltage.group(1)) - volts) > 1e-6 \
                    or abs(float(temperature.group(1)) - degrees) > 1e-6:
                failures.append(f"{path} is {found}, not {name} at the run's {corner}")
                say(f"{label}: {found}, the run's corner is {corner}: FAIL")
            else:
                say(f"{label}: {found}, as the run's {corner}: ok")
    return items, failures


def read_facts(folder):
    """Reference latencies, derates and port slacks from the run's timing record of one mode and corner."""
    path = os.path.join(folder, "sta.tsv")
    references = {}
    slacks = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "slack":
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
        except (ValueError, IndexError):
            raise Miss(f"{path} line {number} cannot be read: {line.strip()[:120]}")
    if not slacks:
        raise Miss(f"{path} holds no slack")
    return references, slacks


def context_constraints(folder, references, out):
    """The run's constraints with each reference pin's arrival put in as a number, since the context has no pins inside.

    The run gives each reference pin's arrival midway between early and late. Its derates scale every delay of the
    clock path alike, so the late arrival is the midway one times 2 late / (early + late), and the early one likewise.
    """
    path = os.path.join(folder, "effective.sdc")
    text = open(path, errors="replace").read().replace("\\\n", " ")
    derates = collections.defaultdict(set)
    for line in re.findall(r"^set_timing_derate\b.*$", text, re.M):
        side = re.search(r"\s-(early|late)\s+([0-9.]+)", line)
        if not side or re.search(r"\s-(clock|data|rise|fall)\b|\[", line):
            raise Miss(f"{path}: a derate that is not one figure for every delay: {line}")
        derates[side.group(1)].add(float(side.group(2)))
    if any(len(values) > 1 for values in derates.values()):
        raise Miss(f"{path}: derates differ between cells and nets, so a reference pin's arrival has no single figure")
    early = derates["early"].pop() if derates["early"] else 1.0
    late = derates["late"].pop() if derates["late"] else 1.0
    lines = []
    converted = collections.Counter()
    exempt = set()
    for line in text.splitlines():
        if line.startswith("current_design"):
            continue
        reference = re.search(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]\s*", line)
        if reference:
            command = re.match(r"(set_input_delay|set_output_delay)\s+(-?[0-9.]+)\s+(.*)$", line)
            clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]*)\}\]", line)
            side = re.findall(r"\s-(max|min)\b", line)
            if not command or not clock or len(side) != 1 or re.search(r"-clock_fall|_latency_included", line):
                raise Miss(f"{path}: cannot put the reference pin's arrival into: {line}")
            pin, middle = references.get(clock.group(1), (None, None))
            if pin != reference.group(1):
                raise Miss(f"{path} refers {clock.group(1)} to {reference.group(1)}, its sta.tsv to {pin}")
            factor = late if side[0] == "max" else early
            latency = middle * 2.0 * factor / (early + late)
            value = float(command.group(2)) + (latency if command.group(1) == "set_input_delay" else -latency)
            line = f"{command.group(1)} {value:.6f} " + command.group(3).replace(reference.group(0), "")
            converted[clock.group(1)] += 1
        elif re.search(r"\bget_(pins|cells|nets)\b", line):
            raise Miss(f"{path} names an object inside the block, which the context lacks: {line}")
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            exempt.update(re.findall(r"get_ports\s+\{([^}]*)\}", line))
        lines.append(line)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return converted, exempt, early, late


def wrapper(path, design, buses):
    ports = ", ".join(name for _, _, _, name in buses)
    lines = [f"module handoff_context ({ports});"]
    for direction, high, low, name in buses:
        lines.append(f"  {direction} {f'[{high}:{low}] ' if high is not None else ''}{name};")
    connections = ", ".join(f".{name}({name})" for _, _, _, name in buses)
    lines += [f"  {design} u_block ({connections});", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check_timing(args, work):
    """Port slacks of each timing view, timed in the run's own port context, against the run's port slacks."""
    design, ports, buses = netlist_ports(args.netlist)
    if design != args.design:
        raise Miss(f"{args.netlist} holds the module {design}, not {args.design}")
    wrapper_path = os.path.join(work, "context.v")
    wrapper(wrapper_path, args.design, buses)
    failures = []
    counts = collections.defaultdict(collections.Counter)
    worst = collections.defaultdict(dict)
    say("port timing: each line gives the run's worst slack through the port and the view's slack in the same port "
        "context, in ns. A difference in slack is the view's delay or check value off by as much, the other way.")
    for mode, role in [(mode, role) for mode in args.modes for role in args.corners]:
        folder = handoff_run.corner_folder(args.run, mode, role)
        corner = os.path.basename(folder)
        references, slacks = read_facts(folder)
        name = view_name(args.design, mode, role)
        sdc = os.path.join(work, f"context_{name}.sdc")
        converted, exempt, early, late = context_constraints(folder, references, sdc)
        say(f"{mode} {role}: context from {folder}/effective.sdc, {sum(converted.values())} port delays referred to "
            + ", ".join(f"{clock} at {references[clock][1]:.6f} ns midway" for clock in sorted(converted))
            + f", derates {early:g} and {late:g}")

        # Time the view in that context
        lib = os.path.join(args.views, f"{name}.lib")
        if args.delay_arc:
            copy = os.path.join(work, f"{name}_delayed.lib")
            groups = delayed_copy(lib, args.delay_arc, 2 * args.tolerance, copy)
            say(f"{mode} {role}: {groups} late groups of {args.delay_arc} delayed by {2000 * args.tolerance:g} ps in {copy}")
            lib = copy
        drivers = [path.replace("{corner}", corner) for path in args.driver_libs]
        for path in drivers:
            if not os.path.isfile(path):
                raise Miss(f"{path} is missing")
        result = os.path.join(work, f"context_{name}.tsv")
        run_tool([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                  os.path.join(HERE, "handoff_context.tcl")],
                 {"TECH_LEF": args.tech_lef, "HANDOFF_LEF": args.lef, "HANDOFF_LIB": lib,
                  "HANDOFF_DRIVER_LIBS": " ".join(drivers), "HANDOFF_WRAPPER": wrapper_path, "HANDOFF_SDC": sdc,
                  "HANDOFF_OUT": result}, os.path.join(work, f"context_{name}.log"))
        view = {}
        for number, line in enumerate(open(result), 1):
            try:
                side, port, _, slack = line.rstrip("\n").split("\t")
                view[side, port] = None if slack == "none" else float(slack)
            except ValueError:
                raise Miss(f"{result} line {number} cannot be read: {line.strip()}")

        # Gather the run's figure of each port
        figures = {}
        other = set()
        for side, kind, slack, end, start in slacks:
            if end in ports and ports[end] == "output":
                if kind == OUTPUT_KINDS[side]:
                    figures[side, end] = min(figures.get((side, end), math.inf), slack)
                else:
                    other.add((side, end))
            elif "/" not in start and ports.get(start) == "input" and kind in INPUT_KINDS[side]:
                figures[side, start] = min(figures.get((side, start), math.inf), slack)

        # Compare port by port
        for port in sorted(ports):
            for side in ("max", "min"):
                check = "setup" if side == "max" else "hold"
                label = f"{mode:<5} {role:<4} {port:<14} {ports[port]:<6} {check:<5}"
                key = (side, port)
                if port in exempt or key in other:
                    counts[mode]["exception"] += 1
                    say(f"{label} not compared: the run times it by set_max_delay -ignore_clock_latency, which no "
                        f"timing view can hold")
                    continue
                if key not in figures:
                    counts[mode]["no figure"] += 1
                    shown = "no path" if view.get(key) is None else f"{view[key]:.6f}"
                    say(f"{label} not compared: the run gives no figure for it (view {shown})")
                    continue
                if view.get(key) is None:
                    counts[mode]["mismatch"] += 1
                    failures.append(f"{mode} {role} {port} {check}: the run gives {figures[key]:.6f} ns, the view no path")
                    say(f"{label} sign-off {figures[key]:10.6f}  view    no path  MISMATCH")
                    continue
                difference = view[key] - figures[key]
                within = abs(difference) <= args.tolerance
                if ports[port] == "output":
                    group = "outputs, either way"
                    worst[mode, group][role] = max(worst[mode, group].get(role, 0.0), abs(difference))
                    outcome = "matched" if within else "mismatch"
                else:
                    # The run keeps each endpoint's worst path only, so a port's own worst path can lie lower
                    worst[mode, "inputs, view above"][role] = max(worst[mode, "inputs, view above"].get(role, 0.0), difference)
                    worst[mode, "inputs, view below"][role] = min(worst[mode, "inputs, view below"].get(role, 0.0), difference)
                    outcome = "matched" if within else "lower" if difference < 0 else "mismatch"
                counts[mode][outcome] += 1
                verdict = {"matched": "ok", "lower": "lower, as the run keeps endpoints' worst paths only",
                           "mismatch": "MISMATCH" if ports[port] == "output" else "MISMATCH, view optimistic"}[outcome]
                if outcome == "mismatch":
                    failures.append(f"{mode} {role} {port} {check}: view {view[key]:.6f} ns, sign-off {figures[key]:.6f} ns")
                say(f"{label} sign-off {figures[key]:10.6f}  view {view[key]:10.6f}  difference {difference:+.6f}  "
                    f"{verdict}")
    return counts, worst, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--design", default="wellfleet_fec")
    parser.add_argument("--lef", help="abstract; default VIEWS/DESIGN.lef")
    parser.add_argument("--netlist", help="netlist; default VIEWS/DESIGN.v")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--driver-libs", nargs="+", required=True,
                        help="Liberty of the port drivers, {corner} standing for the run's corner name")
    parser.add_argument("--modes", nargs="+", choices=["func", "shift"], default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=handoff_run.CORNER_ROLES)
    parser.add_argument("--taps", type=int, default=5)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--parts", nargs="+", choices=["pins", "timing"], default=["pins", "timing"])
    parser.add_argument("--work", required=True, help="folder for the read-back's own files")
    parser.add_argument("--delay-arc", metavar="PIN",
                        help="time copies of the views whose late arcs to PIN are later by twice the tolerance, "
                             "to see the read-back fail")
    args = parser.parse_args()
    args.lef = args.lef or os.path.join(args.views, f"{args.design}.lef")
    args.netlist = args.netlist or os.path.join(args.views, f"{args.design}.v")
    os.makedirs(args.work, exist_ok=True)

    failures = []
    if "pins" in args.parts:
        pin_items, pin_failures = check_pins(args, args.work)
        failures += pin_failures
    if "timing" in args.parts:
        counts, worst, timing_failures = check_timing(args, args.work)
        failures += timing_failures

    # Summary
    if "pins" in args.parts:
        say(f"summary: pins and ports, {pin_items} items, {len(pin_failures)} failed")
    if "timing" in args.parts:
        for mode in args.modes:
            count = counts[mode]
            compared = count["matched"] + count["lower"] + count["mismatch"]
            say(f"summary: {mode} mode, port timing at {', '.join(args.corners)} against {args.run}, tolerance "
                f"{args.tolerance:g} ns: {compared} compared, {count['matched']} within it, {count['lower']} inputs "
                f"lower than the run's figure, {count['mismatch']} mismatched; not compared: {count['no figure']} "
                f"without a figure in the run, {count['exception']} under set_max_delay -ignore_clock_latency")
            for (group_mode, group), values in worst.items():
                if group_mode == mode:
                    say(f"summary: {mode} mode, largest difference, {group}: "
                        + ", ".join(f"{role} {value:+.6f} ns" for role, value in values.items()))
    else:
        say("summary: port timing not compared (--parts)")
    if failures:
        for failure in failures[:40]:
            say(f"failed: {failure}")
        if len(failures) > 40:
            say(f"failed: {len(failures) - 40} more")
        raise Miss(f"{len(failures)} items failed")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        say(f"FAIL: {miss}")
        sys.exit(1)
