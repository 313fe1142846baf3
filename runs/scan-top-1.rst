scan-top-1: top scan segments and their crossings
=================================================

The first stitched placement of ``nereid_sova`` put each of the 12,237 top
flops into one of 16 top segments, ahead of the two tile chains that the RTL
joins behind each ``scan_in`` port. The flops were cut into bands by
location, west and east of the spine centre and then south to north, and
walked in a serpentine of 4.32 um strips. Each synchronizer's first stage is
followed by its own second stage, so it feeds nothing else and never ends a
chain. The 416 ``pclk`` flops lead chain 7 (tile 3, the north-west row) and
end in the lockup latch ``scan_lockup`` (DLLx1, clocked by ``pclk``).

==========  ==============  ====================  ===============
Chain       Top cells       Into                  Hop, longest
==========  ==============  ====================  ===============
0 to 15     764 to 766      tile k/2 scan_in      12 to 105 um
==========  ==============  ====================  ===============

The first placement repair after the stitch stopped at -337.8 ps::

    [INFO LPN-0116] The worst path runs from scan_in[7] to
      u_cfgsync.status_drop_break[12]$_DFFE_PP_/SI, with slack -337.812.
    [WARNING STA-1010] clocks clk and pclk have no common period in reach.

The scan ports are timed against ``clk``, and the chain that leads with the
``pclk`` segment joins the two clocks twice: ``scan_in[7]`` into the first
``pclk`` flop, and ``scan_lockup`` into the first ``clk`` flop. At 705 ps and
10 ns the timer finds launch and capture edges 5 ps apart. In ``func`` the
SI pins are deselected, so neither path carries data. The flow ran on a
copy of the constraints with these two exceptions, which the committed
constraints took over later::

    if {![info exists macro_scan_en] || !$macro_scan_en} {
        set_false_path -from [get_ports scan_in*] -to [get_clocks pclk]
        set_false_path -from [get_cells scan_lockup] -to [get_clocks clk]
    }

=================================  ============  ============
Placed, ideal clocks, SS           stitched      with the two
                                                 exceptions
=================================  ============  ============
setup WNS (ps)                     -337.8        +19.3
=================================  ============  ============

Once the tile views were routed ones, timing-driven placement put
inverter pairs on the ``scan_in`` nets before the stitch ran, which stopped
it (FLW-0964). The stitch now traces through buffers and inverter pairs and
checks that the count of inversions is even.

Not checked here: a shift simulation through the chains, and sign-off's
``structure`` and ``crossings`` checks on the stitched netlist. Sign-off's
``slack`` still reads the committed constraints, so it reports the two
paths above in ``func`` (-0.67 ns setup at SS, -0.23 ns hold).
