#!/usr/bin/env python3
"""Sign-off run behind the hand-off"""

import argparse
import glob
import hashlib
import json
import os
import sys

CORNER_ROLES = ["slow", "typ", "fast"]


class Miss(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# GDS records whose data are time stamps alone: BGNLIB and BGNSTR
STAMP_RECORDS = (0x01, 0x05)


def gds_records(path):
    """Each record of a GDS file as (type, data)."""
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise Miss(f"{path} ends inside a record header at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise Miss(f"{path} has a record of length {length} at byte {at}")
        yield data[at + 2], data[at + 4:at + length]
        at += length


def stamp_free_difference(path, other):
    """The first record in which two GDS files differ beyond their time stamps, or None."""
    ours = gds_records(path)
    theirs = gds_records(other)
    for number, (mine, their) in enumerate(zip(ours, theirs), 1):
        if mine[0] != their[0] or len(mine[1]) != len(their[1]) \
                or (mine[0] not in STAMP_RECORDS and mine[1] != their[1]):
            return f"record {number} (type 0x{mine[0]:02x} against 0x{their[0]:02x})"
    if next(ours, None) is not None or next(theirs, None) is not None:
        return "the record count"
    return None


def load_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise Miss(f"{path} is missing: run `make signoff` first, which writes the sign-off run into {run}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except ValueError as error:
        raise Miss(f"{path} cannot be read: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise Miss(f"{path} has no '{key}' section")
    return report


def figure(report, *names):
    """The first of the named figures that the run recorded."""
    for name in names:
        if name in report["figures"]:
            return name, float(report["figures"][name])
    raise Miss(f"the sign-off report has none of the figures {', '.join(names)}")


def check_items(report, check):
    if check not in report["checks"]:
        raise Miss(f"the sign-off report has no check '{check}'")
    return {item["name"]: item for item in report["checks"][check].get("items", [])}


def judged_file(report, path):
    """Digest of an input of the run, as the run recorded it."""
    if path not in report["inputs"]:
        raise Miss(f"the sign-off report does not list {path} among its inputs")
    return path, report["inputs"][path]


def corner_folder(run, mode, role):
    """The run's timing folder of one mode at the corner of this role (slow_1p08V_125C for slow)."""
    found = sorted(glob.glob(os.path.join(run, "timing", mode, f"{role}_*")))
    if len(found) != 1:
        raise Miss(f"{run}/timing/{mode} holds {len(found)} folders for the {role} corner, not one")
    for name in ("sta.tsv", "effective.sdc"):
        if not os.path.isfile(os.path.join(found[0], name)):
            raise Miss(f"{found[0]}/{name} is missing")
    return found[0]


def say(text):
    print(f"handoff: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder, holding report.json")
    parser.add_argument("--gds", required=True, help="GDS of the hand-off")
    parser.add_argument("--design", default="wellfleet_fec")
    parser.add_argument("--layout-gds", required=True, help="the layout's GDS as the configuration names it")
    parser.add_argument("--layout-def", required=True, help="the layout's DEF as the configuration names it")
    parser.add_argument("--out", required=True, help="record of the run that the hand-off rests on")
    args = parser.parse_args()

    # Read the run's report and its required parts
    report = load_report(args.run)
    say(f"sign-off run {args.run}: verdict {report['verdict']}, signoff {report.get('version', '?')}")
    power_name, power = figure(report, "power_mw")
    start_name, start = figure(report, "peak_from_ns", "bench_peak_from_ns")
    end_name, end = figure(report, "peak_to_ns", "bench_peak_to_ns")
    drops = check_items(report, "ir")
    for rail in ("VDD", "VSS"):
        if f"drop/{rail}" not in drops:
            raise Miss(f"the sign-off report's ir check has no item drop/{rail}")
        for name in (f"{rail}.voltage.csv", f"{rail}.current.csv"):
            if not os.path.isfile(os.path.join(args.run, "ir", name)):
                raise Miss(f"{args.run}/ir/{name} is missing")
    folders = [corner_folder(args.run, "func", role) for role in CORNER_ROLES]

    # The run must have judged the layout that the views were written from
    gds_input, gds_digest = judged_file(report, args.layout_gds)
    def_input, def_digest = judged_file(report, args.layout_def)
    if not os.path.isfile(args.gds):
        raise Miss(f"{args.gds} is missing")
    digest = sha256(args.gds)
    if digest == gds_digest:
        say(f"the hand-off GDS is the layout that the run judged (sha256 {digest[:12]})")
    else:
        # A GDS merged with time stamps, as before release 1.4, matches the hand-off's except in them
        if not os.path.isfile(args.layout_gds) or sha256(args.layout_gds) != gds_digest:
            raise Miss(f"{args.gds} is not the layout that the sign-off run judged ({gds_input} then had sha256 "
                       f"{gds_digest[:12]}, the hand-off's GDS has {digest[:12]}): run `make signoff` on this layout first")
        difference = stamp_free_difference(args.gds, args.layout_gds)
        if difference:
            raise Miss(f"{args.gds} differs from {args.layout_gds}, which the sign-off run judged, in {difference}: "
                       f"run `make signoff` on this layout first")
        say(f"the hand-off GDS is the layout that the run judged, sha256 {gds_digest[:12]}, but for its time stamps "
            f"(sha256 {digest[:12]})")
    layout_def = os.path.join(args.run, "layout", "final.def")
    if not os.path.isfile(layout_def) or sha256(layout_def) != def_digest:
        raise Miss(f"{layout_def} is missing or is not the DEF that the run judged ({def_input})")

    # Record what the hand-off rests on
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write(f"sign-off run: {os.path.abspath(args.run)}\n")
        stream.write(f"report: {os.path.abspath(os.path.join(args.run, 'report.json'))}\n")
        stream.write(f"verdict: {report['verdict']}\n")
        stream.write(f"signoff version: {report.get('version', '?')}\n")
        stream.write(f"layout judged: {gds_input} sha256 {gds_digest}\n")
        stream.write(f"layout judged: {def_input} sha256 {def_digest}\n")
        stream.write(f"{power_name}: {power:.4f}\n{start_name}: {start:.3f}\n{end_name}: {end:.3f}\n")
        for folder in folders:
            stream.write(f"timing: {os.path.abspath(folder)}\n")
    say(f"record of the run in {args.out}")
    if report["verdict"] != "PASS":
        say(f"note: the run's verdict is {report['verdict']}, so the hand-off is not signed off")


if __name__ == "__main__":
    try:
        main()
    except Miss as miss:
        say(f"FAIL: {miss}")
        sys.exit(1)
