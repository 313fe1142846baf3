release-5: release 1.2.1 from a clean checkout
==============================================

Release 1.2.1 raises the minimum core reset to 8 ``clk`` cycles plus 2
``pclk`` cycles and changes no input of the layouts. A new worktree of
7483fb6, with an empty build folder, ran with the Makefile's defaults (8
flow and sign-off threads, 7 checks side by side)::

    make signoff
    make release
    make -k -j 7 CHECKS_FROM=final checks-test handoff-test

The worktree stayed on 7483fb6 from start to end. ``make signoff`` took
84 min 12 s, ``make release`` 40 min 26 s and the tests 11 min 26 s, and
all three exited 0. The function checks of run mut-3 ran beside the last
9 minutes of ``make signoff`` and the first 6 of ``make release``.

Why the minimum changed
-----------------------

The core is the sender of the status handshake, and its reset cleared
``sts_req`` without waiting for the acknowledge. With a core reset of
8 cycles the reset could end before the APB side took the request that its
synchronizer had already caught, so the core raised the next request and
reloaded ``sts_hold`` within one ``clk`` period of the pclk edge that took
the old word, and it took the old acknowledge as the answer to the new
request. The constraints cut the hold check from ``sts_hold`` to the status
registers because the word is meant to be stable whenever it is taken.

The new check, ``make handshake-reset``, simulates ``sova_reset`` and
``sova_cfgsync`` alone and sweeps core and APB resets across both
handshakes in 50 ps steps. With core resets of 8 cycles it fails, as its
planted test requires::

    FAIL sts_hold stable: written at 92915828 ps, 406 ps before the APB side took it at 92916234 ps (last reset: core, 5640 ps from 92907386 ps)
    handshake reset check failed on core resets of 8 clk cycles, as it must

At the new minimum it passes, in the release run::

    PASS sts_hold stable: 0 of 69906 takes and 72265 writes within 705 ps of each other
    PASS sts_req taken: 0 of 72265 requests fell untaken, 6395 cut by their sender's reset
    PASS cfg_hold stable: 0 of 71411 takes and 79528 writes within 705 ps of each other
    PASS cfg_req taken: 0 of 69907 requests fell untaken, 1435 cut by their sender's reset
    PASS resets: 0 of 14000 pulses (11200 core, 2800 APB) missed their side

A scan of reset lengths in 100 ps steps, outside the release run and not
committed, first passed at 21.9 ns for the core reset and at 20.0 ns for
the APB reset, against minimums of 25.64 ns and 40 ns. Below 20.0 ns a core
or APB reset also lost snapshots, because the APB side saw the
configuration acknowledge low in only one sample. The specification's
derivation covers both windows.

Sign-off and checks
-------------------

::

    SIGNOFF PASS sova_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nereid_sova_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS nereid_sova_eco2: 31 passed; not applicable: antenna, rebuilt, faults    (--release)
    SIGNOFF PASS sova_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults    (--release)

``make signoff`` printed 383 PASS lines and no FAIL line, nine more than
release-4 from the handshake check, and the hand-off wrote 42 files and
four kit views. Every timing, clock, Liberty, copy-to-copy, pin, scan and
four-state figure is the same as in release-4, for example::

    PASS setup func slow: WNS 18.2 ps, TNS 0.0 ps
    PASS hold func fast: WNS 8.8 ps, TNS 0.0 ps
    PASS insertion slow: latest 594.3 ps at g_tile[4].u_tile/g_pair[3].u_pair.u_bwd.chunk[1][8]$_DFFE_PP_/CLK, limit 650 ps
    PASS copy setup netlist slow, same edge: 1283 of 1283 connections timed, worst 73.0 ps (copy_west/smp_out_data[486] to copy_east/smp_in_data[486])
    PASS eco2 hold: 1247 trimmed ports keep 5 ps or more at FF, worst 6.89 ps on rel_in_data[535]

Every planted test of ``checks-test`` and ``handoff-test`` failed on its
fault as it must, the new one among them::

    handshake reset check failed on core resets of 8 clk cycles, as it must
    four-state check failed on the reset-less valid, as it must
    clock check failed on the delayed tile clock and the unclocked SRAM, as it must
    copy-to-copy timing failed on the slow pin, the open input, a 30 ps transition limit, the cut parasitics and 1 ps past each window edge, as it must

Figures that changed
--------------------

====================================  ======================  ======================
Figure                                release-4               release-5
====================================  ======================  ======================
Power in the workload, top            324.24 mW               325.38 mW
Power in the workload, tile           23.30 mW                23.43 mW
Tile mutants, all draw                30 of 30                29 of 30 (27 survived)
Top mutants, all and control          29 of 30, 18 of 20      29 of 30, 18 of 20
PASS lines of ``make signoff``        374                     383
====================================  ======================  ======================

The workload's power-up core reset is now 37 cycles instead of 16, and
every clock gate is open while the core is in reset. The power of those
cycles was not measured apart.

Tile mutant 27 (``sova_acs`` ``first`` stuck at 0 in the backward unit of
pair 2) was caught in release-4 by the saturation case alone and survived
here. Commit 062246c gives that case two phases that show a backward
recursion which does not start from zero, and run mut-3 catches the mutant
with them.

GDS and views
-------------

==========================  ================  ================
File                        release-4         release-5
==========================  ================  ================
tile GDS                    b33cc3edef05960c  b33cc3edef05960c
release 1.1 top GDS         bc791a4bd83ffa8f  bc791a4bd83ffa8f
release 1.2 top GDS         c1214d984fd53ad5  c1214d984fd53ad5
release 1.2 top DEF         3d4ff9bd74a86062  3d4ff9bd74a86062
top LEF                     37bfd47fb2aa0df9  37bfd47fb2aa0df9
==========================  ================  ================

The first 16 hex digits of each sha256 are given.

Stopped starts
--------------

* The first start, on 57bf937, was stopped after 50 minutes, when
  ``signoff lock`` in the main checkout failed on ``tb/xcheck_tb.sv``. That
  commit had changed the testbench's default core reset, and the file is
  locked. In that worktree the lock check had no locked files to compare
  with and was not applicable. 7483fb6 restores the file and passes the
  length from the Makefile, and for the release run the locked files were
  made reachable from the worktree, so its lock checks compared and
  passed.
* A development build of f5be5ef was stopped while the new benches were
  written beside it. Nothing from it is used here.

Not run
-------

* Release 1.0's top and release 1.1's ECO were built and not signed off
  again.
* The handshake check is a simulation of the RTL without delays. Its rules
  hold the held words one ``clk`` period away from a take, which is what
  the constraints' maximum delay gives, and it does not time the layout's
  paths.
* ``model/test_stream.py`` and the counter end model test still reset the
  model for 8 cycles. They test the model alone, which has no handshakes.
