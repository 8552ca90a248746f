"""SRAM accesses in scan test"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "tests", "shift"))
from activity import Netlist, WorkloadError, memory_macros, read_header, read_windows, variable_bits  # noqa: E402

PINS = ["A_CLK", "A_MEN", "A_WEN", "A_REN", "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
KINDS = ["port_enable", "bist_enable", "port_access", "bist_access", "bist_selected", "unknown"]


class Miss(Exception):
    pass


def say(text):
    print(f"shift access: {text}", flush=True)


def macro_nets(netlist):
    """Each macro's clock and enable pins, as net names or constants."""
    instances = {instance["name"]: instance for instance in netlist.module["instances"]}
    macros = []
    for macro in memory_macros(netlist):
        pins = {}
        for pin in PINS:
            bits = instances[macro["name"]]["pins"].get(pin, [])
            if len(bits) != 1:
                raise Miss(f"{macro['name']}: pin {pin} is not connected to one net")
            pins[pin] = bits[0]
        macros.append({"name": macro["name"], "cell": macro["cell"], "pins": pins})
    return macros


def constant(net):
    """The value of a constant connection, or None for a net."""
    text = net.replace(" ", "")
    if text in ("1'b0", "1'h0"):
        return "0"
    if text in ("1'b1", "1'h1"):
        return "1"
    return None


def classify(clock, state):
    """Kinds that an edge of one clock pin falls under, from the pins' values just before it."""
    men, wen, ren, bist_en, bist_men, bist_wen, bist_ren = state
    if clock == "A_CLK":
        if any(value not in ("0", "1") for value in (men, wen, ren, bist_en)):
            return ["unknown"]
        kinds = ["port_enable"] if men == "1" else []
        # The macro's model takes the BIST port's pins when A_BIST_EN is high, and the functional ones otherwise
        if bist_en == "0" and men == "1" and "1" in (wen, ren):
            kinds.append("port_access")
        return kinds
    if any(value not in ("0", "1") for value in (bist_en, bist_men, bist_wen, bist_ren)):
        return ["unknown"]
    kinds = ["bist_enable"] if bist_men == "1" else []
    if bist_en == "1":
        kinds.append("bist_selected")
    if bist_en == "1" and bist_men == "1" and "1" in (bist_wen, bist_ren):
        kinds.append("bist_access")
    return kinds


