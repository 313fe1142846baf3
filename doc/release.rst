=====================================
Nereid-SOVA releases
=====================================

Release 1.2.1
=============

Release 1.2.1 hands off the layouts of release 1.2 with a longer minimum
core reset. ``rst_n`` must now be held low for 8 ``clk`` cycles plus 2
``pclk`` cycles (25.6 ns), where release 1.2 asked for 8 ``clk`` cycles.
This is an interface change for the chip's reset controller. No input of
the layouts changed, and the GDS of both levels, the top's DEF and the LEF
are byte for byte those of release 1.2.

The core sends its status to the APB side over a four-phase handshake, and
the core reset drops the request at once. After a reset of 8 cycles the
core could raise the next request and load the next status word while the
APB side was still about to take the old one, within one ``clk`` period of
that pclk edge. The constraints cut the hold check of that path, because
the word should be stable whenever it is taken. On a chip a read of
STATUS or a counter could then have returned bits of two words until the
next transfer, and the core took the old acknowledge as the answer to its
new request. The RTL shows a clean word either way, since it has no
delays. The specification derives the new length from the handshake
(Nereid-SOVA specification, Resets), and ``make handshake-reset`` checks
both handshakes under resets of that length (Nereid-SOVA integration
notes, What was checked and what was not).

The documents now also give the status age, when STATUS.RUNNING follows
an enable (about 120 ns), when a snapshot reaches the core, when new fields
are copied after the copy is idle, how the reset pins act, that the
equalizer must repeat its sync, when a snapshot is dropped at an APB reset,
and the basis of the Liberty comparison. None of these is a change of the
design.

It was built by the release run, release-5: ``make signoff`` and ``make
release`` from a clean checkout of commit 7483fb6 with an empty build
folder, and then every planted test of the project. ``make signoff`` took
84 min 12 s and ``make release`` 40 min 26 s, and both exited 0. Sign-off
gave SIGNOFF PASS on the tile (27 checks) and on the release 1.2 top (30),
the release bars passed (tile 28, top 31), every project check passed,
every planted test failed on its fault as it must, and ``signoff/pending``
is empty.

The timing, area and view figures are those of release 1.2. The power in
the workload rose from 324.24 to 325.38 mW (tile 23.30 to 23.43 mW). The
workload's power-up reset is now 37 cycles instead of 16, and every clock
gate is open while the core is in reset, but the power of those cycles was
not measured apart. Commit 062246c then extended the saturation case, and
signoff's function checks ran again on it (run mut-3).

Release 1.2
===========

Release 1.2 widens the window of clock arrival difference that two abutted
copies tolerate on the sample and reliability buses. With equal clocks
release 1.1 left 21.2 ps of setup at SS between copies, so its notes asked
the chip to keep neighbouring copies within 15 ps. Release 1.2 guarantees
50 ps each way at SS, TT and FF, and its measured window runs from 73.0 ps
earlier to 78.2 ps later (Nereid-SOVA integration notes, Between two
abutted copies). The function, the pins, the LEF, the outline and the tile
are those of release 1.1.

The change is a second ECO on the routed top of release 1.1 (Nereid-SOVA
release 1.2 ECO). It takes 1,397 of the 5,223 hold buffers off the bus input
paths, each port keeping at least 10 ps of hold at FF as the plan estimates
it and 5 ps as the final layout reads it, and it sizes up the two rebuffers
of ``smp_in_data[357]``, whose path around a tile they set. It adds and
moves no cell, and only the joined nets and the resized cells' nets were
routed again, with every other wire held.

The window is an interface change. Between copies the hold margin at FF
falls from 99.1 to 78.2 ps (99.4 ps on the views, as release 1.1 read it). At every copy's west edge, the first copy's
included, the bus inputs keep 6.9 ps or more of hold at FF beyond the 0 ps
minimum input delay, where release 1.1 kept 17.3 ps, so the chip must time
the equalizer's outputs into the first copy again.

