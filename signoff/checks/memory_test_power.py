"""Memory test power, drop and strap current by March step"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "tests", "shift"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "tests", "memory_power"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
import shift_power as shift  # noqa: E402
from power_basis import clock_energies, strip_clock_power  # noqa: E402
from rail_pins import cut_to_rails  # noqa: E402
from activity import Netlist, WorkloadError, memory_macros  # noqa: E402
from step_activity import read_log  # noqa: E402

SCRIPT = "flow/memory_test_power.tcl"
STEPS = 12
READ = (1, 0, 1)
WRITE = (1, 1, 0)
IDLE = (0, 0, 0)
Miss = shift.Miss


def say(text):
    print(f"memory test power: {text}", flush=True)


def march_counts(words):
    """Reads and writes of each step of March C- over both backgrounds."""
    counts = []
    for step in range(STEPS):
        element = step % 6
        counts.append((0 if element == 0 else words, words if element != 5 else 0))
    return counts


def judge_counts(steps, macros, counters, cells, words_of, period):
    """Every macro tested in twelve steps with March C-'s operations, one macro at a time, one operation a cycle."""
    if sorted(counters) != sorted(cells):
        raise Miss(f"the simulation counts {len(counters)} macros and the layout has {len(cells)}: not counted "
                   f"{sorted(set(cells) - set(counters))}, not in the layout {sorted(set(counters) - set(cells))}")
    spans = []
    for name in sorted(cells):
        counter = counters[name]
        if counter["misses"] or counter["stray"] or counter["port_accesses"]:
            raise Miss(f"{name}: {counter['misses']} operations out of March C- order, {counter['stray']} after its "
                       f"test and {counter['port_accesses']} functional accesses")
        if counter["steps"] != STEPS:
            raise Miss(f"{name} went through {counter['steps']} steps, not {STEPS}")
        words = words_of[name]
        for step, (reads, writes) in enumerate(march_counts(words)):
            found = steps.get((name, step))
            if found is None:
                raise Miss(f"{name} step {step} is not reported")
            if found["words"] != words:
                raise Miss(f"{name} has {found['words']} words in the simulation and {words} in its Liberty")
            if (found["reads"], found["writes"]) != (reads, writes):
                raise Miss(f"{name} step {step}: {found['reads']} reads and {found['writes']} writes, March C- makes "
                           f"{reads} and {writes}")
            cycles = round((found["last_ns"] - found["first_ns"]) / period) + 1
            if cycles != reads + writes:
                raise Miss(f"{name} step {step}: {reads + writes} operations over {cycles} cycles, not one a cycle")
            found["cycles"] = cycles
            found["seconds"] = 1e-9 * cycles * period
            spans.append((found["first_ns"], found["last_ns"], name, step))
    spans.sort()
    for (_, last, name, step), (first, _, other, other_step) in zip(spans, spans[1:]):
        if first <= last and name != other:
            raise Miss(f"{name} step {step} and {other} step {other_step} overlap, so two macros were tested at once")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--netlist", required=True, help="netlist of the layout, as simulated")
    parser.add_argument("--signoff", required=True, help="the layout's sign-off run")
    parser.add_argument("--config", required=True, help="the layout's sign-off configuration")
    parser.add_argument("--sim", required=True, help="folder of the memory test simulation")
    parser.add_argument("--steps", required=True, help="folder of the step activity files")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design-drop", type=float, default=1.6, help="percent of the supply at the step's power")
    parser.add_argument("--drop", type=float, default=2.0, help="percent of the supply at the scaled power")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=70.0, help="percent of the DC limit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path in [args.layout, args.netlist, args.config, args.sdc, SCRIPT, shift.SCRIPT]:
        if not os.path.isfile(path):
            raise Miss(f"{path} is missing")

    # Read the power corner, its Liberty, the period and the taps as the sign-off's power does
    corner = shift.power_corner(args.signoff)
    libs = shift.corner_libs(corner)
    spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
    if not os.path.isfile(spef):
        raise Miss(f"{spef} is missing")
    supply = float(".".join(re.search(r"(\d+)p(\d+)V", corner).groups()))
    sources = tomllib.load(open(args.config, "rb")).get("power", {}).get("sources", {})
    if not sources:
        raise Miss(f"{args.config} gives no power.sources")
    found = re.search(r"runs clk at ([0-9.]+) ns", json.dumps(shift.read_report(args.signoff)["checks"]["power"]))
    if not found:
        raise Miss("the sign-off's power check names no clock period")
    period = float(found.group(1))
    say(f"power corner {corner}, {supply:g} V, clk at {period:g} ns as the sign-off's power")

    # Read each memory's energy an edge, and strip it from a copy for the timer
    liberty_dir = os.path.join(args.out, "liberty")
    os.makedirs(liberty_dir, exist_ok=True)
    energies, words, solve_libs = {}, {}, []
    for path in libs:
        text = open(path, errors="replace").read()
        if re.search(r"\bmemory\s*\(", text):
            cell, table = clock_energies(path)
            energies[cell] = table
            size = re.search(r"\bmemory\s*\(\s*\)\s*\{[^}]*?\baddress_width\s*:\s*(\d+)\s*;", text)
            if not size:
                raise Miss(f"{path} gives no address width in its memory group")
            words[cell] = 2 ** int(size.group(1))
            solve_libs.append(strip_clock_power(path, liberty_dir))
            bist = table["A_BIST_CLK"]
            say(f"{cell}: {words[cell]} words, BIST read {bist[READ]:.4f} pJ, write {bist[WRITE]:.4f} pJ, idle "
                f"{bist[IDLE]:.4f} pJ; A_CLK idle {table['A_CLK'][IDLE]:.4f} pJ")
        else:
            solve_libs.append(path)
    if not energies:
        raise Miss("no memory Liberty among the corner's files")

    # Read the layout's macros and the simulation's counts
    try:
        netlist = Netlist(args.netlist, "wellfleet_fec")
        macros = memory_macros(netlist)
        windows, steps, counters = read_log(os.path.join(args.sim, "sim.log"), "memory_test_power_tb.dut")
    except WorkloadError as error:
        raise Miss(str(error))
    cells = {macro["name"]: macro["cell"] for macro in macros}
    if not cells or any(cell not in energies for cell in cells.values()):
        raise Miss(f"the netlist's macros {sorted(set(cells.values()))} are not all in the corner's Liberty")
    judge_counts(steps, macros, counters, cells, {name: words[cell] for name, cell in cells.items()}, period)
    say(f"{len(cells)} macros, each in {STEPS} steps with March C-'s operations, one macro at a time")

    # Hold the step files to the simulation's windows
    listing = os.path.join(args.steps, "steps.tsv")
    if not os.path.isfile(listing):
        raise Miss(f"{listing} is missing")
    files = {}
    with open(listing) as stream:
        if stream.readline().rstrip("\n").split("\t")[:3] != ["file", "macro", "step"]:
            raise Miss(f"{listing} has no header of file, macro and step")
        for line in stream:
            path, name, step, start, end, cycles, _ = line.rstrip("\n").split("\t")
            header = shift.read_header(path, shift=False)
            if abs(header["from_ns"] - float(start)) > 1e-3 or abs(header["to_ns"] - float(end)) > 1e-3:
                raise Miss(f"{path} spans {header['from_ns']} to {header['to_ns']} ns, the list {start} to {end}")
            files[name, int(step)] = {"path": path, "cycles": int(cycles)}
    if sorted(files) != sorted(steps):
        raise Miss(f"{listing} holds {len(files)} steps and the simulation {len(steps)}")
    for key, window in windows.items():
        if not steps[key]["first_ns"] < window["from_ns"] < window["to_ns"] < steps[key]["last_ns"] + period:
            raise Miss(f"{key[0]} step {key[1]}: the sample {window['from_ns']} to {window['to_ns']} ns is not "
                       "inside the step")

    # Power of every step in one timer session, without the macros' clock-pin energy
    folder = os.path.join(args.out, "timer")
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "run.log")
    timing = os.path.join(folder, "time.txt")
    environment = dict(os.environ, THREADS=str(args.threads), MEMORY_POWER_OUT=folder,
                       MEMORY_POWER_LIBS=" ".join(solve_libs), MEMORY_POWER_DEF=args.layout,
                       MEMORY_POWER_SPEF=spef, MEMORY_POWER_SDC=args.sdc, MEMORY_POWER_STEPS=listing)
    say(f"timer: running {SCRIPT} on {len(files)} steps, log {log}")
    with open(log, "w") as stream:
        status = subprocess.run(["/usr/bin/time", "-v", "-o", timing, args.openroad, "-no_splash", "-no_init", "-exit",
                                 "-threads", str(args.threads), SCRIPT],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = open(log, errors="replace").read()
    failed = re.findall(r"^memory power: FAIL.*$|^\[ERROR.*$", text, re.M)
    if status or failed or not re.search(r"^memory power: done$", text, re.M):
        raise Miss(f"the timer session ended with status {status}: {'; '.join(failed) or text[-400:]}")
    shift.read_time(timing, "timer")
    timer = {}
    with open(os.path.join(folder, "steps_power.tsv")) as stream:
        columns = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            timer[fields[0]] = dict(zip(columns[1:], (float(value) for value in fields[1:])))
    by_file = {entry["path"]: key for key, entry in files.items()}
    if sorted(timer) != sorted(by_file):
        raise Miss(f"the timer gave {len(timer)} steps, the list holds {len(by_file)}")

    # Add the counted clock-pin energy of every macro in each step
    results = []
    for key, entry in files.items():
        name, step = key
        found = steps[key]
        seconds = found["seconds"]
        counted = {}
        for macro, cell in cells.items():
            table = energies[cell]
            if macro == name:
                joules = found["reads"] * table["A_BIST_CLK"][READ] + found["writes"] * table["A_BIST_CLK"][WRITE]
            else:
                joules = found["cycles"] * table["A_BIST_CLK"][IDLE]
            joules += found["cycles"] * table["A_CLK"][IDLE]
            counted[macro] = 1e-12 * joules / seconds
        power = timer[entry["path"]]
        total = power["total_w"] + sum(counted.values())
        results.append({"macro": name, "step": step, "reads": found["reads"], "writes": found["writes"],
                        "cycles": found["cycles"], "counted": counted, "own": counted[name],
                        "rest": power["total_w"], "timer_macro": power["macro_w"], "total": total, "path": entry["path"]})
    results.sort(key=lambda result: (result["macro"], result["step"]))
    worst = max(results, key=lambda result: result["total"])
    say(f"worst step: {worst['macro']} step {worst['step']}, {1e3 * worst['total']:.3f} mW "
        f"({1e3 * worst['own']:.3f} mW counted at the macro, {1e3 * worst['rest']:.3f} mW from the timer)")

    # Solve the worst step with the cells' supply pins cut to their rails, as the power basis does
    table_path = os.path.join(args.out, "macro_power_worst.tsv")
    with open(table_path, "w") as stream:
        stream.write("instance\tclock_w\n")
        for macro in sorted(cells):
            stream.write(f"{macro}\t{worst['counted'][macro]:.9e}\n")
    rail_lef = os.path.join(args.out, "rail_pins.lef")
    text, kept_whole = cut_to_rails(open(os.environ["SC_LEF"]).read())
    if kept_whole:
        raise Miss(f"the supply pins of {len(kept_whole)} cells have no rectangle across the cell: {kept_whole[:4]}")
    with open(rail_lef, "w") as stream:
        stream.write(text)
    points = " ".join(f"{rail} {layer} {x} {y}" for rail, taps in sources.items() for layer, x, y in taps)
    solve_dir = os.path.join(args.out, "solve")
    solved = shift.run_script("worst step solve", solve_dir, {
        "SHIFT_POWER_LIBS": " ".join(solve_libs), "SHIFT_POWER_DEF": args.layout, "SHIFT_POWER_SPEF": spef,
        "SHIFT_POWER_SDC": args.sdc, "SHIFT_POWER_WINDOW": worst["path"], "SHIFT_POWER_MACRO_POWER": table_path,
        "SHIFT_POWER_SOLVE": "1", "SHIFT_POWER_SUPPLY": f"{supply:g}", "SHIFT_POWER_SOURCES": points,
        "SC_LEF": rail_lef,
        "SHIFT_POWER_RESISTANCE_LEF": os.path.join(shift.KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")},
        args.threads, args.openroad)
    # The timer adds the design's power in single precision, so the two agree to a part in 10,000
    if abs(1e-3 * solved["total"] - worst["total"]) > 1e-4 * worst["total"]:
        raise Miss(f"the solve computed {solved['total']:.4f} mW for the worst step, the timer session and the counts "
                   f"{1e3 * worst['total']:.4f} mW")
    shares, taps, verdict = shift.grid_current(argparse.Namespace(openroad=args.openroad, layout=args.layout,
                                                                  config=args.config, share=args.share),
                                               solve_dir, supply, solve_dir)
    for rail, milliamps in taps.items():
        if abs(milliamps * supply - solved["total"]) > 0.005 * solved["total"]:
            raise Miss(f"the taps of {rail} carry {milliamps * supply:.3f} mW, not the {solved['total']:.3f} mW solved")

    # Judge the drop at the step's power and at the scaled power, and the strap and via current
    misses = []
    lines = [f"Memory test power by March step, {os.path.basename(args.signoff.rstrip('/'))}", "",
             f"Layout {args.layout}", f"Corner {corner}, supply {supply:g} V, clk at {period:g} ns", "",
             "Each macro's clock-pin power is its counted operations times the Liberty's energy an edge, over the step.",
             "The rest is the timer's power of the step's sample, with no clock-pin energy on the macros.", "",
             f"{'Macro':<40}{'Step':>5}{'Reads':>7}{'Writes':>8}{'Cycles':>8}{'Macro (mW)':>12}{'Rest (mW)':>11}"
             f"{'Total (mW)':>12}"]
    for result in results:
        lines.append(f"{result['macro']:<40}{result['step']:>5}{result['reads']:>7}{result['writes']:>8}"
                     f"{result['cycles']:>8}{1e3 * result['own']:>12.3f}{1e3 * result['rest']:>11.3f}"
                     f"{1e3 * result['total']:>12.3f}")
    lines += ["", f"Worst step: {worst['macro']} step {worst['step']}, {1e3 * worst['total']:.3f} mW", ""]
    for rail, (_, volts) in solved["rails"].items():
        drop, place = shift.worst_drop(os.path.join(solve_dir, f"{rail}.voltage.csv"), volts)
        percent = 100 * drop / supply
        lines.append(f"{rail} drop {1e3 * drop:.3f} mV, {percent:.3f}% at the step's power, "
                     f"{args.scale * percent:.3f}% at {args.scale:g} times, at {place}")
        say(f"{rail}: drop {percent:.3f}% at the step's power, {args.scale * percent:.3f}% at {args.scale:g} times, at {place}")
        if percent > args.design_drop:
            misses.append(f"{rail} drops {percent:.3f}% at the worst step, over {args.design_drop:g}%")
        if args.scale * percent > args.drop:
            misses.append(f"{rail} drops {args.scale * percent:.3f}% at {args.scale:g} times the worst step, over {args.drop:g}%")
    strap = max(share for share in shares if not re.search(r"Via|Cont", share[2]))
    via = max(share for share in shares if re.search(r"Via|Cont", share[2]))
    lines.append(f"Worst strap {strap[0]:.1f}% of the DC limit ({strap[1]} {strap[2]} at {strap[3]})")
    lines.append(f"Worst via {via[0]:.1f}% of the DC limit ({via[1]} {via[2]} at {via[3]})")
    if strap[0] >= args.share or via[0] >= args.share:
        misses.append(f"strap {strap[0]:.1f}% or via {via[0]:.1f}% of the DC limit, not below {args.share:g}%")
    if verdict != "PASS":
        misses.append(f"grid current: {verdict}")
    lines += ["", "Result: " + ("PASS" if not misses else "FAIL"), *[f"  {miss}" for miss in misses]]
    path = os.path.join(args.out, "memory_test_power.rpt")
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
