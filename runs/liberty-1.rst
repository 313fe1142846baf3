liberty-1: the tile's views against its extracted layout
========================================================

``make liberty-check CHECKS_FROM=final LIBERTY_LEVELS=sova_tile`` compares
each arc of the tile's SS, TT and FF views with the same figure timed on
the tile's final netlist and the parasitics of run tile-signoff-3.

The first views were written on the place-and-route tool's own extraction.
At SS and TT one setup arc missed::

    miss setup cfg_level[58] rise against clk rise: view -13.78 ps, layout -20.82 ps, 3.34% of 210.69 ps

On the net behind that input the tool's extraction read 11.87 fF of wire
and sign-off's 10.64 fF. Timed on the SPEF that the views were written
from, the check agreed within 0.11% everywhere, so the comparison itself
reproduced the view. The views were then written on the open extractor's
SPEF of the final DEF, which left TT insertion 3% fast, since that
extractor takes a cut's resistance from the technology LEF, where ASAP7
gives none::

    miss setup scan_en fall against clk rise: view 63.47 ps, layout 66.38 ps, 4.38% of 66.38 ps
    insertion max: 2 arcs, worst 2.99% (insertion max clk rise, view 173.27 ps, layout 178.61 ps)

With the platform's via resistances set before extraction, all three
corners pass::

    PASS liberty sova_tile slow: 2032 arcs within the specification's 3%
    PASS liberty sova_tile typical: 2032 arcs within the specification's 3%
    PASS liberty sova_tile fast: 2032 arcs within the specification's 3%

``make liberty-check-test`` fails on a copy of the SS view whose
clock-to-output arcs of ``col_rd_valid`` are 5% faster (a 4.45% miss, since
the arc was 0.6% slow before), and the check also fails on a missing view
and on a view with one semicolon removed. A setup or hold arc is held to 3%
of the larger of the constraint and the clock path to its register; held to
the constraint alone, 292 of 1,640 setup and hold arcs at SS missed on the
first views. Pin capacitances, minimum pulse widths and minimum periods are
not compared.