It was built by the release run, release-4: ``make signoff`` and ``make
release`` from a clean checkout of commit f04aa11 with an empty build
folder, and then every planted test of the project (``make checks-test
handoff-test``). ``make signoff`` took 88 min 54 s and ``make release``
35 min 54 s, and both exited 0. Sign-off gave SIGNOFF PASS on the tile
(27 checks) and on the release 1.2 top (30), the release bars passed (tile
28, top 31), every project check passed, and ``signoff/pending`` is empty.
Every planted test failed on its fault as it must, except
``clock-flat-test``, whose plant could not find tile 0's clock pin in a
final netlist and stopped. Commit 29f22f7 mends the plant, and the test,
run again on the same layout, fails as it must (run release-4). The tile's GDS has
release-1's sha256 (b33cc3ed...), the top's is c1214d98..., and the top's
LEF is byte for byte release 1.1's. Release 1.0's top and release 1.1's ECO
were built as the start of the next step and not signed off again; release
1.1's ECO rebuilt byte for byte as in release-3. Commits after f04aa11
change only documents, run records and the clock check's plant.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-3)
     - Release 1.2 (release-4)
   * - Hold buffers on the bus input paths, in front of scan inputs, others
     - 5,223, 438, 3,331 (752.2 um2)
     - 3,826, 438, 3,331 (625.1 um2)
   * - Top cells, routed; top cell area
     - 57,606; 8,923.9 um2
     - 56,209; 8,796.9 um2
   * - Top setup at SS, hold at FF (signoff, views of the tiles)
     - +19.1 ps, +11.9 ps
     - +18.2 ps, +6.9 ps
   * - Flat ``func`` setup at SS, hold at FF
     - +11.3 ps, +8.8 ps
     - +18.2 ps, +8.8 ps
   * - Between copies, setup margin (earlier) at SS, TT, FF
     - 21.1, 225.8, 336.2 ps
     - 73.0, 242.3, 334.8 ps
   * - Between copies, hold margin (later) at SS, TT, FF
     - 222.9, 146.7, 99.1 ps
     - 193.7, 119.0, 78.2 ps
   * - Power in the workload (estimate)
     - 324.93 mW
     - 324.24 mW
   * - Cells added, removed, resized, moved; nets rerouted (signoff)
     - 233, 219, 0, 0; 766 (release 1.1 ECO)
     - 0, 1,397, 2, 0; 2,743
   * - Flat clock insertion at SS, skew at SS
     - 592.9 ps, 110.4 ps
     - 594.3 ps, 111.1 ps

The copy margins of release 1.1 are those of the corrected check, on the
two copies' netlists; read on the views then, they were 21.2 ps and
99.4 ps. The top's worst setup path at SS is an SRAM path that the ECO did
not change; it moved from 19.1 to 18.2 ps, and the flat clock insertion and
skew rose by about 1 ps, neither of which was traced. The top's worst hold
at FF is now a trimmed bus input (``rel_in_data[535]``, 6.9 ps).

Changes in the checks
---------------------

* ``make copy-timing`` times the two copies' final netlists and sign-off's
  parasitics, joined at each bus connection into one flat design, with
  50 ps of arrival difference each way (``COPY_ARRIVAL``), and fails on any
  max transition or capacitance violation in the pair. The check on the
  Liberty views, which release 1.1 used, read single connections up to
  8.8 ps more hold slack than the netlists, though its worst connections
  agreed within 0.9 ps. ``make copy-timing-test`` runs the check 1 ps past
  each edge of the window it measured, at every corner, and on a planted
  30 ps transition limit, and it must fail each time.
* ``make eco2-hold`` times every trimmed port on the final layout at FF and
  fails under 5 ps. ``make eco2-plan-check`` writes the plan again and must
  find the committed one and the sign-off exceptions that come from it.
* The hold report counts the hold buffers on the bus input paths apart
  (``make eco2-hold-report``).

