ci-13: CI with the handshake reset check
========================================

``.ci/run`` on a clean clone of 062246c, with an empty HOME, took 28 min
29 s (01:46 to 02:14 UTC) and exited 0. Nothing else ran on the machine.
Every job passed, the new one among them::

    top_equiv, exit 0:
    top_early, exit 0:
    tile, exit 0:
    function, exit 0:
    eco, exit 0:
    eco1, exit 0:
    eco2, exit 0:
    model, exit 0:
    handshake, exit 0:

The handshake job runs ``make handshake-reset handshake-reset-test`` beside
the model test, on the RTL alone::

    PASS sts_hold stable: 0 of 69906 takes and 72265 writes within 705 ps of each other
    PASS resets: 0 of 14000 pulses (11200 core, 2800 APB) missed their side
    handshake reset check failed on core resets of 8 clk cycles, as it must

The function job's mutants took 211 s at the tile and 775 s at the top,
with the longer saturation case. CI took 1 min 46 s longer than ci-12.
