"""Decoupling cell capacitance"""

import argparse
import math
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
NETLIST = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
MODELS = os.path.join(KIT, "libs.tech", "ngspice", "models", "cornerMOSlv.lib")
OSDI = [os.path.join(KIT, "libs.tech", "ngspice", "osdi", name) for name in ("psp103.osdi", "psp103_nqs.osdi")]

# Corner, model section and temperature in C
CORNERS = [("typical", "mos_tt", 25), ("slow", "mos_ss", 125), ("fast", "mos_ff", -40)]
COLUMNS = ["cell", "corner", "temperature_c", "capacitance_ff", "leakage_na"]
AC_VOLTS = 1e-3


class Failure(Exception):
    pass


def say(text):
    print(f"decap: {text}", flush=True)


def require_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} is missing")


def check_subcircuit(netlist, cell):
    pattern = re.compile(rf"^\.subckt\s+{re.escape(cell)}\s", re.IGNORECASE)
    with open(netlist, errors="replace") as stream:
        if not any(pattern.match(line) for line in stream):
            raise Failure(f"{netlist} has no subcircuit {cell}")


def check_section(models, section):
    pattern = re.compile(rf"^\.lib\s+{re.escape(section)}\s*$", re.IGNORECASE)
    with open(models, errors="replace") as stream:
        if not any(pattern.match(line) for line in stream):
            raise Failure(f"{models} has no section {section}")


def write_deck(path, cell, corner, section, temperature, args):
    # Load the compact models before the netlist is read, since the kit's devices are built on them
    osdi_lines = "".join(f"pre_osdi {file}\n" for file in args.osdi)
    text = f"""* {cell} supply capacitance and leakage, {corner} corner
.lib {args.models} {section}
.include {args.netlist}
.temp {temperature}

vsupply vdd 0 dc {args.supply} ac {AC_VOLTS}
xcell vdd 0 {cell}

.control
{osdi_lines}op
let leakage = -i(vsupply)
print leakage
ac lin 1 {args.frequency} {args.frequency}
let capacitance = imag(-i(vsupply)) / (2 * pi * {args.frequency} * {AC_VOLTS})
print capacitance
.endc
.end
"""
    with open(path, "w") as stream:
        stream.write(text)


def run_deck(ngspice, deck, log):
    # Skip any .spiceinit, so that the deck alone says what is loaded
    command = [ngspice, "-n", "-b", os.path.basename(deck)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=os.path.dirname(deck), stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=300).returncode
    except FileNotFoundError:
        raise Failure(f"{ngspice} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{deck} ran past 300 s")
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    errors = [index for index, line in enumerate(lines) if "error" in line.lower()]
    if status != 0 or errors:
        detail = " ".join(line.strip() for line in lines[errors[0]:errors[0] + 2]) if errors else "no error line"
        raise Failure(f"ngspice exited {status} on {deck} ({detail}), see {log}")
    return lines


def read_value(lines, name, log):
    pattern = re.compile(rf"^{name}\s*=\s*(\S+)\s*$")
    found = [match.group(1) for match in map(pattern.match, lines) if match]
    if len(found) != 1:
        raise Failure(f"{log} has {len(found)} lines giving {name}, not 1")
    try:
        value = float(found[0])
    except ValueError:
        raise Failure(f"{log} gives {name} = {found[0]}, which is no number")
    if not math.isfinite(value) or value <= 0:
        raise Failure(f"{log} gives {name} = {found[0]}, which is not a positive finite number")
    return value


def measure(args):
    args.netlist = os.path.abspath(args.netlist)
    args.models = os.path.abspath(args.models)
    args.osdi = [os.path.abspath(file) for file in args.osdi]
    for path, what in [(args.netlist, "netlist"), (args.models, "model file")] + [(file, "model library") for file in args.osdi]:
        require_file(path, what)
    for cell in args.cells:
        check_subcircuit(args.netlist, cell)
    for _, section, _ in CORNERS:
        check_section(args.models, section)

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "capacitance.tsv")
    if os.path.exists(table):
        os.remove(table)

    rows = []
    for cell in args.cells:
        for corner, section, temperature in CORNERS:
            deck = os.path.join(os.path.abspath(args.out), f"{cell}_{corner}.cir")
            log = os.path.join(os.path.abspath(args.out), f"{cell}_{corner}.log")
            write_deck(deck, cell, corner, section, temperature, args)
            say(f"{cell} {corner} ({section}, {temperature} C, {args.supply} V): running {deck}")
            lines = run_deck(args.ngspice, deck, log)
            capacitance = read_value(lines, "capacitance", log) * 1e15
            leakage = read_value(lines, "leakage", log) * 1e9
            rows.append([cell, corner, str(temperature), f"{capacitance:.3f}", f"{leakage:.4g}"])
            say(f"{cell} {corner}: {capacitance:.3f} fF, {leakage:.4g} nA")

    # Write the table only once every run has passed
    with open(table + ".new", "w") as stream:
        for row in [COLUMNS] + rows:
            stream.write("\t".join(row) + "\n")
    os.replace(table + ".new", table)

    widths = [max(len(row[index]) for row in [COLUMNS] + rows) for index in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    say(f"wrote {table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the decks, logs and table")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--netlist", default=NETLIST, help="the kit's cell netlist in SPICE")
    parser.add_argument("--models", default=MODELS, help="the kit's low-voltage MOS corner file")
    parser.add_argument("--osdi", nargs="+", default=OSDI, help="compiled compact models")
    parser.add_argument("--supply", type=float, default=1.2, help="volts between VDD and VSS")
    parser.add_argument("--frequency", type=float, default=1e6, help="Hz")
    parser.add_argument("--ngspice", default="ngspice")
    args = parser.parse_args()

    try:
        measure(args)
    except (Failure, OSError) as failure:
        say(f"FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
