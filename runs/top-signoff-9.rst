top-signoff-9: the capture change and the redrawn grid, on the old tile
=======================================================================

A trial build of the top at commit 68bb729 with the M8 and M9 pitches
given on make's command line (``TOP_M8_PITCH=3.3 TOP_M9_PITCH=5.4``), in a
build folder of its own with the tile of tile-signoff-3. It was the first
layout with the capture change of 075c02e, so that each bus input pin
meets registers only, and without the hold pads of the reliability bus.
A second build with M8 at 3.3 um and M9 left at 10.8 um ran beside it to
the final stage. The scan order along the tree (hold-1) was not in either.

The flow's own drop analysis, which feeds every top strap, and the routed
ECO's last line::

    M8 3.3, M9 10.8:  0.82% / 1.19%   eco: slacks -0.42 32.37 175.88 12.25
    M8 3.3, M9 5.4:   0.81% / 1.17%   eco: slacks  4.67 32.13 175.57 12.25
    (top-signoff-8, M8 2.4, M9 10.8:  0.77% / 0.99%, slacks 5.15 32.28 178.61 12.12)

The second build went on to ``signoff run signoff/nereid_sova.toml -j 8``
(64 minutes, beside CI and the release run's first steps)::

    PASS  ir           2 of 2 items passed, 879 s
    PASS  drc          3 of 3 items passed, 3844 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sova_tile: build/signoff/sova_tile/report.json says PASS, but changed since: rtl/sova_capture.sv
    FAIL  record       16 of 17 items passed, 0 s
            fail synth_cells: 33259, recorded as 34042 (within 681)
    SIGNOFF FAIL nereid_sova (not signed off): 28 passed; failed: levels, record

Both failures were expected of this trial. The tile's sign-off run read
``rtl/sova_capture.sv`` as part of the RTL, so the old tile run no longer
covers the changed file, and the top's synthesized cells fell by 783
with the 640 gates in front of stage A. The release run builds and signs
off both levels again.

=============================  =====================  =====================
Figure                         top-signoff-8          top-signoff-9
=============================  =====================  =====================
M8 straps, space between       0.6 um at 2.4 um       0.6 um at 3.3 um,
                               a rail, 0.6 um         1.05 um
M9 straps                      1.6 um at 10.8 um      1.6 um at 5.4 um
Static drop VDD / VSS          1.15% / 1.11%          1.34% / 1.32%
M8.S.8 markers, 276 windows    2,404                  0
V7.M8.AUX.2 markers            40,314                 28,724
Setup at SS (func)             +12.1 ps               +1.7 ps
Hold at FF                     +7.7 ps                +12.1 ps
Synthesized top cells          34,042                 33,259
Top cells, routed              70,906                 71,498
Power (workload)               325.5 mW               326.5 mW
=============================  =====================  =====================

The worst setup path at SS moved to the configuration wires from
``u_cfgsync.run_fields[92]`` to the pin ``cfg_level[92]`` of tile 0, the
tile farthest from the north strip, at +1.7 ps.

Flat timing and the clock check (``make -j 4 CHECKS_FROM=final
flat-timing clock-flat``) on this layout::

    PASS setup func slow: WNS 1.6 ps, TNS 0.0 ps
    PASS hold func slow: WNS 25.6 ps, TNS 0.0 ps
    PASS setup func fast: WNS 176.2 ps, TNS 0.0 ps
    PASS hold func fast: WNS 8.8 ps, TNS 0.0 ps
    PASS insertion slow: latest 603.0 ps at g_tile[4].u_tile/g_pair[3].u_pair.u_bwd.chunk[1][8]$_DFFE_PP_/CLK, limit 650 ps
    PASS skew slow: 100.2 ps late (g_tile[0].u_sram_col.u_ram/clk to g_tile[4].u_tile/...), 76.9 ps early, limit 120 ps

The shift mode passed as well (setup +1,053.2 and +1,535.2 ps, hold +31.8
and +12.1 ps at SS and FF). The reliability valid no longer appears among
the worst paths. The worst
flat path is the same configuration wire into tile 0 (``levels[92]``).
The four-state reset check ran on the changed RTL and both synthesized
netlists and passed, and its planted reset-less valid still failed it. The
top's function checks on the changed RTL (``signoff run
signoff/nereid_sova.toml --only lock,design,bench,coverage,mutants -j 4``,
14 minutes) passed with the same survivors as mut-2 (24, 100 and 104).

Not run on this layout: the Liberty check, scan shift and the hand-off.
