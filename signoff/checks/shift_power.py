"""Scan shift power and static drop"""

import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

SCRIPT = "flow/shift_power.tcl"
HEADER_KEYS = ["from_ns", "to_ns", "period_ns", "shift_cycles", "capture_cycles", "unknown_nets"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GROUPS = ["macro", "clock", "sequential", "combinational"]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
NUMBER = r"[-+0-9.eE]+"

# Lines of the power script, of the solver and of the grid-current check that are understood
SCRIPT_LINES = [
    r"\d+ read arcs made combinational in \S+",
    r"layout \S+, \d+ instances",
    r"parasitics \S+, \d+ drivers of unloaded nets without them",
    r"\d+ clocks, \d+ cells drive the clock network",
    r"\d+ signal nets in the layout",
    r"\d+ pins in \S+",
    r"wrote \S+, \d+ nets without activity, \d+ pins unlike their driver, toggles rounded by up to [0-9.]+",
    rf"window \S+, \d+ nets over {NUMBER} ns",
    r"\d+ nets of the window not in the layout, \d+ layout nets not in the window",
    r"\d+ of \d+ connected pins take the window's activity",
    rf"total (?P<total>{NUMBER}) mW, internal (?P<internal>{NUMBER}), switching (?P<switching>{NUMBER}), "
    rf"leakage (?P<leakage>{NUMBER}), clock scale (?P<scale>{NUMBER})",
    rf"group (?P<group>\w+) (?P<watts>{NUMBER}) mW",
    rf"counted clock power of \d+ macros, {NUMBER} mW",
    r"resistances from \S+: .*",
    rf"rail (?P<rail>\S+) (?P<kind>POWER|GROUND) (?P<volts>{NUMBER}) V",
    r"\S+ fed at \d+ taps: .*",
    r"solved \S+ into \S+ and \S+",
    r"done",
]
TOOL_LINES = [
    r"\[INFO [A-Z]+-\d+\] .*",
    r"#+( IR report| EM analysis)? ?#*",
    r"(Net|Corner)\s+: \S+",
    rf"(Total power|Supply voltage|Worstcase voltage|Average voltage|Average IR drop|Worstcase IR drop|"
    rf"Maximum current|Average current)\s*: {NUMBER} [WVA]",
    rf"Percentage drop\s*: {NUMBER} %",
    r"Number of resistors: \d+",
    r"\s*",
]
BANNER_LINES = [
    r"\[(INFO|WARNING) [A-Z]+-\d+\] .*",
    r"OpenROAD \S+\s*",
    r"Features included \(\+\) or not \(-\): .*",
    r"This program is licensed under .*",
    r"Components of this program may be licensed .*",
    r"\s*",
]
GRID_LINES = [
    r"DC limits at 125 C from .*",
    r"\S+: \d+ wire shapes, \d+ via arrays, \d+ pin shapes in the layout",
    r"\S+: \d+ segments in \S+, largest [0-9.]+ mA",
    r"\S+: \d+ of \d+ wire shapes carry current; .*",
    r"\S+: \d+ of \d+ via arrays carry current; .*",
    rf"(?P<net>\S+) (?P<layer>\S+): worst (?P<share>{NUMBER})% of the limit at peak, .* at (?P<place>\(.*\)), "
    r"(within|over) [0-9.]+%",
    r"\S+ tap \S+ \(.*\): [0-9.]+ mA at peak, [0-9.]+ mA at .*",
    r"\S+: \d+ taps, [0-9.]+ mA in all at peak",
    r"\S+: worst static drop .*",
    rf"rail totals (?P<totals>.*), {NUMBER}% apart",
    r"reports in \S+: .*",
    r"PASS",
    r"FAIL: (?P<fail>.*)",
    rf"FAIL item (?P<item>\S+) (?P<item_share>{NUMBER})%",
    r"result: FAIL, (?P<items>\d+) items over [0-9.]+%, (?P<others>\d+) other misses",
]


class Miss(Exception):
    pass


def say(text):
    print(f"shift power: {text}", flush=True)


def read_header(path, shift):
    """The window's header, after checking that the file holds rows and, for a shift window, its cycles."""
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise Miss(f"{path} is empty")
    header, rows = {}, 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                found = re.fullmatch(r"#\s*(\w+)\s+(\S+)\s*", line.rstrip("\n"))
                if not found or found.group(1) not in HEADER_KEYS:
                    raise Miss(f"{path} line {number} is no header line this check knows: {line.strip()}")
                try:
                    header[found.group(1)] = float(found.group(2))
                except ValueError:
                    raise Miss(f"{path} line {number} gives no number: {line.strip()}")
            elif line.strip():
                rows += 1
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise Miss(f"{path} lacks the header lines {', '.join(missing)}")
    if not rows:
        raise Miss(f"{path} holds no net")
    if header["to_ns"] <= header["from_ns"]:
        raise Miss(f"{path} ends at {header['to_ns']:g} ns, not after it starts at {header['from_ns']:g} ns")
    if header["unknown_nets"] != 0:
        raise Miss(f"{path} has {header['unknown_nets']:g} nets unknown or floating in the window")
    if shift:
        if header["shift_cycles"] <= 0:
            raise Miss(f"{path} has no shift cycle")
        if header["capture_cycles"] < 1:
            raise Miss(f"{path} has no capture cycle")
        cycles = header["shift_cycles"] + header["capture_cycles"]
        length = header["to_ns"] - header["from_ns"]
        if abs(length - cycles * header["period_ns"]) > header["period_ns"] / 2:
            raise Miss(f"{path} lasts {length:g} ns, not the {cycles:g} cycles of {header['period_ns']:g} ns it names")
    header["rows"] = rows
    return header


def power_corner(signoff):
    """The corner of the sign-off's power script, which its report must name too."""
    script = os.path.join(signoff, "power", "power.tcl")
    if not os.path.isfile(script):
        raise Miss(f"{script} is missing")
    corners = set(re.findall(r"sg13g2_stdcell_(\w+?)\.lib", open(script).read()))
    if len(corners) != 1:
        raise Miss(f"{script} reads the cells at {len(corners)} corners, not one")
    corner = corners.pop()
    report = read_report(signoff)
    texts = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    if len(texts) != 1 or f"corner {corner}" not in texts[0]:
        raise Miss(f"the sign-off report's power total does not name the corner {corner}: {texts}")
    return corner


def read_report(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    with open(path) as stream:
        return json.load(stream)


def corner_libs(corner):
    """The Liberty files of the layout views at the corner, from the flow's settings."""
    for setting in ["VIEW_SLOW_LIB_FILES", "VIEW_TYP_LIB_FILES", "VIEW_FAST_LIB_FILES"]:
        files = os.environ.get(setting, "").split()
        if files and files[0].endswith(f"_{corner}.lib"):
            for path in files:
                if not os.path.isfile(path):
                    raise Miss(f"{path} is missing")
            return files
    raise Miss(f"no VIEW_*_LIB_FILES setting holds the cells at {corner}")


def sram_tables(libs):
    """Whether each SRAM's power tables exist at more than the typical corner. Returns the estimate flag."""
    estimate = False
    for path in libs:
        text = open(path, errors="replace").read()
        if not re.search(r"\bmemory\s*\(", text):
            continue
        macro = re.search(r"library\s*\(\s*(\S+?)_(slow|typ|fast)_", text)
        if not macro:
            raise Miss(f"{path} names no corner in its library name")
        tables = {}
        for folder in {os.path.dirname(path), os.path.join(KIT, "sg13g2_sram", "lib")}:
            for other in glob.glob(os.path.join(folder, f"{macro.group(1)}_*.lib")):
                corner = os.path.basename(other)[len(macro.group(1)) + 1:-4]
                content = open(other, errors="replace").read()
                tables[corner] = re.findall(r"(?:rise_power|fall_power)\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)", content) \
                    + re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([^;]+);", content)
        distinct = {tuple(values) for values in tables.values() if values}
        typical_only = len(tables) < 3 or len(distinct) < 2
        estimate |= typical_only
        say(f"SRAM {macro.group(1)}: Liberty at {', '.join(sorted(tables))}, "
            f"{'one set of power tables, so its figures are estimates' if typical_only else 'power tables of its own at each'}")
    return estimate


def run_script(label, folder, settings, threads, openroad):
    """Run the power script once, parse every line of its log, and return its figures, run time and peak memory."""
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "run.log")
    timing = os.path.join(folder, "time.txt")
    environment = dict(os.environ, THREADS=str(threads), SHIFT_POWER_OUT=folder, **settings)
    command = ["/usr/bin/time", "-v", "-o", timing, openroad, "-no_splash", "-no_init", "-exit",
               "-threads", str(threads), SCRIPT]
    say(f"{label}: running {SCRIPT}, log {log}")
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    lines = open(log, errors="replace").read().splitlines()
    failed = [line for line in lines if line.startswith("shift power: FAIL")]
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    if status or failed or errors:
        raise Miss(f"{label}: the power script ended with status {status}: "
                   + ("; ".join(failed + errors) or "; ".join(lines[-5:])))
    result = {"groups": {}, "rails": {}}
    for number, line in enumerate(lines, 1):
        if line.startswith("shift power: "):
            text = line[len("shift power: "):]
            found = next((match for match in (re.fullmatch(pattern, text) for pattern in SCRIPT_LINES) if match), None)
            if not found:
                raise Miss(f"{log} line {number} is not understood: {line}")
            values = found.groupdict()
            if "total" in values:
                result.update({key: float(value) for key, value in values.items()})
            elif "group" in values:
                result["groups"][values["group"]] = float(values["watts"])
            elif "rail" in values:
                result["rails"][values["rail"]] = (values["kind"], float(values["volts"]))
            if text == "done":
                result["done"] = True
        elif line.startswith("[WARNING"):
            say(f"{label}: {line}")
        elif not any(re.fullmatch(pattern, line) for pattern in TOOL_LINES):
            raise Miss(f"{log} line {number} is not understood: {line}")
    if not result.get("done") or "total" not in result or sorted(result["groups"]) != sorted(GROUPS):
        raise Miss(f"{log} gives no total, no split or no end")
    result.update(read_time(timing, label))
    return result


def read_time(path, label):
    text = open(path).read() if os.path.isfile(path) else ""
    elapsed = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (?:(\d+):)?(\d+):([0-9.]+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not elapsed or not peak:
        raise Miss(f"{label}: {path} gives no run time or peak memory")
    seconds = int(elapsed.group(1) or 0) * 3600 + int(elapsed.group(2)) * 60 + float(elapsed.group(3))
    say(f"{label}: {seconds:.0f} s, peak memory {int(peak.group(1)) / 1024 ** 2:.2f} GB")
    return {"seconds": seconds, "peak_gb": int(peak.group(1)) / 1024 ** 2}


def worst_drop(path, volts):
    """The worst static drop in volts on a rail, and where."""
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing")
    worst, count = None, 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != VOLTAGE_HEADER:
            raise Miss(f"{path} does not have the columns {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                drop = abs(float(row[5]) - volts)
                place = f"{row[0]}/{row[1]} ({float(row[3]):g}, {float(row[4]):g})"
            except (ValueError, IndexError):
                raise Miss(f"{path} line {number} cannot be read: {row}")
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, place)
    if not count:
        raise Miss(f"{path} holds no pin")
    return worst


def grid_current(args, solve_dir, supply, out, listed=False):
    """Run the grid-current check on a solve and return its worst share per layer, its tap totals and its
    verdict, and where listed is set, the straps and vias that it lists over the limit and its count of
    other misses."""
    folder = os.path.join(out, "power_grid")
    log = os.path.join(folder, "run.log")
    os.makedirs(folder, exist_ok=True)
    command = [args.openroad, "-python", "signoff/checks/power_grid_current.py", "--def", args.layout,
               "--ir", solve_dir, "--config", args.config, "--supply", f"{supply:g}", "--scale", "1",
               "--share", f"{args.share:g}", "--out", folder]
    say(f"grid current: running signoff/checks/power_grid_current.py, log {log}")
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    shares, totals, verdict, items, result = [], {}, None, [], None
    for number, line in enumerate(open(log, errors="replace").read().splitlines(), 1):
        if not line.startswith("power_grid_current: "):
            if any(re.fullmatch(pattern, line) for pattern in BANNER_LINES):
                continue
            raise Miss(f"{log} line {number} is not understood: {line}")
        text = line[len("power_grid_current: "):]
        found = next((match for match in (re.fullmatch(pattern, text) for pattern in GRID_LINES) if match), None)
        if not found:
            raise Miss(f"{log} line {number} is not understood: {line}")
        values = found.groupdict()
        if values.get("share"):
            shares.append((float(values["share"]), values["net"], values["layer"], values["place"]))
        elif values.get("totals"):
            for part in values["totals"].split(", "):
                name, amps = re.fullmatch(r"(\S+) ([0-9.]+) mA", part).groups()
                totals[name] = float(amps)
        elif values.get("item"):
            items.append((values["item"], float(values["item_share"])))
        elif values.get("items"):
            result = (int(values["items"]), int(values["others"]))
        elif text == "PASS":
            verdict = "PASS"
        elif values.get("fail"):
            verdict = values["fail"]
    if verdict is None or not shares or (status == 0) != (verdict == "PASS"):
        raise Miss(f"{log}: the grid-current check gave status {status} and no clear verdict")
    if verdict != "PASS" and (result is None or result[0] != len(items)):
        raise Miss(f"{log}: the grid-current check failed without a whole list of the straps and vias over the limit")
    for share, net, layer, place in shares:
        say(f"grid current: {net} {layer} worst {share:.1f}% of the DC limit at {place}")
    if listed:
        return shares, totals, verdict, items, 0 if result is None else result[1]
    return shares, totals, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", help="glob of the shift workload's window files")
    parser.add_argument("--calibrate", action="store_true",
                        help="run on the sign-off's functional activity and compare with its figures")
    parser.add_argument("--layout", required=True, help="the layout's DEF")
    parser.add_argument("--signoff", required=True, help="the sign-off run of that layout")
    parser.add_argument("--config", required=True, help="its sign-off configuration")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--drop", type=float, default=2.0, help="percent of the supply allowed per rail")
    parser.add_argument("--share", type=float, default=70.0, help="percent of the DC limit allowed")
    parser.add_argument("--design-point", type=float, default=1.25, help="the grid's sizing over the functional peak")
    parser.add_argument("--power-tolerance", type=float, default=0.5, help="percent, calibration")
    parser.add_argument("--drop-tolerance", type=float, default=1.0, help="percent of the drop, calibration")
    parser.add_argument("--clock-scale", type=float, default=1.0, help="factor on every toggle rate, for a trial at another shift clock")
    args = parser.parse_args()
    if bool(args.windows) == args.calibrate:
        raise Miss("give either --windows or --calibrate")
    os.makedirs(args.out, exist_ok=True)
    for path in [args.layout, args.config, args.sdc, SCRIPT]:
        if not os.path.isfile(path):
            raise Miss(f"{path} is missing")
    for setting in ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]:
        if not os.environ.get(setting):
            raise Miss(f"{setting} is not set; run through make")

    # Find the sign-off's power corner, its Liberty and parasitics, and the tap points
    corner = power_corner(args.signoff)
    libs = corner_libs(corner)
    spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
    if not os.path.isfile(spef):
        raise Miss(f"{spef} is missing")
    volts = re.search(r"(\d+)p(\d+)V", corner)
    if not volts:
        raise Miss(f"the corner {corner} names no supply")
    supply = float(f"{volts.group(1)}.{volts.group(2)}")
    with open(args.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if not sources:
        raise Miss(f"{args.config} gives no power.sources")
    points = " ".join(f"{rail} {layer} {x} {y}" for rail, taps in sources.items() for layer, x, y in taps)
    report = read_report(args.signoff)
    figures = report["figures"]
    design_point = args.design_point * figures["power_mw"]
    say(f"power corner {corner} at {supply:g} V, as the sign-off's power script; parasitics {spef}")
    say(f"design point of the grid: {args.design_point:g} times the functional peak of "
        f"{figures['power_mw']:.2f} mW, {design_point:.2f} mW")
    estimate = sram_tables(libs)
    settings = {"SHIFT_POWER_LIBS": " ".join(libs), "SHIFT_POWER_DEF": args.layout, "SHIFT_POWER_SPEF": spef,
                "SHIFT_POWER_SDC": args.sdc, "SHIFT_POWER_CLOCK_SCALE": f"{args.clock_scale:g}"}
    solve_settings = {"SHIFT_POWER_SOLVE": "1", "SHIFT_POWER_SUPPLY": f"{supply:g}", "SHIFT_POWER_SOURCES": points,
                      "SHIFT_POWER_RESISTANCE_LEF": os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")}
    runs = []

    # List the windows, or write the functional one from the sign-off's pin activity
    if args.calibrate:
        power_settings = tomllib.load(open(args.config, "rb")).get("power", {})
        run_log = open(os.path.join(args.signoff, "activity", "run.log"), errors="replace").read()
        edges = []
        for key in ["from_ns", "to_ns"]:
            value = power_settings.get(key)
            if isinstance(value, str):
                found = re.search(rf"^FIGURE {re.escape(value)} ({NUMBER})$", run_log, re.M)
                if not found:
                    raise Miss(f"the sign-off's workload log gives no figure {value}")
                value = found.group(1)
            if value is None:
                raise Miss(f"{args.config} gives no power.{key}")
            edges.append(value)
        if abs(float(edges[1]) - float(edges[0]) - figures["workload_ns"]) > 0.01:
            raise Miss(f"the window {edges[0]} to {edges[1]} ns is not the sign-off's {figures['workload_ns']:g} ns")
        period = re.search(r"runs clk at ([0-9.]+) ns", json.dumps(report["checks"]["power"]))
        windows = [os.path.join(args.out, "window_func.tsv")]
        convert = {"SHIFT_POWER_PIN_ACTIVITY": os.path.join(args.signoff, "activity", "activity.tcl"),
                   "SHIFT_POWER_FROM_NS": edges[0], "SHIFT_POWER_TO_NS": edges[1],
                   "SHIFT_POWER_PERIOD_NS": period.group(1) if period else "0"}
        say(f"calibration on the sign-off's functional activity from {edges[0]} to {edges[1]} ns")
    else:
        windows = sorted(glob.glob(args.windows))
        if not windows:
            raise Miss(f"no window file matches {args.windows}")
        convert = {}
        headers = {window: read_header(window, shift=True) for window in windows}
        for window, header in headers.items():
            say(f"{os.path.basename(window)}: {header['rows']} nets, {header['from_ns']:g} to {header['to_ns']:g} ns, "
                f"{header['shift_cycles']:g} shift and {header['capture_cycles']:g} capture cycles of "
                f"{header['period_ns']:g} ns, no unknown net")

    # Compute the power of each window
    results = {}
    for window in windows:
        name = os.path.splitext(os.path.basename(window))[0]
        result = run_script(f"{name} power", os.path.join(args.out, name), dict(settings, SHIFT_POWER_WINDOW=window,
                                                                                  **convert), args.threads, args.openroad)
        if args.calibrate:
            read_header(window, shift=False)
        results[window] = result
        runs.append((f"{name} power", result))
        say(f"{name}: {result['total']:.3f} mW")

    # Solve the drop of the worst window
    worst = max(results, key=lambda window: results[window]["total"])
    worst_name = os.path.splitext(os.path.basename(worst))[0]
    solve_dir = os.path.join(args.out, "solve")
    solved = run_script(f"{worst_name} solve", solve_dir, dict(settings, SHIFT_POWER_WINDOW=worst, **solve_settings),
                        args.threads, args.openroad)
    runs.append((f"{worst_name} solve", solved))
    if abs(solved["total"] - results[worst]["total"]) > 1e-6 * results[worst]["total"]:
        raise Miss(f"the solve's power {solved['total']} mW is not the power run's {results[worst]['total']} mW")
    if sorted(solved["rails"]) != sorted(sources):
        raise Miss(f"the layout's rails {sorted(solved['rails'])} are not those of power.sources {sorted(sources)}")
    drops = {}
    for rail, (kind, volts) in solved["rails"].items():
        drop, place = worst_drop(os.path.join(solve_dir, f"{rail}.voltage.csv"), volts)
        drops[rail] = (drop, place)
        say(f"{rail}: worst drop {1e3 * drop:.2f} mV, {100 * drop / supply:.3f}% of {supply:g} V, at {place}")

    # Judge the current in straps and vias, and see that the taps carry the power that was solved
    shares, totals, verdict, items, grid_others = grid_current(args, solve_dir, supply, args.out, listed=True)
    misses = [] if verdict == "PASS" else [f"grid current: {verdict}"]
    # Misses that a strap or via over the limit explains, which a pending row can excuse by its place
    explained = len(misses) if misses and grid_others == 0 else 0
    for rail, milliamps in totals.items():
        fed = milliamps * supply
        if abs(fed - solved["total"]) > 0.005 * solved["total"]:
            raise Miss(f"the taps of {rail} carry {milliamps:.3f} mA, {fed:.3f} mW, not the {solved['total']:.3f} mW "
                       "computed, so the solver was fed another power")
        say(f"{rail} taps: {milliamps:.3f} mA in all, {fed:.3f} mW at {supply:g} V, as computed")
    straps = [share for share in shares if not re.search(r"Via|Cont", share[2])]
    vias = [share for share in shares if re.search(r"Via|Cont", share[2])]
    worst_strap, worst_via = max(straps), max(vias)

    lines = [f"Scan shift power and static drop, {os.path.basename(args.signoff)}", "",
             f"Layout {args.layout}", f"Parasitics {spef}, corner {corner}, supply {supply:g} V",
             f"Mode constraints {args.sdc}, clock scale {args.clock_scale:g}", ""]
    if args.calibrate:
        # Compare with the sign-off's own figures
        lines += ["Calibration on the functional activity of the sign-off run", "",
                  f"{'Figure':<28}{'Sign-off':>12}{'This script':>14}{'Apart (%)':>12}"]
        comparisons = [("power_mw", figures["power_mw"], solved["total"], args.power_tolerance)]
        for group in GROUPS:
            comparisons.append((f"{group}_power_mw", figures[f"{group}_power_mw"], solved["groups"][group], None))
        reference = {}
        for rail, (kind, volts) in solved["rails"].items():
            drop, place = worst_drop(os.path.join(args.signoff, "ir", f"{rail}.voltage.csv"), volts)
            reference[rail] = drop
            comparisons.append((f"{rail} drop (mV)", 1e3 * drop, 1e3 * drops[rail][0], args.drop_tolerance))
            comparisons.append((f"{rail} drop (%)", 100 * drop / supply, 100 * drops[rail][0] / supply, None))
        comparisons.append(("ir_drop_mv, worst rail", figures["ir_drop_mv"], 1e3 * max(d for d, _ in drops.values()),
                            args.drop_tolerance))
        for label, theirs, ours, tolerance in comparisons:
            apart = 100 * (ours - theirs) / theirs if theirs else 0.0
            lines.append(f"{label:<28}{theirs:>12.4f}{ours:>14.4f}{apart:>12.3f}")
            say(f"calibration {label}: sign-off {theirs:.4f}, this script {ours:.4f}, {apart:+.3f}%")
            if tolerance is not None and abs(apart) > tolerance:
                misses.append(f"calibration: {label} is {apart:+.3f}% from the sign-off's, beyond {tolerance:g}%")

        # Compare each instance's power with the sign-off's table
        theirs = {}
        with open(os.path.join(args.signoff, "power", "instances.tsv")) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                theirs[row["instance"]] = float(row["total_w"])
        ours = {}
        with open(os.path.join(solve_dir, "instances.tsv")) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                ours[row["instance"].replace("\\", "")] = float(row["total_w"])
        if set(theirs) != set(ours):
            misses.append(f"calibration: {len(set(theirs) ^ set(ours))} instances are in one power table only")
        apart = sum(abs(ours.get(name, 0.0) - watts) for name, watts in theirs.items())
        largest = max(theirs, key=lambda name: abs(ours.get(name, 0.0) - theirs[name]))
        share = 100 * apart / (1e-3 * figures["power_mw"])
        lines += ["", f"Instances: {len(ours)} here, {len(theirs)} in the sign-off's table; the differences add up to "
                  f"{1e6 * apart:.4f} uW ({share:.5f}% of the total), the largest "
                  f"{1e6 * abs(ours.get(largest, 0.0) - theirs[largest]):.4f} uW at {largest}"]
        say(lines[-1])
        if share > args.power_tolerance:
            misses.append(f"calibration: per-instance power differs by {share:.3f}% of the total")
        lines.append(f"Tolerance: power and per-instance power within {args.power_tolerance:g}%, "
                     f"drop per rail within {args.drop_tolerance:g}% of the sign-off's")
    else:
        # Tabulate the windows and the split of the worst
        lines += [f"{'Window':<14}{'Total (mW)':>12}{'Macros':>10}{'Clock':>10}{'Rest':>10}",
                  *[f"{os.path.splitext(os.path.basename(window))[0]:<14}{result['total']:>12.3f}"
                    f"{result['groups']['macro']:>10.3f}{result['groups']['clock']:>10.3f}"
                    f"{result['groups']['sequential'] + result['groups']['combinational']:>10.3f}"
                    for window, result in results.items()], ""]
        groups = solved["groups"]
        lines += [f"Worst window {worst_name}: {solved['total']:.3f} mW (internal {solved['internal']:.3f}, switching "
                  f"{solved['switching']:.3f}, leakage {solved['leakage']:.3f}); macros {groups['macro']:.3f}, clock "
                  f"network {groups['clock']:.3f}, the rest {groups['sequential'] + groups['combinational']:.3f} "
                  f"(registers {groups['sequential']:.3f}, other logic {groups['combinational']:.3f})"]
        say(lines[-1])

    # Judge the drop per rail
    lines += ["", f"{'Rail':<6}{'Drop (mV)':>11}{'Drop (%)':>10}  Worst pin"]
    for rail, (drop, place) in drops.items():
        percent = 100 * drop / supply
        lines.append(f"{rail:<6}{1e3 * drop:>11.2f}{percent:>10.3f}  {place}")
        if percent > args.drop:
            misses.append(f"{rail} drops {percent:.3f}%, over {args.drop:g}%")
    lines += ["", f"Worst strap: {worst_strap[0]:.1f}% of the DC limit, {worst_strap[1]} {worst_strap[2]} at {worst_strap[3]}",
              f"Worst via: {worst_via[0]:.1f}% of the DC limit, {worst_via[1]} {worst_via[2]} at {worst_via[3]}"]
    for share, net, layer, place in straps + vias:
        if share >= args.share:
            misses.append(f"{net} {layer} carries {share:.1f}% of its DC limit, not below {args.share:g}%")
            if any(key.startswith(f"{net}/{layer}/") for key, _ in items):
                explained += 1

    # Find the highest shift clock at which the drop and the current hold, where the power is over the design point
    if not args.calibrate and solved["total"] > design_point:
        period = read_header(worst, shift=True)["period_ns"]
        clock = 1e3 / period * args.clock_scale
        dynamic = solved["total"] - solved["leakage"]
        limits = [(args.drop / (100 * drop / supply), f"{rail} drop") for rail, (drop, _) in drops.items()]
        limits += [(args.share / worst_strap[0], "strap current"), (args.share / worst_via[0], "via current")]
        ratio, bound = min(limits)
        highest = clock * (ratio * solved["total"] - solved["leakage"]) / dynamic
        method = [f"Shift power {solved['total']:.3f} mW is over the grid's design point of {design_point:.2f} mW.",
                  "The drop and the strap and via currents grow with the current, whose dynamic part grows with the "
                  "shift clock and whose leakage does not.",
                  f"The {bound} sets the bound: it reaches its limit at {ratio:.4f} times the current, so at "
                  f"{clock:g} MHz x ({ratio:.4f} x {solved['total']:.3f} - {solved['leakage']:.3f}) / {dynamic:.3f} = "
                  f"{highest:.2f} MHz."]
        check_dir = os.path.join(args.out, "highest_clock")
        scale = args.clock_scale * highest / clock
        checked = run_script(f"{worst_name} at {highest:.2f} MHz", check_dir,
                             dict(settings, SHIFT_POWER_WINDOW=worst, SHIFT_POWER_CLOCK_SCALE=f"{scale:.6f}",
                                  **solve_settings), args.threads, args.openroad)
        runs.append((f"{worst_name} solve at {highest:.2f} MHz", checked))
        for rail, (kind, volts) in checked["rails"].items():
            drop, _ = worst_drop(os.path.join(check_dir, f"{rail}.voltage.csv"), volts)
            method.append(f"Solved again at {highest:.2f} MHz: {checked['total']:.3f} mW, {rail} drops "
                          f"{1e3 * drop:.2f} mV, {100 * drop / supply:.3f}%")
        for line in method:
            say(line)
        lines += [""] + method

    # Write the report
    lines += ["", "Runs"] + [f"  {label}: {result['seconds']:.0f} s, peak memory {result['peak_gb']:.2f} GB"
                             for label, result in runs]
    if estimate:
        lines += ["", "The SRAM power rests on typical-only tables: every figure here is an estimate."]
    else:
        lines += ["", f"The SRAM power comes from the kit's own tables at {corner}; the kit has them at each corner."]
    lines += ["", "Result: " + ("PASS" if not misses else "FAIL"), *[f"  {miss}" for miss in misses]]
    path = os.path.join(args.out, "shift_power.rpt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"report {path}")
    if misses:
        for key, share in items:
            say(f"FAIL item {key} {share:.1f}%")
        say(f"result: FAIL, {len(items)} items over {args.share:g}%, {len(misses) - explained} other misses")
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
