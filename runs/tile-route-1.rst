tile-route-1: first routing of the tile
=======================================

``make sova_tile-final`` took the tile from synthesis to ``final.gds`` in
under two minutes on 4 threads, detailed routing itself in 5 s. Three
things were changed on the way, each judged at global route or on the
extracted database.

Global route with the platform's flat capacity adjustment of 0.25 ended
with one gcell edge of M2 over its adjusted capacity by one track, and the
incremental route after repair with two edges over by two tracks. More
congestion rounds changed nothing. With M2 derated by 0.20 and the other
layers by 0.25 (``flow/common/route_layers.tcl``) both routes ended with no
edge over, and detailed routing ended with 0 violations.

The first ECO script judged the routed database on a fresh extraction that
the timer never saw, since it takes extracted wires only from a SPEF. It
read hold as missed by 3.7 ps, repaired setup although setup met, and
resized 3,502 cells on that picture::

    [INFO FLW-0950] eco: routed setup 52.4 ps (scan_en at 0), hold -3.7 ps
    [INFO FLW-0951] eco: after repair setup 7.9 ps, hold 1.8 ps

The script now writes each extraction as a SPEF and reads it back, and
repairs only what keeps less than its margin of 5 ps. On the extracted
wires the routed tile met both, so the ECO changed nothing and the final
DEF is the filled one::

    [INFO FLW-0950] eco: routed setup 23.9 ps (scan_en at 0), hold 8.8 ps

The abstract views had the same fault and were written again from a SPEF.
The slow view's clock tree path went from 181 to 226 ps without wires to
232 to 277 ps with them, over its range of input slews.

The tree's insertion estimate at CTS (244 to 256 ps, see tile-cts-1) was
close. Sign-off's SS parasitics give 222 to 235 ps from the clk pin to the
registers, midway between early and late, so about 246 ps with the 5%
late derate, against the tile's budget of 250 ps. Skew is 12.6 ps and the
port registers lie within 5.0 ps of the mean.

=========================  ================  ================
Figure                     before the fixes  after
=========================  ================  ================
global route overflow      2 tracks          0
router violations          not run           0
setup WNS at SS (ps)       +7.9, no wires    +27.7 (sign-off)
hold WNS at FF (ps)        +1.8, no wires    +8.2 (sign-off)
=========================  ================  ================

The outline stays as the floorplan set it (96.66 x 107.19 um), and the
routed tile reaches 64.3% utilization, not the 68% that it was sized for,
because the tree and repair added 8% to the scan netlist's cell area where
the floorplan allowed 15%. A scratch run with ``TILE_AREA_GROWTH = 1.08``
gave a die of 93.74 x 103.95 um at 68.5%, 0 router violations, setup
+21.6 ps and hold +9.0 ps by the flow's own report, with one M2 gcell edge
one track over its adjusted capacity. That run was not signed off, and the
outline is left for RTL freeze.
