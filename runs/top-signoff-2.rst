top-signoff-2: the first whole sign-off run of the routed top
=============================================================

The top of commit 1a07bf7, routed with the chains entering the tiles from
the ``scan_in`` pins and M8 straps at 21.6 um, was judged by a whole run
(``signoff run signoff/nereid_sova.toml -j 4 --record``, 80 minutes on a
machine shared with CI and layout runs)::

    SIGNOFF FAIL nereid_sova (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Timing, the clock checks, equivalence, crossings, the benches on RTL and
netlists, coverage and mutants all passed::

    PASS  slack        36 of 36 items passed, 930 s
    PASS  clocks       16 of 16 items passed, 2129 s
    PASS  equiv        6 of 6 items passed, 467 s
    PASS  gatesim      24 of 24 items passed, 1601 s
    PASS  mutants      2 of 2 items passed, 3760 s
    figures: ... setup_slack_ns=0.003323 hold_slack_ns=0.000477 timed_endpoints=63712 exceptions=24

Two checks failed::

    fail drop/VDD: 4.7229 % (at most 2), 33.1 mV at g_tile[4].u_tile (254.604, 51.982)
    fail drop/VSS: 5.8769 % (at most 2), 41.1 mV at g_tile[7].u_tile (254.796, 381.824)
    fail rule/M6.W.2: 494 of 'Max. vertical width of M6 : 640nm' at (154.20, 295.60) in nereid_sova, ...
    fail rule/V7.M7.EN.1: 127 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (156.90, 197.62) ...

The drop is the tiles' M5 straps, fed only at the M8 crossings, and the M8
pitch went to 7.2 um (route-top-1). The DRC markers lie on the power via
stacks from the spine's M5 straps to M8: each M6 and M7 pad is as tall as
the 1.6 um M8 strap, over the 640 nm that M6 allows. The deck ran on 276 of
the die's 1,380 windows, so the tiles' stacks, built the same way, were
probably not all reached.

The mutant survivors 24 (a constant bit in a branch metric) and 100
(``backward_start`` inverted in one pair) are the ones argued in mut-2.
