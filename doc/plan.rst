=====================================
Nereid-SOVA specification
=====================================

Nereid-SOVA is the soft-output detector for one quarter of a 200G PAM4 lane.
Two buses pass through the macro from west to east in exactly two cycles: the
sample bus from the equalizer and the reliability bus to the inner FEC. Each
copy takes every COPIES-th 32-symbol block of the sample stream, runs a
forward and a backward four-state trellis over it with 16 warm-up symbols on
each side, and writes two 4-bit reliabilities per symbol into the passing
reliability bus, 96 cycles after the samples passed. Four abutted copies cover
one lane, and the chip places 32.

The macro runs at 1.418 GHz (705 ps) at SS, 0.63 V, 100 C on ASAP7. It holds
eight copies of the hardened tile ``sova_tile``, eight window SRAMs, eight
collector SRAMs and the top logic. Configuration is APB3 on its own clock.

This document is the specification that the reference model (``model/``), the
RTL and the testbench follow. The ports and registers are listed in the
interface document (Nereid-SOVA interface).

The RTL is frozen at commit 5e562c3. A change to it since then needs a reason
from a report, a review or a failing test. Two changes have been made since,
the second as an ECO on the routed layout of release 1.0 (Nereid-SOVA
release 1.1 ECO):

==========================================  ==========================================
Change                                      Reason
==========================================  ==========================================
``sova_capture`` zeroes the reliability     Flat timing of checks-4 missed setup at SS
word behind stage A, with a registered      by 3.8 ps from ``rel_in_valid`` to stage A.
copy of ``rel_in_valid``, instead of in     The valid port drove 640 gates inside its
front of it. Nothing changes at the pins.   250 ps budget, and the hold repair put its
                                            buffers behind those gates.
Release 1.1: DROP_BREAK, DROP_BUSY and      Firmware judges a lane's health by these
REALIGN saturate at 0xFFFFFFFF until a      counters, and a wrapped count reads as a
core reset; ACCEPTED still wraps. Nothing   healthy lane. With every candidate dropped
else changes at the pins or in any other    at COPIES = 4, DROP_BUSY wrapped in 4.8 s.
register. The comment on the fanout of
``rel_in_valid`` is corrected with it.
==========================================  ==========================================

The release run release-1 judged the changed RTL at both levels: bench,
coverage, mutants, equivalence, sign-off and flat timing all passed. The
runs in ``runs/`` up to checks-4 and hold-1 were made on the RTL before it.

Stream format
=============

Every core cycle the sample bus carries one word of 80 symbols. Symbol ``i``
of a word is ``smp_in_data[8i+7:8i]``. Samples are 8-bit two's complement, as
the equalizer delivers them, centred on zero.

We call 16 symbols a chunk, so a word holds five chunks. Chunk ``c`` of a word
is symbols ``16c`` to ``16c+15``. A block is 32 symbols (two chunks), and a
window is the block with one chunk of warm-up on each side, 64 symbols in all.
Window symbol ``n`` (0 to 63) is block symbol ``n-16`` for ``n`` from 16 to 47.

The reliability bus has the same shape. Slot ``i`` of a word,
``rel_in_data[8i+7:8i]``, holds the two reliabilities of symbol ``i``:

======== =========================================================
Bits     Content
======== =========================================================
[7:4]    reliability of Gray bit 1 (the MSB), sign in bit 7
[3:0]    reliability of Gray bit 0 (the LSB), sign in bit 3
======== =========================================================

