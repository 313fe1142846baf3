=====================================
Nereid-SOVA design review
=====================================

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Each row gives the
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
