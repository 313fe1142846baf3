# Pin shapes of the top cell copied onto their drawing layers
# klayout -zz -rd input=IN.gds -rd output=OUT.gds -r gds_pins.py

# The stream holds the ports on the pin datatype alone, where the wires of
# the level above, drawn on the drawing datatype, would stop short of them.

import pya

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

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
    raise SystemExit("gds_pins: no pin shapes on datatype %d in %s" % (PIN_DATATYPE, input))

# No timestamps, so the same layout always streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print("gds_pins: %d pin shapes copied to datatype %d" % (copied, DRAWING_DATATYPE))
