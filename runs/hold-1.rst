hold-1: top scan segments ordered along the clock tree
=====================================================

The routed top of top-signoff-8 carried 20,776 hold buffers, 13,273 of
them in front of scan inputs (``SI``). Every ``SI`` endpoint of
that layout was timed at FF in ``shift`` in a scratch OpenROAD session (not kept
in the repository), on sign-off's layout and its FF parasitics, once as constrained and once with
every derate at 1.0. For each hop the slack before repair is taken as the
slack less the delay of the buffers between the two flops, and the
clock part is split into the skew without derates and the rest, which is the 5%
derate on the clock paths that the two flops do not share. The library's
hold time at ``SI`` is 5 to 8 ps and the uncertainty 10 ps on every hop.

Cause
-----

The stitch orders each top segment by location after global placement,
before the tree exists. The top's clock gates (collector queue entries,
staging words, window read data, snapshot and status registers) each have a
delay chain and a tree of their own behind the gate feed of their row, so a
hop between two flops behind different gates, or between a gated and an
ungated flop, shares only the top of the tree. Their flops are placed
among each other, and so the chains went from one gate to the next all
the time. Of the 13,845 cells on ``SI`` paths, 13,069 stood on such hops:

.. list-table::
   :header-rows: 1

   * - Hop (where the two clock paths part)
     - Hops
     - Buffered
     - Buffers
     - Slack before repair, median (min)
     - Skew, median
     - Derate, median
   * - Two gates on one gate-feed leaf
     - 3,227
     - 3,227
     - 7,011
     - +0.5 (-11.8) ps
     - 6.1 ps
     - 14.8 ps
   * - Gated and ungated flop (H-tree root)
     - 1,176
     - 1,161
     - 4,513
     - -9.6 (-50.1) ps
     - 10.2 ps
     - 23.6 ps
   * - Two gates on one gate feed
     - 532
     - 532
     - 1,545
     - -3.9 (-13.1) ps
     - 7.5 ps
     - 17.4 ps
   * - Two leaves of one tap's tree
     - 2,020
     - 348
     - 496
     - +20.3 (-25.4) ps
     - 1.5 ps
     - 2.5 ps
   * - One leaf buffer
     - 5,284
     - 192
     - 280
     - +23.9 (+8.1) ps
     - 0.2 ps
     - 0.1 ps

On a hop within one leaf, clock-to-``QN`` (median 39.6 ps at FF) covers the
hold time and the 10 ps of uncertainty with about 24 ps to spare. Where the
clock paths part at a gate feed or the H-tree root, 130 to 250 ps of clock
path are unshared, so the derates alone take 15 to 24 ps and the skew
between the gated trees adds 6 to 10 ps on the median. Two sample paths::

    g_tile[1].u_colport.g_entry[2].addr_q[3] -> g_entry[0].addr_q[6]/SI
      launch 307.7 ps, capture 354.1 ps, reconvergence 23.7 ps, hold 6.8 ps
      clock-to-QN 39.9 ps, 2 buffers (33.7 ps), before repair +0.4 ps, now +34.1 ps
    g_tile[1].u_colport.g_entry[0].addr_q[2] -> u_capture.smp_a_data[544]/SI
      launch 308.8 ps, capture 371.1 ps, reconvergence 13.0 ps, hold 8.3 ps
      clock-to-QN 40.4 ps, 5 buffers (78.5 ps), before repair -27.2 ps, now +51.3 ps

The repair also went well past its aim. The buffered hops end at a median
of +37.1 ps in sign-off against the 10 ps margin, because the stages before
the routed one repair on estimated wires and nothing takes their surplus out
again.

The flow's own extraction is not the cause. On the same layout and the same
timer, sign-off's parasitics read the ``SI`` hops within 3 ps of the flow's
where the flow gives less than 25 ps (3,860 hops: worst -2.9 ps, median
-0.4 ps). Over every hold endpoint in ``func`` at FF the largest differences
are on the reliability bus stage A inputs, up to 11.4 ps, which the bus hold
pads cover.

Fix
---

