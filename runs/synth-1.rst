synth-1: first synthesis at full size
=====================================

Both levels were synthesized at SS with RVT and LVT cells as soon as their RTL
elaborated, to set PAIRS and to check the planned sizes.

========================  ============  ==========
Figure                    Plan          synth-1
========================  ============  ==========
Tile cells, PAIRS = 4     36,000        37,346
Tile flops                about 7,000   7,386
Tile cell area            5,600 um2     5,319 um2
Top cells of its own      30,000        47,931
========================  ============  ==========

PAIRS stays at 4. The tile is 4% over its estimate, and PAIRS = 3 would land
near 28,000, further away. 8,054 of the tile's cells are inverters. Flops are
limited to the QN-only types that have scan twins in ASAP7, and registers
keep the polarity that the RTL gives them, so most flops are expected to need
one; the netlist was not analysed for it.

The top was 60% over. Its 11,720 flops match the function (2,566 bus stage
flops, the 512-bit broadcast register, a 256-bit write staging and read data
register in each window port, and the write queue and 256-bit staging of each
collector port), so the excess was in the enable multiplexers in front of the
wide registers. The next run, synth-2, put those registers behind clock gates
with their load or the reset as enable: 83 gates took the top to 33,946
cells. The specification's top estimate was then corrected to 34,000.
