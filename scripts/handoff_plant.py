#!/usr/bin/env python3
"""Faulty copies of hand-off views for the tests of the hand-off checks."""

import argparse
import re
import struct
import sys


def lef_faults(source, target, pin, supply, supply_layers, obs_layer):
    """Moves one signal pin to another layer, strips a supply pin's shapes on the named layers and
    drops the obstruction of one layer."""
    lines = open(source).read().splitlines(keepends=True)
    out = []
    block = None
    skipping = False
    planted = {"pin": 0, "supply": 0, "obs": 0}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            block = words[1]
        elif words[:1] == ["OBS"]:
            block = "OBS"
        elif words[:1] == ["END"] and block in (words[1:2] + ["OBS"]):
            block = None
        if words[:1] == ["LAYER"] or words[:1] == ["END"]:
            skipping = False
        if block == pin and words[:1] == ["LAYER"]:
            line = line.replace(words[1], "M3")
            planted["pin"] += 1
        elif block == supply and words[:1] == ["LAYER"] and words[1] in supply_layers:
            skipping = True
            planted["supply"] += 1
            continue
        elif block == "OBS" and words[:1] == ["LAYER"] and words[1] == obs_layer:
            skipping = True
            planted["obs"] += 1
            continue
        if skipping:
            continue
        out.append(line)
    if not all(planted.values()):
        sys.exit(f"handoff_plant: nothing planted for {[key for key, value in planted.items() if not value]}")
    open(target, "w").write("".join(out))
    print(f"planted in {target}: {pin} on M3, {supply} without {', '.join(supply_layers)}, no OBS on {obs_layer}")


def gds_empty_cell(source, target, cell_name):
    """Clears one cell of its shapes and instances, leaving an empty reference."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"handoff_plant: {source} has no cell {cell_name}")
    cell.prune_subcells()
    cell.clear_shapes()
    layout.write(target)
    print(f"planted in {target}: {cell_name} emptied")


def gds_repeat_name(source, target, cell_name):
    """Writes one structure's records, BGNSTR to ENDSTR, twice at byte level."""
    data = open(source, "rb").read()
    position = 0
    start = name = None
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        if record == 0x05:
            start = position
        elif record == 0x06:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
        elif record == 0x07 and name == cell_name:
            end = position + length
            open(target, "wb").write(data[:end] + data[start:end] + data[end:])
            print(f"planted in {target}: structure {cell_name} written twice")
            return
        position += length
    sys.exit(f"handoff_plant: {source} has no structure {cell_name}")


def double_cell(source, target, cell_name):
    """Inserts every shape of one cell a second time, as a merge of two equal definitions does."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"handoff_plant: {source} has no cell {cell_name}")
    for index in layout.layer_indexes():
        shapes = [shape.dup() for shape in cell.shapes(index).each()]
        for shape in shapes:
            cell.shapes(index).insert(shape)
    layout.write(target)
    print(f"planted in {target}: shapes of {cell_name} doubled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("source")
    lef.add_argument("target")
    lef.add_argument("--pin", required=True)
    lef.add_argument("--supply", required=True)
    lef.add_argument("--supply-layers", nargs="+", required=True)
    lef.add_argument("--obs-layer", required=True)
    gds = commands.add_parser("gds-empty-cell")
    gds.add_argument("source")
    gds.add_argument("target")
    gds.add_argument("--cell", required=True)
    for command in ("gds-repeat-name", "gds-double-cell"):
        gds = commands.add_parser(command)
        gds.add_argument("source")
        gds.add_argument("target")
        gds.add_argument("--cell", required=True)
    args = parser.parse_args()

    if args.command == "lef":
        lef_faults(args.source, args.target, re.sub(r"\\", "", args.pin), args.supply, args.supply_layers,
                   args.obs_layer)
    elif args.command == "gds-repeat-name":
        gds_repeat_name(args.source, args.target, args.cell)
    elif args.command == "gds-double-cell":
        double_cell(args.source, args.target, args.cell)
    else:
        gds_empty_cell(args.source, args.target, args.cell)


if __name__ == "__main__":
    main()
