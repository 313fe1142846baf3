grt-top-1: buffers against crosstalk over the tiles
====================================================

The first global route of the top was clean, but the slew repair behind it
added over 12,000 buffers::

    [INFO RSZ-9972] Found 13089 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 12320 buffers in 11543 nets.

The router's repair sharpens the edges of nets that run over or into a
hardened block, against crosstalk from its neighbours. No limit of the
specification asks for that, and the bus, window and collector nets of the
top all run over or into the tiles. The setting that turns these cures off
is the tool's own and is kept in the database, so it is made once, after
the floorplan, from a settings file that the tool's make include names.

==============================  ============  ============
                                cures on      cures off
==============================  ============  ============
buffers at placement repair     1,119         639
buffers at global-route repair  12,320        24
gcell edges over adjusted cap.  472           136 to 346
==============================  ============  ============

Every run left some gcell edges over the adjusted capacity (25% held back
on every layer) but none over the real one, and detailed routing closed.
The first detailed route of the final run ended with 20 V6 cut-spacing
markers at the M6 bus pins on the east edge. The routed stage's reroutes
cleared them, and the final database has no router marker.

The clock trunk was left to the global router without a layer rule, and
went where the plan puts it::

    clk_trunk_1   M7 80.7 um, M6 1.1 um
    clk_htree_    M7 335.6 um, M6 17.3 um
    clk_htree_0   M7 113.4 um, M6 1.1 um

Not checked here: sign-off's ``routing`` and ``drc`` checks.
