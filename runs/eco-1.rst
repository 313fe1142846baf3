eco-1: the release 1.1 ECO on release 1.0's routed top
=====================================================

The ECO script ran on release 1.0's ``6_final.odb`` (the release-2 build of
ce9762b) with the patch of the synthesized difference, whose figures were
written into the ECO plan first (233 cells added, 219 removed, 549 nets
routed again). Every attempt below reached the same cell counts. What
changed from one to the next was where the new cells went, which wires the
router was allowed to move, and the timing.

First attempts: placement and timing
------------------------------------

The first run placed each new cell at the middle of every cell that it
connects to and left the rest to the detailed placer::

    [INFO FLW-0998] eco: slacks after the patch -2232.0 33.6 -857.8 12.1

The worst path ran through new cells with 45 to 59 fF of wire each. Nets
of many pins (the core reset, the event flops) had pulled the cells towards
the middle of the die. With those nets left out of the placement and the
cells moved to the middle of their neighbours 30 times, the miss fell to
114.5 ps, and the worst path then took the core reset from a branch of its
buffer tree 240 ps away. The difference now lists every branch of a split
signal, and the script takes the one nearest to its new loads, which left
45.2 ps. The rest was logic depth: the saturation condition sits in front
of the counter's step chain, twelve gates deep. Repair that may only size
the new cells (36 of them, up or to LVT) closed it, and the slack at SS
came back to release 1.0's 11.5 ps, whose worst path lies elsewhere.

Wires of other nets
-------------------

Sign-off's frozen check counted 786 rerouted nets, against the 768 that the
plan's figures give in its terms (233 new, 316 with changed pins and 219
removed). A comparison of the two DEFs showed 19 nets whose pins had not
changed but whose wires had: the detailed router had moved them to make
way. Setting dont_touch on them changed nothing.

While the changed nets route, the script now holds the wires of every other
signal net as special wires, which the router leaves in place, and gives
each net its own wire back afterwards. With every other wire fixed, two new
cells had pins that nothing could reach, and 24 violations were left that
the router could not mend. Moving those cells again and freeing held nets
near the violations brought the count of moved nets to 4, one of them a
clock net. The last change gave a new cell the site of a removed cell
within 5 um, where the removed cells' own wires had left the tracks free:
152 of the 233 cells took such a site. The route then closed in the fifth
attempt with every other wire held, and the whole design checked clean::

    [INFO FLW-0975] eco: 152 new cells take the places of removed ones
    [INFO FLW-0983] eco: changed nets routed with the wires of 61761 nets held, attempt 4
    [INFO FLW-0986] eco: 36 new cells resized; slacks 11.5 33.6 170.0 12.1

======================================  ==========  ==========  ==========
Figure                                  first run   held wires  final
======================================  ==========  ==========  ==========
cells added / removed / moved           233/219/0   233/219/0   233/219/0
nets with changed pins                  548         548         548
other nets moved by the router          19          4           0
setup at SS after the patch (ps)        -2232.0     11.5        11.5
hold at FF after the patch (ps)         12.1        12.1        12.1
ECO wall time                           15 s        6.6 min     55 s
======================================  ==========  ==========  ==========

The slacks are the ECO script's own, on the flow's extraction, with
``scan_en`` at 0. A sign-off run of the result, with the patched bench and
design, passed lock, design, bench, coverage, frozen (with the 219 removed
cells as its exceptions), equivalence, slack and power. Its other checks
are in release-3.
