top-signoff-4: the landed top
=============================

The top of commit 7b382f7 (M8 straps at 7.2 um, the routed stage's bus
pads at 20 ps) in a whole run, ``signoff run signoff/nereid_sova.toml -j 4
--record``, started at 01:23 beside CI and the own checks. Every check
that had reported by this landing passed::

    PASS  slack        36 of 36 items passed, 600 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  clocks       16 of 16 items passed, 1534 s
    PASS  gatesim      24 of 24 items passed, 1723 s

with structure, crossings, equiv, rtl, parasitics, electrical, corners,
lvs, coverage, power, routing, bench, macros, exceptions, constrained and
sdc (28 verdicts). The worst slacks, from the run's timing tables:

=====  =====  ===========  ==========
Mode   Corner Setup (ps)   Hold (ps)
=====  =====  ===========  ==========
func   SS     +5.8         +33.6
func   TT     +120.9       +20.2
func   FF     +164.1       +6.7
shift  SS     +1,033       +33.6
shift  FF     +1,524       +6.7
=====  =====  ===========  ==========

The static drop is 2.00% on VDD and 1.98% on VSS, on the tiles, against the
specification's 2%. The run took 75 minutes and ended::

    FAIL  drc          3 of 5 items passed, 4496 s
        fail rule/M6.W.2: 1447 of 'Max. vertical width of M6 : 640nm' at (154.20, 288.40) in nereid_sova, ...
        fail rule/V7.M7.EN.1: 268 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (156.90, 278.38) ...
    SIGNOFF FAIL nereid_sova (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The markers are the power via stacks of top-signoff-2, three times as many
with three times the M8 straps. Their rows in ``signoff/pending`` were added
after the run had started, so the verdict is FAIL rather than OPEN.
``runs/signoff.csv`` holds this run's figures (setup +5.8 ps, hold +6.7 ps,
327.7 mW).
