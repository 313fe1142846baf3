# Cells sized up in place in the release 1.2 ECO: instance, new cell, and why
# smp_in_data[357] leaves the west edge in the middle of a tile row, so its line runs 62 um north to the north strip, 80 um east and 58 um south to its stage A register. Two BUFx2 rebuffers drive its two long wires, and each takes 68 to 100 ps at SS.
rebuffer29232  BUFx4_ASAP7_75t_L   first rebuffer of smp_in_data[357], 13.4 fF of wire; the filler beside it gives the extra 0.108 um
rebuffer29233  BUFx6f_ASAP7_75t_L  second rebuffer of smp_in_data[357], 13.9 fF of wire; fill cells beside it give the extra 0.27 um
