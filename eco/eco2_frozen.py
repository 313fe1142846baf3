#!/usr/bin/env python3
"""Sign-off exceptions of the release 1.2 ECO: the [frozen] except list of signoff/nereid_sova_eco2.toml, from the plan."""

import argparse
import re
import sys

BEGIN = "# Removed cells, written by eco/eco2_frozen.py from eco/eco2_plan.tsv"
END = "# End of the removed cells"


def fail(message):
    print(f"FAIL eco2 exceptions: {message}")
    sys.exit(1)


def planned_cells(path):
    cells = []
    with open(path) as plan:
        for line in plan:
            if line.startswith("#") or line.startswith("port\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: line {line.strip()!r} has {len(fields)} fields, 6 expected")
            cells.append(fields[2])
    if not cells:
        fail(f"{path} lists no cell")
    if len(set(cells)) != len(cells):
        fail(f"{path} lists a cell twice")
    return cells


def resized_cells(path):
    cells = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 3:
                fail(f"{path}: line {line.strip()!r} is not a cell, a master and a reason")
            cells.append(fields[0])
    return cells


def block(cells):
    lines = [BEGIN, "except = ["]
    for start in range(0, len(cells), 8):
        lines.append("  " + " ".join(f'"{name}",' for name in cells[start:start + 8]))
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan")
    parser.add_argument("resize")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list is not the plan's")
    args = parser.parse_args()

    cells = planned_cells(args.plan)
    if set(cells) & set(resized_cells(args.resize)):
        fail(f"a cell of {args.resize} is also removed by {args.plan}")
    cells = sorted(cells, key=lambda name: (len(name), name))
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.DOTALL)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{args.config} holds {len(found)} lists of removed cells, one expected")
    wanted = block(cells)
    if args.check:
        if found[0] != wanted:
            fail(f"the except list of {args.config} is not the {len(cells)} cells of {args.plan}")
        print(f"PASS eco2 exceptions: {args.config} excepts exactly the {len(cells)} removed cells")
        return
    with open(args.config, "w") as config:
        config.write(pattern.sub(lambda match: wanted, text))
    print(f"eco2 exceptions: {len(cells)} cells written to {args.config}")


if __name__ == "__main__":
    main()
