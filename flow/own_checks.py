"""Own checks of one layout, judged against signoff/pending"""

import argparse
import re
import subprocess
import sys

ITEM_LINE = re.compile(r"^.+?: FAIL item (\S+) ([0-9.]+)%$")
RESULT_LINE = re.compile(r"^.+?: result: FAIL, (\d+) items over [0-9.]+%, (\d+) other misses$")
FIGURE = re.compile(r"^([0-9.]+)%$")


def read_rows(path, prefix):
    """The pending rows of one check as (key, item, figure, reason), and the rows that can't be read."""
    rows, unread = [], []
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 2)
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key != prefix and not key.startswith(prefix + ":"):
                continue
            item = key[len(prefix) + 1:]
            figure = FIGURE.match(words[1]) if len(words) > 1 else None
            if not item or not figure or len(words) < 3:
                unread.append(key)
                continue
            rows.append((key, item, float(figure.group(1)), words[2].strip()))
    return rows, unread


def judge(log_path, rows):
    """Excuse the failed items that a row names, up to its figure. Returns the open rows and the reasons
    why the failure stands, where it does."""
    lines = open(log_path, errors="replace").read().splitlines()
    items = [ITEM_LINE.match(line).groups() for line in lines if ITEM_LINE.match(line)]
    results = [RESULT_LINE.match(line).groups() for line in lines if RESULT_LINE.match(line)]
    if len(results) != 1:
        return [], ["the check gave no list of failed items, so no row can excuse it"]
    listed, others = (int(value) for value in results[0])
    stands = []
    if others:
        stands.append(f"{others} failures that name no item")
    if listed != len(items):
        stands.append(f"the check listed {len(items)} of its {listed} failed items")
    opened = []
    for item, figure in items:
        row = next((row for row in rows if row[1] == item), None)
        if row is None:
            stands.append(f"{item} at {figure}% is on no row")
        elif float(figure) > row[2]:
            stands.append(f"{item} at {figure}% is over its row's {row[2]:g}%")
        elif row[0] not in opened:
            opened.append(row[0])
    return opened, stands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", required=True, help="the layout's name in pending rows, such as rev2")
    parser.add_argument("--label", required=True, help="what each printed line begins with")
    parser.add_argument("--target", required=True, help="make target of a check, less the check's name")
    parser.add_argument("--log", required=True, help="log path of a check, less the check's name and .log")
    parser.add_argument("--make", default="make")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("checks", nargs="+")
    args = parser.parse_args()

    failed, open_rows = [], []
    for check in args.checks:
        print(f"{args.label}: {check}", flush=True)
        log_path = f"{args.log}{check}.log"
        with open(log_path, "w") as log:
            code = subprocess.run(args.make.split() + ["--no-print-directory", f"{args.target}{check}"],
                                  stdout=log, stderr=subprocess.STDOUT).returncode
        rows, unread = read_rows(args.pending, f"{args.set}-{check}")
        for key in unread:
            print(f"{args.label}: {check}: row {key} names no item or no figure, so it excuses nothing")

        # Judge the check
        if code == 0:
            print(f"{args.label}: {check} PASS")
            for key, _, figure, _ in rows:
                print(f"{args.label}: {check}: nothing failed under row {key} ({figure:g}%)")
            continue
        opened, stands = judge(log_path, rows)
        if stands:
            print("\n".join(open(log_path, errors="replace").read().splitlines()[-10:]))
            for reason in stands[:20]:
                print(f"{args.label}: {check}: {reason}")
            if len(stands) > 20:
                print(f"{args.label}: {check}: {len(stands) - 20} more reasons, as above")
            print(f"{args.label}: {check} FAIL", flush=True)
            failed.append(check)
        else:
            for key in opened:
                print(f"{args.label}: {check} OPEN under row {key}")
            open_rows += opened

    # Only a run in which every check passed is passed
    if failed:
        print(f"{args.label}: FAIL, {' '.join(failed)}")
        return 1
    if open_rows:
        print(f"{args.label}: not passed, open rows {', '.join(open_rows)}")
        return 1
    print(f"{args.label}: PASS, {len(args.checks)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
