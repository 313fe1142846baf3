top-signoff-6: the top signed off
=================================

The layout of commit db90ad7 (the same files as top-signoff-5), after the
two stale DRC rows were taken out of ``signoff/pending``, in a whole run,
``signoff run signoff/nereid_sova.toml -j 4 --record``, started at 05:22
beside CI, a trial build and the project's checks. It took 86 minutes and
ended::

    PASS  slack        36 of 36 items passed, 519 s
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5145 s
        note: the deck ran on 276 of the die's 1380 windows; --seed draws others
        note: 199485 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS nereid_sova: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with lock, size, design, placement, structure, crossings, grid, equiv,
coverage, parasitics, electrical, corners, macros, lvs, rtl, power, bench,
clocks, constrained, exceptions, sdc, routing, gatesim, mutants, levels and
goals passing too. Its figures in ``runs/signoff.csv`` equal those of
top-signoff-5: setup +0.3 ps at SS in ``func``, hold +7.7 ps at FF,
325.8 mW, 10,054 um2 of cells, 1.358 m of wire. The static drop on the
tiles is 1.15% on VDD and 1.11% on VSS::

    build/signoff/nereid_sova/ir/VDD.log:Percentage drop  : 1.15 %
    build/signoff/nereid_sova/ir/VSS.log:Percentage drop  : 1.11 %
