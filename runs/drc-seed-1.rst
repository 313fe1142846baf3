drc-seed-1: a second draw of the top's DRC windows
==================================================

``signoff run signoff/nereid_sova.toml --only drc --seed 7 -j 4`` on the
layout of top-signoff-6 (commit db90ad7), with its own output folder,
started at 06:38 beside the end of that run. It took 52 minutes::

    PASS  drc          3 of 3 items passed, 3136 s
        note: the deck ran on 276 of the die's 1380 windows; --seed draws others
        note: 193185 markers lie in 15 rules that stock blocks break too, and are not judged

How far its 276 windows overlap those of top-signoff-6 was not looked at,
so at least 276 and at most 552 of the 1,380 windows have been run.
