#!/usr/bin/env python3
"""Abstract LEF of a level against its final DEF: outline, signal pins, supply pins and obstructions."""

import argparse
import re
import sys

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
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")


def fail_inputs(message):
    print(f"FAIL inputs: {message}")
    sys.exit(1)


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.MULTILINE | re.DOTALL)
    if not found:
        fail_inputs(f"{path} has no {name} section")
    return int(found.group(1)), found.group(2)


def read_def(path):
    """Die box, {pin: (direction, use, [(layer, x0, y0, x1, y1)])} in nm from the die origin, and the
    layers that wires and supply shapes use."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_inputs(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not (units and die):
        fail_inputs(f"{path} lacks its units or a rectangular die area")
    scale = 1000.0 / int(units.group(1))
    x_origin, y_origin = int(die.group(1)), int(die.group(2))
    box = (0, 0, round((int(die.group(3)) - x_origin) * scale), round((int(die.group(4)) - y_origin) * scale))

    count, body = section(text, "PINS", path)
    entries = [entry for entry in body.split(";") if entry.strip()]
    if len(entries) != count:
        fail_inputs(f"{path} announces {count} pins and holds {len(entries)}")
    pins = {}
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            fail_inputs(f"pin entry not understood: {entry.strip()[:60]}")
        pin = name.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        # Every '+' statement must be one that this reader knows
        for keyword in re.findall(r"\+ (\S+)", entry):
            if keyword not in ("NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "FIXED", "PLACED", "COVER"):
                fail_inputs(f"pin {pin} has a statement not understood: + {keyword}")
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers or len(places) != 1 or places[0][2] not in ORIENT:
                fail_inputs(f"pin {pin} has a shape or place not understood")
            if len(layers) != port.count("+ LAYER"):
                fail_inputs(f"pin {pin} has a layer shape not understood")
            px, py, orient = int(places[0][0]), int(places[0][1]), places[0][2]
            for layer, *coords in layers:
                x0, y0, x1, y1 = map(int, coords)
                corners = [ORIENT[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [px + x - x_origin for x, _ in corners]
                ys = [py + y - y_origin for _, y in corners]
                shapes.append((layer, *(round(v * scale) for v in (min(xs), min(ys), max(xs), max(ys)))))
        pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", sorted(shapes))

    layers = set()
    for name in ("SPECIALNETS", "NETS"):
        _, body = section(text, name, path)
        layers.update(re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD|RECT|POLYGON)|\bNEW) (\w+)", body))
    return box, pins, layers


def read_lef(path, macro):
    """Size box, {pin: (direction, use, [(layer, x0, y0, x1, y1)])} and {layer: [rect]} of the OBS, in nm."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_inputs(str(error))
    start = [index for index, line in enumerate(lines) if line.split() == ["MACRO", macro]]
    if len(start) != 1:
        fail_inputs(f"{path} holds macro {macro} {len(start)} times")

    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    block = None
    pin = None
    layer = None
    for number, line in enumerate(lines[start[0] + 1:], start[0] + 2):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if block is None:
            if keyword == "END" and words[1:2] == [macro]:
                break
            if keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN" and len(words) == 2:
                block, pin = "pin", words[1].replace("\\", "")
                pins[pin] = ["", "SIGNAL", []]
            elif keyword == "OBS":
                block, layer = "obs", None
            elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                fail_inputs(f"{where} not understood: {line.strip()}")
        elif block == "pin":
            if keyword == "END" and len(words) == 2:
                if words[1].replace("\\", "") != pin:
                    fail_inputs(f"{where} ends {words[1]} inside pin {pin}")
                block = None
            elif keyword == "DIRECTION":
                pins[pin][0] = words[1]
            elif keyword == "USE":
                pins[pin][1] = words[1]
            elif keyword == "PORT":
                block, layer = "port", None
            elif keyword not in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                                 "GROUNDSENSITIVITY") and not keyword.startswith("ANTENNA"):
                fail_inputs(f"{where} not understood: {line.strip()}")
        else:
            if keyword == "END":
                block = "pin" if block == "port" else None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None and len(words) >= 6:
                values = [float(value) for value in words[1:5]]
                if words[1] == "MASK":
                    values = [float(value) for value in words[3:7]]
                x0, y0, x1, y1 = (round((value + origin[index % 2]) * 1000) for index, value in enumerate(values))
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if block == "port":
                    pins[pin][2].append((layer, *rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            else:
                fail_inputs(f"{where} not understood: {line.strip()}")
    else:
        fail_inputs(f"{path} does not end macro {macro}")
    if size is None:
        fail_inputs(f"{path} gives no size for {macro}")
    box = (0, 0, round(size[0] * 1000), round(size[1] * 1000))
    return box, {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}, \
        obstructions


def edges_of(shapes, box):
    """Edges of the box that every shape of a pin touches."""
    found = set(EDGES)
    for _, x0, y0, x1, y1 in shapes:
        touched = {edge for edge, hit in zip(EDGES, (x0 == box[0], x1 == box[2], y0 == box[1], y1 == box[3])) if hit}
        found &= touched
    return found


def verdict(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True,
                        help="layers on which every supply pin must have shapes")
    parser.add_argument("--obs-layers", nargs="+", required=True,
                        help="layers that must be obstructed, besides those the DEF's wires use")
    args = parser.parse_args()

    def_box, def_pins, wire_layers = read_def(args.def_file)
    lef_box, lef_pins, obstructions = read_lef(args.lef, args.macro)
    failures = 0

    # Outline
    failures += verdict(lef_box == def_box, f"{args.macro} outline",
                        f"LEF SIZE {lef_box[2] / 1000:.3f} x {lef_box[3] / 1000:.3f} um, "
                        f"DEF die {def_box[2] / 1000:.3f} x {def_box[3] / 1000:.3f} um")

    # Signal pins
    def_signals = {name: pin for name, pin in def_pins.items() if pin[1] not in SUPPLY_USES}
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin[1] not in SUPPLY_USES}
    wrong = [f"{name} missing from the LEF" for name in sorted(set(def_signals) - set(lef_signals))]
    wrong += [f"{name} not in the DEF" for name in sorted(set(lef_signals) - set(def_signals))]
    table = {}
    for name in sorted(set(def_signals) & set(lef_signals)):
        direction, _, shapes = def_signals[name]
        edges = edges_of(shapes, def_box)
        layers = "/".join(sorted({shape[0] for shape in shapes}))
        key = (",".join(sorted(edges)) or "no edge", layers, direction)
        table[key] = table.get(key, 0) + 1
        if len(edges) != 1:
            wrong.append(f"{name} touches {len(edges)} edges in the DEF")
        elif lef_signals[name][0] != direction:
            wrong.append(f"{name} is {lef_signals[name][0]} in the LEF and {direction} in the DEF")
        elif lef_signals[name][2] != shapes:
            wrong.append(f"{name} has shapes {lef_signals[name][2][:2]} in the LEF against {shapes[:2]}")
    print(f"  {'edge':<8} {'layer':<8} {'direction':<10} {'pins':>6}")
    for (edge, layers, direction), count in sorted(table.items()):
        print(f"  {edge:<8} {layers:<8} {direction:<10} {count:>6}")
    detail = f"{len(def_signals) - len(wrong)} of {len(def_signals)} DEF signal pins with the same direction, " \
             f"layer, edge and shape in the LEF"
    if wrong:
        detail += f"; {len(wrong)} wrong, such as {wrong[0]}"
    failures += verdict(not wrong and bool(def_signals), f"{args.macro} signal pins", detail)

    # Supply pins
    def_supplies = {name: pin for name, pin in def_pins.items() if pin[1] in SUPPLY_USES}
    if not def_supplies:
        failures += verdict(False, f"{args.macro} supply pins", "the DEF has no supply pin")
    for name, (_, use, shapes) in sorted(def_supplies.items()):
        lef_pin = lef_pins.get(name)
        counts = {}
        for shape in (lef_pin[2] if lef_pin else []):
            counts[shape[0]] = counts.get(shape[0], 0) + 1
        missing = [layer for layer in args.supply_layers if not counts.get(layer)]
        problems = []
        if lef_pin is None:
            problems.append("missing from the LEF")
        elif lef_pin[1] != use:
            problems.append(f"USE {lef_pin[1]} against {use}")
        elif lef_pin[2] != shapes:
            problems.append(f"{len(lef_pin[2])} shapes against {len(shapes)} in the DEF, or placed elsewhere")
        if missing:
            problems.append(f"no shape on {', '.join(missing)}")
        shown = ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
        failures += verdict(not problems, f"{args.macro} supply pin {name}",
                            f"USE {use}, {shown or 'no shapes'}" + (f"; {'; '.join(problems)}" if problems else
                                                                   ", equal to the DEF's"))
    for layer in args.supply_layers:
        holders = [name for name, pin in lef_pins.items() if pin[1] in SUPPLY_USES and
                   any(shape[0] == layer for shape in pin[2])]
        failures += verdict(len(holders) >= 2 and {"POWER", "GROUND"} <= {lef_pins[name][1] for name in holders},
                            f"{args.macro} supply layer {layer}",
                            f"power and ground pins on {layer}: {', '.join(sorted(holders)) or 'none'}")

    # Obstructions
    required = sorted(set(args.obs_layers) | wire_layers, key=lambda name: (len(name), name))
    missing = [layer for layer in required if not obstructions.get(layer)]
    failures += verdict(not missing, f"{args.macro} obstructions",
                        f"OBS on {len(required) - len(missing)} of the {len(required)} layers that the level's "
                        f"wires and grid use ({', '.join(required)})" +
                        (f"; none on {', '.join(missing)}" if missing else ""))
    beyond = {}
    for layer, rects in obstructions.items():
        for x0, y0, x1, y1 in rects:
            reach = max(lef_box[0] - x0, lef_box[1] - y0, x1 - lef_box[2], y1 - lef_box[3])
            if reach > 0:
                beyond[layer] = max(beyond.get(layer, 0), reach)
    if beyond:
        print(f"NOTE {args.macro} OBS reaches up to {max(beyond.values())} nm beyond the outline on "
              f"{len(beyond)} layers ({', '.join(sorted(beyond, key=lambda name: (len(name), name)))})")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
