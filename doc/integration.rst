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

Figures on this page come from the run of release 1.2, release-4 (see
``runs/``), unless another run is named. Release 1.2.1 (run release-5)
hands off the same layouts, byte for byte, with the same figures apart
from the workload's power, and asks for a longer core reset (see Reset
order). Release 1.2 is release 1.1 with a
second ECO on its top, which takes 1,397 surplus hold buffers off the bus
input paths and sizes up two rebuffers, so that neighbouring copies
tolerate a wider difference in clock arrival (see Between two abutted
copies). That window is an interface change. Between copies the hold margin falls
from release 1.1's 99 ps to 78.2 ps at FF. At every copy's west edge,
including the first copy's, which the equalizer drives, the bus inputs keep
6.9 ps or more of hold at FF beyond the constraints' 0 ps minimum input
delay, where release 1.1 kept 17.3 ps or more. The function, the pins, the LEF (byte for byte release
1.0.1's) and the tile are as in release 1.1. Release 1.1 is release 1.0's
tile and an ECO of release 1.0's top that makes the error counters
saturate. A chip that integrated release 1.1 takes the new GDS, netlist,
Liberty, SPEF and SDC of the top, and it must time again the interfaces
that the change moves: between copies, and from the equalizer into the
first copy (see Between two abutted copies and The equalizer and the FEC).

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
``LEVEL.func.sdc``,                 the constraints of each mode, written by the timer with
``LEVEL.shift.sdc``                 every value resolved (see below)
``reports/lef_check.txt``           the LEF against the level's DEF
``reports/gds_check.txt``           the GDS hierarchy against the DEF and the tile's own GDS
``reports/liberty_CORNER.csv``      each arc of the views against the extracted level, and
and ``.log``                        the verdict
``reports/pin_check.txt``           west and east bus pins matched, in the DEF and the LEF
                                    (top only)
``reports/scan_chains.txt``         length and polarity of every chain (top only)
``reports/scan_chains.hex``         the chain lengths in the form the scan simulation
                                    reads (top only)
``reports/sdc_check.txt``           the hand-off SDC timed against the constraints, both
                                    levels (top only)
==================================  ===========================================================

``MANIFEST.csv`` gives every file's level, corner or mode, the sign-off run
that judged its level (verdict and the date and sha256 of that run's
report), whether that run read the file itself, the commit and whether the
working tree differed from it, and the sha256. ``SHA256SUMS`` holds the same
sums for ``sha256sum -c``. The rule fails when a file is missing or older
than the layout it describes, when a sign-off run read another layout or
another version of a file than the one handed off, or when the LEF, GDS or
SDC check fails.

The hand-off of release-4 holds 42 files and four kit views, and its LEF,
GDS and SDC checks pass at both levels.

The kit gives the SRAMs (``fakeram7_64x256`` and ``fakeram7_128x64``) as
LEF and typical Liberty only, with no layout. The macro's GDS therefore
references them by name with no shapes, and the chip must merge the
memories' layout under those names. Their LEF and Liberty are not copied.
The manifest lists them as ``kit:`` rows with the sha256 of the kit's
files, so the chip can check that it uses the same ones.

Every structure of the top's GDS is defined once. The flow's merge reads
the tile's stream, which carries the standard cells and vias that the tile
uses, on top of the kit's, and joined the two definitions of each name. In
release 1.0 that left 179 cells holding each of their shapes twice. The
last GDS step now sets each such cell back to its source, the kit for
standard cells and the tile's stream for the tile and its vias, and stops
on a cell whose content is anything but whole copies of that source. The
flattened geometry is the same as release 1.0's on every layer. The
hand-off GDS check scans the stream's records and fails on a structure name
that occurs twice, and it finds every kit cell with exactly the kit's
shapes. A chip stream that defines the standard cells too will meet them
with the same shapes under the same names.

The stream carries no write dates, so the same layout always gives the
same bytes. The tile's GDS of release-4 is byte for byte that of release-1.

Abutment and pins
=================

Copies are placed in the N orientation only. A mirrored copy would put its
inputs on the east edge, and the buses would no longer meet. Both buses use
the same offsets and layers on the west and east edges, so a copy's outputs
meet the next copy's inputs without routing. The pin check shows all 1,283
west pins matched on the east edge in the DEF and in the LEF. The LEF check
of the hand-off finds all 2,684 signal pins of the DEF in the LEF with the
same direction, layer, edge and shape:

=====  =====  =========================================================
Edge   Layer  Pins
=====  =====  =========================================================
west   M4     181 bus inputs
west   M6     1,102 bus inputs
east   M4     181 bus outputs
east   M6     1,102 bus outputs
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

==============================================  ========  ========  ========
Figure                                          SS        TT        FF
==============================================  ========  ========  ========
insertion, latest, flat                         594.3 ps  460.5 ps  385.7 ps
skew over 70,928 clock pins, flat               111.1 ps  84.7 ps   71.2 ps
``clk`` rise insertion in the views, max        560.6 ps  436.7 ps  366.5 ps
``clk`` rise insertion in the views, min        442.3 ps  346.2 ps  290.4 ps
mean arrival at the top's registers             496.8 ps  381.5 ps  316.0 ps
bus port registers from that mean               9.4 ps    13.4 ps   16.7 ps
==============================================  ========  ========  ========

The flat figures count from the clock edge at the driving cell that the
constraints put on ``clk``, with the derates, over both levels and the 16
SRAMs. The specification caps insertion at 650 ps and skew at 120 ps. The
latest pin is a flop of tile 4 and the earliest a collector SRAM's clock
pin. The view figures are the clock tree paths at 20 ps of input
transition, and the Liberty check found every insertion arc of the views
within 0.04% of the timed layout. The last two rows come from sign-off's
clock check of the top, which times the tiles through their views. The bus
port budgets of 250 ps count from that mean arrival, and the bus stage flops
stay within the specification's 35 ps of it at every corner.

Between two abutted copies
--------------------------

Each copy's ``clk`` pin has its own arrival from the chip's clock tree. On
the bus boundary the receiving (east) copy's clock may arrive earlier than
the sending (west) copy's by up to 50 ps, and later by up to 50 ps, at SS,
TT and FF. That is the window that the release guarantees, since
``make copy-timing`` checks it on every build. The difference is taken at
each corner between the two ``clk`` pins, with the chip's own skew, jitter
and on-chip variation between them included. Inside the macro the window
already holds both copies' clock trees, the 5% derates on their cells and
wires, and the constraints' uncertainty (21 ps for setup and 10 ps for hold,
the macro's own allowance for its clock's jitter and for margin). It
assumes 20 ps of transition at each ``clk`` pin, which is the condition on
the chip's drive of that pin. A slower transition delays that copy's own
insertion, and the chip must count the change in its difference.