Found in the review of release 1.1
----------------------------------

* Flat ``func`` setup at SS went from 11.8 to 11.3 ps on ``smp_in_data[357]``
  in the 1.1 ECO. The path's cells, wires and capturing clock are the same
  to 0.04 ps in both releases. The flat constraints take the bus ports'
  input delay from the register whose clock arrival lies nearest the mean
  over all 70,928 clock pins. That mean moved by 0.05 ps with the ECO's
  rerouted nets, and the nearest register changed from
  ``g_tile[2].u_tile/g_pair[1].u_pair.u_bwd.chunk[0][37]`` (557.84 ps) to
  ``g_tile[2].u_tile/g_pair[0].u_pair.u_fbuf.entry[0][11]`` (558.36 ps), so
  every bus input's launch moved 0.52 ps later.
* ``copy-timing`` was suspected of loading each output with its own pin
  capacitance twice. The views' output tables are indexed by the whole
  net's capacitance, pin included, so the timer's sum is what they mean.
  The views were still optimistic for hold on single connections, by up to
  8.8 ps on release 1.1, from the 3% that each arc may differ by and the
  lumped input, so the check now times the netlists.
* The run records that said "we" now say what was run and what it gave.
* The release run started and ended on one commit, and its documents came
  after it.
* The release run ran the whole of ``checks-test`` and ``handoff-test``,
  which found ``clock-flat-test`` unable to plant its fault in a final
  netlist; it is mended.

Known limits
------------

* A chip that times the copies through the Liberty views reads single
  connections up to 12.9 ps more hold slack and 2.0 ps more setup slack
  than the netlists give. The integration notes ask it to time them on the
  netlist and SPEF, or to keep that margin in hand.
* The plan estimates each port's hold from the removed buffers' own delays,
  and the joined nets' wires moved single ports by up to 15.4 ps below that
  estimate in earlier runs. ``eco2-hold`` catches a rebuild that falls under
  its floor, but it cannot keep one from doing so.
* The window assumes 20 ps of transition at each ``clk`` pin.

Release 1.1
===========

Release 1.1 makes the three error counters saturate. DROP_BREAK, DROP_BUSY
and REALIGN stop at 0xFFFFFFFF and hold there until a core reset, so that
firmware never reads a small count after a long fault. ACCEPTED still
wraps, because firmware takes rates from its differences. Nothing changes
at the pins or in any other register, and ID reads as in release 1.0
(Nereid-SOVA interface, Counters).

The change is an ECO on the routed top of release 1.0 (Nereid-SOVA release
1.1 ECO). The released RTL, benches and scripts stay as they are, and
``make`` still rebuilds release 1.0's databases. The RTL, model, bench and
case changes are ``eco/eco1.patch``, applied to a copy under the build
folder, and the ECO script patches the changed logic into release 1.0's
final database. The tile is release 1.0's, and its GDS is byte for byte
that of release-1.

It was built by the release run, release-3: ``make signoff`` and ``make
release`` from a clean checkout with an empty build folder. The
checkout was of commit e0ae2ac, and the worktree moved to 8f05263 before
the hand-off step, which that commit mends (run release-3). ``make signoff``
took 100 min 9 s and ``make release`` 28 min 50 s, and both exited 0.
Sign-off gave SIGNOFF PASS on the tile (27 checks), on release 1.0's top
(29) and on the ECO (30), the release bars passed on the tile (28) and the
ECO (31), every project check passed on the ECO layout, and
``signoff/pending`` is empty. The top's GDS is bc791a4b..., and the tile's
has release-1's sha256 (b33cc3ed...). Commits after 8f05263 change only
documents and run records.

The ECO
-------

