top-signoff-3: M8 at 7.2 um, one stage A hold miss (stopped)
============================================================

The top of commit b6270ae, with M8 straps at 7.2 um, was started as a whole
run with ``--record`` and stopped after 14 minutes, once ``slack`` had
given its verdict, so that the layout could be mended first::

    FAIL  slack        34 of 36 items passed, 762 s
        fail hold/func/FF: -0.001818 ns (at least 0), rel_in_data[496] to u_capture.rel_a_data[496]$_SDFF_PP0_/D; 1 of 30522 endpoints miss, by 0.001818 ns in all
        fail hold/shift/FF: -0.001818 ns (at least 0), rel_in_data[496] to u_capture.rel_a_data[496]$_SDFF_PP0_/D; 1 of 30524 endpoints miss

Until then structure, crossings, design, grid, lvs, equiv, coverage,
power, electrical, parasitics, corners and macros had passed. The flow's
routed stage read hold +9.5 ps at FF, so sign-off's extraction read that
one stage A input about 11 ps worse. The stage A D pins are kept out of the
hold repair (route-top-1), so their hold rests on the pads of their data
ports alone, which the routed stage now adds until 20 ps are in hand, where
the earlier stages aim at 10. The data ports' setup slack is over 50 ps.
Nothing was recorded in ``runs/signoff.csv`` by this run.
