# Clock wires estimated on M5, where the tree is routed

# The platform prices clock wires at its signal average, about 2.7 times
# the resistance of M5, which would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