A reliability is sign-magnitude. The sign is the hard decision of the bit (1
means the bit is decided 1) and bits [2:0] are the magnitude, 0 to 7. Zero
(``4'b0000``) means no information.

Block grid and sync
===================

The block grid numbers the chunks of the stream from a sync word. A word with
``smp_in_valid`` and ``smp_in_sync`` both high may start the grid. Its chunk
0 is grid chunk 0, and grid chunk ``g`` lies in grid word ``g div 5`` at chunk
``g mod 5``. Block ``b`` is grid chunks ``2b`` and ``2b+1``, so blocks start at
chunk 0, 2, 4, 1 and 3 of successive words, and five blocks start in every two
words. Its window is grid chunks ``2b-1`` to ``2b+2``.

* The start word of block ``b`` is the word that holds its first symbol, grid
  word ``(2b) div 5``. Its start chunk is ``c0 = (2b) mod 5``.
* The completion word is the word that holds the last window chunk, grid word
  ``(2b+2) div 5``. This is the start word for ``c0`` of 0, 1 or 2 and the next
  word for ``c0`` of 3 or 4.

Each valid word is handled as follows:

1. A sync word while the grid runs and the word is grid word ``w``:

   * if ``w`` is even (the word starts a block) and the block that starts there,
     ``b = 5w/2``, is a multiple of COPIES, nothing changes;
   * otherwise the grid realigns. Blocks of the old grid whose window reaches
     this word are abandoned, and the word becomes grid word 0.

2. A sync word while the grid is stopped starts the grid at this word.
3. Any other valid word is the next grid word while the grid runs, and is
   ignored while it is stopped.

A cycle with ``smp_in_valid`` low while the grid runs is a stream break. The
grid stops, blocks whose window has not completed are abandoned, and the copy
waits for the next sync. Blocks whose window completed still reach their
slots.

The rule for a sync on the grid keeps every copy of a lane on one numbering.
When one copy lost the grid (a core reset, or a break seen only by it and the
copies after it), it restarts at block 0 at the next sync, and so must every
other copy, or a quarter of the lane would have no owner. A sync whose block
number is a multiple of COPIES gives the same ownership under both numberings,
so the copies that kept the grid need not change anything.

Symbols before the sync word are absent. Only block 0 of a grid has absent
symbols, its leading warm-up chunk. Their branch metrics are forced to zero,
which leaves every state metric equal, so block 0 starts from clean metrics at
its first symbol whatever the bus carried before the sync.

Block assignment
================

The copy owns block ``b`` when ``b mod COPIES = PHASE``. An owned block whose
start word is on the bus while capture is enabled (see `Configuration`_)
becomes a candidate. A candidate whose window completes takes the next value
of the rotation count ``m`` (8 bits, cleared only by the core reset), and with
it:

* tile ``m mod 8``,
* engine pair ``(m div 8) mod PAIRS``,
* slot ``(m div 8) mod 32`` in that tile's window SRAM and collector SRAM.

The candidate is accepted unless its pair accepted a block less than 48
cycles before, in which case it is abandoned and counted as busy. A candidate
whose window does not complete (a break or a realigning sync) takes no value of
``m``. The rotation never restarts while the copy runs, so a block after a
realignment can never land on a pair or slot that an older block still uses.

Slots need no busy check. The same slot of a tile comes back after 256
completed candidates, and candidates complete at most one per cycle (at
COPIES of 4 or more, three consecutive blocks complete per word at most, and
only one of them is owned). A slot is in use for 96 cycles after acceptance,
so it is always free again.

A pair accepts a block every 48 cycles. Blocks start 2.5 per cycle, so at
COPIES copies a pair receives a block every ``3.2 x PAIRS x COPIES`` cycles on
average. The copy therefore sustains its share of the lane when
``PAIRS x COPIES`` is at least 15. A pair's blocks are ``16 x PAIRS x COPIES``
chunks apart, so their spacing is that divided by 5, rounded down or up, and
it is never below 48 in the legal range:

=======  ==================  ===============================================
PAIRS    legal COPIES        pair spacing at the smallest COPIES (cycles)
=======  ==================  ===============================================
4        4 to 8              51.2 (51 or 52)
3        5 to 8              48.0 (always 48)
2        8                   51.2
=======  ==================  ===============================================

The macro's capacity is ``8 x PAIRS x 2/3`` symbols per cycle, 21.3 at PAIRS
= 4. At COPIES = 4 the lane asks for 20.

Engine pair
===========

A pair holds a forward unit, a backward unit, the register buffer between
them and the merge. It works on one window at a time in each unit.

Branch metrics
--------------

The trellis state is the PAM4 symbol, 0 to 3 in ascending level order. The
expected level of the transition from state ``s`` (previous symbol) to state
``t`` (current symbol) is the programmed signed byte ``L[4s+t]``. For window
symbol ``n`` with sample ``y``, the branch metric is

``BM(n, s, t) = min(63, |y - L[4s+t]|)``

with the difference taken at 9 bits, signed, so a sample of -1 (``8'hFF``) and
a level of +1 give 2. For window symbols 0 to 15 of block 0 (absent
symbols), every branch metric is 0.

Forward recursion
-----------------

State metrics are 9-bit unsigned and wrap modulo 512. ``a < b`` means that
``(a - b) mod 512`` is 256 or more. Because the trellis is fully connected,
the metrics of one step lie within 63 of each other, so every compared pair of
sums lies within 126 and the modulo compare gives the true order.

``A(-1, s) = 0`` for every ``s``, and for window symbols ``n`` from 0 to 47

``A(n, t) = min over s of (A(n-1, s) + BM(n, s, t)) mod 512``.

For each block symbol (window symbols 16 to 47) the forward unit stores in the
register buffer the best state ``best(n)`` (the state with the smallest metric,
the lowest state on a tie) and, for each other state, the difference
``F(n, s) = min(63, (A(n, s) - A(n, best(n))) mod 512)``. ``F(n, best(n))`` is
0. That is 2 + 3 x 6 = 20 bits a symbol and 640 bits a block.

Backward recursion
------------------

``B(63, s) = 0`` for every ``s``, and for ``n`` from 63 down to 17

``B(n-1, s) = min over t of (BM(n, s, t) + B(n, t)) mod 512``.

The merge uses the normalized backward metric
``G(n, s) = min(63, (B(n, s) - min over s' of B(n, s')) mod 512)``, with the
minimum taken by the same modulo compare.

Merge
-----

For block symbol ``j`` (``n = 16 + j``) and each symbol value ``v``,
``M(v) = F(n, v) + G(n, v)``, from 0 to 126. Gray mapping gives
``gray(v) = v xor (v >> 1)``: 0, 1, 3, 2 for levels 0 to 3. For Gray bit ``i``
(0 or 1):

* ``m0`` is the smallest ``M(v)`` over the values whose Gray bit ``i`` is 0,
  and ``m1`` the smallest over those where it is 1;
* ``d = m0 - m1``, from -126 to 126;
* the sign is 1 when ``d`` is positive and 0 otherwise, so a tie reads as a 0
  with magnitude 0;
* the magnitude is ``min(7, |d| >> SHIFT)``, with SHIFT from 0 to 3 programmed.

This is max-log BCJR over the window, limited by the finite warm-up and by
the 6-bit saturation of the stored differences. With SHIFT = 0 a difference of
7 already saturates, so ordinary levels want SHIFT = 2 or 3.

Reliability bus and insertion
=============================

Both buses pass through two register stages, A and B. ``smp_out_*`` and
``rel_out_data`` are the inputs of two cycles before, except:

* ``rel_in_data`` is taken as all zero in a cycle where ``rel_in_valid`` is
  low, so a word that nobody inserted into carries no information;
* the copy replaces the slots of its accepted blocks;
* ``rel_out_valid`` is ``rel_in_valid`` of two cycles before, or 1 where this
  copy inserted;
* during a core reset ``smp_out_valid``, ``smp_out_sync`` and
  ``rel_out_valid`` are 0.

The stages are not gated and carry every cycle's data, valid or not. The
zeroing is done between stages A and B on a registered copy of
``rel_in_valid``, so no bus input pin meets a gate before its register.
Each data, sync and sample valid pin drives one register, and
``rel_in_valid`` drives two (its stage A flop and the copy for the
zeroing). The
latency ``L`` from the cycle a sample is on ``smp_in_data`` to the cycle its
reliabilities are on ``rel_out_data`` is exactly 96 cycles for every symbol of
every accepted block. Slots of owned blocks that were abandoned keep what the
reliability bus brought, which is zero when the lane's first copy saw
``rel_in_valid`` low. Each downstream copy sees both buses two cycles later,
so the same word of both buses lines up in every copy.

Pipeline and latency
====================

Cycle D is the cycle in which a block's completion word is on ``smp_in``.
Cycle S = D + 2 is the cycle in which the tile receives the block's first
window word. The schedule below is the one the RTL implements. Blocks with
``c0`` of 3 or 4 have their start word at D - 1.

=========  ===========================================================
Cycle      Step
=========  ===========================================================
D + 1      stage A holds the word, acceptance decided, window extracted
D + 2 = S  window broadcast register; W0 written, and sent to the tile
S + 1      tile input register
S + 2      forward chunk register loaded
S + 3      branch metrics of window symbol 0
S + 4      forward metric of window symbol 0 (symbol ``n`` at S + 4 + n)
S + 21     F of block symbol 0 stored (symbol ``j`` at S + 21 + j)
S + 38     backward metric B(62) (B(n) at S + 100 - n)
S + 55     merge output of block symbol 31 (symbol ``j`` at S + 86 - j)
S + 86     collector read request of the block, and last merge output
S + 88     last packed word at the tile output, collector write
S + 87-90  four collector reads, words 3 to 0
S + 92     the block's four words staged in the collector port
S + 93     insertion into stage B for ``c0`` of 3 and for chunk 0 at 4
S + 94     insertion for ``c0`` of 0, 1 and 2 and for chunk 1 at 4
=========  ===========================================================

The reliabilities are on ``rel_out_data`` at S + 93 (D + 95) for a block whose
start word is D - 1 and at S + 94 (D + 96) for one that starts at D, which is
96 cycles after their samples in every case. The only spare is in the tile:
the last packed word may reach the tile output as late as S + 89 and still be
forwarded into the staging register.

Tile ports
----------

The tile has its ports on the edge that faces the spine. Every input and
output is registered inside the tile.

====================  =====  ======  ====================================================
Port                  Dir    Width   Description
====================  =====  ======  ====================================================
``clk``               in     1       core clock
``rst_n``             in     1       core reset, synchronous, from the top's distribution
``scan_en``           in     1       scan shift enable
``scan_in``           in     4       scan chain inputs
``scan_out``          out    4       scan chain outputs
``cfg_level``         in     128     ``L[k]`` in ``[8k+7:8k]``, static while blocks run
``cfg_shift``         in     2       SHIFT, static while blocks run
``win_valid``         in     1       window word valid
``win_start``         in     1       the word is W0 of a new block
``win_pair``          in     2       with ``win_start``: engine pair
``win_slot``          in     5       with ``win_start``: slot
``win_align``         in     3       with ``win_start``: start chunk ``c0``
``win_absent``        in     1       with ``win_start``: leading warm-up absent (block 0)
``win_tag``           in     5       without ``win_start``: the tag of the request answered
``win_data``          in     256     window word
``wrq_valid``         out    1       window read request
``wrq_addr``          out    6       window SRAM address, ``2 x slot + word``
``wrq_tag``           out    5       tag returned with the data, the tile's own coding
``col_valid``         out    1       packed reliability word valid
``col_addr``          out    7       collector SRAM address, ``4 x slot + word``
``col_data``          out    64      packed word, symbol ``8k+i`` in ``[8i+7:8i]``
``col_rd_valid``      out    1       block ready for insertion
``col_rd_slot``       out    5       its slot
``col_rd_align``      out    3       its start chunk ``c0``
====================  =====  ======  ====================================================

Tile interface timing
---------------------

The tile and the top meet at registered ports, with these rules:

* ``win_start`` brings window word W0 with its pair, slot, start chunk and
  absent flag. The pair is free (48 cycles since its last start).
* The tile asks for the other window words itself. A request on ``wrq_*``
  is answered on ``win_*`` no sooner than 3 and no later than 10 cycles
  later, with its tag. The pair issues each request at least 12 cycles before
  it needs the data, since the tile may hold it up to 2 cycles behind other
  pairs' requests.
* Packed word ``k`` of a block reaches ``col_*`` no later than S + 90 - k,
  so that the collector port can still forward it to its read. The tile
  delivers word 0 at S + 88 and the others eight cycles apart before it.
* ``col_rd_*`` names the block's slot and start chunk at exactly S + 86.

Window SRAM schedule
--------------------

The window SRAM of a tile holds W0 of slot ``k`` at address ``2k`` and W1 at
``2k+1``. Per block it is written twice (W0 at S, W1 at S + 1) and read four
times:

============  ==============  =========================  ==============
Request       Word            Destination                Loaded by
============  ==============  =========================  ==============
S + 2         W0, high half   forward chunk 1            S + 17
S + 18        W1              forward chunk 2, and       S + 33
                              backward chunk 3           S + 35
S + 33        W1, low half    backward chunk 2           S + 51
S + 50        W0, high half   backward chunk 1           S + 67
============  ==============  =========================  ==============

The request cycle is the one in which the request is on ``wrq_*``. Where
pairs of one tile ask in the same cycle, the tile sends them one a cycle, so a
request can leave up to two cycles late. Each pair has two request channels,
because at a spacing of 48 the last read of one block and the first of the
next fall in the same cycle.

Each unit holds two chunk registers, and the registers swap roles from block
to block. Data arrives at least four cycles after its request, and by then
the register it fills is no longer used by the previous block of the pair at
any spacing of 48 or more. Without the swap, the W1 answer (at S + 22 at the
earliest) would overwrite the register from which the previous block still
reads chunk 1 until S + 33. The table leaves at least 15 cycles between
request and need, enough for two cycles in the tile and ten in the port.

Writes have priority over reads in the window port, and read requests wait in
a queue of four. Accepted blocks reach one tile at least 8 cycles apart,
because candidates complete at most one per cycle and go to the tiles in turn.
So in any 8 cycles the port sees at most two writes and four read requests,
and a request waits behind at most two writes and three older requests. With
the SRAM cycle and the read data register that gives at most 8 cycles from
``wrq`` to ``win``. The first window word goes to the pair straight from the
broadcast register and wins the ``win`` port; read data waiting in the read
data register then goes out one cycle later, and no read is started while
that register is full. Assertions in ``sova_winport`` and ``sova_pair`` check
the queue depth, the response time and that every chunk is loaded before its
first use.

Register buffer
---------------

The buffer has 32 entries. A block writes block symbols 0 to 31 into entries
in one direction and the backward pass reads them in the opposite order, so
the buffer is a stack of 32 and the next block writes each entry into the
place just read. Each block alternates the direction. With block spacing
``Δ`` of 48 or more, the next block writes block symbol ``j`` at
``S + Δ + 21 + j`` into the entry that the current block reads, for its own
symbol ``31 - j``, at about ``S + 53 + j``, so the write comes at least 15
cycles after the read.

Collector schedule
------------------

The merge gives one symbol a cycle from block symbol 31 down to 0, and the
pack step forms a 64-bit word every eight symbols: word 3 (symbols 24 to 31)
first, word 0 (symbols 0 to 7) last. Word ``k`` holds symbol ``8k+i`` in bits
``[8i+7:8i]``. The collector SRAM holds word ``k`` of slot ``q`` at address
``4q+k``.

The pairs of a tile share one output. Where words of several pairs are ready
in the same cycle, the older block wins, so the last word of a block never
waits: an older block has finished all its words by then, and younger ones
wait. A pair holds one waiting word, and its next word comes eight cycles
later. The four pairs can meet in one cycle (blocks 8 cycles apart), so a
word waits at most three cycles.

The collector port reads the four words of a block at S + 87 to S + 90, in the
order 3, 2, 1, 0. Reads win over writes, and a write that must wait goes into
a queue of four words. A read whose word is still in that queue takes it from
there. A tile's reads come in bursts of four at least eight cycles apart, so
writes get at least four cycles in every eight, more than the one word a
cycle that the tile can give at its peak for four cycles. An assertion checks
that the queue never overflows.

Configuration
=============

The APB side holds the registers. After each accepted write to CTRL, LANE,
SCALE or a LEVELS register, after the APB reset, and whenever the core asks
for it after its own reset, the APB side sends a snapshot of all of them to
the core through a four-phase handshake. A write that comes while a
handshake is in flight is sent with the next one. A handshake takes 6
``pclk`` cycles, so a snapshot reaches the core within about 12 ns of the
write that it carries (one ``pclk`` cycle and 3 ``clk`` cycles), and within
about 65 ns when it waits behind one in flight. The snapshot that the core
asks for after its own reset reaches it within about 55 ns of ``rst_n``
rising, and about 60 ns later when it waits behind one in flight.

The core keeps the snapshot it received last, and a running configuration
that blocks use:

* if the snapshot's levels, SHIFT, COPIES and PHASE equal the running ones,
  capture takes the snapshot's ENABLE at once;
* otherwise capture stops, and the fields are copied into the running
  configuration at the end of the first cycle in which the copy is idle.
  The first rule then applies, so capture runs from the first start word
  that is on the bus two cycles after that idle cycle.

Capture is enabled or not for a whole block, tested in the cycle its start
word is on the bus, so a block always runs on one configuration. The copy is
idle when capture is stopped, no candidate is waiting for its completion
word, and the last accepted block has been inserted (97 cycles after its
completion word). A copy that is re-enabled before it drained, with other
fields, therefore stops, drains and starts on the configuration that the
registers show.

Writes to LANE, SCALE and LEVELS are refused with PSLVERR unless CTRL.ENABLE
is 0 and STATUS.IDLE is 1. A write to LANE is also refused when COPIES is
outside the legal range for PAIRS or PHASE is not below COPIES. A refused
write changes nothing.

The core returns its status (IDLE, RUNNING, GRID) and the four counters to the
APB side through a second handshake, which runs all the time, so a read
never waits. The APB side takes a new status word every 6 ``pclk`` cycles,
about 28 ns after the core loaded it, so the figures are at most about 95 ns
old. The first word after an APB reset can be one that the core loaded
before the reset took effect, since the core holds it while the reset keeps
the acknowledge low. Until the next transfer, about 9 ``pclk`` cycles after
``presetn`` rises, a figure can therefore be as old as the APB reset's length
plus about 95 ns. The status word also carries the core's request for a
snapshot, which is set from the core reset until a snapshot has arrived.

In both handshakes the sender raises its request only while the acknowledge
it sees is low, and holds its data from the request until the acknowledge
has risen. The receiver takes the data when it sees the request high while
its own acknowledge is low, and its acknowledge then follows the request. No
status leaves the core while it is in reset, so a transfer that was in
flight when the reset came carries the status from before it.

================  ==============================================================
Counter           Counts
================  ==============================================================
ACCEPTED          own blocks accepted
DROP_BREAK        candidates abandoned by a break or a realigning sync
DROP_BUSY         candidates abandoned because their pair was busy
REALIGN           syncs that started or realigned the grid
================  ==============================================================

Counters are 32 bits and clear with the core reset. ACCEPTED wraps, because
firmware takes rates from its differences. From release 1.1 the three error
counters stop at 0xFFFFFFFF until the next core reset, so that a long fault
can never read as a small count. Each counter takes its events a cycle late
and is kept as four 8-bit parts (``count_part[counter][part]`` in
``sova_capture``, counter 0 ACCEPTED to 3 REALIGN). A part steps when every
part below it is full, and each of the three lower parts has a registered
flag (``part_full``) that is set exactly when the part reads 0xFF, so the
32-bit carry never runs through one cycle. An error counter takes no event
once its three flags are set and its top part reads 0xFF. A testbench that
loads a count to reach the end sets each part and its flag together, at a
cycle with no event in flight.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both may fall at any
time. Each leaves reset through a two-stage synchronizer of its own clock, and
the core reset then goes through one distribution register in the top and one
more in each tile. Inside, every reset is synchronous, because ASAP7's scan
flops have no asynchronous reset, and every clock gate's enable includes the
reset, so flops behind a stopped gate are reset too.

==================  ==========================================  =====================
Reset               Clears                                      Minimum length
==================  ==========================================  =====================
``rst_n`` alone     bus valids, grid, candidates, pairs,        8 ``clk`` cycles plus
                    collector, counters, running configuration  2 ``pclk`` cycles
                                                                (25.6 ns)
``presetn`` alone   registers to their reset values,            4 ``pclk`` cycles
                    handshake state on the APB side
both                all of the above                            both
==================  ==========================================  =====================

The core reset needs 3 cycles to reach the top flops and 4 to reach the
tiles, and then one edge with reset held. Eight ``clk`` cycles cover that
with room for the synchronizer's uncertainty.

The core reset must also outlast the status transfer that it cuts. The core
drops its status request 3 to 5 ``clk`` cycles after ``rst_n`` falls, and
can raise the next one with a new status word 3 to 5 cycles after ``rst_n``
rises, so the request stays low for the reset's length less 2 ``clk``
cycles at least. The APB side can still take the old request two ``pclk``
cycles after its synchronizer caught it, and it can catch it up to one
``clk`` period (the crossing's maximum delay) after the request fell. Its
acknowledge then reaches the core within one more ``clk`` period and 3
``clk`` cycles. The core must see that acknowledge before it raises the
next request. Otherwise it loads the new word while the APB side may be
taking the old one, and it takes the old acknowledge as the answer to the
new request. The request must therefore stay low for 2 ``pclk`` and 5
``clk`` cycles, which needs ``rst_n`` low for 2 ``pclk`` and 7 ``clk``
cycles. A core reset also drops the configuration acknowledge. If the APB
side saw it low in only one sample, it could take the acknowledge of one
snapshot as that of the next, and that snapshot would be lost. That needs
the reset to last more than 2 ``pclk`` cycles, and the minimum of 8 ``clk``
cycles plus 2 ``pclk`` cycles covers all three needs.

Four ``pclk`` cycles cover the APB side's synchronizer and one edge, and
the more than 2 ``pclk`` cycles for which the core's configuration
acknowledge must stay low when the core stops taking snapshots at an APB
reset. The APB reset needs no more for the snapshot in flight, because the
core stops taking snapshots within 3 ``clk`` cycles of ``presetn`` falling
(see below), long before the APB side drops its request.

A core reset alone flushes the pipeline and holds ``smp_out_valid`` and
``rel_out_valid`` low, so the buses do not pass through a copy in reset. The
core comes out of reset disabled, with the reset configuration, and asks the
APB side for a snapshot, which enables it again if CTRL.ENABLE is set. A
handshake in flight recovers, because a reset sender waits for the
acknowledge to fall before its next request, and a reset receiver takes the
next request it sees. APB reads meanwhile return the last status received
before the reset.

An APB reset alone leaves traffic running. The snapshot that follows carries
ENABLE 0 and the reset configuration, so the core stops capture at the next
block, drains, and takes the reset levels once idle.

The core also takes ``presetn`` through a two-stage synchronizer of ``clk``
and takes no snapshot while it sees it low. Until the APB reset has acted, the
APB side runs from its power-up state and may raise a request with random
data. When both resets start together at their minimum lengths, the core
leaves reset about 28 ns in, before ``presetn`` rises at 40 ns, so the
only snapshot it can take is the one that the APB side sends after its own
reset.

Clocks and modes
================

=========  =======  ==========  ==========  ==================================
Clock      Port     ``func``    ``shift``   Reaches
=========  =======  ==========  ==========  ==================================
``clk``    clk      0.705 ns    10 ns       tiles, SRAMs, top core logic
``pclk``   pclk     10 ns       10 ns       APB registers, APB-side handshakes
=========  =======  ==========  ==========  ==================================

The clocks are asynchronous in ``func``. Uncertainty is 21 ps for setup and
10 ps for hold in every mode, with 5% OCV. The mode ``func`` has ``scan_en``
at 0 and ``shift`` has it at 1. In ``shift`` the tester drives ``clk`` and
``pclk`` in phase at 100 MHz, so the constraints time the two clocks together
there and the lockup latch between the ``clk`` and ``pclk`` scan segments gets
a real hold check.

Apart from the reset synchronizers (see `Resets`_), every signal between
the clocks goes through ``sova_cfgsync``. The two handshakes carry a
request and an acknowledge, each through a two-stage ``sova_sync``, and the
data they qualify is held stable from before the
request rises until the acknowledge has risen. The constraints bound each
crossing with a maximum delay of one ``clk`` period, so the data settles
before the synchronized request samples it.

Scan and clock gating
=====================

Every flop is scanned. Tiles have four chains. Each of the top's 16 chains
enters one tile at its ``scan_in`` pin, passes two tile chains and ends in
its own top segment, whose last flop stands next to its ``scan_out`` pin.
That flop is needed because at SS a tile's chain output comes about 220 ps
after the top's mean clock edge (route-top-1), which leaves too little of
the port's 40% of the period for the wire across the die. The ``pclk``
domain has its own segment inside one top segment, between two lockup
latches. Each top segment is stitched by location after global placement
and then linked again along the built clock tree, so that neighbouring
flops share a leaf or a clock gate and the scan hops need few hold
buffers (hold-1). The reorder keeps every chain's length. In ``func`` the
setup check from ``scan_in`` is cut, since those pins reach only the tiles'
chain inputs, which the tile's equivalence proof with ``scan_en`` at 0 shows
to reach no register. Clock gates (``sova_clkgate``, with
their test enable on ``scan_en``) stop idle pairs in the tiles and, at the
top, the collector queue entries, the staging words, the window read data
registers and the core-side snapshot and status registers, each enabled by
its load or the reset. The bus stages and the ``pclk`` domain are never
gated.

Floorplan
=========

Both outlines were fixed at RTL freeze and stand as numbers in the flow
settings of each level. The floorplan check fails on a layout whose die or
core differs from them, so a later netlist change cannot move them.

The tile's core was sized from the synthesized cells with every flop
counted as its scan twin, 5,857 um2 as the floorplan step counted them in
the build of tile-signoff-2 (the record keeps the resulting die, not this
count). The tree and repair add about 8% (tile-route-1), and
the target utilization is 68%, so the core needs 5,857 x 1.08 / 0.68 =
9,302 um2. At a height-to-width ratio of 1.11 that is 1,696 sites of
0.054 um (91.584 um) by 377 rows of 0.27 um (101.790 um). A margin of
1.08 um (20 sites, 4 rows) on every side gives the die of 93.744 x
103.950 um, 9,745 um2.

The top was sized from that tile:

=========  ==========================================================  ==========
Extent     Sum                                                         um
=========  ==========================================================  ==========
width      2 tiles + 2 SRAM gaps of 4.5 + 2 window SRAMs of 33.25      298.988
           + logic strip of 36
height     4 tile rows + 3 channels of 6 + north strip of 20           453.800
outline    rounded up to 0.432 um (sites and M5 tracks) and 2.16 um    299.376 x
           (rows and M4 tracks)                                        455.760
=========  ==========================================================  ==========

That is 136,444 um2, 1.52 times as tall as wide. Four tiles stand in a
west column (R0) and four in an east column (MY), so that every tile's pins
face the spine between them. In the spine each tile's window SRAM stands
above its collector SRAM, next to the tile and centred on its row, with the
top logic strip between the two columns of SRAMs. A strip along the north
edge holds the APB logic, the crossings, the reset and the clock entry.
Tile rows are separated by routing channels of 6 um.

Both buses enter on the west edge and leave on the east edge at identical
offsets and on identical layers (M4 and M6). Pins are spread over the whole
height and ordered by bit within the chunk, then bus, then chunk, so that each
of the 128 bit slices of the spine holds both stages of all ten chunk bits,
and window extraction and insertion stay local. Clock, reset, APB and scan
pins are on the north edge. Tiles route on M1 to M5 and the top up to M7, and
M8 and M9 carry power.

Clock tree and power grid
=========================

``clk`` enters at the north edge above the spine and runs down the spine as a
buffered trunk, then as an H-tree to one tap per tile row. Because the rows
stand in one column, the H-tree folds into a binary tree along the spine.
Each tap drives its row's two tile clock pins and its ungated top flops.
The clock gates of a row have a feed of their own from the H-tree root, a
stage ahead of the taps, and a chain of delay buffers in front of each gate
brings its flops to the mean arrival of the ungated ones. Each SRAM clock
pin hangs on the register tree near it through a buffer and a chain, so
that it is fed about 40 ps ahead of the flops around it (cts-top-1).

The budget is 250 ps inside a tile and 320 ps from the pin to the tile clock
pins, 570 ps nominal and about 600 ps with the 5% late derate, against the
specification's cap of 650 ps, with skew within 120 ps over all flops and
SRAMs. The bus stage flops are the port registers and stay within 35 ps (5%
of the period) of the mean arrival at every corner.

The built trees do not keep to that split. The routed tile's registers sit
227 ps behind its clock pin on average at SS (tile-signoff-3), and the
top's tree reached the tile clock pins at 394 ps (cts-top-1). Timed flat
over both levels, the latest arrival was 626.2 ps at SS and the skew
115.1 ps (clock-flat in checks-3 and checks-4, on the layouts of
top-signoff-5 and top-signoff-8). The release layout, with the reordered
scan segments, the changed capture and the present grid, reads 592.9 ps
and 110.4 ps at SS (release-1).

The port budgets count from the mean clock arrival over the registers of
the design that is timed. In the top's sign-off the tiles are views, so the
mean covers the top's own flops. Timed flat, as the chip sees the macro,
the mean covers every flop of the tiles too, and at SS its reference pin
lay 17.2 ps later (602.8 against 585.6 ps on the data of top-signoff-4,
checks-3). The flat mean is the reference that counts, because it is
the one the integrator balances on. Every copy in a row is the same layout,
so equal arrivals at the copies' ``clk`` pins give equal flat means, and
both sides of an abutted bus path then count their 250 ps from the same
edge. The top's own port paths must therefore meet their budgets against
the flat mean as well, which the flat timing check holds them to.

Tiles have M1 and M2 rails and M5 straps, which are the tile's supply pins.
The top adds M5 straps over the SRAMs and the logic strip and an M8 and M9
mesh. The tile's M5 straps are fed only where the top's M8 straps cross
them, so the M8 pitch sets most of the drop on the tiles. The M8 straps are
0.6 um wide, since the via stacks down to M5 are as tall as a strap and M6
may be at most 640 nm tall. Long M8 edges must stand 1 um apart (M8.S.8),
and the two rails alternate, so a pitch of 3.3 um a rail leaves 1.05 um
between straps. M9 has 1.6 um straps at 5.4 um a rail (1.1 um apart), twice
as dense as the earlier 10.8 um, so that the sparser M8 is fed from more
points. The static IR drop limit of 3% per rail is shared as 1% inside the
tile and 2% at the top. For the analysis each 64x256 SRAM draws 1.5 mW and
each 128x64 draws 0.8 mW.

On this grid sign-off reads a static drop of 1.34% on VDD and 1.32% on
VSS at the top (release-1), against 1.15% and 1.11% with M8 at 2.4 um and
M9 at 10.8 um (top-signoff-8). The tile's own drop is 0.62%. All of these
rest on the assumed SRAM power, so they are estimates.

Sizes
=====

==========================  ===============================================
Item                        Plan
==========================  ===============================================
Tile cells                  36,000 at PAIRS = 4 (synthesis 37,346, synth-1)
Top cells                   34,000 of its own (first planned at 30,000;
                            synthesis 47,931 in synth-1, 33,946 with the
                            clock gates, 34,042 at the frozen RTL, xcheck-1)
Tile flops                  about 7,000 at PAIRS = 4 (synthesis 7,386, synth-1)
Bus stage flops             1,284 in stage A (640 + 640 + 4, with the copy
                            of ``rel_in_valid``) and 1,283 in stage B,
                            2,567 in all
==========================  ===============================================
