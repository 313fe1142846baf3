# Resistance of the M8 and M9 mesh for the drop analysis of the final report

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# on a grid with straps there. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
