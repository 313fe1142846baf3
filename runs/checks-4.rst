checks-4: the project's own checks on the top of top-signoff-8
===============================================================

``make -k CHECKS_FROM=final flat-timing clock-flat vt-share pincheck`` and
``make LIBERTY_LEVELS=nereid_sova LIBERTY_CORNERS=CORNER liberty-check``,
one corner a run, two threads each, on the final netlists and extraction of
top-signoff-8 and the tile of tile-signoff-3. The Liberty check is that of
commit 28203b5. ``xcheck`` and ``scan-shift`` were not run again on this
netlist; their last results are those of checks-3 on the layout before the
trim.

===============  ==========================================================
Check            Result
===============  ==========================================================
vt-share         PASS: 0% SLVT of 42,108 tile cells, of 70,906 top cells
                 and of 407,770 cells with eight tiles
pincheck         PASS: 1,283 of 1,283 west pins matched, in DEF and LEF
clock-flat       PASS: insertion 626.2 ps at SS (limit 650), 486.0 at TT,
                 407.4 at FF; skew 115.1 ps at SS (limit 120), 86.2 at TT,
                 71.4 at FF, over 70,927 clock pins with the 16 SRAMs
flat-timing      FAIL in ``func`` at SS: setup -3.8 ps (TNS -9.1 ps), worst
                 ``rel_in_valid`` to ``u_capture.rel_a_data[239]``, hold
                 +25.6 ps; ``func`` at FF setup +173.5, hold +8.8 ps;
                 ``shift`` at SS +1,079.5 and +32.1 ps, at FF +1,546.1 and
                 +12.1 ps; boundary paths pass in every run
liberty-check    top FAIL: 915 of 15,592 arcs miss the specification's 3%
                 at SS, 935 at TT, 934 at FF, all on APB ports
===============  ==========================================================

Flat setup at SS in ``func`` went from -20.8 ps on 17 bus inputs (checks-3)
to -3.8 ps: the sample bus inputs are clear, and what misses is the valid
of the reliability bus, which sign-off on the tiles' views reads at
+17.0 ps. The hold repair pads the reliability bits behind their gates with
``rel_in_valid``, so those buffers lie on the valid's paths too. Moving them
in front of the gates was written as a further ECO step and not run to the
end; it is not in the flow.

Liberty, at SS, from the log::

    setup: 2664 arcs, worst 10.30% (setup apb_wdata[13] rise against pclk rise, view 86.77 ps, layout 77.69 ps, of 88.22 ps)
    hold: 2696 arcs, worst 16.14% (hold apb_wdata[13] fall against pclk rise, view 2.41 ps, layout -14.34 ps, of 103.78 ps)
    output early: 2666 arcs, worst 4.65% (output early apb_rdata[1] fall against pclk rise, view 315.13 ps, layout 330.48 ps, of 330.48 ps)
    insertion max: 4 arcs, worst 0.03% (insertion max pclk rise, view 99.15 ps, layout 99.12 ps, of 99.12 ps)
    combinational late: 2446 arcs, worst 4.16% (combinational late apb_write to apb_rdata[3] fall, view 276.34 ps, layout 265.31 ps, of 265.31 ps)
    combinational early: 2446 arcs, worst 14.07% (combinational early apb_write to apb_rdata[1] rise, view 245.60 ps, layout 285.82 ps, of 285.82 ps)
    FAIL liberty nereid_sova slow: 915 of 15592 arcs miss the specification's 3%, or stand on one side only

The 12 reset arcs of liberty-3 are gone: the views are written with a false
path from ``rst_n`` and ``presetn``. The bus ports' output arcs and both
clocks' insertion agree within 0.22% and 0.03%.
