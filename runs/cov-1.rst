cov-1: first coverage run
=========================

``signoff run --only coverage,mutants`` at fccb0f1 passed mutants (27 of 30
and 16 of 20 caught) but could not measure coverage: in its coverage build
(Verilator with ``--coverage-line``) the ``workload`` case failed at cycle
696, where a collector block was inserted with its two chunks out of place::

    ERROR cycle 696 rel_out_data chunk 2: ff77f7ff..., expected ffffff77...
    ERROR cycle 696 rel_out_data chunk 3: ffffff77..., expected f777f7f7...

Every other case failed the same way in that build, and all passed without
coverage. Probes at the negative edge, compared between the two builds, put
the first difference in ``sova_capture``: the stages and completion selects
agreed, but the extracted window at start chunk 2 was
``stages[5*128 +: 512]`` in place of ``stages[6*128 +: 512]``. The select
called a function in its part-select base inside an unrolled loop. Coverage
adds counters to the function's ternary, so the base no longer folds to a
constant, and the generated C++ reads the temporary that holds it before the
statement that writes it, so each start chunk used the previous pass's base.
A 25-line module reproduces it with ``--coverage-line`` only.

Fix (commit after 46ef934): each start chunk gets its own constant select in a
generate block. The synthesized netlist is byte-identical. A first guess, the
collector arrays written under several gated clocks, was also changed, which
clears Verilator's MULTIDRIVEN warning but was not the cause.

========================  ==============  =============
Figure                    before          after
========================  ==============  =============
coverage-build cases      0 of 12 pass    12 of 12 pass
lines covered             not measured    100% (703)
branches covered          not measured    100% (293)
========================  ==============  =============

Toggle coverage was not run; it is not required for hand-written RTL.
