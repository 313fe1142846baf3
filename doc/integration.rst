=====================================
Nereid-SOVA integration notes
=====================================

A lane uses COPIES abutted copies of the macro in a row, west to east, and
the chip places 32 of them for eight lanes at COPIES = 4. The equalizer drives
the west edge of the first copy and the FEC takes the east edge of the last.
Each copy delays both buses by two cycles and inserts its own blocks'
reliabilities 96 cycles after their samples entered it. The FEC therefore
receives the reliabilities of a sample word ``96 + 2 x (COPIES - 1)`` cycles
after the equalizer sent it (102 cycles at COPIES = 4). Every copy inserts at
the same latency relative to its own inputs, so the position of a copy in the
row does not matter.

Figures on this page come from the runs named beside them (see ``runs/``)
and will be replaced by those of the release run. Tile figures are from run
tile-signoff-3 and top figures from run top-signoff-8 unless another run is
named. Figures read from the views are those of the layout of
top-signoff-8.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff/``
and checks them before it writes the manifest. The tile goes along because
the macro's GDS and netlist instantiate it.

==================================  ===========================================================
File (``LEVEL/``)                   Content
==================================  ===========================================================
``LEVEL.gds``                       layout. The top's holds the eight tiles merged in and the
                                    sixteen SRAMs as references by name (see below).
``LEVEL.v``                         final netlist, with scan stitched
``LEVEL.lef``                       abstract with pins, supply pins and obstructions
``LEVEL_slow.lib`` and so on        timing views at SS, TT and FF
``LEVEL_SS.spef`` and so on         parasitics of the level's sign-off run. ASAP7 has one set
                                    of RC rules, so the three files hold the same extraction.
``LEVEL.func.sdc``,                 the constraints of each mode and the flow SDC that both
``LEVEL.shift.sdc``,                source
``LEVEL.flow.sdc``
``reports/lef_check.txt``           the LEF against the level's DEF
``reports/gds_check.txt``           the GDS hierarchy against the DEF and the tile's own GDS
``reports/liberty_CORNER.csv``      each arc of the views against the extracted level, and
and ``.log``                        the verdict
``reports/pin_check.txt``           west and east bus pins matched, in the DEF and the LEF
                                    (top only)
``reports/scan_chains.txt``         length and polarity of every chain (top only)
==================================  ===========================================================

``MANIFEST.csv`` gives every file's level, corner or mode, the sign-off run
that judged its level (verdict and the date and sha256 of that run's
report), whether that run read the file itself, the commit and whether the
working tree differed from it, and the sha256. ``SHA256SUMS`` holds the same
sums for ``sha256sum -c``. The rule fails when a file is missing or older
than the layout it describes, when a sign-off run read another layout or
another version of a file than the one handed off, or when the LEF or GDS
check fails.

The kit gives the SRAMs (``fakeram7_64x256`` and ``fakeram7_128x64``) as
LEF and typical Liberty only, with no layout. The macro's GDS therefore
references them by name with no shapes, and the chip must merge the
memories' layout under those names. Their LEF and Liberty are not copied.
The manifest lists them as ``kit:`` rows with the sha256 of the kit's
files, so the chip can check that it uses the same ones.

Abutment and pins
=================

Copies are placed in the N orientation only. A mirrored copy would put its
inputs on the east edge, and the buses would no longer meet. Both buses use
the same offsets and layers on the west and east edges, so a copy's outputs
meet the next copy's inputs without routing. The pin check shows all 1,283
west pins matched on the east edge in the DEF and in the LEF (run checks-4).
The LEF check of the hand-off finds every pin of the DEF in the LEF with the
same layer, edge and shape:

=====  =====  =========================================================
Edge   Layer  Pins
=====  =====  =========================================================
west   M4     258 bus inputs
west   M6     1,025 bus inputs
east   M4     258 bus outputs
east   M6     1,025 bus outputs
north  M5     67 inputs and 50 outputs: resets, ``pclk``, APB and scan
north  M7     ``clk``, at x = 149.696 um, the centre of the spine
=====  =====  =========================================================

