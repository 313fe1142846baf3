ci-5: CI on the landed layout
=============================

``.ci/run`` on a clean worktree of b5352b4, with an empty HOME, took 47 min
28 s and passed (exit 0), beside a whole sign-off run of the top and the
project's flat checks. It took the same steps as ci-4, on the top with M8
straps at 7.2 um and the routed stage's bus pads:

=============================  ===============================================
Step                           Result
=============================  ===============================================
tile and top function checks   exit 0
tile and top ``--early``       SIGNOFF PARTIAL, 5 checks passed at each level
tile route checks              SIGNOFF PARTIAL, 9 passed, macros N/A
top route checks               SIGNOFF PARTIAL, 10 passed
equivalence, both levels       proved, and the planted inverter found
=============================  ===============================================

It stays over the 30 minutes that CI aims at.
