cov-1: first coverage run
=========================

``signoff run --only coverage,mutants`` at fccb0f1 passed mutants (27 of 30
and 16 of 20 caught) but could not measure coverage: in its coverage build
(Verilator with ``--coverage-line``) the ``workload`` case failed at cycle
696, where a collector block was inserted with its two chunks in each
other's place::

    ERROR cycle 696 rel_out_data chunk 2: ff77f7ff..., expected ffffff77...
    ERROR cycle 696 rel_out_data chunk 3: ffffff77..., expected f777f7f7...

The same build without coverage passes all twelve cases, and probes of the
dispatch and collector read requests show the same events in both builds, so
the difference lies in the staging registers of ``sova_colport``, which sit
behind clock gates. Replacing the clock gate model's latch by a flop did not
change the failure. One cause was found and fixed: the collector queue
entries and staging words were elements of one array written under several
gated clocks, which the simulator orders as one variable (its MULTIDRIVEN
warning). They are now registers of their own. The failure stayed, and its
cause is still open.

Coverage is not yet measured. It is required from RTL freeze on.
