ci-6: CI on the top with 0.6 um M8 straps
=========================================

``.ci/run`` on a clean worktree of db90ad7, with an empty HOME, took 51 min
34 s and ended without an error from make, beside a whole sign-off run of
the top and the project's flat and Liberty checks. It took the same steps
as ci-5:

=============================  ===============================================
Step                           Result
=============================  ===============================================
tile and top function checks   exit 0
tile and top ``--early``       SIGNOFF PARTIAL, 5 checks passed at each level
tile route checks              SIGNOFF PARTIAL, 9 passed, macros N/A
top route checks               SIGNOFF PARTIAL, 10 passed
equivalence, both levels       proved, and the planted inverter found
=============================  ===============================================

The log does not hold the exit code of ``.ci/run`` itself. It stays over
the 30 minutes that CI aims at; the next commit runs the tile's routed
checks beside the top's flow.