The margins measured in release-4, at equal clocks, are wider than the
guarantee, and are given for information:

======  ==========================  ==========================
Corner  Receiving clock earlier     Receiving clock later
        (setup margin)              (hold margin)
======  ==========================  ==========================
SS      73.0 ps                     193.7 ps
TT      242.3 ps                    119.0 ps
FF      334.8 ps                    78.2 ps
======  ==========================  ==========================

Taken over the corners, the measured window runs from 73.0 ps earlier to
78.2 ps later, and its middle lies 2.6 ps towards a later receiving clock.
Release 1.1 allowed 21.2 ps earlier and 99.4 ps later (as read then on the
views, 21.1 and 99.1 ps on the netlists), and its notes asked the chip for
15 ps. In scan shift the clocks run at 100 MHz and the margins are far
wider. A capture at speed is timed as ``func``, so the window holds there
too.

The setup margin at SS is set by ``smp_out_data[486]`` to the next copy's
``smp_in_data[486]``, and the hold margin at FF by ``smp_out_data[124]`` to
``smp_in_data[124]``. Their parts, in ps:

===================================  =====================  =====================
Part                                 Setup at SS            Hold at FF
===================================  =====================  =====================
Sending copy's clock, pin to flop    524.4 (derate +25.0)   301.5 (derate -15.9)
Receiving copy's clock, pin to flop  459.5 (derate -24.2)   337.7 (derate +16.1)
Hold buffers, receiving copy         64.0 (one)             69.8 (four)
Other cells, both copies             370.9 (six)            51.6 (two)
Wire, both copies                    77.8                   6.8
Library setup or hold time           33.3                   3.9
Uncertainty                          21.0                   10.0
Margin                               73.0                   78.2
===================================  =====================  =====================

