route-top-1: the routed top, from the scan ports to a clean sign-off timing
=========================================================================

Each build below is ``make nereid_sova-final nereid_sova-views`` (8
threads, about 7 minutes from synthesis), against the tile of
tile-signoff-3. Flow figures are the routed stage's own, after its ECO,
with scan_en at 0; sign-off figures come from ``signoff run --only`` runs.

Scan ports
----------

The first routed top, with the top segment of each chain ahead of its tile
and the tile's chain output wired to the ``scan_out`` pin, missed setup at
SS by 218 ps, all on the scan outputs::

    The worst path runs from g_tile\[0\].u_tile/clk to scan_out[1], with slack -276.653.

    303.4 ^ g_tile[0].u_tile/clk (sova_tile)
    759.9 v g_tile[0].u_tile/scan_out[3] (sova_tile)
   1095.5 v scan_out[1] (out)

Inside the tile the chain output is 456 ps from the clock pin, and the
top's mean clock edge is about 250 ps after the tile's clock pin, so the
tile's output comes some 220 ps after the top's edge. The port's 40% of
the period then leaves nothing for 450 um of wire. Moving the top segment
behind the tile, with its last flop next to the port, moved the miss to the
chain inputs (``scan_in[1]`` to ``g_tile[0].u_tile/scan_in[2]``, -76 ps),
which must be reached about 200 ps before the top's edge. A top flop next
to each ``scan_in`` pin closed timing (flow +12.8 ps), but sign-off's
``equiv`` and ``rtl`` checks then found 16 of the 6,000 tile inputs driven
otherwise than in the RTL::

    fail macros: 16 of 6000 macro inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], ...

The chains now enter the tiles straight from the ``scan_in`` pins, and the
func constraints cut the setup check from ``scan_in``: with ``scan_en`` at
0 the tile's chain inputs reach no register, as the tile's equivalence
proof with ``scan_en`` held at 0, against RTL that never reads ``scan_in``,
shows. Hold stays checked in both modes. The ``pclk`` segment moved into a
top segment, between ``scan_lockup_clk`` and ``scan_lockup``.

Stage A hold
------------

The hold repair padded the D pins of the gated reliability stage A flops
by up to 110 ps (``hold37010`` to ``hold37012`` on ``rel_a_data[169]``),
on 321 of the 640 gate outputs, although their nets were set dont_touch,
and the ``rel_in_valid`` paths through those gates then missed setup by up
to 75 ps. Those D pins now carry a hold exception during each repair, and
their hold rests on pads at each data port and at the valid port.

Static IR drop
--------------

The whole sign-off run on the build with new tile views (stopped after 40
minutes, once its layout had been superseded) and top-signoff-2 both gave::

    fail drop/VDD: 4.7229 % (at most 2), 33.1 mV at g_tile[4].u_tile (254.604, 51.982)
    fail drop/VSS: 5.8769 % (at most 2), 41.1 mV at g_tile[7].u_tile (254.796, 381.824)

The top's own cells drop at most 1.6% (0.689 V on VDD), and the worst
figures are on the tiles. The tile's supply pins are its M5 straps, 0.12 um
wide, and at the top they are fed only where the top's M8 straps cross
them, every 21.6 um a rail. In the tile's own run the whole strap is fed,
so that drop along the strap did not show there. With the layout and
constraints otherwise unchanged, ``signoff run --only power,ir`` gave:

=============  ==========  ==========  =========================
M8 pitch (um)  VDD         VSS         flow setup / hold (ps)
=============  ==========  ==========  =========================
21.6           4.72%       5.88%       -0.5 / +9.5
10.8           2.99%       2.93%       +0.9 / +7.3
7.2            1.995%      1.984%      +0.7 / +10.2
=============  ==========  ==========  =========================

The pitch is now 7.2 um. That leaves 0.005 points of margin, so a change to
the tile's power or the top's grid must be judged again.

Figures
-------

=======================  ==========  =========  ==================================
Build                    Flow setup  Flow hold  Sign-off
=======================  ==========  =========  ==================================
segments ahead of tiles  -218 ps     -0.2 ps    not run
segments behind tiles    -92 ps      +10.2 ps   not run
port flops at both ends  +6.4 ps     +9.7 ps    not run
same, new tile views     -0.8 ps     +9.5 ps    setup -10.3 ps (4 endpoints),
                                                equiv, rtl, crossings, ir fail
head flops, latch fed    +12.8 ps    +8.9 ps    not run
chains from scan_in      +0.9 ps     +10.5 ps   slack 36 of 36, equiv, rtl pass;
                                                constrained fails (latches)
latch outputs bounded    -0.5 ps     +9.5 ps    whole run top-signoff-2: all pass
                                                but ir
M8 pitch 7.2 um          +0.7 ps     +10.2 ps   top-signoff-3, stopped at a hold
                                                miss of -1.8 ps
bus pads to 20 ps        +0.7 ps     +12.5 ps   whole run top-signoff-4
=======================  ==========  =========  ==================================

The routed top holds about 24,500 hold buffers, a third of its own cells.
Most pad scan paths between neighbouring flops of different clock branches
(about 5,100 chains of them end at an SI pin). That count has not been
brought down.

Not checked here: the own checks, which run on the whole sign-off run's
data.
