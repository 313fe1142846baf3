release-4: release 1.2 from a clean checkout
============================================

A new worktree of f04aa11, with an empty build folder, ran with the
Makefile's defaults (8 flow and sign-off threads, 7 checks side by side)::

    make signoff
    make release
    make -k -j 7 CHECKS_FROM=final checks-test handoff-test

The worktree stayed on f04aa11 from start to end, and the documents came
after it. ``make signoff`` took 88 min 54 s and ``make release`` 35 min
54 s, and both exited 0, with nothing else running on the machine but,
for the first 10 minutes, a dry hand-off of a development build.
The tests took 10 min 22 s and exited 2 (see below).

Miss in the run
---------------

Every planted test of ``checks-test`` and ``handoff-test`` failed on its
fault as it must, except ``clock-flat-test``, which stopped before its
session::

    plant: the clk pin of tile 0 not found
    make: *** [scripts/checks.mk:159: clock-flat-test] Error 1

The plant put thirty buffers between the ``clk`` port and tile 0's clock
pin, and found the pin only on the port, as in the placed netlist that CI
checks. In a final netlist a leaf net of the top's tree drives it. Release-2
and release-3 had not run this test on final data. Commit 29f22f7 puts the
chain in front of whatever net drives the pin, and the test, run again on
the same layout (the development build of the fifth ECO run, whose DEF has
release-4's sha256), failed as it must::

    FAIL sinks slow: 70927 clock pins reached by clk, 15 of the 16 SRAMs among them
    FAIL insertion slow: latest 1321.2 ps at g_tile[0].u_tile/g_pair[3].u_pair.u_bwd.chunk[1][8]$_DFFE_PP_/CLK, limit 650 ps
    clock check failed on the delayed tile clock and the unclocked SRAM, as it must

The other planted tests, among them::

    four-state check failed on the reset-less valid, as it must
    pin check failed on the moved pin, as it must
    scan check failed on the cut chain, as it must
    Liberty check failed on the scaled arc, as it must
    flat timing failed on the 400 ps clock, as it must
    hand-off SDC check failed on the missing bus input budget, as it must
    copy-to-copy timing failed on the slow pin, the open input, a 30 ps transition limit, the cut parasitics and 1 ps past each window edge, as it must

An earlier start on 202cf0a was stopped 35 minutes in, after the tile's
sign-off, because the planted plan test of ``eco2-checks-test`` ended its
shell with ``exit`` where it had to return false; f04aa11 mends it.

Sign-off and release bars::

    SIGNOFF PASS sova_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nereid_sova_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS nereid_sova_eco2: 31 passed; not applicable: antenna, rebuilt, faults    (--release)
    SIGNOFF PASS sova_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults    (--release)

Release 1.0's top and release 1.1's ECO were built as the start of the
next step and were not signed off in this run; release-3 signed them off.

The ECO, as its fifth development run (eco-2) gave it, with the same final
DEF (sha256 3d4ff9bd...)::

    [INFO FLW-0966] eco2 plan: 1397 of 5220 hold buffers on the bus input lines out, on 1247 ports, 10 ps of hold kept
    PASS eco2 plan: eco/eco2_plan.tsv is what eco/eco2_plan.tcl writes on release 1.1's layout
    PASS eco2 exceptions: signoff/nereid_sova_eco2.toml excepts exactly the 1397 removed cells
    PASS eco2 hold: 1247 trimmed ports keep 5 ps or more at FF, worst 6.89 ps on rel_in_data[535]
    PASS eco2 hold: worst hold at FF in func 6.89 ps
    the plan, exception and hold checks failed on the planted inputs, as they must
    figures: cells_added=0 cells_removed=1397 cells_resized=2 cells_moved=0 nets_rerouted=2743

The equivalence proof of the final netlist against release 1.1's patched
RTL passed, and its planted inverter was found.

Copy-to-copy timing on the two copies' netlists, 50 ps each way::

    PASS copy setup netlist slow, same edge: 1283 of 1283 connections timed, worst 73.0 ps (copy_west/smp_out_data[486] to copy_east/smp_in_data[486])
    PASS copy hold netlist fast, same edge: 1283 of 1283 connections timed, worst 78.2 ps (copy_west/smp_out_data[124] to copy_east/smp_in_data[124])
    PASS copy hold netlist fast, east clock 50 ps earlier: 1283 of 1283 connections timed, worst 128.2 ps (...)
    PASS copy limits netlist fast: 0 max transition and 0 max capacitance violations in the pair, worst slacks 67.1 ps and ...

Worst paths between copies at equal clocks, in ps:

======  ======  ==================  =======  =======  ======  =====  =====  ======  =====  ======
Corner  Check   Connection (bit)    Launch   Capture  Hold    Other  Wire   Setup   Unc.   Margin
                                    clock    clock    pads    cells         /hold
======  ======  ==================  =======  =======  ======  =====  =====  ======  =====  ======
SS      setup   ``smp`` 486         524.4    459.5    64.0    370.9  77.8   33.3    21.0   73.0
SS      hold    ``smp`` 124         456.6    515.8    149.9   111.4  7.1    5.5     10.0   193.7
TT      setup   ``smp`` 533         416.1    362.6    83.2    196.9  95.9   12.2    21.0   242.3
TT      hold    ``smp`` 124         357.9    402.6    98.5    73.2   6.9    5.0     10.0   119.0
FF      setup   ``smp`` 533         348.6    304.8    58.5    144.5  92.9   9.6     21.0   334.8
FF      hold    ``smp`` 124         301.5    337.7    69.8    51.6   6.8    3.9     10.0   78.2
======  ======  ==================  =======  =======  ======  =====  =====  ======  =====  ======

The clock columns hold the derates: +25.0 and -24.2 ps on the SS setup
path, -15.9 and +16.1 ps on the FF hold path.

The project's checks on the release's data, among them::

    PASS setup func slow: WNS 18.2 ps, TNS 0.0 ps
    PASS hold func fast: WNS 8.8 ps, TNS 0.0 ps
    PASS setup shift slow: WNS 1043.9 ps, TNS 0.0 ps
    PASS hold shift fast: WNS 11.9 ps, TNS 0.0 ps
    PASS insertion slow: latest 594.3 ps at g_tile[4].u_tile/g_pair[3].u_pair.u_bwd.chunk[1][8]$_DFFE_PP_/CLK, limit 650 ps
    PASS skew slow: 111.1 ps late (...), 84.1 ps early, limit 120 ps
    PASS liberty nereid_sova slow: 15592 arcs within the specification's 3%
    PASS liberty nereid_sova typical: 15592 arcs within the specification's 3%
    PASS liberty nereid_sova fast: 15592 arcs within the specification's 3%
    PASS DEF abutment: 1283 of 1283 west pins matched on the east edge, 2566 bus pins
    PASS SLVT share nereid_sova own: 0.0% of 56,209 cells, limit 25%
    PASS nereid_sova coverage: 12240 of its own 12240 scan flops on a chain
    PASS stream: 300 words with rel_out_valid after 400 cycles of unknown samples

``make signoff`` printed 374 PASS lines and no FAIL line, and the hand-off
wrote 42 files and four kit views.

Before and after
----------------

===================================================  ==========================  ==========================
Figure                                               Release 1.1 (release-3)     Release 1.2 (release-4)
===================================================  ==========================  ==========================
Hold buffers: bus input paths, scan inputs, others   5,223, 438, 3,331           3,826, 438, 3,331
Hold buffer area                                     752.2 um2                   625.1 um2
Top cells, routed; cell area                         57,606; 8,923.9 um2         56,209; 8,796.9 um2
Top setup at SS; hold at FF (signoff)                +19.1 ps; +11.9 ps          +18.2 ps; +6.9 ps
Flat ``func`` setup at SS; hold at FF                +11.3 ps; +8.8 ps           +18.2 ps; +8.8 ps
Copy setup margin, SS / TT / FF (netlist pair)       21.1 / 225.8 / 336.2 ps     73.0 / 242.3 / 334.8 ps
Copy hold margin, SS / TT / FF (netlist pair)        222.9 / 146.7 / 99.1 ps     193.7 / 119.0 / 78.2 ps
Power in the workload (estimate)                     324.93 mW                   324.24 mW
Flat clock insertion; skew, at SS                    592.9 ps; 110.4 ps          594.3 ps; 111.1 ps
Static IR drop at the top                            1.34%                       1.34%
===================================================  ==========================  ==========================

Release 1.1's copy margins come from the corrected check on its netlists
(development of ``copy-timing``); the check of the time read 21.2 and
99.4 ps on the views. The hold report counts 8,992 hold buffers on release
1.1 and 7,595 on release 1.2 (``make eco2-hold-report``).

GDS and views
-------------

==========================  ================  ================
File                        release-3         release-4
==========================  ================  ================
tile GDS                    b33cc3edef05960c  b33cc3edef05960c
release 1.1 top GDS         bc791a4bd83ffa8f  bc791a4bd83ffa8f
release 1.1 top DEF         1819b80d027a2748  1819b80d027a2748
release 1.2 top GDS                           c1214d984fd53ad5
release 1.2 top DEF                           3d4ff9bd74a86062
top LEF                     37bfd47fb2aa0df9  37bfd47fb2aa0df9
==========================  ================  ================

The first 16 hex digits of each sha256 are given. The tile's GDS is byte
for byte release-1's, the release 1.1 ECO rebuilt byte for byte as in
release-3, and the release 1.2 top's LEF is byte for byte release 1.1's.
The release 1.2 DEF is that of the fifth development run.

Not run
-------

* Release 1.0's top and release 1.1's ECO were not signed off again.
* ``clock-flat-test`` did not run its session in the release run (above);
  its fixed version ran on the same layout outside it.
* CI ran on 29f22f7, after the run (ci-12).
* The Liberty views' clock insertion arcs were not compared one by one
  with release-3's; the view and flat insertion rose by about 1 ps, which
  was not traced.