The derates on the two copies' clock trees take 49.2 ps of the setup margin
at SS and 32.0 ps of the hold margin at FF, because the two trees share no
cell. ``smp_in_data[486]`` keeps its one hold buffer, since without it the
port would keep about 7 ps of its own hold at FF, under the 10 ps that the
ECO keeps. ``smp_in_data[124]`` kept four of its five hold buffers and has
12.2 ps of its own hold at FF, and the sending copy's short output path adds
the rest of the margin.

The check, ``make copy-timing``, joins two copies of the top's final
netlist and sign-off's parasitics into one flat design, each of the 1,283
bus connections one net that holds both copies' wires with the pins joined
without wire. It times every connection at SS, TT and FF with propagated
clocks, 20 ps of transition on the ``clk`` pins, the constraints' period,
uncertainty and derates, and 50 ps of arrival difference each way, and it
fails on any negative slack. Run 1 ps past either edge of the window above,
it fails, which ``make copy-timing-test`` shows at every corner.

A chip that times these connections through the hand-off Liberty views
instead reads some single connections with more slack than the netlists
give, since each view arc may differ from the layout by up to 3% and the
receiving pin becomes a lumped capacitance. In release-4 the views read
single connections up to 12.9 ps (SS), 11.9 ps (TT) and 9.4 ps (FF) more
hold slack and up to 2.0 ps more setup slack than the netlists, while the
worst connections agreed within 1.9 ps. Time copy-to-copy paths on the
hand-off netlist and SPEF, or keep 13 ps of hold and 2 ps of setup in hand
when using the views.

Every bus interface is timed between its own two ends: each pair of
neighbours by the window, the equalizer against the first copy's ``clk``
and the FEC against the last copy's. A chip whose clock arrives later at
each copy along the lane therefore adds nothing up along it, as long as
each neighbouring pair stays within the window.

The equalizer and the FEC
-------------------------

The first copy's west inputs and the last copy's east outputs face the
equalizer and the FEC, not a copy. Their budgets are the constraints' 250 ps
from the mean clock arrival at the macro's registers, with 0 ps minimum
input and output delay, as in earlier releases. The ECO changed the hold at
the inputs. At FF the equalizer's data at the first copy's ``smp_in``
pins may change no earlier than the reference register's clock arrival,
293.8 ps after the edge at the copy's ``clk`` pin (early, with derates),
and the macro then keeps 8.6 ps or more of hold at FF, where release 1.1
kept 22.7 ps or more. The ``rel_in`` inputs, tied low at the first copy, keep
6.9 ps. At TT and SS the inputs keep 26.4 ps and 57.6 ps or more. These
figures hold the 10 ps hold uncertainty. The chip must time the equalizer's
outputs against them again, on the hand-off netlist and SPEF or with
10 ps kept in hand on the views at FF. The bus inputs' own setup at SS keeps
59.3 ps or more against the 250 ps budget.

``pclk`` reaches its registers in 100.4 ps at SS in the view.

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

All 15,592 arcs of the top's views and all 2,032 of the tile's agree with
the extracted level within the specification's 3% at SS, TT and FF (setup
and hold arcs against the larger of the arc and its register's clock path).
The worst is 0.65%, the early arc from ``apb_sel`` to ``apb_slverr`` at FF,
and no bus port arc is off by more than 0.21%.

