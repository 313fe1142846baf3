# Final stream of a level: merged cells back to one definition, pin shapes on drawing layers
# klayout -zz -rd input=IN.gds -rd output=OUT.gds -rd kit="KIT.gds ..." -rd children="CHILD.gds ..." -r gds_final.py

import collections
import sys

import pya

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


# KLayout ends with status 0 on SystemExit with a message, so errors print and exit 1
def fail(message):
    print("gds_final: " + message, file=sys.stderr)
    sys.exit(1)


def shape_counts(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counts[(info.layer, info.datatype, str(shape))] += 1
    return counts


def placements(cell):
    return sorted((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a),
                   str(instance.b)) for instance in cell.each_inst())


layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# Source of each merged cell
# The merge reads the kit's cells and then each child's stream into one layout, and KLayout joins
# cells of the same name. A standard cell or via that the child carries as well then holds every
# shape once per definition. Such a cell is set back to its source's shapes, the kit's for
# standard cells and the child's for the rest of the child's hierarchy. Content that is not a whole
# multiple of the source's is an error, since no single definition would then be right.
if not kit.split():
    fail("no kit GDS files given")
sources = {}
for path in children.split():
    child = pya.Layout()
    child.read(path)
    for cell in child.each_cell():
        sources[cell.name] = (child, cell, path)
for path in kit.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources[cell.name] = (library, cell, path)

rebuilt = []
errors = []
for cell in layout.each_cell():
    if cell.name not in sources or cell.cell_index() == top.cell_index():
        continue
    source_layout, source_cell, path = sources[cell.name]
    merged = shape_counts(layout, cell)
    own = shape_counts(source_layout, source_cell)
    if placements(cell) != placements(source_cell):
        errors.append("%s: placements differ from %s" % (cell.name, path))
        continue
    if merged == own:
        continue
    copies = sum(merged.values()) // max(sum(own.values()), 1)
    if copies < 2 or any(merged[key] != copies * own[key] for key in set(merged) | set(own)):
        errors.append("%s: shapes are not whole copies of %s" % (cell.name, path))
        continue
    cell.clear_shapes()
    cell.copy_shapes(source_cell)
    rebuilt.append(cell.name)

if errors:
    fail("%d cells can't be set back to their source:\n  %s" % (len(errors), "\n  ".join(errors)))

# Pin shapes
# The stream holds the ports on the pin datatype alone, where the wires of
# the level above, drawn on the drawing datatype, would stop short of them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    target = layout.layer(info.layer, DRAWING_DATATYPE)
    shapes = top.shapes(index)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1

if copied == 0:
    fail("no pin shapes on datatype %d in %s" % (PIN_DATATYPE, input))

# No timestamps, so the same layout always streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print("gds_final: %d of %d cells set back to their source's shapes%s" %
      (len(rebuilt), layout.cells(), (": " + ", ".join(rebuilt[:5]) + (", ..." if len(rebuilt) > 5 else "")) if rebuilt else ""))
print("gds_final: %d pin shapes copied to datatype %d" % (copied, DRAWING_DATATYPE))