def count(netlist_path, dump, windows_path, scope):
    try:
        netlist = Netlist(netlist_path, "wellfleet_fec")
        macros = macro_nets(netlist)
        windows = read_windows(windows_path)
    except WorkloadError as error:
        raise Miss(str(error))
    if not macros:
        raise Miss(f"{netlist_path} holds no memory macro")
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        raise Miss(f"the dump {dump} is missing or empty")
    nets = {net for macro in macros for net in macro["pins"].values() if constant(net) is None}
    say(f"{len(macros)} macros in {netlist_path}, {len(windows)} windows, reading {dump}")

    handle = open(dump)
    try:
        variables, unit = read_header(handle, scope)
    except WorkloadError as error:
        raise Miss(f"{dump}: {error}")
    codes = {}
    for code, width, name, span in variables:
        for bit in variable_bits(name, width, span):
            if bit in nets and width == 1:
                codes.setdefault(code, []).append(bit)
    missing = nets - {bit for bits in codes.values() for bit in bits}
    if missing:
        raise Miss(f"the dump has no scalar for the macro nets {sorted(missing)[:4]}")
    limits = [(window["from"] * 1000 // unit, window["to"] * 1000 // unit) for window in windows]
    settled = {net: None for net in nets}
    latest = dict(settled)
    tallies = [{macro["name"]: dict.fromkeys(KINDS + ["edges", "bist_edges"], 0) for macro in macros} for _ in windows]
    first_seen = {}
    time = 0

    def value(net, values):
        fixed = constant(net)
        return fixed if fixed is not None else values[net]

    def close_step():
        for macro in macros:
            pins = macro["pins"]
            clocks = [pin for pin in ("A_CLK", "A_BIST_CLK")
                      if value(pins[pin], settled) == "0" and value(pins[pin], latest) == "1"]
            if not clocks:
                continue
            for number, (start, end) in enumerate(limits):
                if start <= time < end:
                    tally = tallies[number][macro["name"]]
                    state = tuple(value(pins[pin], settled) for pin in PINS if pin not in ("A_CLK", "A_BIST_CLK"))
                    for clock in clocks:
                        tally["edges" if clock == "A_CLK" else "bist_edges"] += 1
                        for kind in classify(clock, state):
                            tally[kind] += 1
                            if kind != "bist_selected":
                                first_seen.setdefault((macro["name"], kind), time * unit / 1e6)
        settled.update(latest)

    for line in handle:
        if line.startswith("#"):
            close_step()
            time = int(line[1:])
        elif line[:1] in "01xzXZ" and len(line) > 2:
            for bit in codes.get(line[1:].strip(), ()):
                latest[bit] = line[0].lower()
        elif line.startswith("$dumpoff"):
            raise Miss("the dump was switched off during the run")
    close_step()
    handle.close()
    return macros, windows, tallies, first_seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sim", required=True, help="folder of the shift workload's simulation")
    parser.add_argument("--scope", default="shift_tb.dut")
    parser.add_argument("--macros", type=int, required=True, help="number of macros the design holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Take only the dump of this netlist's simulation
    listing = os.path.join(args.sim, "files.f")
    if not os.path.isfile(listing) or args.netlist not in open(listing).read().split():
        raise Miss(f"{listing} does not list {args.netlist}, so the dump is of another netlist")
    macros, windows, tallies, first_seen = count(args.netlist, os.path.join(args.sim, "shift.vcd"),
                                                 os.path.join(args.sim, "windows.txt"), args.scope)
    misses = []
    if len(macros) != args.macros:
        misses.append(f"{len(macros)} macros in the netlist, not {args.macros}")

    # Judge each window: every clock edge seen, no enable high, no access, nothing unknown
    lines = ["SRAM accesses in scan shift and capture", "", f"Netlist {args.netlist}", f"Dump {args.sim}/shift.vcd", "",
             "Each rising edge of A_CLK and of A_BIST_CLK is judged on the pins' values just before it.",
             "At A_CLK, a port access has A_BIST_EN low, A_MEN high and A_WEN or A_REN high. At A_BIST_CLK, a BIST",
             "access has A_BIST_EN, A_BIST_MEN and A_BIST_WEN or A_BIST_REN high.", ""]
    header = f"{'Window':<8}{'Cycles':>8}{'Edges':>8}" + "".join(f"{kind:>15}" for kind in KINDS)
    lines.append(header)
    for number, window in enumerate(windows):
        cycles = window["shifts"] + window["captures"]
        sums = {kind: sum(tally[kind] for tally in tallies[number].values()) for kind in KINDS + ["edges", "bist_edges"]}
        lines.append(f"{window['number']:<8}{cycles:>8}{sums['edges'] + sums['bist_edges']:>8}"
                     + "".join(f"{sums[kind]:>15}" for kind in KINDS))
        say(f"window {window['number']}: {cycles} cycles, {sums['edges'] + sums['bist_edges']} macro clock edges, "
            + ", ".join(f"{kind} {sums[kind]}" for kind in KINDS))
        for name, tally in tallies[number].items():
            if tally["edges"] != cycles or tally["bist_edges"] != cycles:
                misses.append(f"window {window['number']}: {name} saw {tally['edges']} A_CLK and {tally['bist_edges']} "
                              f"A_BIST_CLK edges, not its {cycles} cycles")
            for kind in ["port_access", "bist_access", "port_enable", "bist_enable", "unknown"]:
                if tally[kind]:
                    misses.append(f"window {window['number']}: {name} has {kind} at {tally[kind]} edges")
    lines.append("")
    for (name, kind), at in sorted(first_seen.items(), key=lambda item: item[1]):
        lines.append(f"First {kind} of {name} at {at:.3f} ns")
    lines += ["", "Result: " + ("PASS" if not misses else "FAIL"), *[f"  {miss}" for miss in misses[:40]]]
    if len(misses) > 40:
        lines.append(f"  and {len(misses) - 40} more")
    path = os.path.join(args.out, "shift_access.rpt")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"report {path}")
    if misses:
        raise Miss(f"{len(misses)} misses, the first: {misses[0]}")
    say(f"PASS: no macro enabled or accessed at any clock edge of {len(windows)} windows")


if __name__ == "__main__":
    try:
        main()
    except (Miss, WorkloadError) as miss:
        say(f"FAIL: {miss}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL: the check crashed: {error!r}")
        raise