The hand-off SDC files hold the constraints that each level was signed off
with, in ps and fF, as the timer holds them on the final netlist with its
built clock tree. Every value is written out: the clocks with their
uncertainty, the derates (5% on cells and nets, 10% on the SRAMs, which
have a typical view only), the port drivers and loads, the case analysis
on ``scan_en``, the port budgets and the exceptions. Each port budget counts
from a reference pin (``-reference_pin``), the register clock pin whose
arrival lies nearest the mean arrival at SS and FF, so the budget follows
the built tree. The head of each file lists the exceptions in the order of
the project's constraints, each with its written reason. The files need no
other SDC and no procedures of the sign-off installation, but they name the
macro's own cells and pins, so they apply to the handed-off netlist only.
The chip times the macro through its Liberty views.

To use them, read the kit's libraries of a corner, the child views
(``sova_tile_slow.lib`` and so on, for the top), the level's netlist and
its SPEF, then ``read_sdc LEVEL.func.sdc``. ``reports/sdc_check.txt`` shows
that such a session, reading the hand-off folder and the kit alone, gives
the same setup and hold WNS and TNS at SS and FF, the same worst port paths
and the same number of timed endpoints as the project's constraints, for
each level and mode (top ``func`` in release-4: setup +18.2 ps at SS, hold
+7.0 ps at FF with SS and FF loaded together, 31,850 endpoints timed for
setup).

Power
=====

The supply pins are ``VDD`` and ``VSS``. The LEF check of the hand-off
finds them equal to the DEF's:

=======  =========================================================  ========================
Layer    Shapes                                                     Pins
=======  =========================================================  ========================
M9       1.6 um straps over the full height at 5.4 um a rail,       55 VDD (left edge at
         1.1 um apart                                               x = 3.9 um + 5.4 k),
                                                                    55 VSS (x = 1.2 um
                                                                    + 5.4 k)
M8       ends of the 0.6 um straps at the west and east edges,      274 VDD, 274 VSS
         3.3 um apart a rail, 1.05 um between straps
M1, M2   ends of the rails at the west and east edges               78 each
=======  =========================================================  ========================

The chip grid lands on the 110 M9 straps, with vias along each of them. The
macro's IR figures hold every M9 strap at its supply, so the chip's drop to
the straps comes on top of them. The M8 straps of abutted copies meet at
the shared edge and join the copies' grids. The copy pitch of 299.376 um is
not a multiple of 5.4 um, and the M9 straps move by 2.376 um from one copy
to the next against a uniform chip pitch, so the chip's connections must
follow each copy's straps.

One copy draws 324.9 mW on the testbench's workload at TT in ``func``.
That counts each tile at the 23.3 mW of its own sign-off run, and the SRAMs
only with their typical views and the 1.5 mW and 0.8 mW that the
specification assumes for them, so it is an estimate. 32 copies take about
10.4 W.

The specification's static IR drop limit of 3% a rail is shared as 1%
inside the tile and 2% at the top, since the drops add:

=========  ===========================  ======================================
Level      Limit                        Measured
=========  ===========================  ======================================
tile       1%                           0.59% on VDD (4.12 mV) and 0.62% on
                                        VSS (4.30 mV)
top        2%                           1.34% on VDD (9.38 mV) and 1.32% on
                                        VSS (9.21 mV), on the tiles
=========  ===========================  ======================================

Together that is 1.93% of VDD at most on either rail. Both rest on the SRAM
power that the specification assumes, so they are estimates.

Reset order
===========

The two resets are independent. Hold ``rst_n`` low for at least 8 ``clk``
cycles plus 2 ``pclk`` cycles (25.6 ns) and ``presetn`` for at least 4
``pclk`` cycles with the clocks running. Either order works. After both,
the copy is idle and disabled, with the reset configuration. The core reset
reaches the bus stages three ``clk`` cycles after ``rst_n`` (Nereid-SOVA
interface, Resets), so a bus word in the first cycle after ``rst_n`` rises
is still dropped.

