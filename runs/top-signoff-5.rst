top-signoff-5: the top with 0.6 um M8 straps
============================================

The top of commit db90ad7 (M8 straps 0.6 um wide at a 2.4 um pitch, the
partial via stacks taken out) in a whole run, ``signoff run
signoff/nereid_sova.toml -j 4 --record``, started at 03:52 beside CI and
the project's checks. It took 83 minutes. Every check passed but drc::

    FAIL  drc          3 of 5 items passed, 4974 s
        fail pending/rule/M6.W.2: nothing fails under the pending row nereid_sova:drc:rule/M6.W.2: remove the row
        fail pending/rule/V7.M7.EN.1: nothing fails under the pending row nereid_sova:drc:rule/V7.M7.EN.1: remove the row
        note: the deck ran on 276 of the die's 1380 windows; --seed draws others
        note: 199485 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL nereid_sova (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

So the M6.W.2 and V7.M7.EN.1 markers of top-signoff-4 are gone, and drc
failed only on the two pending rows that had listed them; the rows were
then removed. The worst slacks (``runs/signoff.csv``): setup +0.3 ps at SS
in ``func`` (``smp_in_data[332]`` to ``u_capture.smp_a_data[332]``), hold
+7.7 ps at FF (``rel_in_data[568]`` to ``u_capture.rel_a_data[568]``);
325.8 mW. The static drop on the tiles fell from 2.00% to 1.15% on VDD and
from 1.98% to 1.11% on VSS::

    Worstcase IR drop: 8.02e-03 V
    Percentage drop  : 1.15 %

Among the markers that are not judged, the windows' report databases hold
1,948 of M8.S.8 (1 um between M8 edges when one is at least 1 um long),
which top-signoff-4 did not have: the 0.6 um straps stand 0.6 um apart.
Run trial-m8-1 tried a pitch that clears it.
