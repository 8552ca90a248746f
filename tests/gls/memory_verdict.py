#!/usr/bin/env python3
# Judge a memory test run that must fail on its fault

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Judge a memory test run that must fail on its fault")
    parser.add_argument("log")
    parser.add_argument("--status", help="TEST_STATUS that the fault must leave, such as 0x00b6")
    parser.add_argument("--address", type=int, help="TEST_ADDRESS that the fault must leave")
    parser.add_argument("--violations-on", help="instances whose names begin so must take every violation")
    arguments = parser.parse_args()

    lines = open(arguments.log).read().splitlines()
    errors = [line for line in lines if line.startswith("gls: ERROR")]
    misses = [line for line in lines if re.match(r"^gls memory \w+: FAIL, ", line)]
    violations = [line for line in lines if re.match(r"^gls memory \w+: violation ", line)]
    expected_errors = []
    expected_misses = []
    problems = []

    # The bench reached the end of the test
    if not any(re.match(r"^gls: TEST_STATUS reads 0x[0-9a-f]{4} at poll \d+$", line) for line in lines):
        problems.append("the bench never read DONE")

    # A stuck bit leaves FAIL with the macro and the first failing address
    if arguments.status:
        expected_errors.append(f"TEST_STATUS reads {arguments.status} at the end of the test")
        expected_misses.append("FAIL, the bench did not pass")
    if arguments.address is not None:
        expected_errors.append(f"TEST_ADDRESS reads 0x{arguments.address:04x}, expected 0x0000")
    for text in expected_errors:
        if not any(text in line for line in errors):
            problems.append(f"no error '{text}'")

    # Late read data leave timing violations at the capture flip-flops alone
    if arguments.violations_on:
        expected_misses.append("FAIL, timing violations outside the exemptions")
        if not violations:
            problems.append(f"no timing violation at {arguments.violations_on}")
        elsewhere = [line for line in violations if f" on {arguments.violations_on}" not in line]
        if elsewhere:
            problems.append(f"{len(elsewhere)} violations elsewhere, the first: {elsewhere[0]}")

    # Nothing else failed
    others = [line for line in errors if not any(text in line for text in expected_errors)]
    if others:
        problems.append(f"{len(others)} other bench errors, the first: {others[0]}")
    others = [line for line in misses if not any(line.endswith(text) for text in expected_misses)]
    if others:
        problems.append(f"the run failed for another reason: {others[0]}")

    for line in errors + violations[:4]:
        print(f"memory verdict: {line}")
    if problems:
        for problem in problems:
            print(f"memory verdict: FAIL, {problem}")
        return 1
    reasons = expected_errors + ([f"{len(violations)} violations at {arguments.violations_on}"] if violations else [])
    print(f"memory verdict: {arguments.log} failed on {' and '.join(reasons)}, and on nothing else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