The north pins lie between x = 106.3 um and 169.1 um. The outline is
299.376 x 455.760 um. The cell rows at the north and south edges carry VSS
rails, which reach 23 nm past the outline, so the LEF's obstructions do too.
Copies stacked north to south therefore meet VSS against VSS. The
obstructions cover the whole outline on M1 to M9, pin shapes included. The
router used here reaches pins through such obstructions, since it routed the
top to the tile's pins, whose LEF is written the same way.

Every copy of a lane is programmed with the same COPIES and its own PHASE,
which we number from the equalizer. The LANE register holds COPIES in bits
[3:0] and PHASE in bits [10:8]:

==================  ==========  ==========  ==========
Copy, from west     COPIES = 4  COPIES = 5  COPIES = 8
==================  ==========  ==========  ==========
0 (equalizer side)  0x004       0x005       0x008
1                   0x104       0x105       0x108
2                   0x204       0x205       0x208
3                   0x304       0x305       0x308
4                               0x405       0x408
5                                           0x508
6                                           0x608
7 (FEC side)                                0x708
==================  ==========  ==========  ==========

Any other assignment of the phases works as well, as long as each phase is
used once. At PAIRS = 4, COPIES may be 4 to 8. The FEC sees the samples'
reliabilities after 102 cycles at COPIES = 4, 104 at 5 and 110 at 8.

The first copy of a lane gets ``rel_in_valid`` and ``rel_in_data`` tied
low. The macro takes ``rel_in_data`` as zero while ``rel_in_valid`` is low,
so only the valid matters functionally, but the data inputs must not float.
The last copy's ``smp_out_*`` may be left open, and its ``rel_out_*`` go to
the FEC.

Clocking
========

``clk`` is the symbol clock divided by 80, 1.418 GHz (705 ps). ``pclk`` is
a 100 MHz APB clock with no phase relation to ``clk``. The chip balances
each copy's ``clk`` pin against the equalizer and the FEC with the insertion
delay from that pin to the macro's registers and SRAMs:

=============================================  ========  ========  ========
Figure                                         SS        TT        FF
=============================================  ========  ========  ========
insertion, latest, flat (checks-4)             626.2 ps  486.0 ps  407.4 ps
skew over 70,927 clock pins, flat (checks-4)   115.1 ps  86.2 ps   71.4 ps
``clk`` rise insertion in the views, max       591.4 ps  461.3 ps  387.4 ps
``clk`` rise insertion in the views, min       469.9 ps  369.7 ps  311.1 ps
mean arrival at the registers                  526.8 ps  405.7 ps  336.3 ps
bus port registers from that mean              17.5 ps   20.8 ps   23.0 ps
=============================================  ========  ========  ========

The flat figures count from the clock edge at the driving cell that the
constraints put on ``clk``, with the derates, over both levels and the 16
SRAMs. The specification caps insertion at 650 ps and skew at 120 ps. The
view figures are the clock tree paths at 20 ps of input transition, which
the Liberty check found within 0.03% of the timed layout (checks-4). The last
two rows are sign-off's clock check of top-signoff-8. The bus port budgets
of 250 ps count from that mean arrival, and the bus stage flops stay within
the specification's 35 ps of it.

Between two abutted copies whose ``clk`` pins see the same edge, the views
leave 130.3 ps of setup at SS (``smp_out_data[353]`` to the next copy's
``smp_in_data[353]``) and 86.7 ps of hold at FF (``rel_out_data[639]`` to
``rel_in_data[639]``). We read these from the SS and FF views with 20 ps on
the clock pin and the next copy's pin capacitance as load. The chip's skew
between neighbouring copies and its own uncertainty must fit within them.

``pclk`` reaches its registers in 99.2 ps at SS in the view (checks-4).

In scan shift the tester drives ``clk`` and ``pclk`` in phase from one
100 MHz clock, with ``scan_en`` high. The ``shift`` constraints time the two
clocks as one pair, and the scan ports have 40% of the period as budget. A
capture with ``scan_en`` low is timed only as ``func``, where the crossings
between ``clk`` and ``pclk`` are bounded but not timed as one clock, so a
capture pattern must not rely on a transfer between the two domains within
one cycle.

Timing views and constraints
============================

