=====================================
Nereid-SOVA interface
=====================================

The macro is seen through three groups of ports: the two buses that pass from
west to east, the APB3 configuration port, and clock, reset and scan. The
behaviour behind them is set out in the specification (Nereid-SOVA
specification); this page gives what a user sees at the pins and in the
registers, and what happens wherever two requests meet on one address or
resource.

Ports
=====

=====================  =====  ======  ==========  =====================================================================
Port                   Dir    Width   Edge        Description
=====================  =====  ======  ==========  =====================================================================
``clk``                in     1       north       core clock, 1.418 GHz
``rst_n``              in     1       north       core reset, active low, acts through three ``clk`` flops (see Resets)
``pclk``               in     1       north       APB clock, 100 MHz, asynchronous to ``clk``
``presetn``            in     1       north       APB reset, active low, acts through two ``pclk`` flops (see Resets)
``apb_sel``            in     1       north       PSEL
``apb_enable``         in     1       north       PENABLE
``apb_write``          in     1       north       PWRITE
``apb_addr``           in     12      north       PADDR, byte address
``apb_wdata``          in     32      north       PWDATA
``apb_rdata``          out    32      north       PRDATA
``apb_ready``          out    1       north       PREADY, 0 while the APB side is in reset
``apb_slverr``         out    1       north       PSLVERR
``scan_en``            in     1       north       scan shift enable
``scan_in``            in     16      north       scan chain inputs
``scan_out``           out    16      north       scan chain outputs
``smp_in_valid``       in     1       west        sample word valid
``smp_in_sync``        in     1       west        sample word starts block 0
``smp_in_data``        in     640     west        80 samples, symbol ``i`` in ``[8i+7:8i]``
``rel_in_valid``       in     1       west        reliability word valid
``rel_in_data``        in     640     west        80 reliability slots
``smp_out_valid``      out    1       east        ``smp_in_valid``, two cycles later
``smp_out_sync``       out    1       east        ``smp_in_sync``, two cycles later
``smp_out_data``       out    640     east        ``smp_in_data``, two cycles later
``rel_out_valid``      out    1       east        ``rel_in_valid`` two cycles later, or inserted
``rel_out_data``       out    640     east        reliability slots with this copy's blocks
=====================  =====  ======  ==========  =====================================================================

All bus ports are sampled and driven on the rising edge of ``clk`` and all APB
ports on the rising edge of ``pclk``. The buses have no backpressure.

Bus behaviour
=============

==========================  ========================================================
Output in cycle t           Value
==========================  ========================================================
``smp_out_valid``           ``smp_in_valid`` of t - 2, 0 during a core reset
``smp_out_sync``            ``smp_in_sync`` of t - 2, 0 during a core reset
``smp_out_data``            ``smp_in_data`` of t - 2, in every cycle
``rel_out_valid``           ``rel_in_valid`` of t - 2, or 1 in a word this copy
                            inserted into; 0 during a core reset
``rel_out_data``            ``rel_in_data`` of t - 2, all zero where
                            ``rel_in_valid`` was 0, with this copy's slots replaced
==========================  ========================================================

A symbol whose sample is on ``smp_in_data`` in cycle t has its reliabilities on
``rel_out_data`` in cycle t + 96, when its block was accepted.
``smp_out_data`` is defined from the third ``clk`` edge after power-up.
``rel_out_data`` and the valid outputs are defined once the core reset has
reached the bus stages: from cycle t + 2 on, where t + 1 is the first cycle
after power-up with ``r`` at 1 (see Resets below). Before that the insertion
logic runs from its power-up state and may replace any slot.

Resets
======

``rst_n`` and ``presetn`` may change at any time. Inside, each goes through
flops of its own clock, and the macro's behaviour follows the delayed copy:

