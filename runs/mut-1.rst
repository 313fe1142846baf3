mut-1: tests for the surviving mutants
======================================

ci-1 left seven survivors. New stimulus in three existing cases (still
twelve runs, 2.9 s of simulation together) was worked out from the
specification, with all expected values from the model.

==============  ==========================  ==========================
Draw            ci-1                        mut-1
==============  ==========================  ==========================
all 30          27 caught (21, 24, 29)      29 caught (24)
control 20      16 caught (96, 100, 101,    18 caught (100, 104); 96
                104)                        set aside by rule, 110 drawn
==============  ==========================  ==========================

* 21 (collector queue pop with a stuck full flag) is caught by bursts of
  realigning syncs in ``sync`` that wrap the write queue with entries still
  in it.
* 29 (drain condition without its pending terms) is caught in ``sweep_apb``
  by one of ten APB resets placed just before the reset configuration
  arrives. The window is two cycles wide, so a change of more than about
  eight cycles in the crossing latency would lose it.
* 101 (window port valid stuck at 1) is caught in ``core_reset`` by core
  resets between a block's first and second window reads.

The three survivors are judged, from the RTL, unable to change any output,
and stand as weaknesses of the test set:

* 24 raises one branch metric to 16 during the absent warm-up, where every
  other metric is 0 and the state metrics start equal, so every minimum stays
  at 0.
* 100 loads the backward slot at the wrong time. At a spacing of exactly 48
  the merge then uses the next block's slot, but for both the collector write
  and its read, and that slot's next user writes only after the read.
* 104 drops the reset term from a pair's clock gate. An idle pair already
  holds its reset values, except a parity bit that chooses between two chunk
  registers and buffer directions that behave the same.

The mutants check now takes 712 s in place of 123 s, mostly in equivalence
proofs of the three survivors that end undecided.