The Liberty views (SS, TT and FF) give the bus and APB ports their arcs
against ``clk`` and ``pclk``, and ``clk`` and ``pclk`` their insertion delay
to every register inside, the tiles' registers included. ``rst_n`` and
``presetn`` have no arcs. Each enters a two-stage synchronizer, and the chip
treats them as asynchronous inputs. Inside, the macro's constraints bound
the path from each of them to its synchronizers to one ``clk`` period
(705 ps) without clock latency, and cut its hold check.

The views of the top miss the specification's 3% on APB arcs (see What was
checked). The bus ports' arcs agree within 0.22% (checks-4).

The SDC files are the macro's own sign-off constraints, in ps and fF. The
flow SDC sources the sign-off installation's helper (``/opt/signoff/sdc.tcl``)
for the mean clock arrival that the port budgets count from, so the files
only run where that helper is installed and on the macro's own netlist. The
chip times the macro through its Liberty views.

Power
=====

The supply pins are ``VDD`` and ``VSS``. The LEF check of the hand-off
finds them equal to the DEF's:

=======  =========================================================  ========================
Layer    Shapes                                                     Pins
=======  =========================================================  ========================
M9       1.6 um straps over the full height at a pitch of 10.8 um   27 VDD (x = 7.4 um
                                                                    + 10.8 k), 28 VSS
                                                                    (x = 2.0 um + 10.8 k)
M8       ends of the 0.6 um straps at the west and east edges,      376 VDD, 378 VSS
         2.4 um apart a rail
M1, M2   ends of the rails at the west and east edges               78 each
=======  =========================================================  ========================

The chip grid lands on the 55 M9 straps, with vias along each of them. The
macro's IR figures hold every M9 strap at its supply, so the chip's drop to
the straps comes on top of them. The M8 straps of abutted copies meet at
the shared edge and join the copies' grids. The copy pitch of 299.376 um is
not a multiple of 10.8 um, and the M9 straps move by 7.776 um from one copy
to the next against a uniform chip pitch, so the chip's connections must
follow each copy's straps.

One copy draws 325.5 mW on the testbench's workload at TT in ``func``
(top-signoff-8). That counts each tile with the 23.3 mW of its own run
(tile-signoff-3) and the SRAMs with the 1.5 mW and 0.8 mW that the
specification assumes, so it is an estimate. 32 copies take about 10.4 W.

The specification's static IR drop limit of 3% a rail is shared as 1%
inside the tile and 2% at the top, since the drops add:

=========  ===========================  ======================================
Level      Limit                        Measured
=========  ===========================  ======================================
tile       1%                           0.62% (4.3 mV), tile-signoff-3
top        2%                           1.15% on VDD (8.02 mV) and 1.11% on
                                        VSS (7.78 mV), on the tiles,
                                        top-signoff-8
=========  ===========================  ======================================

Together that is 1.77% of VDD at most. Both rest on the SRAM power that the
specification assumes, so they are estimates.

Reset order
===========

The two resets are independent. Hold ``rst_n`` low for at least 8 ``clk``
cycles and ``presetn`` for at least 4 ``pclk`` cycles with the clocks
running. Either order works. After both, the copy is idle and disabled, with
the reset configuration. The core reset reaches the bus stages three ``clk``
cycles after ``rst_n`` (Nereid-SOVA interface, Resets), so a bus word in the
first cycle after ``rst_n`` rises is still dropped.

* Resetting one copy's core in a running lane drops both buses at that copy,
  so the copies after it lose the stream. All copies realign at the next sync
  unless it falls on a block number that is a multiple of COPIES, in which
  case the copies that kept the grid keep their numbering and still agree with
  the others. The equalizer should send its syncs at a block number that is a
  multiple of COPIES, or let every copy realign.
* An APB reset alone leaves traffic running but disables capture at the next
  block, since the snapshot after it carries ENABLE 0.

Configuration sequence
======================

1. Write CTRL.ENABLE = 0 and poll STATUS until IDLE is 1.
2. Write LANE (COPIES, PHASE), SCALE and LEVELS0 to LEVELS3. Each write is
   refused with PSLVERR if the copy is not idle or the values are illegal.
3. Write CTRL.ENABLE = 1. STATUS.RUNNING follows within about 50 ns.
4. Start the stream with a sync. Every copy of a lane needs the same COPIES
   and its own PHASE from 0 to COPIES - 1.

