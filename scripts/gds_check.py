#!/usr/bin/env python3
"""Hierarchy of a level's GDS: its macros placed as in the DEF, each hardened child merged with the
geometry of its own GDS, and no cell left without layout but the named abstracts."""

import argparse
import re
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


def cell_shapes(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.extend((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    return shapes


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
    args = parser.parse_args()

    children = {}
    for item in args.child:
        name, _, path = item.partition("=")
        if not path:
            fail_inputs(f"--child {item} is not NAME=GDS")
        children[name] = path

    design, expected = def_masters(args.def_file, list(children) + args.abstract)
    layout = read_layout(args.gds)
    failures = 0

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

    # Hardened children against their own GDS
    # The merge joins cells by name, and the kit's copy of a standard cell meets the child's copy, so a
    # cell may hold each shape twice. The comparison is of distinct shapes and of placements.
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
        doubled = 0
        for cell in cells:
            merged = layout.cell(cell.name)
            if merged is None:
                differ.append(f"{cell.name} missing")
                continue
            merged_shapes = cell_shapes(layout, merged)
            own_shapes = cell_shapes(own, cell)
            if set(merged_shapes) != set(own_shapes) or cell_placements(merged) != cell_placements(cell):
                differ.append(cell.name)
            doubled += len(merged_shapes) > len(own_shapes)
        same_box = layout.cell(name).dbbox() == own_tops[0].dbbox()
        detail = f"{len(cells) - len(differ)} of {len(cells)} cells of {path} with the same shapes and placements"
        if differ:
            detail += f"; differing: {', '.join(differ[:5])}"
        if not same_box:
            detail += f"; box {layout.cell(name).dbbox()} against {own_tops[0].dbbox()}"
        failures += verdict(not differ and same_box and counts[layout.cell(name).cell_index()],
                            f"{design} merged {name}", detail)
        if doubled:
            print(f"NOTE {design} merged {name}: {doubled} of its cells hold more shapes than in {path}, the same "
                  f"shapes repeated, as the merge joined the kit's copy and the child's copy of each")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