* The core reset is ``rst_n`` inverted and delayed by three ``clk`` flops
  (two synchronizer stages and the distribution register). Let ``r(t)`` be
  1 when ``rst_n`` was low in cycle t - 3. A bus word on ``smp_in`` in cycle t
  is dropped when ``r(t)`` is 1. ``smp_out_valid``, ``smp_out_sync`` and
  ``rel_out_valid`` in cycle t + 2 are 0 when ``r(t)`` or ``r(t+1)`` is 1,
  because the valid flops of both stages are cleared, and no insertion is made
  in that cycle either. A word in the first cycle after ``rst_n`` rises is
  therefore still dropped. The testbench changes ``rst_n`` away from the
  ``clk`` edges, so each cycle has one value.
* The APB reset is ``presetn`` inverted and delayed by two ``pclk`` flops.
  While it is active ``apb_ready`` is 0, so an access that starts in the first
  ``pclk`` cycle after ``presetn`` rises waits until the APB side has left
  reset and then completes normally.
* The core takes no configuration snapshot while ``presetn``, delayed by two
  ``clk`` flops, is low. A snapshot that the core has not taken by then is
  dropped, and the one sent after the APB reset carries the reset values.

The minimum lengths are 8 ``clk`` cycles plus 2 ``pclk`` cycles (25.6 ns)
for ``rst_n`` and 4 ``pclk`` cycles for ``presetn``. The specification
derives them (Nereid-SOVA specification, Resets).

Registers
=========

Registers are 32 bits wide at word addresses. Bits not listed read 0 and
are ignored on write.

=======  ==============  ======  ============  ============================================================
Offset   Name            Access  Reset         Fields
=======  ==============  ======  ============  ============================================================
0x000    ID              RO      0x53560104    [31:16] 0x5356, [15:8] version 1, [7:0] PAIRS
0x004    CTRL            RW      0x00000000    [0] ENABLE, capture of owned blocks
0x008    STATUS          RO      0x00000001    [0] IDLE, [1] RUNNING (capture enabled), [2] GRID (grid running)
0x00C    LANE            RW      0x00000004    [3:0] COPIES, [10:8] PHASE
0x010    SCALE           RW      0x00000002    [1:0] SHIFT, right shift of the reliability magnitude
0x020    LEVELS0         RW      0x6020E0A0    byte k: expected level ``L[k]``, previous symbol 0
0x024    LEVELS1         RW      0x6020E0A0    byte k: ``L[4+k]``, previous symbol 1
0x028    LEVELS2         RW      0x6020E0A0    byte k: ``L[8+k]``, previous symbol 2
0x02C    LEVELS3         RW      0x6020E0A0    byte k: ``L[12+k]``, previous symbol 3
0x040    ACCEPTED        RO      0             own blocks accepted, wraps
0x044    DROP_BREAK      RO      0             candidates abandoned by a break or a realigning sync, saturates
0x048    DROP_BUSY       RO      0             candidates abandoned because their pair was busy, saturates
0x04C    REALIGN         RO      0             syncs that started or realigned the grid, saturates
=======  ==============  ======  ============  ============================================================

The reset levels are a PAM4 eye without memory at -96, -32, 32 and 96. The
reset value of ID gives PAIRS = 4. STATUS and the counters come from the core
through the status handshake and read the last status received. After an APB
reset alone they read their reset value until the first status transfer
after it arrives, about 3 ``pclk`` cycles after ``presetn`` rises.

Counters
--------

The four counters are 32 bits wide and are cleared by the core reset alone.
ACCEPTED counts modulo 2^32. It steps from 0xFFFFFFFF to 0 and counts on
from there, so firmware takes the acceptance rate from the difference of two
reads modulo 2^32. The three error counters DROP_BREAK, DROP_BUSY and
REALIGN saturate. Each stops at 0xFFFFFFFF and holds there until the next
core reset, so a read of 0xFFFFFFFF means that at least that many events
have occurred. Events that arrive while a counter holds 0xFFFFFFFF are not
counted, and nothing else in the design sees them differently.

An error counter takes at most one event a cycle, and at COPIES = 4 there
are at most 0.625 candidates a cycle, so an error counter reaches
0xFFFFFFFF no earlier than about 4.8 s after a core reset.

