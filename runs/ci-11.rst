ci-11: CI with the release 1.1 ECO
==================================

``.ci/run`` on a clean clone of 63d36d2, with an empty HOME, took 31 min
48 s (user 184 min) and exited 0. The machine was not idle: a whole
sign-off run of the ECO at eight threads ran beside it from start to end,
so the time is longer than an idle run would take, by an amount that was
not measured. Every job passed::

    top_equiv, exit 0:
    top_early, exit 0:
    tile, exit 0:
    function, exit 0:
    eco1, exit 0:
    model, exit 0:

The new job ``eco1`` starts with the others once the top's final data
exist. It synthesizes the patched RTL, takes the difference against the
top that CI routed, runs the ECO script and the finishing steps, the
counter end case and its test on release 1.0's RTL, the difference's own
test and the two equivalence proofs with their planted test, and then
signoff's lock, design and bench on the ECO configuration::

    PASS netlist difference: 105 sinks changed, 233 cells added, 219 removed, 315 layout nets touched, 233 nets added
    [INFO FLW-0999] eco: 233 cells added, 219 removed, 0 moved, 548 nets rerouted
    PASS counter end: case counter_end: 4400 cycles, 28 APB accesses, 21980 rel_out_data chunks checked, 0 errors
    counter end case failed on release 1.0's wrapping counters, as it must
    eqcheck found the planted inverter, as it must
    SIGNOFF PARTIAL nereid_sova_eco1 (not signed off): 3 passed; ...

The top's final DEF was written 15 min into the run and the ECO's 3 min
later. The ECO's final DEF has the same sha256 as that of the ECO built on
release-2's top (1819b80d...).
