=====================================
Nereid-SOVA design review
=====================================

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. The saturating
counters of release 1.1, an interface change after freeze, had a review of
their own, from the requirements, the changed interface page and the ECO
plan alone. Each row gives the
failing case, its severity, the fix that the specification now holds, and the
bench run or script that covers it. Bench runs are named by their
``+case=`` plusarg.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An APB reset in mid-traffic sent ENABLE 0 with the reset levels, and
       the core applied them at once, so blocks in flight finished on the
       reset levels.
     - high
     - Enable is taken per block, the other fields only when idle, and
       configuration writes are refused unless ENABLE is 0 and IDLE is 1.
     - ``apb_reset``, ``config``
   * - DR-2
     - At COPIES 4, syncs at word 0 and word 14 restarted the rotation, and
       the new block 0 landed on a pair and slot still in use.
     - high
     - An on-grid sync at a multiple of COPIES changes nothing, any other
       sync realigns, the rotation never restarts, and a block for a busy
       pair is abandoned and counted.
     - ``sync``
   * - DR-3
     - 7,100 scan flops and 28,900 other cells did not fit an 80 x 90 um
       tile at 68%.
     - high
     - Tiles of about 90 x 100 um, outline about 300 x 450 um, fixed at RTL
       freeze from the routed tile.
     - first synthesis count, floorplan check on the placed tile
   * - DR-4
     - During reset an idle pair's clock gate was closed, so its sequencer
       kept an unknown value and ``rel_out_valid`` stayed unknown.
     - medium
     - Every clock gate's enable includes the reset.
     - four-state reset simulation, gate-level runs from random starts
   * - DR-5
     - Block 0's warm-up came from the word before the sync, which the model
       cannot see, so three random starts gave three outputs.
     - medium
     - Symbols before the sync word are absent and their branch metrics are
       zero, in the RTL and the model.
     - ``sync``, ``core_reset``, ``min_resets``
   * - DR-6
     - Gated bus stages mixed gated and free clock branches over the port
       registers and missed the enable setup.
     - medium
     - The bus stages are never gated, hang on one balanced branch, and
       ``scan_en`` stays free in the flow.
     - sign-off clocks check, port-register arrival report
   * - DR-7
     - With one word register per unit, W1 had to land exactly at cycle 35
       and met the next block's W0 on the window port at COPIES 5.
     - medium
     - Two chunk registers per unit, registered SRAM reads with a queue, and
       the window port schedule in the specification.
     - assertions in ``sova_winport`` and ``sova_pair`` in every RTL bench
       run, ``copies5``, ``copies8``
   * - DR-8
     - Merge differences reach 126 and saturation at 7 left over 99% of MSB
       reliabilities at 7.
     - medium
     - A programmed right shift of 0 to 3 before saturation.
     - ``saturation``
   * - DR-9
     - At COPIES 5 two pairs' collector words finish in the same cycle and
       the tile has one output.
     - medium
     - The older block wins, and the specification bounds the wait at three
       cycles.
     - ``copies5``, the assertion in ``sova_pack`` that a pair holds at most
       one waiting word
   * - DR-10
     - 330 + 280 ps of insertion became 640 ps with the late derate, and the
       port registers need 35 ps, not 120.
     - medium
     - 250 ps in the tile and 320 ps at the top, LVT clock buffers, one
       balanced branch for the port registers.
     - flat clock script, sign-off clocks check
   * - DR-11
     - Each SRAM input needed 26 ps of hold delay plus the SRAM clock's
       lateness, and a direct window read left 110 ps for skew.
     - medium
     - SRAM clocks about 40 ps early, delay cells counted in the top's
       estimate, SRAM read data registered in the ports.
     - placed and post-tree timing on every SRAM pin

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - At COPIES 4 one copy lost the grid after a core reset. At the next
       sync the copies that kept the grid saw block 2505 on the grid and kept
       their numbers, the others restarted at 0, and no copy owned one
       quarter of the blocks.
     - high
     - A sync on the grid changes nothing only when its block number is a
       multiple of COPIES. Otherwise the grid realigns at block 0.
     - ``sync``
   * - R2-2
     - After an APB reset alone, software set ENABLE before the copy had
       drained, the enable was taken and the reset fields waited for an idle
       that never came under traffic.
     - high
     - When a snapshot's other fields differ from the running ones, capture
       stops, the copy drains, takes the fields, and only then takes the
       enable.
     - ``apb_reset``, ``config``
   * - R2-3
     - A word with ``rel_in_valid`` low carried arbitrary data, and the copies
       that inserted blocks into it made it valid, so the FEC saw arbitrary
       reliabilities in the slots of abandoned blocks.
     - medium
     - Reliability data is taken as zero where ``rel_in_valid`` is low, in
       the RTL and the model.
     - ``sync`` (stream breaks), ``workload``
   * - R2-4
     - The number format of samples and levels was not stated. Read as
       unsigned, a sample of -1 against a level of +1 gave 63 in place of 2.
     - medium
     - Samples and levels are two's complement, with a 9-bit difference.
     - ``saturation``

