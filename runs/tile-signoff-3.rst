tile-signoff-3: the tile signs off
==================================

The tile was rebuilt from a clean build folder at d78b9b9 (``make
sova_tile-final sova_tile-views``, 8 threads, 86 s from synthesis to the
three Liberty views) and judged by a whole sign-off run with ``--record``
(``signoff run signoff/sova_tile.toml -j 4 --record``, 20 minutes)::

    SIGNOFF PASS sova_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The layout is that of tile-signoff-2, since the RTL and flow of the tile did
not change. The only check that had been open, ``gatesim``, now passes,
because the testbench checks ``rel_out_data`` only once the core reset has
reached the bus stages (run bench-2)::

    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 1099 s
    PASS  mutants      2 of 2 items passed, 1199 s

``runs/signoff.csv`` now holds this run's figures, so the next run's
``record`` check compares against them.

===============================  ================  ================
Figure                           tile-signoff-2    tile-signoff-3
===============================  ================  ================
setup WNS, SS (ps)               +27.1             +27.1
hold WNS, FF (ps)                +8.8              +8.8
shift setup WNS, SS (ps)                           +5,729
mean clock arrival, SS/TT/FF     227 ps            227/169/137 ps
clock skew                       15.9 ps           15.9 ps
port registers from mean (FF)    6.2 ps            6.2 ps
clock pin slew, TT               27.0 ps           27.0 ps
IR drop, worst rail              0.62%             0.62% (4.3 mV)
power (workload, TT)             23.3 mW           23.3 mW
gatesim, netlists x cases        open              24 of 24
===============================  ================  ================

Not judged here: the deck ran on 36 of the die's 110 windows, and 11,986
markers of 9 stock rules that stock blocks also break were counted but not
judged. The mutants' control survivors 96 and 108 are the ones argued in
mut-2.