* Resetting one copy's core in a running lane drops both buses at that copy,
  so the copies after it lose the stream. The equalizer repeats the sync at a
  block number that is a multiple of COPIES. Until the next one, a copy that
  lost the grid and every copy after it take no blocks. At such a sync the
  copies that kept the grid keep their numbering and still agree with the
  others. A sync at another block number realigns every copy.
* An APB reset alone leaves traffic running but disables capture at the next
  block, since the snapshot after it carries ENABLE 0.

Configuration sequence
======================

1. Write CTRL.ENABLE = 0 and poll STATUS until IDLE is 1.
2. Write LANE (COPIES, PHASE), SCALE and LEVELS0 to LEVELS3. Each write is
   refused with PSLVERR if the copy is not idle or the values are illegal.
3. Write CTRL.ENABLE = 1. STATUS.RUNNING follows within about 120 ns, and
   about 60 ns later when the write waits behind a snapshot already in
   flight.
4. Start the stream with a sync. Every copy of a lane needs the same COPIES
   and its own PHASE from 0 to COPIES - 1.

For example, the third copy of a lane at COPIES = 4 gets LANE = 0x204. With
the reset levels and SHIFT, the whole sequence after both resets is a write
of 0x204 to LANE (offset 0x00C) and of 1 to CTRL (offset 0x004).

A copy that is re-enabled before it drained never runs on a mix: it drains
first and then takes the registers as they stand.

Counters
========

ACCEPTED, DROP_BREAK, DROP_BUSY and REALIGN count from the last core reset.
ACCEPTED wraps at 32 bits, so a rate comes from the difference of two reads
modulo 2^32. From release 1.1 the three error counters stop at 0xFFFFFFFF
and hold there until the next core reset, so after a long fault they read
0xFFFFFFFF and never a small count. In release 1.0 they wrap like ACCEPTED.
ID reads the same in both releases, so firmware that takes rates from the
error counters must know the release from the chip's records (Nereid-SOVA
interface, Counters). In steady traffic at a legal COPIES, DROP_BUSY stays
at zero. DROP_BREAK counts one block for each stream break or realigning
sync that cut one of this copy's windows.

Scan
====

The macro has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
``i`` enters tile ``i / 2`` at its ``scan_in`` pin, passes two of the tile's
four chains and ends in its own top segment, whose last flop stands next to
the ``scan_out`` pin. With 7,386 scan flops in each tile and 12,240 at the
top, a chain holds 4,457 to 4,460 flops: two tile chains of 1,846 to 1,848
and a top segment of about 765. Every ASAP7 scan flop passes its bit on
inverted, so a chain's polarity follows its length. Chains 7 and 14 have an
even count and do not invert, and the other 14 invert. Chain 7 also holds
the two lockup latches. The hand-off's scan trace
(``reports/scan_chains.txt``) gives each chain's exact length and polarity.

``scan_en`` selects the scan inputs of every flop and the test enable of
every clock gate. The 416 ``pclk`` flops form a segment at the head of chain
7 (run scan-top-1), between two lockup latches: ``scan_lockup_clk`` on
``clk`` leads it and ``scan_lockup`` on ``pclk`` ends it. Each latch is open
while its own clock is low, so the next flop takes the bit half a cycle
after it left.

The top's segments are ordered along the clock tree (run hold-1), which
leaves 438 hold buffers on scan inputs at the top against 13,273 in
top-signoff-8. A shift of 256 random bits through all 16 chains and the
tile's four chains was simulated on the final netlists of release-4, and
every chain gave the bits back with its traced length and polarity.

What was checked and what was not
=================================

