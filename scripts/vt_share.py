#!/usr/bin/env python3
"""Threshold-voltage mix of the tile, the top's own cells and the whole macro, against the SLVT limit."""

import argparse
import csv
import re
import sys

LIMIT_PCT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Taps, fill and decap are physical cells, left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^fakeram7_\w+$")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.DOTALL)


def read_netlist(path, modules):
    """Adds each module of a structural netlist as {cell: count}."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL inputs: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    found = re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.DOTALL)
    if not found:
        sys.exit(f"FAIL inputs: no module in {path}")
    unparsed = []
    for name, body in found:
        cells = {}
        # The header up to the first ';' is the port list
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or DECLARATION.match(statement) or statement.startswith("`"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                unparsed.append(statement.split("\n")[0][:80])
                continue
            cell = match.group(1)
            cells[cell] = cells.get(cell, 0) + 1
        modules[name] = cells
    if unparsed:
        sys.exit(f"FAIL inputs: {len(unparsed)} statements of {path} not understood, such as '{unparsed[0]}'")


def count(module, modules, stop, seen=()):
    """Standard cells by flavour under a module, and the instances of each stop module."""
    if module in seen:
        sys.exit(f"FAIL inputs: module {module} instantiates itself")
    totals = {flavour: 0 for flavour in FLAVOURS}
    stops = {}
    for cell, number in modules[module].items():
        match = STANDARD_CELL.match(cell)
        if cell in stop:
            stops[cell] = stops.get(cell, 0) + number
        elif PHYSICAL.match(cell) or MACROS.match(cell):
            continue
        elif match:
            totals[match.group(1)] += number
        elif cell in modules:
            inner, inner_stops = count(cell, modules, stop, seen + (module,))
            for flavour in totals:
                totals[flavour] += number * inner[flavour]
            for name, inner_number in inner_stops.items():
                stops[name] = stops.get(name, 0) + number * inner_number
        else:
            sys.exit(f"FAIL inputs: {cell} in {module} is neither a kit cell, an SRAM nor a module read")
    return totals, stops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="netlist of sova_tile")
    parser.add_argument("--top", required=True, help="netlist of nereid_sova")
    parser.add_argument("--label", default="", help="what the netlists are, for the output")
    parser.add_argument("--csv", help="file for the figures")
    args = parser.parse_args()

    modules = {}
    read_netlist(args.tile, modules)
    if "sova_tile" not in modules:
        sys.exit(f"FAIL inputs: no module sova_tile in {args.tile}")
    read_netlist(args.top, modules)
    if "nereid_sova" not in modules:
        sys.exit(f"FAIL inputs: no module nereid_sova in {args.top}")

    tile, _ = count("sova_tile", modules, stop=set())
    top, stops = count("nereid_sova", modules, stop={"sova_tile"})
    tiles = stops.get("sova_tile", 0)
    if tiles == 0:
        sys.exit("FAIL inputs: the top holds no sova_tile")
    macro = {flavour: top[flavour] + tiles * tile[flavour] for flavour in FLAVOURS}
    levels = [("sova_tile", tile), ("nereid_sova own", top), (f"macro, {tiles} tiles", macro)]

    print(f"Threshold-voltage mix{', ' + args.label if args.label else ''}")
    print(f"{'level':<20} {'cells':>9}" + "".join(f" {name:>15}" for name in FLAVOURS.values()))
    rows = []
    for name, totals in levels:
        cells = sum(totals.values())
        shares = {flavour: 100.0 * totals[flavour] / cells if cells else 0.0 for flavour in FLAVOURS}
        print(f"{name:<20} {cells:>9,}" + "".join(f" {totals[f]:>8,} {shares[f]:5.1f}%" for f in FLAVOURS))
        rows.append((name, cells, totals, shares))

    failures = 0
    for name, cells, totals, shares in rows:
        ok = cells > 0 and shares["SL"] <= LIMIT_PCT
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} SLVT share {name}: {shares['SL']:.1f}% of {cells:,} cells, "
              f"limit {LIMIT_PCT:.0f}%")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "cells"] + [f"{n.lower()}_cells" for n in FLAVOURS.values()]
                            + [f"{n.lower()}_pct" for n in FLAVOURS.values()])
            for name, cells, totals, shares in rows:
                writer.writerow([name, cells] + [totals[f] for f in FLAVOURS]
                                + [f"{shares[f]:.2f}" for f in FLAVOURS])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
