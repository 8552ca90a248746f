"""SRAM power from counted accesses"""

import argparse
import csv
import glob
import itertools
import json
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "tests", "shift"))
import shift_power as shift  # noqa: E402
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
from rail_pins import cut_to_rails  # noqa: E402
from activity import Netlist, WorkloadError, memory_macros, read_header, read_windows, variable_bits  # noqa: E402

CLOCK_PINS = {"A_CLK": ("A_MEN", "A_WEN", "A_REN"), "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")}
STATES = list(itertools.product((0, 1), repeat=3))
NUMBER = shift.NUMBER
Miss = shift.Miss


def say(text):
    print(f"power basis: {text}", flush=True)


def clock_energies(path):
    """Energy in pJ of a rising clock edge in each enable state, per clock pin, from a memory's Liberty."""
    text = open(path, errors="replace").read()
    name = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not name:
        raise Miss(f"{path} names no cell")
    energies = {}
    for clock, enables in CLOCK_PINS.items():
        start = re.search(rf"\bpin\s*\(\s*{clock}\s*\)", text)
        if not start:
            raise Miss(f"{path} has no pin {clock}")
        end = re.compile(r"\n\s*(pin|bus)\s*\(").search(text, start.end())
        body = text[start.end():end.start() if end else len(text)]
        groups = re.findall(r"internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*\"([^\"]*)\"\s*;\s*"
                            r"rise_power\s*\(\s*\"?\w*\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-+0-9.eE]+)\"?\s*\)\s*;\s*\}\s*"
                            r"fall_power\s*\(\s*\"?\w*\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-+0-9.eE]+)\"?\s*\)\s*;\s*\}", body)
        if len(groups) != len(re.findall(r"internal_power\s*\(", body)):
            raise Miss(f"{path}: an internal_power group of {clock} is not of the form this check reads")
        table = {}
        for when, rise, fall in groups:
            expression = when
            for pin, symbol in zip(enables, "abc"):
                expression = re.sub(rf"\b{pin}\b", symbol, expression)
            expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if re.search(r"[^abc()\s]", expression.replace("not", "").replace("and", "").replace("or", "")):
                raise Miss(f"{path}: the condition '{when}' of {clock} names another pin")
            for state in STATES:
                if eval(expression, {}, dict(zip("abc", (bool(value) for value in state)))):
                    if state in table:
                        raise Miss(f"{path}: two conditions of {clock} hold in the state {state}")
                    table[state] = float(rise) + float(fall)
        if sorted(table) != STATES:
            raise Miss(f"{path}: the conditions of {clock} leave states out: {sorted(set(STATES) - set(table))}")
        energies[clock] = table
    return name.group(1), energies


def weighted(table, duties):
    """Energy an edge as the timer weights it, each enable taken as independent of the others."""
    total = 0.0
    for state, energy in table.items():
        chance = 1.0
        for value, duty in zip(state, duties):
            chance *= duty if value else 1.0 - duty
        total += chance * energy
    return total


def counted(table, counts):
    return sum(counts[state] * table[state] for state in STATES)


