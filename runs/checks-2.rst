checks-2: the project's own checks on the final data
====================================================

``make -k CHECKS_FROM=final`` on the final netlists of commit 7b382f7 and
the parasitics of runs tile-signoff-3 and top-signoff-4, two threads a
check, beside CI and the top's sign-off run.

===============  ==========================================================
Check            Result
===============  ==========================================================
vt-share         PASS: 0% SLVT of 42,108 tile cells, of 73,600 top cells
                 and of 410,464 cells with eight tiles
pincheck         PASS: 1,283 of 1,283 west pins matched, in DEF and LEF
xcheck           PASS on RTL and netlists, in both reset orders
scan-shift       PASS: 4 tile and 16 top chains traced and shifted, after
                 the trace learned CKINVDC cells (chain 8 ended early
                 before); the test fails on the cut tile chain
liberty-check    tile PASS at SS, TT and FF (run liberty-1); top not
                 judged: late figures near 650,000 ps, across clk and pclk
                 edges that share no period; stopped after SS
flat-timing      FAIL: func SS setup -8.9 ps (TNS -34.2 ps, 10 endpoints)
                 on sample bus inputs; func SS hold +25.6 ps, func FF
                 setup +164.1 ps and hold +8.8 ps, boundary paths +20.2 ps
                 setup and +29.9 ps hold
clock-flat       not run
===============  ==========================================================

The flat setup miss sits on the paths from ``smp_in_data`` to
``u_capture.smp_a_data``, where sign-off, which times the tiles by their
views, reads +5.8 ps for the whole top. The cause has not been found. The
shift-mode flat runs and the clock check were still running.
