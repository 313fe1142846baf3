tile-signoff-2: the tile at 68% utilization
===========================================

With the floorplan's growth allowance at 8% in place of 15%, ``make
sova_tile-final`` (8 threads, 84 s from synthesis to GDS) placed the same
netlist on a die of 93.744 x 103.950 um, and the routed tile came out at
68.5% utilization. The routed stage's ECO found nothing to repair::

    [INFO FLW-0950] eco: routed setup 21.6 ps (scan_en at 0), hold 9.0 ps

The synthesized netlist is that of the RTL at 5e562c3, whose tile modules
differ from tile-signoff-1 only in their assertions. A whole sign-off run
(``signoff run signoff/sova_tile.toml -j 4``, 21.5 minutes) ended::

    SIGNOFF FAIL sova_tile (not signed off): 25 passed; failed: record; open: gatesim

``record`` compares the run's figures with ``runs/signoff.csv``, which still
held the die of tile-signoff-1, since this run was made without
``--record``. ``gatesim`` now gets past time 0 (the assertions wait for
their reset) and stops at cycle 2 of every run from a random start::

    ERROR cycle 2 rel_out_data chunk 0: c7fbb173cf7ef5cfff31b7b79baffcf5, expected 00000000000000000000000000000000 (passed on)

In cycle 2 the core reset has not yet reached the bus stages, and the
insertion logic runs from its power-up state. The interface said that the
data outputs were defined from the third ``clk`` edge after power-up, which
holds for ``smp_out_data`` only. The interface now defines ``rel_out_data``
with the valid outputs, once the core reset has reached the bus stages, and
the testbench must follow it. Until then the miss stays listed.

==========================  ================  ================
Figure                      tile-signoff-1    tile-signoff-2
==========================  ================  ================
die (um)                    96.66 x 107.19    93.744 x 103.950
utilization                 64.3%             68.5%
setup WNS, SS (ps)          +27.7             +27.1
hold WNS, FF (ps)           +8.2              +8.8
mean clock arrival, SS      229 ps            227 ps
clock skew                  12.6 ps           15.9 ps
port registers from mean    5.0 ps            6.2 ps (FF)
IR drop, worst rail         0.30%             0.62%
power (workload, TT)        23.5 mW           23.3 mW
router violations           0                 0
DRC beyond stock rules      0                 0
coverage, lines/branches    100% / 100%       100% / 100%
mutants, all / control      30 of 30, 18/20   30 of 30, 18/20
==========================  ================  ================

The mutants' two control survivors (96 in the tile's output arbitration,
108 in a pair's merge start) are the same as before and are open for better
tests. The deck ran on 36 of the die's 110 windows.
