=====================================
Nereid-SOVA integration notes
=====================================

A lane uses COPIES abutted copies of the macro in a row, west to east, and
the chip places 32 of them for eight lanes at COPIES = 4. The equalizer drives
the west edge of the first copy and the FEC takes the east edge of the last.
Each copy delays both buses by two cycles, so the word that the FEC receives
on the reliability bus carries the reliabilities of the sample word that left
the equalizer ``96 + 2 x (COPIES - 1)`` cycles before it reached the last
copy's east edge. Every copy inserts at the same latency relative to its own
inputs, so the position of a copy in the row does not matter.

Abutment and pins
=================

Both buses use the same offsets and layers on the west and east edges, so a
copy's outputs meet the next copy's inputs without routing. The pin check
(``make pincheck``) shows every west pin matched on the east edge.
Because the neighbour's port register sits right behind the edge, each bus
path has 250 ps of budget outside the macro and the macro keeps its own logic
out of the paths between the pins and its bus stages.

Clock, reset, APB and scan pins are on the north edge. ``clk`` enters above
the spine.

The first copy of a lane gets ``rel_in_valid`` tied low. Its
``rel_in_data`` may hold anything, since the macro takes it as zero. The last
copy's ``smp_out_*`` may be left open.

Clocking
========

``clk`` is the symbol clock divided by 80, 1.418 GHz, and must reach all
copies of a lane with a skew that the 250 ps port budget covers. The macro's
own insertion delay from its clock pin to its registers and SRAMs is at most
650 ps, so the chip's tree can balance copies with the equalizer and the
FEC. ``pclk`` is a 100 MHz APB clock with no phase relation to ``clk``. Scan
shift runs both clocks at 100 MHz.

Timing views
============

The Liberty views (SS, TT and FF) give the bus and APB ports their arcs
against ``clk`` and ``pclk``, and ``clk`` and ``pclk`` their insertion delay
to every register inside, the tiles' registers included. ``rst_n`` and
``presetn`` have no arcs: each enters a two-stage synchronizer, and the
chip treats them as asynchronous inputs. Inside, the macro's constraints
bound the path from each of them to its synchronizers to one ``clk`` period
(705 ps) without clock latency, and cut its hold check.

Reset order
===========

The two resets are independent. Hold ``rst_n`` low for at least 8 ``clk``
cycles and ``presetn`` for at least 4 ``pclk`` cycles with the clocks
running. Either order works. After both, the copy is idle and disabled, with
the reset configuration.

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

A copy that is re-enabled before it drained never runs on a mix: it drains
first and then takes the registers as they stand.

Counters
========

ACCEPTED, DROP_BREAK, DROP_BUSY and REALIGN count from the last core reset and
wrap at 32 bits. In steady traffic at a legal COPIES, DROP_BUSY stays at zero.
DROP_BREAK counts one block for each stream break or realigning sync that
cut one of this copy's windows.
