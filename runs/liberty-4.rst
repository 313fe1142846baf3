liberty-4: the top's views with shared-net inputs timed one at a time
=====================================================================

The top's three views were written again with the flow of commit f1c4730, on
the database, view extraction and tile views of top-signoff-8. Each view
was then checked with ``make LIBERTY_LEVELS=nereid_sova
LIBERTY_CORNERS=CORNER liberty-check``, one corner a run on two threads,
against sign-off's netlist and extraction. The check is the one of commit
28203b5 that checks-4 ran. The tile's three views were written the same
way, and its SS view was checked and planted for ``liberty-check-test``.

======  ======================  ======================  ===========
Corner  Before (checks-4)       After                   Worst after
======  ======================  ======================  ===========
SS      FAIL, 915 of 15,592     PASS, 0 of 15,592       0.22%
TT      FAIL, 935 of 15,592     PASS, 0 of 15,592       0.26%
FF      FAIL, 934 of 15,592     PASS, 0 of 15,592       0.36%
======  ======================  ======================  ===========

The fault was in the views, not in the check. By default the router times
a gate's inputs that share one net as switching together. OpenSTA, which
sign-off and the check use, times them one at a time. Synthesis tied such
pairs throughout the APB logic, for example ``A2`` and ``A3`` of AO332 and
AO32 gates, ``B1`` and ``B2`` of AO32 and ``B2`` and ``B3`` of OA332. The
router's falling edges through them came up to 22 ps sooner, and a rising
AO32 output up to 9 ps later. The view sessions now set the router to time
such inputs one at a time (``tools/view_settings.tcl``, sourced by
``flow/common/abstract.tcl``).

The combinational early arc from ``apb_write`` rise to
``apb_rdata[1]`` rise at SS was worked by hand. Both sides take the table point at
20 ps input slew and 5.76 fF (5.71 fF on the port and 0.048 fF of pin),
with no derates. The path is the same positive unate one on both sides,
and no clock, latch or clock gate lies on it. The writer's port delays
count from the mean clock arrival (86.75 ps) and the check's from 0, and
neither figure enters the arc. Stage delays in ps:

=========================================  =============  ============
Stage                                      Router, as     sta (check)
                                           the old view
=========================================  =============  ============
port_buffer_6719527 BUFx4f, rise           22.90          22.90
_36107_ AND5x1 E to Y, rise                59.05          59.04
_36108_ INVx1, fall                        14.44          14.44
_36116_ AO332x2 A2 (tied to A3), fall      34.01          55.81
rebuffer10752 BUFx6f, fall                 38.06          38.66
_36127_ AO32x1 B1 (tied to B2), fall       26.42          43.06
_36128_ INVx1, rise                        19.93          20.85
port_buffer_1919479 BUFx4f, rise           27.23          27.42
Arrival, with wires                        245.66         285.82
=========================================  =============  ============

The two tied gates account for 38.4 ps of the 40.2 ps, and the slower
edges they give one at a time for the rest. The old view gave 245.60 ps.
With the new setting the router times 285.87 ps, and the new view gives
285.81 ps.

The setup, hold and output-early misses come from tied gates too. The
figures below are the router's, with the constraints' derates:

* Hold of ``apb_wdata[13]`` fall at ``u_apb.reg_levels[13]``: AO32
  ``_45068_`` (``A2`` tied to ``A3``) falls in 30.19 ps together against
  46.58 ps one at a time, and with the register's hold time the
  constraint moves by 16.7 ps. The old view gave +2.41 ps against
  -14.34 ps timed, and the new one -14.25 ps.
* Setup of ``apb_wdata[13]`` rise at ``u_apb.reg_levels[77]``: AO32
  ``_44936_`` (``A2`` tied to ``A3``) rises in 60.82 ps together against
  51.69 ps, since two series inputs that switch at once are slower. The
  old view gave 86.77 ps against 77.69 ps, and the new one 77.65 ps.
* Output early ``apb_rdata[1]`` fall from ``pclk``: from
  ``u_cfgsync.status_drop_break[1]`` through OA332 ``_36126_`` (``B2``
  tied to ``B3``), which takes 22.61 ps together against 36.21 ps. The
  old view gave 315.13 ps against 330.48 ps, and the new one 330.21 ps.

At SS, from the log::

    setup: 2664 arcs, worst 0.11% (setup apb_wdata[13] fall against pclk rise, view 86.33 ps, layout 86.43 ps, of 88.22 ps)
    hold: 2696 arcs, worst 0.09% (hold apb_wdata[13] fall against pclk rise, view -14.25 ps, layout -14.34 ps, of 103.78 ps)
    output late: 2666 arcs, worst 0.22% (output late smp_out_data[191] fall against clk rise, view 720.82 ps, layout 719.25 ps, of 719.25 ps)
    output early: 2666 arcs, worst 0.10% (output early apb_rdata[11] fall against pclk rise, view 292.18 ps, layout 292.48 ps, of 292.48 ps)
    combinational late: 2446 arcs, worst 0.21% (combinational late apb_addr[4] to apb_rdata[19] fall, view 631.88 ps, layout 630.56 ps, of 630.56 ps)
    combinational early: 2446 arcs, worst 0.19% (combinational early apb_addr[2] to apb_rdata[1] fall, view 243.26 ps, layout 243.71 ps, of 243.71 ps)
    PASS liberty nereid_sova slow: 15592 arcs within the specification's 3%

Only the APB pins changed in the top's views, apart from the clocks'
``minimum_period``, which the check does not compare. The bus pins and
the LEF are unchanged. The tile's views differ from the old ones only in
``clk``'s ``minimum_period`` (678.25 to 678.01 ps at SS, 478.76 to 478.59
ps at TT, 374.74 to 374.72 ps at FF). Its SS view passed on all 2,032
arcs, worst 0.06%, and its copy with ``col_rd_valid`` 5% faster failed as
it must (4.92%).

Not run: the views in the flow's own build folder were not written again.
Make now finds every view out of date, and since the top's netlist
database depends on the tile's views, a plain ``make nereid_sova-views``
would rebuild the top's layout unless those files are marked old. The
tile's TT and FF views were not checked, because their arcs did not
change. Sign-off and flat timing were not run again. The layout stages
still time tied inputs as switching together, so their repairs read these
gates differently from sign-off. The README and the run index still list
the top's views as open.
