tile-signoff-1: first whole sign-off of the routed tile
======================================================

``signoff run signoff/sova_tile.toml -j 4 --record`` on the layout of
tile-route-1 took 21 minutes on 4 cores and ended::

    SIGNOFF FAIL sova_tile (not signed off): 25 passed; failed: gatesim

With the miss listed in ``signoff/pending`` and the views and ECO redone
(the final DEF came out identical), a second whole run took 18 minutes and
ended::

    SIGNOFF OPEN sova_tile (not signed off): 25 passed; open: gatesim

Both runs wrote their figures to ``runs/signoff.csv``.

Every layout, timing and logic check passed. The one failure is the gate
simulation, where all 24 items fail in the same way on both netlists::

    [0] %Error: sova_insert.sv:117: Assertion failed in nereid_sova_tb.dut.u_insert.single_tile: 'assert' failed.

The runs from the random starts (seed2, seed3) and from all ones stop at
time 0, in the top's RTL, which the tile's bench runs around it. There
``core_rst_n`` powers up high, so the assertion's ``disable iff`` lets it run
before any reset has reached ``tile_select``, which can power up with
several bits set. The seed1 runs of all twelve cases pass on the synthesized and the
final netlist (``case workload: 3000 cycles, 13 APB accesses, 0 errors``).
The synthesized netlist fails alike, so the layout is not the cause. The
miss was not mended here, since the assertion belongs to the top's RTL.

==========================  ==================
Figure                      sova_tile
==========================  ==================
setup WNS, SS (ps)          +27.7
hold WNS, FF (ps)           +8.2
setup TNS (ps)              0
mean clock arrival, SS      229 ps
clock skew                  12.6 ps
port registers from mean    5.0 ps
clock slew at registers     27.8 ps
router violations           0
DRC beyond stock rules      0
IR drop                     0.30%
power (workload)            23.5 mW
cells (placed, no fill)     42,058
cell area                   6,339 um2
utilization                 64.3%
==========================  ==================

Equivalence passed in both checks, with the notes that the final netlist is
compared only with ``scan_en`` at 0 and that ``scan_out`` is not compared.
The deck ran on 36 of the die's 110 windows. The scan shift through the four
stitched chains is not part of sign-off. It was run with the project's scan
check on the final netlist, and every chain gave out 256 random bits after
exactly its length, not inverted (1,846, 1,846, 1,846 and 1,848 flops).
The mutants check passed with two control survivors of the tile's own draw
(96, in the tile's output arbitration, and 108, in a pair's merge start),
which are open for better tests.
