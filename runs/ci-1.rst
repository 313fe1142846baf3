ci-1: first full CI run
=======================

``.ci/run`` on a clean worktree of 4a0312b, with an empty HOME, took 7 min
4 s on 4 cores and passed.

=============================  ===============================================
Step                           Result
=============================  ===============================================
model self-test                12 passed, 0 failed
cases regenerated              identical to tests/cases
tile lock, design, bench       PASS (15 items)
top lock, design, bench        PASS (16 items), 20.0 symbols per cycle, 96 cycles
mutants                        27 of 30 and 16 of 20 caught, 7 survivors
tile placed, floorplan check   6 of 6 items, planted bad pin fails as it must
top placed, floorplan check    5 of 5 items
tile ``--early``               SIGNOFF PARTIAL, 5 checks passed
top ``--early``                SIGNOFF PARTIAL, 5 checks passed
=============================  ===============================================

Placed figures at SS in ``func``, ideal clocks:

=====================  ============  ============
Figure                 sova_tile     nereid_sova
=====================  ============  ============
cells                  39,185        45,823
cell area (um2)        6,041         7,880
utilization            60.9%         23.4% of rows
setup WNS (ps)         +11.6         +30.6
hold WNS at FF (ps)    +0.2          -4.4
SLVT share             0%            0%
=====================  ============  ============

The tile outline is 96.66 x 107.19 um and the top 304.99 x 468.72 um, ratio
1.54, with channels of 5.99 to 6.04 um between tile rows. The tile's 60.9% at
placement is sized to reach 68% after the clock tree and repair, which has
not been measured yet.

The survivors are in the collector write queue (21, 96), the absent warm-up
of block 0 in one branch metric (24), the drain condition (29), the loading of
the backward slot (100), the window port's valid (101) and the pack's reset
term in a pair's clock gate enable (104). Not run here: coverage (see cov-1),
gate-level simulation, equivalence, clock tree, routing and every layout
check.
