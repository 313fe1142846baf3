ci-12: CI with both ECOs
========================

``.ci/run`` on a clean clone of 29f22f7, with an empty HOME, took 26 min
43 s (13:54:18 to 14:21:01 UTC) and exited 0. Nothing else ran on the
machine. Every job passed::

    top_equiv, exit 0:
    top_early, exit 0:
    tile, exit 0:
    function, exit 0:
    eco, exit 0:
    eco1, exit 0:
    eco2, exit 0:
    model, exit 0:

The ECO job builds release 1.1's ECO on the top that CI routed and then runs
the checks of both ECOs side by side. Release 1.2's plan, written again on
CI's own layout, is the committed one, and its checks pass as in release-4::

    PASS eco2 plan: eco/eco2_plan.tsv is what eco/eco2_plan.tcl writes on release 1.1's layout
    PASS eco2 exceptions: signoff/nereid_sova_eco2.toml excepts exactly the 1397 removed cells
    PASS eco2 hold: 1247 trimmed ports keep 5 ps or more at FF, worst 6.89 ps on rel_in_data[535]
    the plan, exception and hold checks failed on the planted inputs, as they must

The equivalence proofs of the release 1.2 netlist and their planted test
passed too. The longest part is still sign-off's routed checks of the top, started once
the top's final data exist.