After the tree and its balance, and before the tree stage's repair,
``flow/nereid_sova/scan_order.tcl`` walks each chain from its tile's
``scan_out`` pin, keeps the flops of each segment (and the pclk segment
between its lockup latches), and links them again in the order of a
depth-first walk of the built tree, siblings south to north, and by nearest
neighbour within a leaf. Synchronizer pairs stay together and the port flop
stays last, so every chain keeps its length. Buffers and inverter pairs that
served only the old hops are removed. The tree stage reported::

    Scan order: hops across leaf nets 6920 before, 1145 after, 90 scan buffers removed

The scan hops grew from 29.4 to 42.6 mm, centre to centre, after the tree.

Results
-------

The top ran from the tree stage to the final GDS with the tile of
tile-signoff-3. A first run failed sign-off's port buffer check on four
``rel_in_data`` ports that now had hold in hand and no cell ahead of their
gate, so the pad step gives such a port one pad and the hold trim keeps
the cell nearest a port whose line meets a gate. Only the routed stage and
the final stage were run again with that change. The ECO reported::

    [INFO FLW-0986] hold pads: 521 cells on 393 rel_in_data ports, 0 on rel_in_valid
    [INFO FLW-0981] eco: repaired slacks 11.27 32.37 187.25 11.54 (setup and hold by corner, scan_en at 0)
    [INFO FLW-0989] hold trim: 419 hold buffers out of 393 bus input paths, 30 ps of hold kept

``signoff run signoff/nereid_sova.toml --only slack,power,electrical -j 4``
on the final layout ended::

    PASS  electrical   13 of 13 items passed, 443 s
    PASS  slack        36 of 36 items passed, 444 s
    PASS  power        4 of 4 items passed, 494 s
    figures: power_mw=138.19 period_ns=0.705 setup_slack_ns=0.016578 hold_slack_ns=0.011232

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-8
     - hold-1
   * - Hold buffers on scan inputs (cells, area)
     - 13,273 (1,137.8 um2)
     - 407 (33.4 um2)
   * - Other hold buffers
     - 7,503 (623.1 um2)
     - 7,013 (590.2 um2)
   * - Hold pads on the reliability bus
     - 566 (41.3 um2)
     - 769 (56.2 um2)
   * - Hold buffers at the tree stage, scan and other
     - 6,464 and 3,233
     - 137 and 3,069
   * - Cells, cell area
     - 70,906, 10,003.6 um2
     - 56,345, 8,801.3 um2
   * - Setup, SS
     - +12.1 ps
     - +16.6 ps
   * - Hold, FF
     - +7.7 ps (+7.7 in ``shift``)
     - +11.2 ps (+11.2 in ``shift``)
   * - Power, top cells alone (tiles and SRAMs left out)
     - 56.9 mW
     - 56.1 mW
   * - Power, with each tile at the 23.3 mW of its own run
     - 325.5 mW
     - 324.6 mW

Cells are counted from the final database without taps, fill and decap.
Hold buffers are the repair's ``hold*`` cells and the pads the
``hold_pad*`` cells, split by whether a chain of them ends on an ``SI``
pin. A run with ``--only`` counts the tiles by their Liberty views alone,
so its power total leaves out the 186.4 mW that a whole run adds for the
eight tiles. The last row adds that figure back by hand.

The power hardly moves. In the workload all hold buffers together drew
3.15 mW before and 2.36 mW now, so the 13,356 that came out (12,866 of
them on scan inputs) drew about 0.8 mW. The scan hops are 45% longer, and their wires load the
same ``QN`` nets.

The pad change of that run was not taken into the main line. There the
capture now zeroes invalid reliability words behind stage A, so every
``rel_in_data`` pin meets one register and no gate, and the pad step and
its exception were dropped with that change. The scan order was taken as
it is.

What was not run or not changed
-------------------------------

Only the sign-off checks named above were run. The whole sign-off, the
scan shift simulation, the equivalence proof, flat timing and the Liberty
check were not run on this layout. The chain trace of the scan shift check
was run on the final netlist and gave the same lengths and polarities as
top-signoff-8. The tree and global route stages of this layout ran with the
pad step before the change above, so a clean build will add the pads on
bare ports there already.

The hold margins were left as they are. The scan hops need about 3 ps for
the extraction difference, but the stage A inputs need 11.4 ps, and both
share the margin. The surplus on the hold buffers that remain (about 27 ps
on a typical buffered scan hop before the change) was not trimmed.