For example, the third copy of a lane at COPIES = 4 gets LANE = 0x204. With
the reset levels and SHIFT, the whole sequence after both resets is a write
of 0x204 to LANE (offset 0x00C) and of 1 to CTRL (offset 0x004).

A copy that is re-enabled before it drained never runs on a mix: it drains
first and then takes the registers as they stand.

Counters
========

ACCEPTED, DROP_BREAK, DROP_BUSY and REALIGN count from the last core reset and
wrap at 32 bits. In steady traffic at a legal COPIES, DROP_BUSY stays at zero.
DROP_BREAK counts one block for each stream break or realigning sync that
cut one of this copy's windows.

Scan
====

The macro has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
``i`` enters tile ``i / 2`` at its ``scan_in`` pin, passes two of the tile's
four chains and ends in its own top segment, whose last flop stands next to
the ``scan_out`` pin. With 7,386 scan flops in each tile and 12,239 at the
top (checks-3), a chain holds about 4,460 flops: two tile chains of about
1,847 and a top segment of about 765. The hand-off's scan trace
(``reports/scan_chains.txt``) gives each chain's exact length and its
polarity, since every ASAP7 scan flop passes its bit on inverted.

``scan_en`` selects the scan inputs of every flop and the test enable of
every clock gate. The 416 ``pclk`` flops form a segment at the head of chain
7 (run scan-top-1), between two lockup latches: ``scan_lockup_clk`` on
``clk`` leads it and ``scan_lockup`` on ``pclk`` ends it. Each latch is open
while its own clock is low, so the next flop takes the bit half a cycle
after it left.

A shift through all 16 chains and the tile's four chains was simulated on
the final netlists of the layout before the hold trim of top-signoff-8
(checks-3). It was not repeated on the trimmed layout, which changed only
buffers on the bus inputs.

What was checked and what was not
=================================

Both levels give SIGNOFF PASS: the tile in tile-signoff-3 and the top, with
the eight tiles and sixteen SRAMs, in top-signoff-8. The macro is not signed
off, because two of the project's own checks miss and stand in
``signoff/pending``:

==================  =====================================================================
Open item           Figure and cause
==================  =====================================================================
``flat-timing``     setup at SS in ``func`` -3.8 ps (TNS -9.1 ps) with both levels flat,
                    from ``rel_in_valid`` to ``u_capture.rel_a_data[239]``, where
                    sign-off on the tiles' views reads +17.0 ps (checks-4). Flat, the
                    mean clock arrival that the port budgets count from takes in the
                    tiles' registers and moves about 21 ps later.
``liberty-check``   the top's views miss the specification's 3% on 915 of 15,592 arcs
                    at SS, 935 at TT and 934 at FF (checks-4), all on APB ports. The
                    worst is the combinational early arc from ``apb_write`` to
                    ``apb_rdata[1]`` (245.6 ps in the view against 285.8 ps timed).
                    The cause has not been found.
==================  =====================================================================

The following was not checked, or only in part:

* Sign-off's DRC ran the deck on 276 of the top's 1,380 windows, which it
  draws (top-signoff-8). A second draw passed on the layout before the hold
  trim (drc-seed-1), so between 276 and 552 windows have been run. At the
  tile the deck ran on 36 of 110 windows (tile-signoff-3). Markers of 15
  rules that stock blocks break too (199,487 at the top) were counted and
  not judged. Among them, M8.S.8 fires on the 0.6 um M8 straps (1,948
  markers in the windows of top-signoff-5).
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and it took the tiles and SRAMs as
  their pins. The kit has no antenna rules, and the LEFs carry no antenna
  figures.
* The SRAMs have typical timing views only. Every figure on a path through
  an SRAM is an estimate, with 10% derates each way, and so are the power
  and IR figures, which take the SRAM power that the specification assumes.
* The SRAMs have no layout in the macro's GDS, so DRC and LVS did not see
  them.
* The tile's TT and FF views were last compared with the extracted tile in
  run liberty-1, with an earlier version of the check. Its SS view passed
  again in checks-4.
* The four-state reset check and the scan shift last ran before the hold
  trim (checks-3).
* Margins are small: the flat skew of 115.1 ps at SS leaves 4.9 ps below the
  specification's 120 ps, and hold at the top 7.7 ps at FF.
* The timing between abutted copies above is read from the views by hand and
  was not run through a timer with two copies.