def strip_clock_power(path, out):
    """A copy of a memory's Liberty with no energy on its clock pins, for the solve."""
    text = open(path, errors="replace").read()
    for clock in CLOCK_PINS:
        start = re.search(rf"\bpin\s*\(\s*{clock}\s*\)", text)
        end = re.compile(r"\n\s*(pin|bus)\s*\(").search(text, start.end())
        body = text[start.end():end.start()]
        body = re.sub(r"(values\s*\(\s*)\"?[-+0-9.eE]+\"?(\s*\))", r"\g<1>0\g<2>", body)
        text = text[:start.end()] + body + text[end.start():]
    copy = os.path.join(out, os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def access_counts(path, signoff, macros, period_ns):
    """Counts by enable state from the sustained run of the access simulation, checked against the sign-off's run."""
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    text = open(path, errors="replace").read()
    if "BENCH PASS" not in text:
        raise Miss(f"{path} has no BENCH PASS")
    errors = re.findall(r"^.*macro access:.*$", text, re.M)
    if errors:
        raise Miss(f"{path}: {errors[0]}")
    reference = open(os.path.join(signoff, "activity", "run.log"), errors="replace").read()
    edges = []
    for key in ["peak_from_ns", "peak_to_ns"]:
        ours = re.findall(rf"^FIGURE {key} ({NUMBER})$", text, re.M)
        theirs = re.findall(rf"^FIGURE {key} ({NUMBER})$", reference, re.M)
        if len(ours) != 1 or len(theirs) != 1 or ours != theirs:
            raise Miss(f"{key} is {ours} in {path} and {theirs} in the sign-off's run")
        edges.append(float(ours[0]))
    counts = {}
    for line in text.splitlines():
        found = re.fullmatch(rf"MACRO ACCESS \S+?\.dut\.(\S+)\.access from ({NUMBER}) to ({NUMBER}) ns clock((?: \d+){{8}}) "
                             r"bist((?: \d+){8})", line.strip())
        if not found:
            if line.startswith("MACRO ACCESS"):
                raise Miss(f"{path}: line not understood: {line}")
            continue
        name = found.group(1).replace("\\", "")
        if [float(found.group(2)), float(found.group(3))] != edges:
            raise Miss(f"{path}: {name} was counted from {found.group(2)} to {found.group(3)} ns, not over the peak window")
        clock = [int(value) for value in found.group(4).split()]
        bist = [int(value) for value in found.group(5).split()]
        counts[name] = {"A_CLK": dict(zip(STATES, clock)), "A_BIST_CLK": dict(zip(STATES, bist))}
    if sorted(counts) != sorted(macros):
        raise Miss(f"{path} counts {len(counts)} macros and the layout has {len(macros)}: not counted "
                   f"{sorted(set(macros) - set(counts))}, not in the layout {sorted(set(counts) - set(macros))}")
    cycles = round((edges[1] - edges[0]) / period_ns)
    for name, tally in counts.items():
        if sum(tally["A_CLK"].values()) != cycles:
            raise Miss(f"{name}: {sum(tally['A_CLK'].values())} clock edges in the window, not its {cycles} cycles")
    return edges, counts


def activity_duties(signoff):
    """Duty of each macro enable pin in the sign-off's activity."""
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(A_(?:BIST_)?(?:MEN|WEN|REN|CLK))\)" \{(\S+) (\S+)\}$')
    with open(os.path.join(signoff, "activity", "activity.tcl"), errors="replace") as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                duties[found.group(1).replace("\\", ""), found.group(2)] = (float(found.group(3)), float(found.group(4)))
    return duties


