#!/usr/bin/env python3
"""Figures of the hand-off SDC against those of the constraints, one line a figure."""

import argparse
import math
import sys

SLACK_TOLERANCE_PS = 0.1


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            print(f"FAIL inputs: {path} line {number} is not a figure: {line!r}")
            sys.exit(1)
        name, value = words
        try:
            figures[name] = math.inf if value == "INF" else float(value)
        except ValueError:
            print(f"FAIL inputs: {path} line {number} has no number: {line!r}")
            sys.exit(1)
    if not figures:
        print(f"FAIL inputs: {path} holds no figures")
        sys.exit(1)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    args = parser.parse_args()

    reference = read_figures(args.reference)
    candidate = read_figures(args.candidate)
    failures = 0
    for name in sorted(set(reference) | set(candidate)):
        item = f"hand-off SDC {args.label} {name}"
        if name not in reference or name not in candidate:
            side = "constraints" if name not in reference else "hand-off SDC"
            print(f"FAIL {item}: missing from the {side} figures")
            failures += 1
            continue
        expected, found = reference[name], candidate[name]
        if name.startswith("timed_endpoints"):
            ok = expected == found
            detail = f"{found:.0f} against {expected:.0f}"
        else:
            ok = expected == found or abs(expected - found) <= SLACK_TOLERANCE_PS
            detail = f"{found:.3f} ps against {expected:.3f} ps"
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        failures += 0 if ok else 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
