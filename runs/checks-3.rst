checks-3: the project's own checks on the top of db90ad7
========================================================

``make -k CHECKS_FROM=final`` checks, two threads each, on the final
netlists of commit db90ad7 (the top with 0.6 um M8 straps) and the tile of
tile-signoff-3, beside the top's sign-off runs and CI. The flat timing and
clock checks read the extraction of top-signoff-5, the others that of
top-signoff-6, both of the same layout. The shift-mode flat runs and the
clock check, which checks-2 had not finished, ran to the end.

===============  ==========================================================
Check            Result
===============  ==========================================================
vt-share         PASS: 0% SLVT of 42,108 tile cells, of 71,515 top cells
                 and of 408,379 cells with eight tiles
pincheck         PASS: 1,283 of 1,283 west pins matched, in DEF and LEF
xcheck           PASS on RTL and netlists, in both reset orders
scan-shift       PASS: 4 tile and 16 top chains shifted, 7,386 tile and
                 12,239 top scan flops on a chain
clock-flat       PASS: insertion 626.2 ps at SS (limit 650), 486.0 at TT,
                 407.4 at FF; skew 115.1 ps at SS (limit 120), 86.2 at TT,
                 71.4 at FF, over 70,927 clock pins with the 16 SRAMs
flat-timing      FAIL in ``func`` at SS: setup -20.8 ps (TNS -76.3 ps, 17
                 endpoints), hold +25.6 ps; ``func`` at FF setup +164.1,
                 hold +8.8 ps; ``shift`` at SS +1,079.5 and +32.1 ps, at FF
                 +1,546.0 and +12.1 ps; boundary paths pass in every run
liberty-check    top at SS FAIL: 2,438 of 15,604 arcs miss the
                 specification's 3% (TT and FF in run liberty-2)
===============  ==========================================================

The flat setup miss, worst from ``smp_in_data[332]`` to
``u_capture.smp_a_data[332]$_DFF_P_/D``::

    FAIL setup func slow: WNS -20.8 ps, TNS -76.3 ps, worst smp_in_data[332] to u_capture.smp_a_data[332]$_DFF_P_/D

A flat session on the data of top-signoff-4, which reported the worst path
with its clocks, showed the cause: the SDC takes the port budgets from the
clock pin nearest the mean clock arrival over the registers, and flat
that pin is a tile flop (``g_tile[6].u_tile/g_pair[2].u_pair.u_fbuf``) at
602.8 ps, where sign-off on the tile's views takes ``u_capture.window_second[78]``
at 585.6 ps. Launch, capture and the eight hold buffers on the path were
the same to 0.1 ps in both.

The top's Liberty check at SS, with the check of commit 4f54efb, which
cuts the paths between clk and pclk, read the top's views against its
layout arc by arc; its worst figures by kind::

    setup: 2670 arcs, worst 10.30% (setup apb_wdata[13] rise against pclk rise, view 86.77 ps, layout 77.69 ps, of 88.22 ps)
    hold: 2702 arcs, worst 16.14% (hold apb_wdata[13] fall against pclk rise, view 2.41 ps, layout -14.34 ps, of 103.78 ps)
    output late: 2666 arcs, worst 0.22% (output late smp_out_data[191] fall against clk rise, view 720.82 ps, layout 719.25 ps, of 719.25 ps)
    insertion max: 4 arcs, worst 8.21% (insertion max clk fall, view 627.07 ps, layout 579.49 ps, of 579.49 ps)
    combinational early: 2446 arcs, worst 96.39% (combinational early apb_write to apb_rdata[17] rise, view 378.56 ps, layout 192.76 ps, of 192.76 ps)
    FAIL liberty nereid_sova slow: 2438 of 15604 arcs miss the specification's 3%, or stand on one side only