def shift_counts(netlist_path, dump, windows_path):
    """Counts by enable state at each rising clock edge of each shift window, enables taken from before the edge."""
    try:
        netlist = Netlist(netlist_path, "wellfleet_fec")
        macros = memory_macros(netlist)
        windows = read_windows(windows_path)
    except WorkloadError as error:
        raise Miss(str(error))
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        raise Miss(f"the dump {dump} is missing or empty")
    instances = {instance["name"]: instance for instance in netlist.module["instances"]}
    ports = []
    for macro in macros:
        for clock, enables in CLOCK_PINS.items():
            bits = [instances[macro["name"]]["pins"].get(pin, []) for pin in (clock, *enables)]
            if any(len(bit) != 1 for bit in bits):
                raise Miss(f"{macro['name']}: a pin of {clock} and its enables is not connected to one net")
            ports.append((macro["name"], clock, [bit[0] for bit in bits]))
    nets = {net for _, _, bits in ports for net in bits}
    say(f"{len(macros)} macros in {netlist_path}, {len(windows)} windows, reading {dump}")
    handle = open(dump)
    variables, unit = read_header(handle, "shift_tb.dut")
    codes = {}
    for code, width, name, span in variables:
        for bit in variable_bits(name, width, span):
            if bit in nets and width == 1:
                codes.setdefault(code, []).append(bit)
    missing = nets - {bit for bits in codes.values() for bit in bits}
    if missing:
        raise Miss(f"the dump has no scalar for the macro nets {sorted(missing)[:4]}")
    limits = [(window["from"] * 1000 // unit, window["to"] * 1000 // unit) for window in windows]
    settled = dict.fromkeys(nets)
    latest = dict(settled)
    tallies = [{(name, clock): dict.fromkeys(STATES, 0) for name, clock, _ in ports} for _ in windows]
    unknown = [0] * len(windows)
    time = 0

    def close_step():
        for name, clock, (clock_net, *enables) in ports:
            if settled[clock_net] == "0" and latest[clock_net] == "1":
                # Take the workload's own window bounds, which hold the edge at the start and not at the end
                for number, (start, end) in enumerate(limits):
                    if start <= time < end:
                        state = tuple(settled[net] for net in enables)
                        if any(value not in ("0", "1") for value in state):
                            unknown[number] += 1
                        else:
                            tallies[number][name, clock][tuple(int(value) for value in state)] += 1
        settled.update(latest)

    for line in handle:
        if line.startswith("#"):
            close_step()
            time = int(line[1:])
        elif line[:1] in "01xzXZ" and len(line) > 2:
            for bit in codes.get(line[1:].strip(), ()):
                latest[bit] = line[0].lower()
    close_step()
    handle.close()
    if any(unknown):
        raise Miss(f"unknown macro enables at clock edges in the shift windows: {unknown}")
    results = []
    for number, window in enumerate(windows):
        edges = {name: sum(tally.values()) for (name, clock), tally in tallies[number].items() if clock == "A_CLK"}
        expected = window["shifts"] + window["captures"]
        wrong = {name: count for name, count in edges.items() if count != expected}
        if wrong:
            raise Miss(f"window {window['number']}: clock edges {wrong} are not its {expected} cycles")
        counts = {name: tallies[number][name, "A_CLK"] for name in edges}
        bist = {name: tallies[number][name, "A_BIST_CLK"] for name in edges}
        results.append({"name": f"window_{window['number']}", "from_ns": window["from"] / 1000,
                        "to_ns": window["to"] / 1000, "cycles": expected, "counts": counts, "bist": bist})
        say(f"window {window['number']}: {expected} edges a macro, "
            f"{sum(tally[(1, 0, 1)] for tally in counts.values())} reads and "
            f"{sum(tally[(1, 1, 0)] for tally in counts.values())} writes counted, "
            f"{sum(sum(tally.values()) for tally in bist.values())} BIST clock edges")
    return results


def window_duties(path, macros):
    """Duty of each macro enable net over a window file, by the macros' net names."""
    header = shift.read_header(path, shift=True)
    length = header["to_ns"] - header["from_ns"]
    wanted = {macro[role]: (macro["name"], role) for macro in macros for role in ["enable", "write", "read"]}
    duties = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            name, _, high = line.rstrip("\n").split("\t")
            if name in wanted:
                duties[wanted[name]] = float(high) / length
    return duties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--netlist", required=True, help="netlist of the layout, as the shift workload simulated it")
    parser.add_argument("--signoff", required=True, help="the layout's sign-off run")
    parser.add_argument("--config", required=True, help="the layout's sign-off configuration")
    parser.add_argument("--access", required=True, help="log of the sustained run with the access count")
    parser.add_argument("--shift-sim", required=True, help="folder of the shift workload's simulation")
    parser.add_argument("--shift-windows", required=True, help="glob of the shift workload's window files")
    parser.add_argument("--shift-report", required=True, help="the shift-power check's report on the same layout")
    parser.add_argument("--grid-table", required=True, help="the grid-current check's table on the sign-off's solve")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design-drop", type=float, default=1.6, help="percent of the supply at peak")
    parser.add_argument("--drop", type=float, default=2.0, help="percent of the supply at the scaled peak")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=70.0, help="percent of the DC limit at peak")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in [args.layout, args.netlist, args.config, args.sdc, args.shift_sdc, args.shift_report, args.grid_table,
                 shift.SCRIPT]:
        if not os.path.isfile(path):
            raise Miss(f"{path} is missing")

    # Read the power corner, its Liberty and the tap points as the sign-off's power does
    corner = shift.power_corner(args.signoff)
    libs = shift.corner_libs(corner)
    spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
    if not os.path.isfile(spef):
        raise Miss(f"{spef} is missing")
    supply = float(".".join(re.search(r"(\d+)p(\d+)V", corner).groups()))
    sources = tomllib.load(open(args.config, "rb")).get("power", {}).get("sources", {})
    if not sources:
        raise Miss(f"{args.config} gives no power.sources")
    figures = shift.read_report(args.signoff)["figures"]
    say(f"power corner {corner}, {supply:g} V; sign-off peak {figures['power_mw']:.3f} mW, macros "
        f"{figures['macro_power_mw']:.3f} mW")

    # Read each memory's energy an edge in every enable state, and strip it from a copy for the solve
    liberty_dir = os.path.join(args.out, "liberty")
    os.makedirs(liberty_dir, exist_ok=True)
    energies = {}
    solve_libs = []
    for path in libs:
        if re.search(r"\bmemory\s*\(", open(path, errors="replace").read()):
            cell, table = clock_energies(path)
            energies[cell] = table
            solve_libs.append(strip_clock_power(path, liberty_dir))
            clock = table["A_CLK"]
            say(f"{cell} at {corner}: read {clock[(1, 0, 1)]:.4f} pJ, write {clock[(1, 1, 0)]:.4f} pJ, idle "
                f"{clock[(0, 0, 0)]:.4f} pJ (enabled, neither {clock[(1, 0, 0)]:.4f}, both {clock[(1, 1, 1)]:.4f})")
        else:
            solve_libs.append(path)
    if not energies:
        raise Miss("no memory Liberty among the corner's files")

    # Show the weighting on a March step of the largest memory
    largest = max(energies, key=lambda cell: energies[cell]["A_CLK"][(1, 1, 0)])
    table = energies[largest]["A_CLK"]
    march_weighted = weighted(table, (1.0, 0.5, 0.5))
    march_counted = 0.5 * table[(1, 1, 0)] + 0.5 * table[(1, 0, 1)]
    say(f"March step on {largest} (enabled every cycle, half reads, half writes): weighted "
        f"{march_weighted:.2f} pJ a cycle, counted {march_counted:.2f} pJ")

    # Find the layout's macros
    netlist = Netlist(args.netlist, "wellfleet_fec")
    macros = memory_macros(netlist)
    cells = {macro["name"]: macro["cell"] for macro in macros}
    if not macros or any(cell not in energies for cell in cells.values()):
        raise Miss(f"the netlist's macros {sorted(set(cells.values()))} are not all in the corner's Liberty")

    # Count the sustained run's accesses in its peak window and compare with the sign-off's duties
    found = re.search(r"runs clk at ([0-9.]+) ns", json.dumps(shift.read_report(args.signoff)["checks"]["power"]))
    if not found:
        raise Miss("the sign-off's power check names no clock period")
    period = float(found.group(1))
    edges, func_counts = access_counts(args.access, args.signoff, list(cells), period)
    duties = activity_duties(args.signoff)
    for name, tally in func_counts.items():
        total = sum(tally["A_CLK"].values())
        for index, pin in enumerate(CLOCK_PINS["A_CLK"]):
            high = sum(count for state, count in tally["A_CLK"].items() if state[index])
            if (name, pin) not in duties:
                raise Miss(f"the sign-off's activity has no {name}.{pin}")
            if abs(high - duties[name, pin][1] * total) > 1.0:
                raise Miss(f"{name}.{pin} is high at {high} of {total} edges here and for {duties[name, pin][1]:.5f} "
                           "of the sign-off's window, so this is not the sign-off's simulation")
    say(f"sustained run: peak window {edges[0]:.3f} to {edges[1]:.3f} ns as the sign-off's, enable duties of "
        f"{len(func_counts)} macros agree with its activity within one edge")

    # Count the shift windows
    shift_windows = shift_counts(args.netlist, os.path.join(args.shift_sim, "shift.vcd"),
                                 os.path.join(args.shift_sim, "windows.txt"))
    window_files = {os.path.splitext(os.path.basename(path))[0]: path for path in glob.glob(args.shift_windows)}
    if sorted(window_files) != sorted(window["name"] for window in shift_windows):
        raise Miss(f"the window files {sorted(window_files)} are not the dump's windows")

    # Turn counts into clock-pin power per macro, and the timer's weighting beside it
    workloads = [{"name": "func", "from_ns": edges[0], "to_ns": edges[1], "cycles": round((edges[1] - edges[0]) / period),
                  "counts": {name: tally["A_CLK"] for name, tally in func_counts.items()},
                  "bist": {name: tally["A_BIST_CLK"] for name, tally in func_counts.items()},
                  "duties": {name: tuple(duties[name, pin][1] for pin in CLOCK_PINS["A_CLK"]) for name in cells}}]
    for window in shift_windows:
        found = window_duties(window_files[window["name"]], macros)
        window["duties"] = {name: tuple(found[name, role] for role in ["enable", "write", "read"]) for name in cells}
        workloads.append(window)
    lines = [f"SRAM power basis, {os.path.basename(args.signoff.rstrip('/'))}", "",
             f"Layout {args.layout}", f"Corner {corner}, supply {supply:g} V", "",
             f"Energy a rising edge of A_CLK at {corner} (pJ)", "",
             f"{'Macro':<36}{'Read':>10}{'Write':>10}{'Idle':>8}{'Enabled, neither':>18}{'Both':>10}"]
    for cell, table in sorted(energies.items()):
        clock = table["A_CLK"]
        lines.append(f"{cell:<36}{clock[(1, 0, 1)]:>10.4f}{clock[(1, 1, 0)]:>10.4f}{clock[(0, 0, 0)]:>8.4f}"
                     f"{clock[(1, 0, 0)]:>18.4f}{clock[(1, 1, 1)]:>10.4f}")
    lines += ["", f"March step on {largest}: weighted {march_weighted:.2f} pJ a cycle, counted {march_counted:.2f} pJ", ""]
    for workload in workloads:
        seconds = 1e-9 * (workload["to_ns"] - workload["from_ns"])
        workload["power"] = {}
        workload["weighted"] = {}
        lines += [f"Workload {workload['name']}: {workload['from_ns']:.3f} to {workload['to_ns']:.3f} ns, "
                  f"{workload['cycles']} cycles", "",
                  f"{'Macro':<40}{'Reads':>7}{'Writes':>8}{'Idle':>6}{'Counted (mW)':>14}{'Weighted (mW)':>15}"]
        for name in sorted(cells):
            table = energies[cells[name]]
            tally = workload["counts"][name]
            if tally[(1, 1, 1)]:
                raise Miss(f"{name} is read and written at one edge {tally[(1, 1, 1)]} times in {workload['name']}")
            joules = 1e-12 * (counted(table["A_CLK"], tally) + counted(table["A_BIST_CLK"], workload["bist"][name]))
            workload["power"][name] = joules / seconds
            workload["weighted"][name] = 1e-12 * workload["cycles"] * weighted(table["A_CLK"], workload["duties"][name]) / seconds
            idle = workload["cycles"] - tally[(1, 0, 1)] - tally[(1, 1, 0)]
            lines.append(f"{name:<40}{tally[(1, 0, 1)]:>7}{tally[(1, 1, 0)]:>8}{idle:>6}"
                         f"{1e3 * workload['power'][name]:>14.4f}{1e3 * workload['weighted'][name]:>15.4f}")
        reads = sum(workload["counts"][name][(1, 0, 1)] for name in cells)
        writes = sum(workload["counts"][name][(1, 1, 0)] for name in cells)
        total_counted = sum(workload["power"].values())
        total_weighted = sum(workload["weighted"].values())
        accesses = (reads + writes) / workload["cycles"]
        lines.append(f"{'total':<40}{reads:>7}{writes:>8}{'':>6}{1e3 * total_counted:>14.4f}{1e3 * total_weighted:>15.4f}")
        rate = workload["cycles"] / seconds
        if reads + writes:
            lines.append(f"{accesses:.3f} accesses a cycle; clock-pin energy an access {1e12 * total_counted / rate / accesses:.1f} pJ "
                         f"counted, {1e12 * total_weighted / rate / accesses:.1f} pJ weighted")
        lines.append("")
        say(f"{workload['name']}: {reads} reads and {writes} writes, clock-pin power {1e3 * total_counted:.3f} mW "
            f"counted against {1e3 * total_weighted:.3f} mW weighted")
        path = os.path.join(args.out, f"macro_power_{workload['name']}.tsv")
        with open(path, "w") as stream:
            stream.write("instance\tclock_w\n")
            for name in sorted(cells):
                stream.write(f"{name}\t{workload['power'][name]:.9e}\n")
        workload["table"] = path

    # Solve the functional peak and the shift windows with the counted clock power
    points = " ".join(f"{rail} {layer} {x} {y}" for rail, taps in sources.items() for layer, x, y in taps)
    base = {"SHIFT_POWER_LIBS": " ".join(solve_libs), "SHIFT_POWER_DEF": args.layout, "SHIFT_POWER_SPEF": spef}
    # Solve with the cells' supply pins cut to their rails. The solver joins every rectangle of a supply pin
    # through one node, so a cell's Metal1 fingers, which are dead ends in the layout, bridge the rail
    # across the cell, and a row of decap cells bridges it from cell to cell.
    rail_lef = os.path.join(args.out, "rail_pins.lef")
    text, kept_whole = cut_to_rails(open(os.environ["SC_LEF"]).read())
    if kept_whole:
        raise Miss(f"the supply pins of {len(kept_whole)} cells have no rectangle across the cell: {kept_whole[:4]}")
    with open(rail_lef, "w") as stream:
        stream.write(text)
    say(f"cells' supply pins cut to their rails in {rail_lef}")
    solve = {"SHIFT_POWER_SOLVE": "1", "SHIFT_POWER_SUPPLY": f"{supply:g}", "SHIFT_POWER_SOURCES": points,
             "SC_LEF": rail_lef,
             "SHIFT_POWER_RESISTANCE_LEF": os.path.join(shift.KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")}
    power_settings = tomllib.load(open(args.config, "rb")).get("power", {})
    func = workloads[0]
    func_dir = os.path.join(args.out, "func")
    convert = {"SHIFT_POWER_PIN_ACTIVITY": os.path.join(args.signoff, "activity", "activity.tcl"),
               "SHIFT_POWER_FROM_NS": f"{func['from_ns']:.3f}", "SHIFT_POWER_TO_NS": f"{func['to_ns']:.3f}",
               "SHIFT_POWER_PERIOD_NS": f"{period:g}"}
    if power_settings.get("from_ns") != "peak_from_ns" or power_settings.get("to_ns") != "peak_to_ns":
        raise Miss(f"{args.config} does not take the power window from the bench's peak figures")
    results = {"func": shift.run_script("func solve", func_dir, dict(base, SHIFT_POWER_SDC=args.sdc,
                                        SHIFT_POWER_WINDOW=os.path.join(func_dir, "window_func.tsv"),
                                        SHIFT_POWER_MACRO_POWER=func["table"], **convert, **solve),
                                        args.threads, args.openroad)}
    totals = {}
    for workload in workloads[1:]:
        result = shift.run_script(f"{workload['name']} power", os.path.join(args.out, workload["name"]),
                                  dict(base, SHIFT_POWER_SDC=args.shift_sdc, SHIFT_POWER_WINDOW=window_files[workload["name"]],
                                       SHIFT_POWER_MACRO_POWER=workload["table"]), args.threads, args.openroad)
        totals[workload["name"]] = result
        say(f"{workload['name']}: {result['total']:.3f} mW, macros {result['groups']['macro']:.3f} mW")
    worst = max(totals, key=lambda name: totals[name]["total"])
    worst_table = next(workload["table"] for workload in workloads if workload["name"] == worst)
    results["shift"] = shift.run_script(f"{worst} solve", os.path.join(args.out, "shift"),
                                        dict(base, SHIFT_POWER_SDC=args.shift_sdc, SHIFT_POWER_WINDOW=window_files[worst],
                                             SHIFT_POWER_MACRO_POWER=worst_table, **solve), args.threads, args.openroad)
    if abs(results["shift"]["total"] - totals[worst]["total"]) > 1e-6 * totals[worst]["total"]:
        raise Miss(f"the solve of {worst} computed {results['shift']['total']} mW, its power run {totals[worst]['total']} mW")

    # Read the sign-off's figures, the grid-current check's on its solve, and the shift check's
    reference = {"func": {"power": figures["power_mw"], "macro": figures["macro_power_mw"], "drops": {}}}
    for rail in sources:
        volts = supply if rail != "VSS" else 0.0
        drop, _ = shift.worst_drop(os.path.join(args.signoff, "ir", f"{rail}.voltage.csv"), volts)
        reference["func"]["drops"][rail] = 100 * drop / supply
    shares = {"strap": [], "via": []}
    with open(args.grid_table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                shares["via" if row["kind"] == "via" else "strap"].append(
                    (float(row["share_peak_pct"]), f"{row['net']} {row['layer']}"))
            except (KeyError, ValueError):
                raise Miss(f"{args.grid_table} has a row that cannot be read: {row}")
    if not shares["strap"] or not shares["via"]:
        raise Miss(f"{args.grid_table} holds no strap or no via")
    for kind in ["strap", "via"]:
        reference["func"][kind] = max(shares[kind])
    report = open(args.shift_report).read()
    found = re.search(rf"Worst window (\S+): ({NUMBER}) mW .*?; macros ({NUMBER})", report)
    if not found:
        raise Miss(f"{args.shift_report} gives no worst window")
    reference["shift"] = {"power": float(found.group(2)), "macro": float(found.group(3)),
                          "drops": {rail: float(percent) for rail, percent in
                                    re.findall(rf"^(\S+)\s+{NUMBER}\s+({NUMBER})\s+\S+/", report, re.M)}}
    for kind in ["strap", "via"]:
        share = re.search(rf"^Worst {kind}: ({NUMBER})% of the DC limit, (\S+ \S+) at", report, re.M)
        if not share:
            raise Miss(f"{args.shift_report} gives no worst {kind}")
        reference["shift"][kind] = (float(share.group(1)), share.group(2))
    if sorted(reference["shift"]["drops"]) != sorted(sources):
        raise Miss(f"{args.shift_report} gives the drop of {sorted(reference['shift']['drops'])}, not of {sorted(sources)}")

    # Judge each solve: drop at peak and at the scaled peak, strap and via current
    misses = []
    lines += ["Corrected peaks beside the sign-off's basis: drop in % of the supply, current in % of the DC limit at 125 C", ""]
    for kind, label in [("func", "Functional peak"), ("shift", f"Worst shift window ({worst})")]:
        solved = results[kind]
        folder = func_dir if kind == "func" else os.path.join(args.out, "shift")
        shares, taps, verdict = shift.grid_current(argparse.Namespace(openroad=args.openroad, layout=args.layout,
                                                                      config=args.config, share=args.share),
                                                   folder, supply, folder)
        for rail, milliamps in taps.items():
            fed = milliamps * supply
            if abs(fed - solved["total"]) > 0.005 * solved["total"]:
                raise Miss(f"{kind}: the taps of {rail} carry {fed:.3f} mW, not the {solved['total']:.3f} mW solved, "
                           "so the solver was fed another power")
        strap = max(share for share in shares if not re.search(r"Via|Cont", share[2]))
        via = max(share for share in shares if re.search(r"Via|Cont", share[2]))
        basis = reference[kind]
        rows = [("Power (mW)", f"{basis['power']:.3f}", f"{solved['total']:.3f}"),
                ("Macro power (mW)", f"{basis['macro']:.3f}", f"{solved['groups']['macro']:.3f}")]
        for rail, (_, volts) in solved["rails"].items():
            drop, place = shift.worst_drop(os.path.join(folder, f"{rail}.voltage.csv"), volts)
            percent = 100 * drop / supply
            rows.append((f"{rail} drop at peak (%)", f"{basis['drops'][rail]:.3f}", f"{percent:.3f}"))
            rows.append((f"{rail} drop at {args.scale:g} x peak (%)", f"{args.scale * basis['drops'][rail]:.3f}",
                         f"{args.scale * percent:.3f}"))
            say(f"{kind} {rail}: drop {percent:.3f}% at peak, {args.scale * percent:.3f}% at {args.scale:g} times, at {place}")
            if percent > args.design_drop:
                misses.append(f"{kind} {rail} drops {percent:.3f}% at peak, over the grid's design figure of {args.design_drop:g}%")
            if args.scale * percent > args.drop:
                misses.append(f"{kind} {rail} drops {args.scale * percent:.3f}% at {args.scale:g} times peak, over {args.drop:g}%")
        rows.append(("Worst strap (%)", f"{basis['strap'][0]:.1f} {basis['strap'][1]}", f"{strap[0]:.1f} {strap[1]} {strap[2]}"))
        rows.append(("Worst via (%)", f"{basis['via'][0]:.1f} {basis['via'][1]}", f"{via[0]:.1f} {via[1]} {via[2]}"))
        lines += [f"{label}", "", f"{'Figure':<30}{'Sign-off basis':>22}{'Counted':>24}",
                  *[f"{name:<30}{theirs:>22}{ours:>24}" for name, theirs, ours in rows],
                  f"Worst strap at {strap[3]}, worst via at {via[3]}", ""]
        say(f"{kind}: worst strap {strap[0]:.1f}% ({strap[1]} {strap[2]} at {strap[3]}), worst via {via[0]:.1f}% "
            f"({via[1]} {via[2]} at {via[3]})")
        if strap[0] >= args.share or via[0] >= args.share:
            misses.append(f"{kind}: strap {strap[0]:.1f}% or via {via[0]:.1f}% of the DC limit, not below {args.share:g}%")
        if verdict != "PASS":
            misses.append(f"{kind} grid current: {verdict}")

    lines += ["The SRAM energies are the kit's Liberty at the power corner, and the other figures follow the sign-off's power.",
              "The sign-off basis is the sign-off's own solve at peak, and the shift check's at its worst window.",
              "The counted solves take the cells' supply pins cut to their rails.",
              "", "Result: " + ("PASS" if not misses else "FAIL"), *[f"  {miss}" for miss in misses]]
    path = os.path.join(args.out, "power_basis.rpt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"report {path}")
    if misses:
        raise Miss("; ".join(misses))
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        say(f"FAIL: {miss}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL: the check crashed: {error!r}")
        raise
