#!/usr/bin/env python3
# Memory test activity by March step

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "shift"))
from activity import DeclaredNetlist, WorkloadError, net_bits, read_dump, scan_values  # noqa: E402

NUMBER = r"[-+0-9.]+"


def progress(text):
    print(f"step activity: {text}", flush=True)


def instance(path, scope):
    """The macro's instance name in the netlist, from the counter's hierarchical name."""
    name = path.replace("\\", "").replace(" ", "")
    if not name.startswith(scope + ".") or not name.endswith(".count"):
        raise WorkloadError(f"counter {path} is not under {scope}")
    return name[len(scope) + 1:-len(".count")]


def read_log(path, scope):
    """Sample windows and step counts that the bench's counters printed."""
    if not os.path.isfile(path):
        raise WorkloadError(f"the simulation log {path} is missing")
    text = open(path, errors="replace").read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise WorkloadError(f"{path} has no BENCH PASS")
    windows, steps, macros = {}, {}, {}
    for line in text.splitlines():
        if not line.startswith("MARCH "):
            continue
        found = re.fullmatch(rf"MARCH WINDOW (.+) step (\d+) from ({NUMBER})", line)
        if found:
            windows[instance(found.group(1), scope), int(found.group(2))] = {"from_ns": float(found.group(3))}
            continue
        found = re.fullmatch(rf"MARCH WINDOW (.+) step (\d+) to ({NUMBER}) cycles (\d+)", line)
        if found:
            key = (instance(found.group(1), scope), int(found.group(2)))
            if key not in windows:
                raise WorkloadError(f"{path}: a window of {key} closes without opening")
            windows[key].update({"to_ns": float(found.group(3)), "cycles": int(found.group(4))})
            continue
        found = re.fullmatch(rf"MARCH STEP (.+) step (\d+) words (\d+) reads (\d+) writes (\d+) first ({NUMBER}) "
                             rf"last ({NUMBER})", line)
        if found:
            steps[instance(found.group(1), scope), int(found.group(2))] = {
                "words": int(found.group(3)), "reads": int(found.group(4)), "writes": int(found.group(5)),
                "first_ns": float(found.group(6)), "last_ns": float(found.group(7))}
            continue
        found = re.fullmatch(r"MARCH MACRO (.+) steps (\d+) misses (\d+) stray (\d+) port_accesses (\d+)", line)
        if found:
            macros[instance(found.group(1), scope)] = {key: int(found.group(number)) for number, key in
                                                       enumerate(["steps", "misses", "stray", "port_accesses"], 2)}
            continue
        raise WorkloadError(f"{path}: line not understood: {line}")
    for key, window in windows.items():
        if "to_ns" not in window:
            raise WorkloadError(f"{path}: the window of {key} never closes")
    return windows, steps, macros


def without_dumpoff(handle):
    """The dump's lines without the $dumpoff keyword. The unknown values that follow it fall outside every
    window, and the values that follow each $dumpon are taken at the next window's start without a toggle."""
    for line in handle:
        if line.startswith("$dumpoff"):
            continue
        yield line


def main():
    parser = argparse.ArgumentParser(description="Activity of the memory test by March step")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--log", required=True, help="the simulation's log with the counters' lines")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="wellfleet_fec")
    parser.add_argument("--scope", default="memory_test_power_tb.dut")
    parser.add_argument("--period", type=float, default=11.43, help="clock period in ns")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name in os.listdir(options.out):
        if name.startswith("step_") or name == "steps.tsv":
            os.remove(os.path.join(options.out, name))
    try:
        extract(options)
    except (WorkloadError, OSError, ValueError) as error:
        progress(f"FAIL: {error}")
        return 1
    return 0


def extract(options):
    windows, steps, macros = read_log(options.log, options.scope)
    if not windows:
        raise WorkloadError(f"{options.log} names no sample window")
    ordered = sorted(windows.items(), key=lambda item: item[1]["from_ns"])
    netlist = DeclaredNetlist(options.netlist, options.top)
    names = net_bits(netlist.module)
    progress(f"{len(names)} nets in {options.netlist}, {len(ordered)} sample windows in {options.log}")
    spans = [{"number": number, "from": round(window["from_ns"] * 1000), "to": round(window["to_ns"] * 1000)}
             for number, (_, window) in enumerate(ordered)]
    handle, activity, scalar, codes = read_dump(options.dump, options.scope, names, spans)
    index = {name: number for number, name in enumerate(names)}
    edges = [0] * len(ordered)

    def clock_edge(window, time):
        edges[window] += 1

    activity.watch.setdefault(index["clk"], []).append(clock_edge)
    progress(f"reading {options.dump} ({os.path.getsize(options.dump) / 1e6:.0f} MB)")
    with handle:
        scan_values(without_dumpoff(handle), activity, scalar, codes)
    if activity.last_time < activity.windows[-1]["to"]:
        raise WorkloadError("the dump ends before the last window")
    while activity.next_boundary < len(activity.boundaries):
        activity.cross(activity.boundaries[activity.next_boundary])
        activity.next_boundary += 1

    # Each window: its clock edges, and no net unknown
    failures = []
    ns = activity.unit / 1e6
    for number, ((macro, step), window) in enumerate(ordered):
        if edges[number] != window["cycles"]:
            failures.append(f"{macro} step {step}: {edges[number]} clk edges in the window, not {window['cycles']}")
        length = window["to_ns"] - window["from_ns"]
        if abs(length - window["cycles"] * options.period) > 0.01:
            failures.append(f"{macro} step {step}: the window lasts {length:.3f} ns, not {window['cycles']} cycles")
        unknown = activity.unknown[number]
        if unknown:
            shown = ", ".join(names[bit] for bit in sorted(unknown)[:6])
            failures.append(f"{macro} step {step}: {len(unknown)} nets unknown for some time, for example {shown}")
    if failures:
        for failure in failures[:20]:
            progress(failure)
        raise WorkloadError(f"{len(failures)} checks failed, no window files written")

    # Window files and their list
    rows = ["file\tmacro\tstep\tfrom_ns\tto_ns\tcycles\ttoggles"]
    for number, ((macro, step), window) in enumerate(ordered):
        path = os.path.join(options.out, f"step_{number:03d}.tsv")
        toggles = activity.toggles[number]
        high = activity.high[number]
        with open(path, "w") as stream:
            stream.write(f"# from_ns {activity.windows[number]['from'] * ns:.3f}\n")
            stream.write(f"# to_ns {activity.windows[number]['to'] * ns:.3f}\n")
            stream.write(f"# period_ns {options.period:g}\n")
            stream.write("# shift_cycles 0\n# capture_cycles 0\n# unknown_nets 0\n")
            for bit, name in enumerate(names):
                stream.write(f"{name}\t{toggles[bit]}\t{high[bit] * ns:.3f}\n")
        rows.append(f"{path}\t{macro}\t{step}\t{window['from_ns']:.3f}\t{window['to_ns']:.3f}\t{window['cycles']}\t"
                    f"{sum(toggles)}")
    with open(os.path.join(options.out, "steps.tsv"), "w") as stream:
        stream.write("\n".join(rows) + "\n")
    progress(f"wrote {len(ordered)} window files and {os.path.join(options.out, 'steps.tsv')}")
    progress("PASS")


if __name__ == "__main__":
    sys.exit(main())
