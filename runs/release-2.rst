release-2: release 1.0.1 from a clean checkout
==============================================

A new clone of ce9762b, with an empty build folder, ran with the
Makefile's defaults (8 flow and sign-off threads, 7 checks side by
side)::

    make signoff
    make release
    make -k handoff-test copy-timing-test CHECKS_FROM=final

``make signoff`` took 87 min 19 s, ``make release`` 35 min 27 s (the two
levels' release bars now run side by side) and the tests 2 min 25 s. All
three exited 0, with nothing else running on the machine.

Sign-off and release bars::

    SIGNOFF PASS sova_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nereid_sova: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS nereid_sova: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (--release)
    SIGNOFF PASS sova_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (--release)

The project's checks on the final data, all PASS, among them the two new
ones::

    PASS setup func slow: WNS 11.8 ps, TNS 0.0 ps
    PASS hold func fast: WNS 8.8 ps, TNS 0.0 ps
    PASS skew slow: 110.4 ps late (...), 83.5 ps early, limit 120 ps
    PASS liberty nereid_sova slow: 15592 arcs within the specification's 3%
    PASS copy setup slow, east clock 15 ps earlier: 1283 of 1283 receiving pins timed, worst 6.3 ps (copy_west/smp_out_data[357] to copy_east/smp_in_data[357])
    PASS copy hold fast, east clock 15 ps later: 1283 of 1283 receiving pins timed, worst 84.7 ps (copy_west/smp_out_data[127] to copy_east/smp_in_data[127])

The hand-off (42 files and four kit views)::

    PASS nereid_sova structure names: 215 structures, 0 names repeated
    PASS nereid_sova kit cells: 184 of 184 cells with exactly the kit's shapes
    PASS standalone nereid_sova func: nereid_sova.func.sdc reads 0 other files
    PASS hand-off SDC nereid_sova.func setup_wns_SS: 19.104 ps against 19.104 ps
    PASS hand-off SDC nereid_sova.func hold_wns_FF: 11.941 ps against 11.941 ps
    PASS hand-off SDC nereid_sova.func timed_endpoints_setup: 31850 against 31850
    PASS hand-off files: 42 of 42 present

Every figure of each level, mode and corner in the SDC check agreed to the
last digit, at both levels. The planted tests gave::

    GDS check failed on the structure written twice, as it must
    GDS check failed on the doubled kit cell, as it must
    hand-off SDC check failed on the missing bus input budget, as it must
    copy-to-copy timing failed on the slow pin and the open input, as it must

Against release-1
-----------------

=========================  ==================  ==================
File                       release-1           release-2
=========================  ==================  ==================
tile GDS                   b33cc3ed...         b33cc3ed...
top GDS                    b1e21eea...         1af12328...
tile final DEF             0a3d3f0f...         0a3d3f0f...
top final DEF              346afabc...         346afabc...
tile final netlist         c679a68a...         c679a68a...
top final netlist          50a06958...         50a06958...
``runs/signoff.csv``       as recorded         unchanged
=========================  ==================  ==================

The top's GDS differs only in the 179 cells that the merge had joined from
the kit and the tile's stream. A compare of the flattened geometry on a copy
of release-1's streams (made while the final GDS step was written, not part
of this run) found no difference on any of the 50 layers. Setup, hold,
insertion, skew, power and IR figures are those of release-1.

Not run
-------

* ``make checks-test`` as a whole. Only the tests of the two new checks and
  the hand-off tests ran here, not the tests of the older project checks.
* CI (ci-10 ran on f2f9134, whose layout inputs are those of ce9762b).
* Sign-off's DRC sampled 276 of the top's 1,380 windows and 36 of the
  tile's 110, as in release-1.