A read returns the count that the last status transfer carried, as for
every status field, so a read during counting returns a count as old as the
specification allows for status (Nereid-SOVA specification, Configuration)
and never a partly updated value. A difference of two reads
of an error counter is exact while the later read is below 0xFFFFFFFF. Once
a read gives 0xFFFFFFFF the rate is unknown until the next core reset.

An APB reset alone does not clear a counter. Until the first status
transfer after it arrives, a read returns the reset value 0, and then the
core's count again, 0xFFFFFFFF for a saturated counter.

Release 1.0 (and 1.0.1) differs here only. In it all four counters wrap
modulo 2^32, so after a long fault an error counter can read a small value,
and a difference taken modulo 2^32 is exact for every counter. The pins,
the addresses, the reset values, ID and every other register are the same
in both releases, so ID does not tell them apart, and firmware must know
the release from the chip's own records.

Since 2^32 events take seconds, a testbench reaches the end of a counter by
loading the count into the counter registers, which the specification
describes (Nereid-SOVA specification, Configuration), and
counting from there.

Errors
------

An access ends with PSLVERR in these cases, and then changes nothing:

* an address that is not in the table, or that is not a multiple of 4;
* a write to ID, STATUS or a counter;
* a write to LANE, SCALE or LEVELS while CTRL.ENABLE is 1 or STATUS.IDLE is 0;
* a write to LANE with COPIES outside the legal range (4 to 8 at PAIRS = 4, 5
  to 8 at 3, 8 at 2) or PHASE not below COPIES.

A read with PSLVERR returns 0.

Where requests meet
===================

======================================  ======================================================================
Case                                    Outcome
======================================  ======================================================================
APB write while a snapshot is in        The write is accepted at once. The snapshot in flight keeps its old
flight to the core                      contents, and a new snapshot with the write follows it.
Several writes during one snapshot      One snapshot follows with all of them. The core never sees the
                                        intermediate values.
APB read during a status transfer       Returns the previous status. The APB side takes the new one as a
                                        whole in one ``pclk`` cycle, never part of it.
Configuration write while not idle      Refused with PSLVERR (see Errors).
CTRL.ENABLE set while the core drains   Capture stays stopped until the core is idle and has taken the other
with other fields                       fields, then starts on the configuration that the registers show.
Counter read during a core reset        Returns the last status received before the reset, then the counts of
                                        the core's first status transfer after the reset, which hold only
                                        events after the reset ended.
APB access during an APB reset          Not accepted. ``apb_ready`` is 0 until the APB side leaves reset,
                                        and the access then completes.
Bus word during a core reset            Passes to the outputs with its valid forced to 0. No block is taken.
Stream break inside a window            The block is abandoned and counted in DROP_BREAK. Earlier blocks
                                        complete and are inserted.
Sync inside a window                    Realigns unless it is on the grid at a block number that is a
                                        multiple of COPIES. Blocks whose window reaches the sync word are
                                        abandoned and counted.
Window SRAM: block write and a tile     The write wins. The read waits in the port's queue of four and is
read in one cycle                       answered within 10 cycles.
Tile window port: first window word     The first word wins. The read data is sent in the next cycle.
and read data in one cycle
Collector SRAM: tile write and a bus    The read wins. The write waits in the port's queue of four, and a
slot read in one cycle                  read of a word still in that queue takes it from there.
Tile output: words of two or more       The older block's word goes first. The others wait, at most three
pairs in one cycle                      cycles.
Candidate for a pair that accepted a    Abandoned and counted in DROP_BUSY. The rotation still advances.
block less than 48 cycles before
Error event while its counter holds     Not counted. The counter reads 0xFFFFFFFF until the next core reset.
0xFFFFFFFF
Accepted block while ACCEPTED holds     Counted. ACCEPTED steps to 0 and counts on from there.
0xFFFFFFFF
======================================  ======================================================================