Release 1.1 review
==================

The review read the requirements, the interface page with the new Counters
section and the ECO plan (Nereid-SOVA release 1.1 ECO), and nothing else.
``counter_end`` is the patched bench's case that runs the counters over
their end (``make eco1-counter-end``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Blocking an event needs eleven register bits at 1 (2^-11 under even
       patterns), so the pattern comparison could see the new enable equal
       to the old event net, reuse it, and leave part 0 of each counter
       wrapping without a changed input.
     - high
     - The patterns were already biased, a quarter of them at 15/16 ones,
       which the plan did not say. It now does, and every changed input must
       belong to the error counters. A miss or a wrong reuse fails the
       equivalence proofs, and then the ECO does not stand.
     - difference report (105 inputs), ``eco1-equiv``, signoff ``equiv`` and
       ``rtl``
   * - R3-2
     - 2^32 events take seconds, the counters are read-only, and no way to
       preload a count was given, so no testbench could reach the saturation
       and a mutant that removes it would survive.
     - high
     - The specification names the counter parts and flags and how a bench
       loads them. The patched bench preloads them in ``counter_end``, which
       runs outside signoff's bench, since that bench may not reach inside
       the design. Signoff's mutants therefore can't catch a mutant that
       removes the saturation.
     - ``counter_end``, failing on release 1.0's RTL
       (``eco1-counter-end-test``)
   * - R3-3
     - The plan did not say which register inputs are compared. The scan
       inputs exist only in the layout, and reconnecting them from the new
       netlist would cut the chains.
     - medium
     - Only the functional inputs are compared, and scan inputs, enables,
       the tiles' scan inputs, the scan outputs and the lockup latches are
       left out (plan, step 2).
     - scan shift through all 20 chains on the ECO layout
   * - R3-4
     - After an APB reset alone, a saturated DROP_BUSY reads 0 until the
       first status transfer, against "reads 0xFFFFFFFF until the next core
       reset".
     - medium
     - The interface says that an APB reset clears no counter and that reads
       give the reset value until the first status transfer arrives.
     - ``apb_reset`` (reset value, then the count; not at saturation)
   * - R3-5
     - With ID unchanged, firmware can't tell the releases apart, and a rate
       taken from two reads of which the later is 0xFFFFFFFF is wrong on
       release 1.1.
     - medium
     - The interface gives the rule for both releases: a difference is exact
       while the later read is below 0xFFFFFFFF, and the release must come
       from the chip's records. ID stays as the change asks.
     - none (documentation)
   * - R3-6
     - Status is about 50 ns old, so the first read after ACCEPTED wraps is
       seldom 0, against "ACCEPTED reads 0 after it".
     - low
     - It now steps to 0 and counts on from there.
     - ``counter_end`` (reads after the wrap)
   * - R3-7
     - A sync in the first word after a minimum-length core reset makes
       REALIGN 1 before the first status transfer, against "then zero".
     - low
     - A read after a core reset returns the first transfer's counts, which
       hold only events after the reset.
     - ``core_reset``, ``counter_end``
   * - R3-8
     - With every candidate dropped, no pair is busy, so the 4.8 s example
       for DROP_BUSY can't happen.
     - low
     - The example now bounds any error counter: one event a cycle at most,
       so 0xFFFFFFFF comes no earlier than about 4.8 s after a reset.
     - none (documentation)
   * - R3-9
     - Repair that buffers or moves cells would break the planned figures
       and the frozen placement.
     - low
     - Repair sizes new cells only, keeps every other cell and adds no
       buffer (plan, step 5).
     - signoff ``frozen`` and goals
   * - R3-10
     - "Part p has a registered flag" reads as four flags, the figures count
       three.
     - low
     - The plan says that the top part's flag is read nowhere and was removed
       by synthesis.
     - none (documentation)

Release 1.2 review
==================

The review read the requirements, the integration notes with the new
section on abutted copies and the ECO method (Nereid-SOVA release 1.2 ECO),
and nothing else. It read them as they stood after the fifth ECO run, before
the release run, so its figures are those of that trial layout. The fixes
below went into those documents, the copy-to-copy check and the run record
release-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Every copy carries the same trim, so the first copy's west inputs,
       which the equalizer drives, keep only 6.9 ps of hold at FF beyond the
       0 ps minimum input delay, where release 1.1 kept 17.3 ps. The window
       between copies does not apply there, and a chip that kept release
       1.1's timing of the equalizer would miss hold by up to about 8 ps,
       unseen through the views.
     - high
     - The notes give the equalizer edge its own figures at each corner,
       counted from copy 0's ``clk`` pin, with what they include, and ask
       the chip to time that interface again on the hand-off netlist and
       SPEF. "Keeps everything else" is gone.
     - signoff ``slack`` on the top (hold at FF on ``rel_in_data[535]``),
       ``eco2-hold``
   * - R4-2
     - The notes' results, the hand-off and the SDC figures were release
       1.1's, and the method stopped before the run that was shipped, so no
       figure showed that the released layout had been signed off.
     - high
     - The release run release-4 is recorded, and every figure of the notes
       comes from it or names its run. The method has the fifth run's
       outcome.
     - release-4
   * - R4-3
     - The plan's estimate of a port's hold after the change missed by up to
       15.4 ps, so a rebuild whose router lands differently could leave a
       port under the floor, and the floor had no stated basis.
     - medium
     - ``eco2-hold`` times every trimmed port on the final layout in every
       ``make signoff``, and a rebuild under the floor fails the release
       rather than passing silently. Release-4 rebuilt the layout of the
       fifth run from a clean checkout. The method says that the 5 ps floor
       is the project's own margin above sign-off's 0 ps, which already
       holds the 10 ps hold uncertainty.
     - ``eco2-hold``, ``eco2-checks-test``, signoff ``slack``
   * - R4-4
     - The notes published the measured edges (73.0 and 78.2 ps) as the
       window, with no guard band against a rebuild, while the build checks
       50 ps, and an earlier run read 72.7 ps on another connection.
     - medium
     - The notes guarantee 50 ps each way at every corner, which is what
       ``make copy-timing`` enforces, and give the measured margins and
       the worst connection of each corner as information. The 72.7 ps was
       ``smp_in_data[615]`` in the third and fourth runs, 0.4 ps below the
       fifth run's figure, from neighbouring wires that were routed again.
     - ``copy-timing`` at 50 ps, ``copy-timing-test`` 1 ps past each edge
   * - R4-5
     - The window's conditions were incomplete: the 20 ps transition on
       ``clk`` was not a condition, the corners were folded into one pair,
       the meaning of the uncertainty was not given, the view offsets were
       release 1.1's, and scan capture was not covered.
     - medium
     - The notes state the transition, give the limits by corner, say what
       the uncertainty stands for and what the chip adds, quote the view
       offsets measured on release-4 and cover capture at speed.
     - ``copy-timing`` at each corner; view kind run in release-4
   * - R4-6
     - Removing buffers was seen to slow transitions, but only hold at FF
       and setup between copies were shown; max transition, max capacitance
       and the block's own setup on the trimmed inputs were not.
     - medium
     - The copy check now also fails on any max transition or max
       capacitance violation over the whole pair, where each output drives
       its partner's input wire. Sign-off's electrical and slack checks
       cover each copy alone, and the notes give the bus inputs' own setup
       at SS.
     - ``copy-timing`` (``copy limits``), its planted 30 ps limit, signoff
       ``electrical`` and ``slack``
   * - R4-7
     - The window is pairwise, so a chip that steps each copy's clock 40 ps
       later drifts 120 ps across four copies against the FEC.
     - low
     - The notes say that every bus interface is timed between its own two
       ends: each pair of copies by the window, and the FEC against the last
       copy's ``clk`` with the output budget. The drift along the lane adds
       to none of them.
     - none (documentation)
   * - R4-8
     - Several figures disagreed: 5,220 and 5,223 buffers, a path whose
       parts summed to 15.4 ps and not 21.2 ps, a ratio of 2.45 outside
       "2.2 to 2.4", a correction of the check that did not appear, an FF
       setup figure that fell, and "only removes cells" beside two resized
       cells.
     - low
     - Each is corrected or explained in the method: the two counts come
       from two walks, the path is now the netlist pair's, the ratio reads
       2.2 to 2.5, the check's outcome is given, the FF setup edge moved to
       a connection whose first hold buffer left the port, and the resizing
       is named.
     - none (documentation)
   * - R4-9
     - Sign-off's DRC ran on 276 of 1,380 windows, and nothing showed that
       they hold the rerouted nets or the resized cells.
     - low
     - The ECO's router checks the whole design after routing and found no
       violation. Which of sign-off's windows hold the changed nets was not
       worked out; the notes list it among what was not checked.
     - the ECO's whole-design router check; signoff ``drc`` (sampled)
