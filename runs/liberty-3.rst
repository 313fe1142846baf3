liberty-3: the top's views with the corrected Liberty check
===========================================================

``make LIBERTY_LEVELS=nereid_sova LIBERTY_CORNERS=CORNER liberty-check``, one
corner a run, two threads each, with the check of commit 28203b5, on the
views and the extraction of top-signoff-7's layout. Those views were written
with ``set_disable_timing`` on the reset pins, which left their arcs in
(see below).

======  ================  =================================================
Corner  Arcs missing 3%   By kind
======  ================  =================================================
SS      927 of 15,604     838 combinational early, 20 combinational late,
                          39 hold, 14 setup, 14 output early
TT      947 of 15,604     859, 18, 39, 14, 14
FF      946 of 15,604     861, 18, 39, 14, 14
======  ================  =================================================

Every miss is on an APB port. The bus ports' output arcs agree within
0.22% and the insertion of both clocks within 0.03%. At SS, from the log::

    output late: 2666 arcs, worst 1.19% (output late apb_rdata[9] fall against pclk rise, view 518.18 ps, layout 512.09 ps, of 512.09 ps)
    output early: 2666 arcs, worst 4.65% (output early apb_rdata[1] fall against pclk rise, view 315.13 ps, layout 330.48 ps, of 330.48 ps)
    insertion max: 4 arcs, worst 0.03% (insertion max pclk rise, view 99.15 ps, layout 99.12 ps, of 99.12 ps)
    combinational late: 2446 arcs, worst 4.16% (combinational late apb_write to apb_rdata[3] fall, view 276.34 ps, layout 265.31 ps, of 265.31 ps)
    combinational early: 2446 arcs, worst 14.07% (combinational early apb_write to apb_rdata[1] rise, view 245.60 ps, layout 285.82 ps, of 285.82 ps)
    FAIL liberty nereid_sova slow: 927 of 15604 arcs miss the specification's 3%, or stand on one side only

The 12 setup and hold arcs of ``rst_n`` and ``presetn`` (hold 525 ps and
more against clk) were still in the views: ``set_disable_timing`` on the
ports does not keep the view writer from them. The views of the next run
are written with a false path from those pins instead.

Against liberty-2 the misses fell from 2,438 to 927 at SS. The check's
changes are in commit 28203b5: a unate combinational arc is compared with
the paths from its own input edge, output arcs are searched from the clock
pins in the output's fan-in, and insertion takes in the tiles' clock tree
paths. The tile's SS view passed the changed check on all 2,032 arcs, and
the planted arc of ``make liberty-check-test`` still failed it.
