ci-4: CI through routing at both levels
=======================================

``.ci/run`` on a clean worktree of 1a07bf7, with an empty HOME
(``env -i PATH=$PATH HOME= FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT bash
.ci/run``), took 48 min 53 s and passed (exit 0). A whole sign-off run of
the top and two layout experiments ran on the machine at the same time.

=============================  ===============================================
Step                           Result
=============================  ===============================================
model and generated cases      PASS
tile and top function checks   exit 0 (lock, design, bench, coverage, mutants)
tile and top ``--early``       SIGNOFF PARTIAL, 5 checks passed at each level
floorplan check, placed        PASS, and FAIL on the moved pin, as it must
tile route checks              SIGNOFF PARTIAL, 9 passed, macros N/A
top route checks               SIGNOFF PARTIAL, 10 passed
floorplan check, routed        PASS at both levels
equivalence, both levels       proved, and the planted inverter found
=============================  ===============================================

The run is over the 30 minutes that CI aims at. Most of it is the flow of
both levels and the top's route checks; the function checks ran beside
them. Not timed here: the same run on an idle machine.
