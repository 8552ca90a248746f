#!/usr/bin/env python3
# Setup-window fault on a direct register-to-register path

import argparse
import os
import re
import sys

TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")
FIELDS = {"min": 0, "typ": 1, "max": 2}


def say(text):
    print(f"gls setup fault: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# List flip-flop pairs whose capture D pin is on the launch Q net itself, leaving out synchronizer stages
def candidates(options):
    text = open(options.netlist).read()
    instance = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    flops = {}
    for match in instance.finditer(text):
        pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
        if "Q" in pins and "D" in pins and "CLK" in pins:
            flops[plain(match.group(2).strip())] = pins
    if not flops:
        fail(f"no flip-flops found in {options.netlist}")
    stages = [line.split("\t")[0] for line in open(options.synchronizers)
              if line.strip() and not line.startswith("#")]
    drivers = {pins["Q"]: name for name, pins in flops.items()}
    pairs = []
    for capture, pins in sorted(flops.items()):
        launch = drivers.get(pins["D"])
        if launch is None or launch == capture:
            continue
        if any(launch.startswith(stage) or capture.startswith(stage) for stage in stages):
            continue
        pairs.append((launch, capture))
    with open(options.out, "w") as writer:
        writer.write("# launch capture: capture D on the launch Q net\n")
        for launch, capture in pairs:
            writer.write(f"{launch} {capture}\n")
    say(f"{len(pairs)} of {len(flops)} flip-flops take D straight from another flip-flop's Q")
    if not pairs:
        fail("no direct register-to-register path in the netlist")


# Copy an SDF file with one field of every triple in all three places, for the timer
def field(options):
    position = FIELDS[options.field]
    with open(options.sdf) as reader, open(options.out, "w") as writer:
        for line in reader:
            writer.write(TRIPLE.sub(lambda match: "({0}:{0}:{0})".format(match.group(position + 1)), line))


def read_paths(name):
    paths = {}
    for line in open(name):
        if line.startswith("#"):
            continue
        field = line.split()
        if len(field) != 10:
            fail(f"unparsed line in {name}: {line.strip()}")
        launch, capture, transition = field[:3]
        if "-" in field[3:]:
            continue
        paths.setdefault((launch, capture), {})[transition] = {
            "launch_clock": field[3], "capture_clock": field[4], "arrival": float(field[5]),
            "edge": float(field[6]), "setup": float(field[7]), "hold": float(field[8]), "slack": float(field[9])}
    return {pair: edges for pair, edges in paths.items() if len(edges) == 2}


def read_checks(name):
    rows = []
    if not os.path.isfile(name):
        fail(f"no list of reported violations, {name}")
    for line in open(name):
        field = line.split()
        if len(field) != 7:
            fail(f"unparsed line in {name}: {line.strip()}")
        rows.append({"time": int(field[0]), "instance": field[1], "check": field[2], "data": int(field[3]),
                     "clock": int(field[4]), "limit": int(field[5]), "verdict": field[6]})
    return rows


# Copy an SDF file with the D setup limits of every candidate capture flip-flop in one clock set just
# under a period, so that each data change followed by a capture edge in the next cycle is reported
def probe(options):
    paths = read_paths(options.paths)
    captures = {capture for (launch, capture), edges in paths.items()
                if all(edge["launch_clock"] == options.clock and edge["capture_clock"] == options.clock
                       for edge in edges.values())}
    if not captures:
        fail(f"no timed candidate path in {options.clock}")
    cell = re.compile(r"^\s*\(INSTANCE\s+(\S*)\s*\)")
    setup = re.compile(r"^(\s*\(SETUP\s+\((?:posedge|negedge)\s+D\)\s+\(posedge\s+CLK\)\s+)\([^()\s]+\)(.*)$")
    limit = f"({options.limit:.4f}:{options.limit:.4f}:{options.limit:.4f})"
    current = None
    changed = 0
    with open(options.sdf) as reader, open(options.out, "w") as writer:
        for line in reader:
            match = cell.match(line)
            if match:
                current = plain(match.group(1))
            match = setup.match(line)
            if match and current in captures:
                line = match.group(1) + limit + match.group(2) + "\n"
                changed += 1
            writer.write(line)
    say(f"probe: D setup limit {options.limit} ns on {changed} checks of {len(captures)} capture flip-flops in {options.clock}")
    if changed != 2 * len(captures):
        fail(f"{changed} D setup checks found for {len(captures)} flip-flops, expected two each")


# Take the path whose capture flip-flop saw the most judged data changes in the probe run, and raise its
# wire so that the data lands in the middle of the window of its timing check in each transition. The kit's
# flip-flops have negative hold limits, so that window closes before the edge, at the edge plus the hold
# limit, and half the setup value before the edge can lie past it.
def pick(options):
    paths = read_paths(options.paths)
    by_capture = {capture: (launch, capture) for (launch, capture) in paths}
    rows = read_checks(options.checks)
    changes = [row for row in rows if row["verdict"] == "judged" and row["check"] == "$setup"
               and row["instance"] in by_capture]
    if not changes:
        fail(f"no candidate's data changed in the cycle before a capture edge outside the reset windows ({options.checks})")
    counts = {}
    for row in changes:
        counts[row["instance"]] = counts.get(row["instance"], 0) + 1
    chosen = min(changes, key=lambda row: (-counts[row["instance"]], row["data"]))
    launch, capture = by_capture[chosen["instance"]]
    own = sorted((row for row in changes if row["instance"] == capture), key=lambda row: row["clock"])
    last = own[min(options.violations, len(own)) - 1]
    edges = paths[(launch, capture)]
    say(f"{len(changes)} data changes of {len(counts)} candidates were followed by a capture edge in the probe run")
    say(f"path {launch}/Q -> {capture}/D, the most changes ({len(own)}), the first at {chosen['data']} ps with its "
        f"capture edge at {chosen['clock']} ps")
    with open(options.out + ".new", "w") as writer:
        writer.write(f"launch {launch}\ncapture {capture}\nfirst_change {chosen['data']}\nfirst_edge {chosen['clock']}\n")
        writer.write(f"violations {min(options.violations, len(own))}\nend_at {last['clock'] + options.margin}\n")
        for transition in ("rise", "fall"):
            edge = edges[transition]
            opens = edge["edge"] - edge["setup"] - edge["arrival"]
            width = edge["setup"] + min(edge["hold"], 0.0)
            if width <= 0.0:
                fail(f"the {transition} check of {capture} has no window, setup {edge['setup']} ns and hold {edge['hold']} ns")
            amount = opens + width / 2.0
            writer.write(f"{transition} arrival {edge['arrival']:.4f} edge {edge['edge']:.4f} setup {edge['setup']:.4f} "
                         f"hold {edge['hold']:.4f} raise {amount:.4f}\n")
            say(f"{transition}: data at D {edge['arrival']:.4f} ns after the launch edge at the clock pin, capture edge "
                f"{edge['edge']:.4f} ns, setup {edge['setup']:.4f} ns, hold {edge['hold']:.4f} ns, so the window is "
                f"{width:.4f} ns wide and the wire is raised by {edge['edge']:.4f} - {edge['setup']:.4f} - "
                f"{edge['arrival']:.4f} + {width / 2.0:.4f} = {amount:.4f} ns")
    os.replace(options.out + ".new", options.out)


# Raise the one timed path's wire in one transition only, so that only the data changes of that transition land
# in the middle of the window of the capture flip-flop's check, and the other transition keeps its delay
def place(options):
    paths = read_paths(options.paths)
    if len(paths) != 1:
        fail(f"{len(paths)} timed paths in {options.paths}, expected one")
    (launch, capture), edges = next(iter(paths.items()))
    edge = edges[options.transition]
    opens = edge["edge"] - edge["setup"] - edge["arrival"]
    width = edge["setup"] + min(edge["hold"], 0.0)
    if width <= 0.0:
        fail(f"the {options.transition} check of {capture} has no window, setup {edge['setup']} ns and hold {edge['hold']} ns")
    amount = opens + width / 2.0
    with open(options.out + ".new", "w") as writer:
        writer.write(f"launch {launch}\ncapture {capture}\n")
        for transition in ("rise", "fall"):
            timed = edges[transition]
            raised = amount if transition == options.transition else 0.0
            writer.write(f"{transition} arrival {timed['arrival']:.4f} edge {timed['edge']:.4f} setup {timed['setup']:.4f} "
                         f"hold {timed['hold']:.4f} raise {raised:.4f}\n")
    say(f"path {launch}/Q -> {capture}/D, {options.transition} at D {edge['arrival']:.4f} ns after the launch edge, capture "
        f"edge {edge['edge']:.4f} ns, setup {edge['setup']:.4f} ns, hold {edge['hold']:.4f} ns, so the wire's "
        f"{options.transition} is raised by {edge['edge']:.4f} - {edge['setup']:.4f} - {edge['arrival']:.4f} + "
        f"{width / 2.0:.4f} = {amount:.4f} ns")
    os.replace(options.out + ".new", options.out)


def read_path(name):
    path = {}
    for line in open(name):
        field = line.split()
        if field[0] in ("rise", "fall"):
            path[field[0]] = {field[i]: float(field[i + 1]) for i in range(1, len(field), 2)}
        else:
            path[field[0]] = field[1]
    return path


# The fault run must fail on setup violations at the capture flip-flop alone, with the data inside the window
def judge(options):
    path = read_path(options.path)
    capture = path["capture"]
    log = open(options.log).read().splitlines()
    verdicts = [line for line in log if re.match(r"^gls traffic \w+: ", line)]
    if not verdicts or not verdicts[-1].endswith(": FAIL"):
        fail("the run passed with the raised wire")

    # Every reason that the run gave must be the violations or the stop that they caused
    reasons = [line.split(": FAIL, ", 1)[1] for line in verdicts if ": FAIL, " in line]
    strays = [reason for reason in reasons
              if reason not in ("timing violations outside the exemptions", "the bench did not pass")]
    if strays:
        fail(f"the run failed for another reason: {strays[0]}")
    errors = [line for line in log if line.startswith("gls: ERROR at ")]
    ended = any(re.search(r": the run ended at its end time", line) for line in verdicts)
    if "the bench did not pass" in reasons and not ended and not errors:
        fail("the run failed for another reason, the bench ended with no error before its end time")

    # Only the capture flip-flop's setup check may fire outside the exemptions
    rows = [row for row in read_checks(options.checks) if row["verdict"] == "judged"]
    if not rows and ended and not errors:
        fail(f"the run passed up to its end time with the raised wire, no violation at {capture}")
    if not rows:
        fail("the run failed for another reason, no violation outside the exemptions")
    others = [row for row in rows if row["instance"] != capture or row["check"] != "$setup"]
    if others:
        other = others[0]
        fail(f"a violation outside the exemptions is not the setup check at {capture}: {other['check']} on "
             f"{other['instance']} at {other['time']} ps")
    first = min(rows, key=lambda row: row["clock"])
    early = [line for line in errors if float(line.split()[3].rstrip(":")) * 1000.0 < first["clock"]]
    if early:
        fail(f"the bench failed before the first violation: {early[0]}")

    # The data must change inside the window, where the timed delays put it
    lead = first["clock"] - first["data"]
    expected = {transition: (path[transition]["setup"] - min(path[transition]["hold"], 0.0)) * 500.0
                for transition in ("rise", "fall") if path[transition]["raise"] != 0.0}
    nearest = min(expected, key=lambda transition: abs(expected[transition] - lead))
    closes = max(-path[nearest]["hold"] * 1000.0, 0.0)
    say(f"{len(rows)} setup violations at {capture}, the first: D changed at {first['data']} ps and CLK rose at "
        f"{first['clock']} ps with a setup value of {first['limit']} ps, so D changed {lead} ps before the edge")
    if not closes < lead < first["limit"]:
        fail(f"D changed {lead} ps before the edge, outside the window from {first['limit']} to {closes:.0f} ps before it")
    say(f"the {nearest} check's window runs from {first['limit']} to {closes:.0f} ps before the edge, its middle "
        f"{expected[nearest]:.0f} ps as timed, so the simulated change is {lead - expected[nearest]:+.0f} ps off it")
    if abs(lead - expected[nearest]) > options.tolerance:
        fail(f"the simulated data change is over {options.tolerance} ps off the timed one")
    if "first_edge" in path and first["clock"] != int(path["first_edge"]):
        say(f"note: the first violation is at the edge of {first['clock']} ps, the probe's first change was "
            f"captured at {path['first_edge']} ps")
    if "violations" in path:
        say(f"{len(rows)} of the {path['violations']} violations that the probe's data changes foretell, "
            f"{len(errors)} bench errors, none before the first violation")
    else:
        say(f"{len(rows)} violations, {len(errors)} bench errors, none before the first violation")
    if options.inside:
        inside(options, rows)
    if options.after:
        after(options, rows)
    say(f"the run failed on the setup violation at {capture}, as it must")


def read_times(name, kind):
    if not os.path.isfile(name):
        fail(f"no {kind} in {name}")
    return [line.split() for line in open(name) if line.strip()]


# Every judged violation must fall while the reset is asserted
def inside(options, rows):
    times = read_times(options.windows, "reset times")
    spans = []
    for field in times:
        if field[0] == "assert" and field[1] == options.inside:
            spans.append([int(field[2]), None])
        elif field[0] == "release" and field[1] == options.inside and spans:
            spans[-1][1] = int(field[2])
    for row in rows:
        span = [span for span in spans if span[0] <= row["clock"] and (span[1] is None or row["clock"] <= span[1])]
        if not span:
            fail(f"the violation at {row['clock']} ps is not while {options.inside} is asserted")
    first = min(row["clock"] for row in rows)
    say(f"every judged violation fell while {options.inside} was asserted, the first "
        f"{(first - max(span[0] for span in spans if span[0] <= first)) / 1000.0:.3f} ns after its assertion")


# Every judged violation must fall within the given time after a release: an edge at which the synchronizer
# released its domain, or the release of a reset that reaches the register through its data alone. The first must
# follow the synchronizer's first release edge.
def after(options, rows):
    edges = sorted(int(field[2]) for field in read_times(options.releases, "release edges")
                   if field[0] == "release" and field[1].startswith(options.after))
    if not edges:
        fail(f"no release edge of {options.after} in {options.releases}")
    releases = []
    if options.windows:
        releases = sorted(int(field[2]) for field in read_times(options.windows, "reset times") if field[0] == "release")
    first = min(row["clock"] for row in rows)
    if first <= edges[0] or first - edges[0] > options.within:
        fail(f"the first violation at {first} ps is not within {options.within} ps after the first release edge of "
             f"{options.after} at {edges[0]} ps")
    for row in rows:
        earlier = [time for time in edges + releases if time < row["clock"]]
        if not earlier or row["clock"] - max(earlier) > options.within:
            fail(f"the violation at {row['clock']} ps is not within {options.within} ps after a release")
        kind = "edge of " + options.after if max(earlier) in edges else "release of a reset"
        say(f"violation at {row['clock']} ps, {(row['clock'] - max(earlier)) / 1000.0:.3f} ns after the {kind}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("candidates")
    command.add_argument("netlist")
    command.add_argument("synchronizers")
    command.add_argument("out")
    command = commands.add_parser("field")
    command.add_argument("sdf")
    command.add_argument("field", choices=FIELDS)
    command.add_argument("out")
    command = commands.add_parser("probe")
    command.add_argument("sdf")
    command.add_argument("paths")
    command.add_argument("clock")
    command.add_argument("limit", type=float)
    command.add_argument("out")
    command = commands.add_parser("pick")
    command.add_argument("paths")
    command.add_argument("checks")
    command.add_argument("violations", type=int)
    command.add_argument("margin", type=int)
    command.add_argument("out")
    command = commands.add_parser("judge")
    command.add_argument("path")
    command.add_argument("log")
    command.add_argument("checks")
    command.add_argument("tolerance", type=int)
    command.add_argument("--windows", help="the bench's reset times")
    command.add_argument("--inside", help="a reset that every judged violation must fall within")
    command.add_argument("--releases", help="the monitor's release edges")
    command.add_argument("--after", help="a synchronizer that every judged violation must follow")
    command.add_argument("--within", type=int, default=0, help="picoseconds after the synchronizer's release edge")
    command = commands.add_parser("place")
    command.add_argument("paths")
    command.add_argument("transition", choices=("rise", "fall"))
    command.add_argument("out")
    options = parser.parse_args()
    {"candidates": candidates, "field": field, "probe": probe, "pick": pick, "judge": judge,
     "place": place}[options.command](options)


if __name__ == "__main__":
    main()
