bench-2: rel_out_data before the core reset arrives
===================================================

The tile's gate-level runs (tile-signoff-2) failed every case from the third
random start, at cycle 2, on chunks 0 and 4 of ``rel_out_data``::

    ERROR cycle 2 rel_out_data chunk 0: c7fbb173cf7ef5cfff31b7b79baffcf5, expected 00000000000000000000000000000000 (passed on)
    ERROR cycle 2 rel_out_data chunk 4: efee2dfe267fbefddb9eb5afff7aa2c5, expected 00000000000000000000000000000000 (passed on)

The testbench checked ``smp_out_data`` and ``rel_out_data`` under one flag,
which the case generator set from cycle 2 on, and the model gave the
reliability word from cycle 2 as well. In cycle 2 the core reset has not yet
reached the bus stages, so the chunk masks in ``sova_insert`` still hold
their power-up values and can replace any slot. The interface (Nereid-SOVA
interface, Bus behaviour) defines ``rel_out_data`` and the valid outputs from
the cycle after the first one with ``r`` at 1. Every case holds ``rst_n`` low
from power-up, and the model knows ``r`` from cycle 3, so ``rel_out_data`` is
defined from cycle 4 there.

The model now finds the first cycle with ``r`` at 1 and leaves
``rel_out_data`` and the valids undefined before the cycle after it. The
valids were already undefined up to cycle 4 and keep their checks.
``smp_out_data`` stays defined from cycle 2. The cases have a separate flag
for ``rel_out_data`` (bit 16, so the expect entries grew to 20 bits), and
their format went to 2, so the testbench refuses cases written for the old
one. The testbench also prints how many ``rel_out_data`` chunks it checked.

Checks per case
---------------

The counts before come from the old expect files (five chunks in each cycle
with the shared flag set). The counts after are the ones that the RTL runs
printed, and they match the new expect files. Every case lost exactly
cycles 2 and 3. In every other cycle the valid flags, the chunk codes and
the insert entries are the same as before, and the ``smp_out_data`` checks
did not change.

============  ====================  ====================  ==================
Case          smp_out_data chunks   rel_out_data before   rel_out_data after
============  ====================  ====================  ==================
workload      14,990                14,990                14,980
copies5       10,990                10,990                10,980
copies8       10,990                10,990                10,980
core_reset    31,740                31,740                31,730
apb_reset     15,990                15,990                15,980
min_resets    14,740                14,740                14,730
sweep_core    22,690                22,690                22,680
sweep_apb     57,740                57,740                57,730
config        18,490                18,490                18,480
sync          15,740                15,740                15,730
saturation    17,490                17,490                17,480
apb_errors    15,990                15,990                15,980
============  ====================  ====================  ==================

Results
-------

``signoff run signoff/sova_tile.toml --only lock,design,bench,gatesim -j 4``
ran all 48 runs on each netlist (twelve cases from three random starts and
all ones), and all of them printed BENCH PASS::

    PASS  bench        15 of 15 items passed, 41 s
    FAIL  gatesim      24 of 25 items passed, 296 s
            fail pending/*: nothing fails under the pending row sova_tile:gatesim: remove the row

The one failing item is the listed miss for gatesim, under which nothing
fails any more. The same checks on a copy of the committed tree with these
changes, whose pending list has no gatesim row, judged the same two
netlists (``--only design,bench,gatesim``, lock left out)::

    PASS  gatesim      24 of 24 items passed, 253 s

The top's ``--only lock,design,bench,coverage`` passed, with
lines at 766 of 766 and branches at 307 of 307, and
``bench_symbols_per_cycle`` 20 and ``bench_latency_cycles`` 96 as before.
``python3 model/test_stream.py`` passed 13 of 13, and
``tests/gen_cases.py`` wrote the committed cases again without a difference.

==============================  =================  =================
Figure                          before             after
==============================  =================  =================
gatesim runs passed, synth      36 of 48           48 of 48
gatesim runs passed, final      36 of 48           48 of 48
failing start                   seed3, cycle 2     none
==============================  =================  =================

Each new part was seen to fail once. The model's new test fails on the old
model. The new testbench stops on the old cases with "case workload is
incomplete" and "has format 1". With bit 16 set again in cycles 2 and 3 of
``workload``, the third random start on the synthesized netlist gave the two
errors above once more, after 14,990 chunk checks.

Not checked
-----------

The rule defines the valids from cycle 4 in these cases, while the model
still leaves them undefined in cycle 4 because ``r`` of cycle 2 is unknown to
it, so that one cycle is not checked. Nothing is checked of
``rel_out_data`` before the first core reset in a case that powers up with
``rst_n`` high, and no case does so. Mutants were not run.
