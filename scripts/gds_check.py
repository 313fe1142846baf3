#!/usr/bin/env python3
"""Hierarchy of a level's GDS: its macros placed as in the DEF, each hardened child merged with the
geometry of its own GDS, no cell left without layout but the named abstracts, each structure defined
once and each kit cell as in the kit."""

import argparse
import collections
import re
import struct
import sys

import klayout.db as db


def fail_inputs(message):
    print(f"FAIL inputs: {message}")
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_inputs(f"{path}: {error}")
    return layout


def structure_names(path):
    """Every STRNAME of the stream in file order, read from the raw records."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        fail_inputs(str(error))
    names = []
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            fail_inputs(f"{path}: broken record at byte {position}")
        if record == 0x06:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        elif record == 0x04:
            return names
        position += length
    fail_inputs(f"{path}: no ENDLIB record")


def def_masters(path, names):
    """Design name and the instance count of each named master in the DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_inputs(str(error))
    design = re.search(r"^DESIGN (\S+) ;", text, re.MULTILINE)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not (design and components):
        fail_inputs(f"{path} lacks its design name or components")
    counts = dict.fromkeys(names, 0)
    for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.MULTILINE):
        if master in counts:
            counts[master] += 1
    return design.group(1), counts


def flat_counts(layout):
    """{cell index: {(layer, datatype): shapes}} with every instance flattened, bottom up."""
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        total = {}
        for index, key in layers.items():
            size = cell.shapes(index).size()
            if size:
                total[key] = total.get(key, 0) + size
        for instance in cell.each_inst():
            for key, size in counts[instance.cell_index].items():
                total[key] = total.get(key, 0) + size * instance.size()
        counts[cell_index] = total
    return counts


def shape_counts(layout, cell):
    return collections.Counter(cell_shapes(layout, cell))


def cell_shapes(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.extend((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    return shapes


def own_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def cell_placements(cell):
    return sorted((instance.cell.name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da),
                   str(instance.db)) for instance in cell.each_inst())


def verdict(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--child", action="append", default=[], metavar="NAME=GDS",
                        help="hardened level instantiated here, with its own GDS")
    parser.add_argument("--abstract", action="append", default=[], metavar="NAME",
                        help="macro that the kit gives as an abstract only, with no layout")
    parser.add_argument("--kit", nargs="+", required=True, metavar="GDS",
                        help="the kit's cell GDS files")
    args = parser.parse_args()

    children = {}
    for item in args.child:
        name, _, path = item.partition("=")
        if not path:
            fail_inputs(f"--child {item} is not NAME=GDS")
        children[name] = path

    design, expected = def_masters(args.def_file, list(children) + args.abstract)
    failures = 0

    # Structures defined once
    # Read from the raw records before KLayout's reader, which refuses a repeated name or, with other
    # options, joins the repeats into one cell.
    names = structure_names(args.gds)
    repeats = sorted(name for name, count in collections.Counter(names).items() if count > 1)
    failures += verdict(not repeats, f"{design} structure names",
                        f"{len(names)} structures, {len(repeats)} names repeated" +
                        (f": {', '.join(repeats[:5])}" if repeats else ""))
    layout = read_layout(args.gds)

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    failures += verdict(tops == [design], f"{design} top cell", f"top cells {', '.join(tops) or 'none'}")
    if tops != [design]:
        sys.exit(1)
    top = layout.cell(design)

    # Macro instances
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for name, count in expected.items():
        failures += verdict(count > 0 and placed.get(name, 0) == count, f"{design} instances of {name}",
                            f"{placed.get(name, 0)} in the GDS, {count} in the DEF")

    # Cells without layout
    counts = flat_counts(layout)
    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if not counts[cell.cell_index()])
    unexpected = [name for name in empty if name not in args.abstract]
    failures += verdict(not unexpected, f"{design} geometry",
                        f"{len(called) - len(empty)} of {len(called)} cells under the top cell hold shapes" +
                        (f"; without layout: {', '.join(unexpected[:5])}" if unexpected else ""))
    for name in args.abstract:
        if name in empty:
            print(f"NOTE {design} {name}: {placed.get(name, 0)} instances without layout, "
                  f"since the kit gives it as an abstract only")

    # Kit cells as in the kit
    kit = {}
    for path in args.kit:
        library = read_layout(path)
        for cell in library.each_cell():
            kit[cell.name] = (library, cell)
    if not kit:
        fail_inputs("the kit's GDS files hold no cells")
    used = [cell for cell in layout.each_cell() if cell.name in kit]
    changed = []
    for cell in used:
        library, own = kit[cell.name]
        merged = shape_counts(layout, cell)
        if merged != shape_counts(library, own) or cell_placements(cell) != cell_placements(own):
            changed.append(f"{cell.name} {sum(merged.values())} shapes against the kit's {own_count(library, own)}")
    failures += verdict(used and not changed, f"{design} kit cells",
                        f"{len(used) - len(changed)} of {len(used)} cells with exactly the kit's shapes" +
                        (f"; {len(changed)} differ: {', '.join(changed[:5])}" if changed else ""))

    # Hardened children against their own GDS
    # Shapes are compared as counts, so a cell that the merge joined from two definitions fails.
    for name, path in children.items():
        if layout.cell(name) is None:
            failures += verdict(False, f"{design} merged {name}", "no such cell in the GDS")
            continue
        own = read_layout(path)
        own_tops = own.top_cells()
        if len(own_tops) != 1 or own_tops[0].name != name:
            fail_inputs(f"{path} has top cells {', '.join(cell.name for cell in own_tops)}, not {name}")
        cells = [own.cell(index) for index in own_tops[0].called_cells()] + [own_tops[0]]
        differ = []
        for cell in cells:
            merged = layout.cell(cell.name)
            if merged is None:
                differ.append(f"{cell.name} missing")
                continue
            if shape_counts(layout, merged) != shape_counts(own, cell) or \
                    cell_placements(merged) != cell_placements(cell):
                differ.append(cell.name)
        same_box = layout.cell(name).dbbox() == own_tops[0].dbbox()
        detail = f"{len(cells) - len(differ)} of {len(cells)} cells of {path} with the same shapes and placements"
        if differ:
            detail += f"; differing: {', '.join(differ[:5])}"
        if not same_box:
            detail += f"; box {layout.cell(name).dbbox()} against {own_tops[0].dbbox()}"
        failures += verdict(not differ and same_box and counts[layout.cell(name).cell_index()],
                            f"{design} merged {name}", detail)

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