The macro was signed off by release-1 (release 1.0), release-2 (release
1.0.1) rebuilt and judged it again, release-3 (release 1.1) rebuilt it and
its first ECO, release-4 (release 1.2) rebuilt it with both ECOs, and
release-5 (release 1.2.1) rebuilt the same layouts byte for byte.
``make signoff`` in release-5 rebuilt both levels and the two ECOs from a
clean checkout and gave SIGNOFF PASS for the tile (27 checks) and for the
release 1.2 top (30), each with the eight tiles and sixteen SRAMs at the
top. Release 1.0's top and release 1.1's ECO were built there as the start
of the next step and not signed off again. The project's own checks passed
on the release's data, the copy-to-copy, hand-off SDC and handshake reset
checks among them, the release bars passed (tile 28, top 31), and
``signoff/pending`` is empty. Every planted test failed on its fault as it
must. The saturation case was extended after release-5, and signoff's
function checks passed on it at both levels (run mut-3).

==================================  ==================================================
Check                               Result in release-5
==================================  ==================================================
setup and hold, tile                +27.1 ps at SS, +8.8 ps at FF
setup and hold, top                 +18.2 ps at SS (an SRAM path, so an estimate),
                                    +6.9 ps at FF (``rel_in_data[535]``)
flat timing, ``func``               setup +18.2 ps at SS and +166.1 ps at FF, hold
                                    +25.6 ps at SS and +8.8 ps at FF
flat timing, ``shift``              setup +1,043.9 ps at SS and +1,531.8 ps at FF,
                                    hold +33.4 ps at SS and +11.9 ps at FF
flat clock tree                     insertion 594.3 ps, skew 111.1 ps at SS
Liberty views against the layout    every arc within 3% at SS, TT and FF, both levels
pin check                           1,283 of 1,283 west pins matched, DEF and LEF
four-state reset check              passes on the RTL and the synthesized netlists,
                                    in both reset orders
handshakes under resets             ``make handshake-reset`` on the RTL: 14,000
                                    core and APB resets of the minimum lengths and
                                    longer, every 50 ps across both handshakes, no
                                    held word written within a ``clk`` period of a
                                    take and no request lost
scan shift                          all 16 top chains and 4 tile chains
copies abutted, netlist pair        every bus connection, 50 ps of arrival
                                    difference each way at SS, TT and FF, worst
                                    setup +23.0 ps at SS, worst hold +28.2 ps at FF,
                                    no transition or load limit broken
trimmed bus inputs                  every one at least 6.9 ps of hold at FF
                                    (``eco2-hold``, floor 5 ps)
hand-off SDC                        same WNS, TNS and timed endpoints as the
                                    constraints, each level and mode
SLVT share                          0% of 42,108 tile cells, 56,209 top cells and
                                    393,073 in the whole macro
counters at their end               ``counter_end`` passes on the patched RTL and
                                    fails on release 1.0's
==================================  ==================================================

The following was not checked, or only in part:

* Sign-off's DRC ran the deck on 276 of the top's 1,380 windows and 36 of
  the tile's 110, which it draws. Markers of the rules that stock blocks
  break too (174,505 in 13 rules at the top) were counted and not judged.
  M8.S.8 gave no marker in the top's windows, where top-signoff-8 had 2,404
  with the earlier M8 pitch.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and at the top it took the tiles and
  SRAMs as their pins. The kit has no antenna rules, and the LEFs carry no
  antenna figures.
* The SRAMs have typical timing views only. Every figure on a path through
  an SRAM is an estimate, with 10% derates each way, and so are the power
  and IR figures, which take the SRAM power that the specification assumes.
  The top's worst setup path at SS ends on a collector SRAM
  (``g_tile[2].u_colport.queue_head[1]`` to ``wd_in[19]``).
* The SRAMs have no layout in the macro's GDS, so DRC and LVS did not see
  them. The chip must merge the memories.
* The timing between abutted copies assumes that the abutted pins join
  without wire and 20 ps of transition at each ``clk`` pin, and it covers
  the window above and no wider difference.
* Which of the DRC windows hold the nets that the release 1.2 ECO routed
  again was not worked out. The ECO's router checked the whole design
  after routing and found no violation.
* Margins are small: the flat skew of 111.1 ps at SS leaves 8.9 ps below the
  specification's 120 ps, hold at FF has 8.8 ps in the tile and flat, and
  the top's own hold at FF on the trimmed bus inputs has 6.9 ps.
