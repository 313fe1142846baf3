eco-2: the release 1.2 ECO, five runs to the plan that stands
=============================================================

The release 1.2 ECO (``eco/eco2*``, method and plans in the Nereid-SOVA
release 1.2 ECO document) was run five times on release 1.1's routed top,
in a build copied from run release-3 at commits c1e9628, 2423d11, b0fd3cb,
16a2344 and 1cffc6d. Each plan was committed before its run. Every run
routed its changed nets in one attempt with the other wires held, and left
no violation in the router's check of the whole design. The hold figures
are ``make eco2-hold`` on the final layout (OpenROAD, open extractor), and
the copy-to-copy margins are ``make copy-timing`` on the netlist pair with
the trial sign-off's parasitics.

===  ==========================  ========  ========  ====================  ===================
Run  Plan                        Removed   Joined    Worst trimmed port,   Copy setup at SS,
                                           nets      hold at FF            equal clocks
===  ==========================  ========  ========  ====================  ===================
1    10 ps kept                  1,400     1,345     4.1 ps,               not run
                                                     ``rel_in_data[119]``
2    14 ps kept                  1,257     1,232     0.8 ps,               not run
                                                     ``smp_in_data[5]``
3    10 ps, ``rel_in_data[119]``  1,398    1,343     7.6 ps,               37.4 ps,
     whole                                           ``rel_in_data[535]``  ``smp_in_data[357]``
4    as 3, ``hold38252`` of      1,398     1,343     7.6 ps                25.7 ps,
     ``smp_in_data[357]`` in                                               ``smp_in_data[357]``
     place of ``hold39544``
5    as 3, ``smp_in_data[357]``  1,397     1,346     6.9 ps,               73.0 ps,
     whole, its two rebuffers                        ``rel_in_data[535]``  ``smp_in_data[486]``
     sized up
===  ==========================  ========  ========  ====================  ===================

Runs 1 and 2 failed the project's 5 ps floor on one port each. The plan
counts only a removed buffer's own delay, and a joined net's new wire or a
neighbour's changed load moved a port's hold by 8.3 ps below the estimate
in run 1 and by 15.4 ps in run 2. A keep of 14 ps did not bound that, so
run 3 went back to run 1's plan and kept the one short port whole.

Runs 3 and 4 met the floor but not the window. ``smp_in_data[357]`` crosses
half the die around a tile on two BUFx2 rebuffers, and each of its hold
buffers restores the transition at the end of one of their long wires.
Taking either buffer gained 16 or 5 ps of the 50 ps or so that its delay
promised. Run 5 keeps both and sizes the two rebuffers up in place:

::

    PASS eco2 hold: 1247 trimmed ports keep 5 ps or more at FF, worst 6.89 ps on rel_in_data[535]
    PASS eco2 hold: worst hold at FF in func 6.89 ps
    same edge  setup  1283   73.0  copy_west/smp_out_data[486] to copy_east/smp_in_data[486]   (SS)
    same edge  hold   1283   78.2  copy_west/smp_out_data[124] to copy_east/smp_in_data[124]   (FF)

``smp_in_data[357]`` went from 21.1 ps to 97.3 ps. Runs 1 to 4 are not
kept in the build; their plans are in the history at the commits above,
and run 5's plan stands as ``eco/eco2_plan.tsv``.
