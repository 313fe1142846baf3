ci-8: CI with its steps side by side
====================================

``.ci/run`` on a clean worktree of b78d5fc, with an empty HOME, took 46 min
10 s (user 189 min) and exited 0. The machine was not idle: the release
run's tile and top flows and sign-off runs, a whole sign-off run of
top-signoff-9 and its flat checks ran at the same time, with a load of 28
to 31 on 15 cores for part of it.

Since 0e41788 the flows take 8 threads, the tile's early check, routed
checks and proofs run in the background once its views exist, and the
top's early check and proofs run beside its routed checks at 8 threads.

=============================  ===============================================
Step                           Result
=============================  ===============================================
tile and top function checks   exit 0
tile and top ``--early``       SIGNOFF PARTIAL, 5 checks passed at each level
tile route checks, proofs      exit 0; 9 passed, macros N/A; proved, and the
                               planted inverter found
top route checks               SIGNOFF PARTIAL, 10 passed
top proofs                     exit 0, proved, and the planted inverter found
=============================  ===============================================

The top's routed checks are the longest step, and most of that is in three
checks that end together::

    PASS  slack        36 of 36 items passed, 473 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  constrained  19 of 19 items passed, 1587 s

ci-7 spent 1,497 s on the same checks at 4 threads, so the extra threads
gained little there. The rest of the 46 minutes went to the tile's flow
and views and the top's flow ahead of that step. CI stays over the 30 minutes it
aims at, and its time on an idle machine was not measured in this run.
