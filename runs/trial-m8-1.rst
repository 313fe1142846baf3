trial-m8-1: M8 straps 1.05 um apart, not taken
=============================================

The deck's M8.S.8 wants 1 um between M8 edges when one of them is at least
1 um long. With 0.6 um straps at a 2.4 um pitch (top-signoff-5) the straps
stand 0.6 um apart; the rule is among those that stock blocks break, so
sign-off does not judge it, but the straps are the project's own. A build
of the top with the pitch at 3.3 um (1.05 um between straps), in a build
folder of its own (``make BUILD=... nereid_sova-final nereid_sova-views``,
6 threads, 8 min 38 s), otherwise as db90ad7, gave:

==========================  ==================  ==================
Figure                      pitch 2.4 (db90ad7)  pitch 3.3 (trial)
==========================  ==================  ==================
via stacks M5 to M8         20,026 (105 out)    14,480 (70 out)
bus pins on M6, spacing     1,025, 0.138 um     1,102, 0.197 um
routed ECO setup, SS        +1.4 ps             -1.8 ps
routed ECO hold, FF         +12.1 ps            +12.5 ps
flow's drop, VDD / VSS      0.70% / 0.89%       1.17% / 1.23%
==========================  ==================  ==================

(The flow's drop analysis feeds every top strap and reads lower than
sign-off's, which feeds the bumps.) The trial missed setup at the routed
stage and lost a third of the drop margin, so it was not signed off and
the 2.4 um pitch stays; the M8.S.8 markers stay as an open item.
