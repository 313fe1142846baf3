#!/usr/bin/env python3
"""Abutment pin check: every bus pin on the west edge faces its partner on the east edge, in the DEF and the LEF."""

import argparse
import re
import sys

BUS_PIN = re.compile(r"^(smp|rel)_(in|out)_(valid|sync|data\[\d+\])$")

# DEF orientations as (x, y) -> (x', y')
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail_inputs(message):
    print(f"FAIL inputs: {message}")
    sys.exit(1)


def read_def(path):
    """Die box and {pin: [(layer, x0, y0, x1, y1)]} in nm."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_inputs(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not (units and die and section):
        fail_inputs(f"{path} lacks its units, die area or pins")
    scale = 1000.0 / int(units.group(1))
    pins = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        fail_inputs(f"{path} announces {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            fail_inputs(f"pin entry not understood: {entry.strip()[:60]}")
        if "+ SPECIAL" in entry:
            continue
        shapes = []
        # One + PORT a shape group: LAYER ( x y ) ( x y ) then PLACED or FIXED ( x y ) orient
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or not place or place.group(3) not in ORIENT:
                fail_inputs(f"pin {name.group(1)} has a shape or place not understood")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *coords in layers:
                x0, y0, x1, y1 = map(int, coords)
                corners = [ORIENT[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [px + x for x, _ in corners]
                ys = [py + y for _, y in corners]
                shapes.append((layer, *(round(v * scale) for v in (min(xs), min(ys), max(xs), max(ys)))))
        pins[name.group(1).replace("\\", "")] = shapes
    box = tuple(round(int(v) * scale) for v in die.groups())
    return box, pins


def read_lef(path, macro):
    """Size box and {pin: [(layer, x0, y0, x1, y1)]} in nm of one macro."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_inputs(str(error))
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.MULTILINE | re.DOTALL)
    if not body:
        fail_inputs(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.MULTILINE)
    if not size:
        fail_inputs(f"{path} gives no size for {macro}")
    box = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.MULTILINE | re.DOTALL):
        if re.search(r"^\s*USE (POWER|GROUND) ;", pin_body, re.MULTILINE):
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    fail_inputs(f"pin {name} in {path} has a shape not understood")
                x0, y0, x1, y1 = (round(float(v) * 1000) for v in words[1:5])
                shapes.append((layer, x0, y0, x1, y1))
        if not shapes:
            fail_inputs(f"pin {name} in {path} has no shape")
        pins[name.replace("\\", "")] = shapes
    return box, pins


def group_of(name):
    bus, _, field = BUS_PIN.match(name).groups()
    return f"{bus} {'data' if field.startswith('data') else 'valid and sync'}"


def check_view(view, box, pins):
    """Verdicts on one view; returns the number of failures."""
    west_x, east_x = box[0], box[2]
    wrong = []
    table = {}
    bus_pins = [name for name in pins if BUS_PIN.match(name)]
    for name in sorted(bus_pins):
        direction = BUS_PIN.match(name).group(2)
        shapes = pins[name]
        edge = [shape for shape in shapes if shape[1] == west_x] if direction == "in" else \
            [shape for shape in shapes if shape[3] == east_x]
        if len(edge) != len(shapes) or not shapes:
            wrong.append(f"{name} not on the {'west' if direction == 'in' else 'east'} edge")
            continue
        if direction == "out":
            if name.replace("_out_", "_in_") not in pins:
                wrong.append(f"{name} has no west partner")
            continue
        partner = name.replace("_in_", "_out_")
        row = table.setdefault((group_of(name), "/".join(sorted({s[0] for s in shapes}))), [0, 0, 0])
        row[0] += 1
        if partner not in pins:
            wrong.append(f"{name} has no partner {partner}")
            continue
        row[1] += 1
        # Same layer, same offset along the edge and same depth into the die
        west_shapes = sorted((s[0], s[2], s[4], s[3] - s[1]) for s in shapes)
        east_shapes = sorted((s[0], s[2], s[4], s[3] - s[1]) for s in pins[partner])
        if west_shapes == east_shapes:
            row[2] += 1
        else:
            wrong.append(f"{name} at {west_shapes} faces {partner} at {east_shapes}")

    print(f"{view}: die {box[2] / 1000:.3f} x {box[3] / 1000:.3f} um")
    print(f"  {'group':<20} {'layer':<8} {'west':>6} {'east':>6} {'matched':>8}")
    for (group, layer), (west, east, matched) in sorted(table.items()):
        print(f"  {group:<20} {layer:<8} {west:>6} {east:>6} {matched:>8}")
    west_count = sum(row[0] for row in table.values())
    matched_count = sum(row[2] for row in table.values())
    ok = not wrong and west_count > 0 and 2 * west_count == len(bus_pins)
    detail = f"{matched_count} of {west_count} west pins matched on the east edge, {len(bus_pins)} bus pins"
    if wrong:
        detail += f", {len(wrong)} wrong, such as {wrong[0]}"
    print(f"{'PASS' if ok else 'FAIL'} {view} abutment: {detail}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="nereid_sova")
    args = parser.parse_args()

    def_box, def_pins = read_def(args.def_file)
    lef_box, lef_pins = read_lef(args.lef, args.macro)
    failures = check_view("DEF", def_box, def_pins)
    failures += check_view("LEF", lef_box, lef_pins)

    # The LEF is the view that integration abuts, so it must show the DEF's bus pins
    shift = (def_box[0], def_box[1])
    moved = []
    for name, shapes in def_pins.items():
        if not BUS_PIN.match(name):
            continue
        placed = sorted((s[0], s[1] - shift[0], s[2] - shift[1], s[3] - shift[0], s[4] - shift[1]) for s in shapes)
        if sorted(lef_pins.get(name, [])) != placed:
            moved.append(name)
    outline = (def_box[2] - def_box[0], def_box[3] - def_box[1])
    detail = f"{len(moved)} bus pins differ{', such as ' + moved[0] if moved else ''}"
    if outline != lef_box[2:]:
        detail += f", outline {outline[0]} x {outline[1]} nm against {lef_box[2]} x {lef_box[3]} nm"
    ok = not moved and outline == lef_box[2:]
    print(f"{'PASS' if ok else 'FAIL'} LEF against DEF: {'bus pins and outline equal in both views' if ok else detail}")
    failures += 0 if ok else 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