The ECO's own targets were written into its plan before its first run, from
the synthesized difference, and its sign-off configuration
(``signoff/nereid_sova_eco1.toml``) holds them as goals, with the top's
locked limits and a frozen table against release 1.0's final top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Release 1.0.1 (release-2)
     - Release 1.1 (release-3)
   * - Cells added, removed, moved
     - at most 233, 219, 0
     -
     - 233, 219, 0
   * - Nets rerouted (signoff's count, with the removed nets)
     - at most 768
     -
     - 766; no other net's wire moved
   * - Top cells, routed (synthesized)
     -
     - 57,592 (33,259)
     - 57,606 (33,351)
   * - Top cell area
     -
     - 8,921.5 um2
     - 8,923.9 um2
   * - Top wire length
     -
     - 1,357,302 um
     - 1,359,904 um
   * - Top setup at SS, hold at FF (signoff, views of the tiles)
     - at least 0
     - +19.1 ps, +11.9 ps
     - +19.1 ps, +11.9 ps
   * - Flat ``func`` setup and hold at SS, hold at FF
     - at least 0
     - +11.8 ps, +25.6 ps, +8.8 ps
     - +11.3 ps, +25.6 ps, +8.8 ps
   * - Flat ``shift`` setup at SS
     - at least 0
     - +1,048.7 ps
     - +1,043.9 ps
   * - Copy-to-copy setup at SS, hold at FF, 15 ps apart
     - at least 0
     - +6.3 ps, +84.7 ps
     - +6.2 ps, +84.4 ps
   * - Power in the workload (estimate)
     -
     - 324.91 mW
     - 324.93 mW
   * - Static IR drop at the top
     - 2%
     - 1.34%
     - 1.34%

The top's worst setup and hold paths are those of release 1.0, which the
ECO did not touch. Before the ECO script's size-only repair the worst new
counter path missed setup at SS by 91.7 ps on the flow's extraction, and
after it the worst slack there was release 1.0's 11.5 ps again. In flat
timing the worst counter path (into ``count_part[3][3][6]``) has 22.3 ps at
SS. The flat ``func`` setup at SS moved from 11.8 to 11.3 ps on the bus
input path into ``smp_a_data[357]``, whose cells and wires the ECO did not
change; the 0.6 ps of added delay on it was not traced further.

The patch adds no register. The 233 new cells replace the old next-state
logic of the three counters, 152 of them in the sites of removed cells,
and 36 of them were sized up or to LVT to win back the 12 gates of logic
depth that the saturation condition adds in front of the step chain. Every
other cell kept its place and master, and every other wire its shapes.

Changes in the hand-off
-----------------------

The views of the top are issued again from the ECO's layout: GDS, netlist,
LEF, Liberty at SS, TT and FF, SPEF by corner and the SDC of each mode,
with their checks and a new manifest. The LEF is byte for byte release
1.0.1's. The Liberty views were written again and checked against the ECO
layout at every corner. The tile's views are release 1.0's. ``make handoff`` writes them
from the ECO layout, and ``make ... RELEASE_TOP=base`` still gives release
1.0's top.

The patched RTL also corrects the comment on ``rel_in_valid`` in
``sova_capture``, which release 1.0.1 listed as a known defect: the input
drives two flops of stage A.

Known limits
------------

* Signoff's bench may not reach inside the design and allows twelve runs,
  so the counter end case, which loads the counters close to their end,
  runs as the project's own check (``make eco1-counter-end``), and fails on
  release 1.0's RTL as it must. Signoff's coverage and mutants therefore
  never see a counter at its end. No drawn mutant fell in the changed
  logic, and a mutant that removed the saturation would survive there.
* The counter end case loads the upper parts of the counters, so only
  REALIGN's carry into its second part and ACCEPTED's wrap through all four
  parts are reached by counting. Its reads are taken where the counts are
  steady, so the cycle at which a counter saturates is not seen at the
  pins.
* An APB reset alone clears no counter. Until the first status transfer
  after it, reads give the reset value 0, as in release 1.0. No case
  checks this at saturation.

Release 1.0.1
=============

Release 1.0.1 hands off the layouts of release 1.0 with views that chip
integration can read without this repository's tools. No input of the
layouts changed. The tile's GDS is byte for byte that of release 1.0, and
the top's differs only in the standard cells that release 1.0 held twice
(see below). Timing, power and view figures are those of release 1.0.

It was built by the release run, release-2: from a clean checkout of commit
ce9762b with an empty build folder, ``make signoff`` (which writes the
hand-off) and ``make release``. ``make signoff`` took 87 min 19 s and
``make release`` 35 min 27 s, and both exited 0. Sign-off gave SIGNOFF PASS
at both levels (tile 27 checks passed, top 29), the release bars passed
(tile 28, top 30), every project check passed, the two new ones included,
and ``signoff/pending`` is empty. ``make handoff-test`` and ``make
copy-timing-test`` then saw every hand-off check and the copy-to-copy check
fail on their planted faults. The tile's GDS has the sha256 of release-1
(b33cc3ed...), and the top's, 1af12328..., differs from release-1's
(b1e21eea...) only in the cells that are now defined once. Both final DEFs
and netlists have the sha256 of release-1.

Changes in the hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The SDC of each level and mode is written by the timer from the
       constraints, on the final netlist with its built clock tree, with
       every value resolved and each exception's reason listed at its head.
       The flow SDC is no longer handed off.
     - The SDC of release 1.0 sourced the flow SDC, which sourced the SDC
       procedures of the sign-off installation, so the chip team could not
       read it. A new check (``reports/sdc_check.txt``) times each level
       and mode from the hand-off folder and the kit alone and must agree
       with the constraints within 0.1 ps.
   * - Every structure of the top's GDS is defined once, with the shapes
       of its source.
     - The flow's merge joined the tile stream's copy of each standard
       cell and via with the kit's, so 179 cells held their shapes twice.
       The GDS check now fails on a repeated structure name and on a kit
       cell whose shapes differ from the kit's.
   * - Timing between two abutted copies is a project check,
       ``make copy-timing``, in ``make checks``.
     - Release 1.0's copy-to-copy figures (108.1 ps and 103.6 ps) came from
       a script that was not kept, with ideal clocks and without derates or
       uncertainty. The check gives 21.3 ps of setup at SS and 99.7 ps of
       hold at FF, and holds neighbouring copies to 15 ps of clock arrival
       difference.
   * - ``make signoff`` runs at eight threads by default, as the release
       runs did.
     - At the old default of four it took 4 h 07 min.
   * - CI starts the top's routed checks as soon as its final data exist,
       writes the tile's views side by side, and starts the function checks
       once the flows are done.
     - CI took 31 minutes on an idle machine (ci-9), and takes 27 min 15 s
       now (ci-10).

Known defects
-------------

* The comment in ``rtl/sova_capture.sv`` says that every bus input drives
  one flop, but ``rel_in_valid`` drives two (``rel_a_valid`` and
  ``rel_a_keep``). The logic is as intended and signed off. The RTL is
  locked at release 1.0, so the comment stays until the next RTL patch,
  which corrects it to name both flops.

Limits of release 1.0.1
-----------------------

The limits of release 1.0 below still hold, except that the GDS now holds
each cell once and the hand-off SDC stands alone. The copy-to-copy check
times the views only, with the abutted pins joined without wire.

Release 1.0
===========

Release 1.0 is the soft-output Viterbi detector for one quarter of a 200G
PAM4 lane, hardened on ASAP7 at 1.418 GHz (SS, 0.63 V, 100 C) as an
arrayable macro, ``nereid_sova``. It holds eight hardened tiles
(``sova_tile``), eight 64x256 window SRAMs, eight 128x64 collector SRAMs and
the top logic in an outline of 299.376 x 455.760 um.

**The macro is signed off** by the release run, release-1. From a clean
checkout of commit b78d5fc with an empty build folder, ``make signoff``
rebuilt both levels to GDS in 110 min 18 s and exited 0. Sign-off gave
SIGNOFF PASS at both levels, the project's own checks passed, and
``signoff/pending`` is empty. Every figure on this page comes from
release-1 unless another run is named (see ``runs/``).

The RTL is that of the freeze at commit 5e562c3 with one change, the
capture change described below.

Contents
--------

The release is the repository and the hand-off folder
(``build/handoff/``) that ``make signoff`` wrote in release-1. Every input
of the layouts is as at commit b78d5fc. The integration notes (Nereid-SOVA
integration notes) describe how the views are used.

================  ================================================================
Level             Views
================  ================================================================
``nereid_sova``   GDS with the tiles merged in and the SRAMs referenced by name,
                  final netlist, LEF, Liberty at SS, TT and FF, SPEF by corner,
                  SDC of ``func`` and ``shift``, LEF and GDS checks, Liberty
                  comparisons, pin check and scan trace
``sova_tile``     GDS, final netlist, LEF, Liberty at SS, TT and FF, SPEF by
                  corner, SDC of ``func`` and ``shift``, LEF and GDS checks,
                  Liberty comparisons
================  ================================================================

The manifest (``MANIFEST.csv``) lists 43 files and four kit views, with
every file's level, corner or mode, sign-off run, commit and sha256. The
SRAMs' LEF and typical Liberty come from the kit and are listed there by
sha256 only. The kit gives no layout for them. The manifest marks the
working tree as changed from b78d5fc, because the two sign-off runs of
``make signoff`` write their figures into ``runs/signoff.csv``
(``--record``). No other file differed when the manifest was written.

Changes since top-signoff-8
---------------------------

The last sign-off before this release was top-signoff-8, on the tile of
tile-signoff-3.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason and run
   * - The capture block zeroes invalid reliability words behind stage A,
       with a registered copy of ``rel_in_valid``. This is the only RTL
       change since the freeze.
     - Flat timing missed setup at SS by 3.8 ps from ``rel_in_valid`` to
       stage A (checks-4). Flat setup at SS is now +11.8 ps.
   * - The top's M8 straps are at 3.3 um a rail (1.05 um apart), and its M9
       straps at 5.4 um.
     - M8.S.8 fired on the 2.4 um pitch (2,404 markers in the windows of
       top-signoff-8) and gives none now (top-signoff-9, release-1).
   * - The top's scan segments are ordered along the clock tree before the
       tree-stage repair.
     - Scan hops between unrelated clock gates took most of the top's hold
       buffers (hold-1).
   * - The views are written with the view sessions' own timing setting.
     - The top's APB arcs missed 3% (checks-4) and now pass (liberty-4).
   * - GDS is streamed without write dates.
     - The same layout now gives the same bytes.
   * - The tile's and the top's outlines are fixed numbers in the floorplan
       settings.
     - Sign-off holds each level's die area to the outline of the RTL
       freeze.

The tile's layout did not change. Its DEF has the same sha256 as in
tile-signoff-3, and its GDS differs from that run's only in the write dates
that the stream then carried. The CI build of b78d5fc (ci-8) and release-1
wrote byte-identical GDS at both levels.

The top's hold buffers fell from 20,776, with 566 pads on the reliability
bus (1,802 um2 in all), in top-signoff-8 to 8,992 with no pads (752 um2) in
release-1. Of these, 438 end on scan inputs, against 13,273 before. The
figures of top-signoff-8 come from hold-1, and those of release-1 from
``make nereid_sova-hold-report`` on its routed top.

Verdicts
--------

==================  ===================================================
Check               Verdict in release-1
==================  ===================================================
sign-off, tile      SIGNOFF PASS, 27 checks passed
sign-off, top       SIGNOFF PASS, 29 checks passed, with the tiles of
                    this run
release run, tile   SIGNOFF PASS, 28 checks passed
release run, top    SIGNOFF PASS, 30 checks passed
``vt-share``        PASS
``pincheck``        PASS
``clock-flat``      PASS
``flat-timing``     PASS in ``func`` and ``shift``
``liberty-check``   PASS at both levels
``xcheck``          PASS, both reset orders, RTL and synthesized netlists
``scan-shift``      PASS, 16 top chains and 4 tile chains
hand-off            PASS, LEF and GDS checks at both levels
==================  ===================================================

The release runs (``signoff run --release``) read the same inputs as the
sign-off runs of ``make signoff`` and apply sign-off's release bars, under
which nothing may be open. They also compare every figure with the one
recorded in ``runs/signoff.csv``.

Figures
-------

Setup is at SS and hold at FF, with extracted parasitics, the
specification's uncertainty and 5% OCV.

========================================  ==========================  ============================================
Target                                    Specification               Measured
========================================  ==========================  ============================================
Core clock, tile                          setup and hold at least 0   setup +27.1 ps, hold +8.8 ps
Core clock, top                           setup and hold at least 0   setup +19.1 ps (estimate, an SRAM path),
                                                                      hold +11.9 ps
Core clock, both levels flat              setup and hold at least 0   setup +11.8 ps, hold +8.8 ps in ``func``,
                                                                      +1,048.7 ps and +11.9 ps in ``shift``
Insertion delay, flat                     at most 650 ps              592.9 ps at SS
Skew, flat                                at most 120 ps              110.4 ps at SS
Port registers from the mean arrival      35 ps                       tile 6.2 ps, top 16.9 ps (both at FF)
SLVT share                                at most 25%                 0% of 394,456 cells
Utilization, tile                         68%                         68.5%
Static IR drop                            1% tile, 2% top             tile 0.62%, top 1.34% (estimates)
Liberty against the extracted level       within 3% at every port     all 2,032 tile arcs and 15,592 top arcs at
                                                                      SS, TT and FF, worst 0.65%
West and east bus pins                    same offset and layer       1,283 of 1,283 matched
Throughput at COPIES = 4                  at least 20 symbols/cycle   20.0
Latency                                   at most 100 cycles          96 in every case
Power, workload at TT                                                 324.9 mW a copy (estimate)
Cells, synthesized                                                    tile 37,346, top 33,259
Cells, routed                                                         tile 42,108, top 57,592
========================================  ==========================  ============================================

The top's cell area is 8,921 um2. The IR drop and power rest on the SRAM
power that the specification assumes, and every figure on a path through
an SRAM rests on the kit's typical-only SRAM model, so those are estimates.
The top's worst setup path at SS runs from
``g_tile[2].u_colport.queue_head[1]`` to the collector SRAM's ``wd_in[19]``.

Limits of this release
----------------------

* Sign-off's DRC ran the deck on 276 of the top's 1,380 windows and 36 of
  the tile's 110, which it draws. The rest of the layout was not checked
  by the deck.
* The SRAMs have typical timing views only and no layout. The chip must
  merge the memories' layout, and DRC and LVS took them as their LEF pins.
* ASAP7 has no LVS deck beyond sign-off's own tracing of the metal to the
  cells' pins, which extracts no device.
* The top's GDS holds the shapes of 179 of the tile's standard cells twice,
  because the tile's stream and the kit's both define those cells. The
  shapes are identical, and the hand-off GDS check reports them.
* The hand-off SDC files source the SDC procedures of the sign-off
  installation (``/opt/signoff/sdc.tcl``), so they do not run without it.
* CI took 31 minutes on an idle machine (ci-9), against its aim of 30,
  and 46 minutes in ci-8 on a loaded one.
* Margins are small. The flat skew leaves 9.6 ps below 120 ps at SS, and
  hold at FF has 8.8 ps in the tile and with both levels flat.

The commits after b78d5fc change only documents, run records, the CI
recipe and the hold report script. None of them is an input of the
layouts.
