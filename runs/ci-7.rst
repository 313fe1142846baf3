ci-7: CI with the tile's routed checks beside the top's flow
============================================================

``.ci/run`` on a clean worktree of b17f3df, with an empty HOME, took 45 min
9 s and ended without an error from make, beside the top's sign-off run
top-signoff-6 and three runs of the project's checks. The tile's route
checks and equivalence proofs ran in the background from 05:53, while the
top's flow, checks and proofs ran in the foreground:

=============================  ===============================================
Step                           Result
=============================  ===============================================
tile and top function checks   exit 0
tile and top ``--early``       SIGNOFF PARTIAL, 5 checks passed at each level
tile route checks, proofs      exit 0 (background); 9 passed, macros N/A;
                               proved, and the planted inverter found
top route checks               SIGNOFF PARTIAL, 10 passed
top equivalence                proved, and the planted inverter found
=============================  ===============================================

The log does not hold the exit code of ``.ci/run`` itself. It stays over
the 30 minutes that CI aims at, on a machine that ran two other jobs.
