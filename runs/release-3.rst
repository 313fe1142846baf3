release-3: release 1.1 from a clean checkout
============================================

A new worktree of e0ae2ac, with an empty build folder, ran with the
Makefile's defaults (8 flow and sign-off threads, 7 checks
side by side)::

    make signoff
    make release
    make -k handoff-test copy-timing-test CHECKS_FROM=final

While the top's sign-off ran, 42 minutes in, the worktree moved to 8f05263.
That commit changes the hand-off manifest, which read each level's sign-off
run from ``build/signoff/LEVEL`` and so could not find the ECO's, and its
call in the Makefile, and adds documents. No step before the hand-off reads
either file, and the hand-off ran on 8f05263. A dry hand-off in a
development build had found the fault first.

``make signoff`` took 100 min 9 s, ``make release`` 28 min 50 s and the
tests 2 min 7 s. All three exited 0, with nothing else running on the
machine except, for the first 35 minutes, the project's checks of a
development build at four jobs.

Sign-off and release bars::

    SIGNOFF PASS sova_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nereid_sova: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS nereid_sova_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS nereid_sova_eco1: 31 passed; not applicable: antenna, rebuilt, faults    (--release)
    SIGNOFF PASS sova_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (--release)

Every planted test of the hand-off and the copy-to-copy check failed on its
fault, as it must. The manifest's run column names the level, so the top's
rows read "nereid_sova sign-off PASS" with the report of the ECO's run
(07:34:13 UTC).

The ECO, as in its development (eco-1), and the same on CI's routed top
(ci-11)::

    PASS netlist difference: 105 sinks changed, 233 cells added, 219 removed, 315 layout nets touched, 233 nets added
    [INFO FLW-0975] eco: 152 new cells take the places of removed ones
    [INFO FLW-0983] eco: changed nets routed with the wires of 61761 nets held, attempt 4
    [INFO FLW-0986] eco: 36 new cells resized; slacks 11.5 33.6 170.0 12.1 (setup and hold by corner, scan_en at 0)
    [INFO FLW-0999] eco: 233 cells added, 219 removed, 0 moved, 548 nets rerouted
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 219 changes
    figures: cells_added=233 cells_removed=219 cells_resized=0 cells_moved=0 nets_rerouted=766

The ECO's own checks::

    PASS counter end: case counter_end: 4400 cycles, 28 APB accesses, 21980 rel_out_data chunks checked, 0 errors
    counter end case failed on release 1.0's wrapping counters, as it must
    netlist difference failed on the unchanged netlist and on the narrowed counters, as it must
    eqcheck found the planted inverter, as it must

The project's checks on the release's data, the tile and the ECO, among
them::

    PASS setup func slow: WNS 11.3 ps, TNS 0.0 ps
    PASS hold func fast: WNS 8.8 ps, TNS 0.0 ps
    PASS setup shift slow: WNS 1043.9 ps, TNS 0.0 ps
    PASS skew slow: 110.4 ps late (...), 83.5 ps early, limit 120 ps
    PASS liberty nereid_sova slow: 15592 arcs within the specification's 3%
    PASS DEF abutment: 1283 of 1283 west pins matched on the east edge, 2566 bus pins
    PASS copy setup slow, east clock 15 ps earlier: 1283 of 1283 receiving pins timed, worst 6.2 ps (...)
    PASS copy hold fast, east clock 15 ps later: 1283 of 1283 receiving pins timed, worst 84.4 ps (...)
    PASS stream: 300 words with rel_out_valid after 400 cycles of unknown samples
    PASS chain 7: 256 random bits out after 4460 flops, not inverted
    PASS nereid_sova coverage: 12240 of its own 12240 scan flops on a chain

and in the hand-off, which the manifest ties to the ECO's run::

    PASS nereid_sova layout of the run: build/eco1/final.def is the DEF that the run read
    PASS hand-off SDC nereid_sova.func setup_wns_SS: 19.104 ps against 19.104 ps
    PASS hand-off SDC nereid_sova.func hold_wns_FF: 11.941 ps against 11.941 ps
    PASS nereid_sova structure names: 215 structures, 0 names repeated
    PASS hand-off files: 42 of 42 present

The only FAIL lines of the run are the two that the difference's own test
plants.

Before and after
----------------

=========================================  =====================  =====================
Figure                                     release-2 (1.0.1)      release-3 (1.1)
=========================================  =====================  =====================
cells added, removed, moved                                       233, 219, 0
nets rerouted (signoff, with removed)                             766 (target 768)
top cells routed, synthesized              57,592, 33,259         57,606, 33,351
top cell area                              8,921.5 um2            8,923.9 um2
top wire length                            1,357,302 um           1,359,904 um
top setup SS, hold FF (signoff)            +19.1 ps, +11.9 ps     +19.1 ps, +11.9 ps
flat func setup SS, hold FF                +11.8 ps, +8.8 ps      +11.3 ps, +8.8 ps
flat shift setup SS, hold FF               +1,048.7 ps, +11.9 ps  +1,043.9 ps, +11.9 ps
copy-to-copy setup SS, hold FF             +6.3 ps, +84.7 ps      +6.2 ps, +84.4 ps
power in the workload (estimate)           324.91 mW              324.93 mW
static IR drop, top                        1.34%                  1.34%
mutants all, control                       29/30, 18/20           29/30, 18/20
=========================================  =====================  =====================

The tile's GDS (b33cc3ed...), release 1.0's top DEF (346afabc...) and the
ECO's DEF (1819b80d...) and GDS (bc791a4b...) have the sha256 of the
development builds and of release-1 and release-2 where they exist. The
top's LEF is byte for byte release-2's. Its Liberty views were written
again. In the one arc that was compared at equal load points
(``smp_out_data[606]`` from ``clk`` at SS) they differ by under a
picosecond. The writer chose other load points for some arcs, so the text
of the files differs widely. The Liberty check of the ECO layout passed at
every corner.

Not run, or only in part
------------------------

* The counter end case ran on the patched RTL only. The ECO's netlists
  rest on the equivalence proofs, and signoff's gate simulations ran its
  twelve bench runs on them.
* ``checks-test`` as a whole was not run, only the new checks' tests, the
  hand-off tests and the copy-to-copy test.
* CI's time on an idle machine with the ECO job is not known (ci-11 shared
  the machine).
* The Liberty views of release 1.0.1 and 1.1 were not compared arc by arc
  at equal load points.
