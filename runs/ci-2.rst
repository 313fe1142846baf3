ci-2: CI after the coverage fix and the mutant tests
====================================================

``.ci/run`` on a clean worktree of ba4785b, with an empty HOME, took 14 min
10 s on 4 cores and passed. It is the first CI run with coverage.

=============================  ===============================================
Step                           Result
=============================  ===============================================
tile lock, design, bench       PASS (15 items)
top lock, design, bench        PASS (16 items)
coverage                       PASS (3 items), 24 s
mutants                        PASS (2 items), 465 s
tile and top ``--early``       SIGNOFF PARTIAL, 5 checks passed at each level
=============================  ===============================================

The placed figures equal ci-1's, since neither the tile RTL nor the flow
changed, and the top's synthesized netlist is unchanged by the capture fix.
The mutants check is now most of CI's time.
