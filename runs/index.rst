==========
Runs
==========

One row for each run that decided something. Figures of placed runs are at
SS in ``func`` with ideal clocks and placement parasitics, with the
specification's uncertainty and 5% OCV; those of routed runs are sign-off's,
on its own extraction, with hold at FF. Overflow counts gcell edges over
capacity after global routing, and DRC the router's violations. Each run
has a record beside this page. "Before" a commit means the working tree
that the commit then took in.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - synth-1
     - before 65e0c0e
     - sova_tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,319
     - 37,346
   * - synth-1
     - before 714831d
     - nereid_sova
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 47,931
   * - synth-2
     - 714831d
     - nereid_sova
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,851
     - 33,946
   * - place-top-1
     - 714831d
     - nereid_sova
     - placement
     - -222
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-1
     - 714831d
     - nereid_sova
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cov-1
     - fccb0f1
     - nereid_sova
     - RTL coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mut-1
     - 84d640d
     - nereid_sova
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-1
     - 4a0312b
     - sova_tile
     - placement
     - +11.6
     - 0
     - +0.2 (FF)
     - 
     - 
     - 6,041
     - 39,185
   * - ci-1
     - 4a0312b
     - nereid_sova
     - placement
     - +30.6
     - 0
     - -4.4 (FF)
     - 
     - 
     - 7,880
     - 45,823
   * - ci-2
     - ba4785b
     - both
     - placement
     - as ci-1
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-cts-1
     - before 6061c6c
     - sova_tile
     - clock tree
     - +14.3
     - 
     - +10.0 (FF)
     - 
     - 
     - 
     - 1,668 hold buffers
   * - tile-route-1
     - before 6061c6c
     - sova_tile
     - GDS
     - +27.7
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,339
     - 42,058
   * - tile-signoff-1
     - before 6061c6c
     - sova_tile
     - sign-off, OPEN (gatesim)
     - +27.7
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 6,339
     - 42,058
   * - scan-top-1
     - before 7e2a4df
     - nereid_sova
     - placement, stitched
     - +19.3
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-top-1
     - before 7e2a4df
     - nereid_sova
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 11,543 hold cells
   * - grt-top-1
     - before 7e2a4df
     - nereid_sova
     - GDS (flow only)
     - 
     - 
     - 
     - 136 to 346 (adjusted)
     - 0
     - 
     - 
   * - xcheck-1
     - 3032e3f, 5e562c3
     - nereid_sova
     - four-state reset check
     - 
     - 
     - 
     - 
     - 
     - 
     - 34,042 (synthesis)
   * - tile-signoff-2
     - 3f4fa26
     - sova_tile
     - sign-off, FAIL (record), OPEN (gatesim)
     - +27.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 6,345
     - 42,108
   * - mut-2
     - 5e562c3
     - both
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-2
     - after ff877af
     - sova_tile
     - gate-level bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - tile-signoff-3
     - d78b9b9
     - sova_tile
     - sign-off, PASS
     - +27.1
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 6,345
     - 42,108
   * - liberty-1
     - 76f41f1
     - sova_tile
     - Liberty views against layout
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-top-1
     - b4084f5 to b6270ae
     - nereid_sova
     - routing, seven builds
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-4
     - 1a07bf7
     - both
     - CI through routing, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-2
     - 1a07bf7
     - nereid_sova
     - sign-off, FAIL (ir, drc)
     - +3.3
     - 0
     - +0.5 (FF)
     - 
     - 0
     - 10,368
     - 73,600
   * - top-signoff-3
     - b6270ae
     - nereid_sova
     - sign-off, stopped at slack
     - 
     - 
     - -1.8 (FF)
     - 
     - 
     - 
     - 
   * - top-signoff-4
     - 7b382f7
     - nereid_sova
     - sign-off, FAIL (drc)
     - +5.8
     - 0
     - +6.7 (FF)
     - 
     - 
     - 
     - 
   * - ci-5
     - b5352b4
     - both
     - CI through routing, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-2
     - 7b382f7
     - both
     - own checks on final data
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-5
     - db90ad7
     - nereid_sova
     - sign-off, FAIL (two stale pending rows)
     - +0.3
     - 0
     - +7.7 (FF)
     - 
     - 
     - 10,054
     - 71,515
   * - trial-m8-1
     - db90ad7, M8 pitch 3.3
     - nereid_sova
     - routed, not taken
     - -1.8 (flow)
     - 
     - +12.5 (flow)
     - 
     - 
     - 
     - 
   * - ci-6
     - db90ad7
     - both
     - CI through routing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-3
     - db90ad7
     - both
     - own checks on final data, FAIL (flat, liberty)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - liberty-2
     - db90ad7
     - nereid_sova
     - Liberty check at SS, TT, FF, FAIL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-7
     - b17f3df
     - both
     - CI through routing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-6
     - db90ad7
     - nereid_sova
     - sign-off, PASS
     - +0.3
     - 0
     - +7.7 (FF)
     - 
     - 
     - 10,054
     - 71,515
   * - drc-seed-1
     - db90ad7
     - nereid_sova
     - DRC, second draw of windows, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-7
     - before 28203b5
     - nereid_sova
     - sign-off, FAIL (levels: tile GDS rewritten), first hold trim
     - +12.1
     - 0
     - +7.7 (FF)
     - 
     - 
     - 10,042
     - 
   * - liberty-3
     - 28203b5
     - nereid_sova
     - Liberty check, corrected, FAIL (927 of 15,604 at SS)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-8
     - this record's commit
     - nereid_sova
     - sign-off, PASS, hold trim
     - +12.1
     - 0
     - +7.7 (FF)
     - 
     - 
     - 10,004
     - 70,906
   * - checks-4
     - this record's commit
     - both
     - own checks, flat FAIL (-3.8), Liberty FAIL (915 at SS)
     - -3.8 (flat)
     - -9.1 (flat)
     - +8.8 (flat, FF)
     - 
     - 
     - 
     - 
   * - hold-1
     - before f4e0569, with a bus pad change not taken
     - nereid_sova
     - slack, power, electrical PASS, scan order along the tree
     - +16.6
     - 0
     - +11.2 (FF)
     - 
     - 
     - 8,801
     - 56,345
   * - liberty-4
     - f1c4730, layout of top-signoff-8
     - nereid_sova
     - views at SS, TT and FF, 0 of 15,592 arcs off by 3%
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-signoff-9
     - 68bb729, M8 3.3 and M9 5.4 um
     - nereid_sova
     - sign-off FAIL (levels, record), drop 1.34% / 1.32%
     - +1.7
     - 0
     - +12.1 (FF)
     - 
     - 0
     - 10,095
     - 71,498
   * - ci-8
     - b78d5fc
     - both
     - CI exit 0, 46 min on a loaded machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-1
     - b78d5fc
     - sova_tile
     - sign-off PASS, release bars PASS
     - +27.1
     - 0
     - +8.8 (FF)
     - 
     - 0
     - 6,345
     - 42,108
   * - release-1
     - b78d5fc
     - nereid_sova
     - sign-off PASS, every project check PASS, hand-off
     - +19.1
     - 0
     - +11.9 (FF)
     - 
     - 0
     - 8,921
     - 57,592
   * - ci-9
     - 662f54e
     - both
     - CI exit 0, 31 min on an idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-10
     - f2f9134
     - both
     - CI exit 0, 27 min on an idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-2
     - ce9762b
     - sova_tile
     - sign-off PASS, release bars PASS, GDS as release-1
     - +27.1
     - 0
     - +8.8 (FF)
     - 
     - 0
     - 6,345
     - 42,108
   * - release-2
     - ce9762b
     - nereid_sova
     - sign-off PASS, every project check PASS, hand-off 1.0.1
     - +19.1
     - 0
     - +11.9 (FF)
     - 
     - 0
     - 8,921
     - 57,592
   * - eco-1
     - before 6408a0b
     - nereid_sova (ECO)
     - release 1.1 ECO: 233 added, 219 removed, 0 moved, no other wire
       moved
     - +19.1
     - 0
     - +11.9 (FF)
     - 
     - 0
     - 
     - 
   * - ci-11
     - 63d36d2
     - both, ECO
     - CI exit 0 with the ECO job, 32 min on a shared machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-3
     - e0ae2ac, 8f05263
     - sova_tile
     - sign-off PASS, release bars PASS, GDS as release-1
     - +27.1
     - 0
     - +8.8 (FF)
     - 
     - 0
     - 6,345
     - 42,108
   * - release-3
     - e0ae2ac, 8f05263
     - nereid_sova
     - sign-off PASS (release 1.0's top, DEF as release-1)
     - +19.1
     - 0
     - +11.9 (FF)
     - 
     - 0
     - 8,921
     - 57,592
   * - release-3
     - e0ae2ac, 8f05263
     - nereid_sova_eco1
     - sign-off PASS, release bars PASS, every project check PASS,
       hand-off 1.1
     - +19.1
     - 0
     - +11.9 (FF)
     - 
     - 0
     - 8,924
     - 57,606
   * - eco-2
     - c1e9628 to 1cffc6d
     - nereid_sova (ECO)
     - release 1.2 ECO, five runs: 1,397 hold buffers removed, 2 rebuffers
       sized up, worst trimmed port 6.9 ps at FF, copy window 73.0 / 78.2 ps
     - +18.2
     - 0
     - +6.9 (FF)
     - 
     - 0
     - 8,797
     - 56,209
   * - release-4
     - f04aa11
     - sova_tile
     - sign-off PASS, release bars PASS, GDS as release-1
     - +27.1
     - 0
     - +8.8 (FF)
     - 
     - 0
     - 6,345
     - 42,108
   * - release-4
     - f04aa11
     - nereid_sova_eco2
     - release 1.2: sign-off PASS, release bars PASS, every project check
       and planted test PASS, hand-off 1.2, copy window 73.0 / 78.2 ps
     - +18.2
     - 0
     - +6.9 (FF)
     - 
     - 0
     - 8,797
     - 56,209
   * - ci-12
     - 29f22f7
     - both, both ECOs
     - CI exit 0 with the release 1.1 and 1.2 ECO jobs, 26 min 43 s on an
       idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-5
     - 7483fb6
     - sova_tile
     - sign-off PASS, release bars PASS, GDS as release-1
     - +27.1
     - 0
     - +8.8 (FF)
     - 
     - 0
     - 6,345
     - 42,108
   * - release-5
     - 7483fb6
     - nereid_sova_eco2
     - release 1.2.1: sign-off PASS, release bars PASS, every project check
       and planted test PASS, GDS as release-4, handshake reset check PASS
     - +18.2
     - 0
     - +6.9 (FF)
     - 
     - 0
     - 8,797
     - 56,209
   * - mut-3
     - 062246c
     - both
     - function checks PASS, tile mutant 27 caught by the extended
       saturation case
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-13
     - 062246c
     - both, both ECOs
     - CI exit 0 with the handshake reset job, 28 min 29 s on an idle
       machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - checks-5
     - 3367bd5
     - both
     - four-state check on the locked testbench, default core reset of 37
       cycles: PASS on RTL and synthesized netlists in both orders, planted
       test fails as it must
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-14
     - 225135a
     - both, both ECOs
     - CI exit 0, 32 min 1 s on an idle machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
