mut-2: survivors after the presetn synchronizer
===============================================

The mutants check ran at both levels on the RTL of 5e562c3, which added
the ``presetn`` synchronizer into ``clk`` and starts the assertions after the
first reset, with the bench and cases of mut-1::

    signoff run signoff/sova_tile.toml --only lock,design,bench,mutants -j 4
    signoff run signoff/nereid_sova.toml --only lock,design,bench,coverage,mutants -j 4

Both passed, in 178 s and 788 s of mutants. The draws did not move, so the
survivors are those of tile-signoff-1 and mut-1::

    survivor 96 (control): rtl/sova_tile.sv:156: 'packed_index[q] == packed_index[p]' stuck at 0, in the logic of g_pair[3].u_pair.packed_grant
    survivor 108 (control): rtl/sova_pair.sv:176: g_pair[3].u_pair.backward_active stuck at 1 in 'backward_active && backward_symbol == 6'd47', in the logic of g_pair[3].u_pair.merge_start
    survivor 24 (all): rtl/sova_bmu.sv:24: bit 4 of a constant inverted in 'absent ? 6'd0 : clamped', in the logic of g_tile[1].u_tile.g_pair[3].u_pair.u_fwd.u_bmu.g_level[9].metric_q
    survivor 100 (control): rtl/sova_pair.sv:154: g_tile[5].u_tile.g_pair[2].u_pair.backward_start inverted as the condition of 'if (backward_start) begin', in the logic of g_tile[5].u_tile.g_pair[2].u_pair.backward_slot
    survivor 104 (control): rtl/sova_pair.sv:50: g_tile[3].u_tile.g_pair[0].u_pair.u_pack.reset stuck at 0 in 'busy || start || reset', in the logic of g_tile[3].u_tile.g_pair[2].u_pair.u_clkgate.enable

For each survivor the state in which the mutation acts was worked out, and
scratch builds of the bench showed whether the twelve runs reach that
state and what the tile's collector port does there. The scratch builds
bound small monitors into the tiles and pairs and were not committed. For
108 the check's own mutated tile netlist was used, for 100 and 104 a copy of
``sova_pair`` with the change made in every pair, and for 96 and 24 the
unmutated RTL. The existing runs reach the state in which each survivor
acts, except for 96, whose state no allowed input reaches. None of the five
can change a pin for any input that the specification allows, so no case
was added and the bench is unchanged.

=========  =====================  ==================  ==================
Level      Draw                   before (mut-1,      mut-2
                                  tile-signoff-1)
=========  =====================  ==================  ==================
sova_tile  all 30                 30 caught           30 caught
sova_tile  control 20             18 caught           18 caught (96, 108)
top        all 30                 29 caught           29 caught (24)
top        control 20             18 caught           18 caught (100, 104)
=========  =====================  ==================  ==================

The top's coverage stands at 766 of 766 lines and 307 of 307 branches.

Tile survivors
--------------

96 lets pair 3 win the tile output against a lower pair that holds a word
of the same index. Word k of a block is packed at a fixed offset from the
block's start, and the blocks of one tile start at least 8 cycles apart,
because the rotation steps at most once a cycle and a tile takes every
eighth step (Nereid-SOVA specification, Block assignment). A waiting word
can be beaten only by lower indices of older blocks, at most three, so it
leaves within three cycles, long before a younger block packs the same
index. A monitor on ``packed_valid`` and ``packed_index`` found no such tie
after reset in any run, with starts down to exactly 8 cycles apart in a tile
and up to four words waiting. Ties do occur in the first three cycles from
power-up, before the reset reaches the tiles, where the all-ones start of
the mutants check gives every pair the same word at the same address, so
granting two of them writes the same data.

108 starts the merge whenever the backward counter reads 47. The counter
stops at 16 after every pass and has no reset, so it rests at 47 only when a
core reset lands with it at 48. That happens in ``core_reset`` at the reset
of minimum length at cycle 2550, in tile 6. With the mutation the merge then
restarts every cycle at symbol 31 and packs nothing. The pair's next block
ends this at its backward start, and the early run packs two words before
the true merge start reloads the counter 17 cycles later. Seen at the tile's
collector port against the unmutated run (abridged, clock edges from
power-up, ``>`` marking the mutant's extra writes)::

    > COL 2691 tile 6 write 15.3 f6f73b4cc4fbb3fc
    > COL 2699 tile 6 write 3.2 3b3b4ed7faf6cc7d
      COL 2715 tile 6 write 3.2 6df76ff7ffff7f6c
      COL 2729 tile 6 read 3 align 1
      COL 2861 tile 6 write 15.3 cfe777f7ff6f774f

Word 3 goes to the slot that the pair used before the reset, and word 2 to
the slot of the new block. A slot is read only after its own block has
written all four words. The rotation restarts with the reset, so the new
block is the pair's first and uses slot 3, and any other slot of pair 3
belongs to a later block. Both extra words therefore come before the owner's
own writes and are overwritten before any read. The two extra words lose
every tie at the tile output and delay only other pairs' word 3, which has
over 20 cycles of slack. Note that the pair's own assertion on
``merge_start`` fails in this state (a copy of the RTL with the change stops
there in ``core_reset``), but the mutants check simulates the RTL without
its assertions.

Top survivors
-------------

24 raises the absent branch metric from state 2 to state 1 to 16. During
the absent warm-up every other metric is 0 and the forward metrics start
from zero, so each state still finds a predecessor at 0 and every metric
stays 0 through window symbol 15. After that the metrics are those of the
unmutated unit. The runs start 33 absent blocks on tile 1 pair 3.

100 loads ``backward_slot`` in every cycle except the backward start. At a
pair spacing of exactly 48 the next block's start then changes the slot
before the merge takes it, and the block's four words are written to and
read from the next block's slot. The runs of ``sync`` at a spacing of 48
reach this in every tile, tile 5 pair 2 among them (its slot 2 words go to
slot 6). That slot was last used 28 blocks of the tile earlier, and the next
block writes it only after these reads, so every reliability still comes out
right.

104 keeps the reset from an idle pair's clock. An idle pair holds its reset
values already, except ``parity_next``, so the first block after the reset
can start with parity 1. Parity only chooses which chunk register and which
buffer direction a block uses, and a block reads only what it has loaded and
written itself. ``core_reset`` leaves tile 3 pair 2 with parity 1 after three
of its resets (cycles 3879, 4739 and 5615), and the blocks that follow check.

Open and unchecked
------------------

The mutants check could not prove any of the five equivalent within its
minute, so they will come back as survivors in every run, and their verdict
rests on the arguments above. These hold for every input that the
specification allows at the macro's pins, not for arbitrary inputs at the
tile's own ports.

The state that 108 needs is reached by chance, once, in ``core_reset``. If
that case moves it may be lost, which would not change the verdict.

The collector port's queue lookup ORs the data of every queued entry whose
address matches the read. Two queued words for one address would corrupt the
read. The schedule in the specification rules this out, and no run reaches
it.

Gate-level runs, the coverage of the tile alone and the rest of sign-off
were not run here.
