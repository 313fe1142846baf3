ci-10: CI under 30 minutes
==========================

``.ci/run`` on a clean clone of f2f9134, with an empty HOME and nothing else
running on the machine, took 27 min 15 s (user 179 min) and exited 0. Every
step of ci-9 ran, and every one passed::

    top_equiv, exit 0:
    top_early, exit 0:
    tile, exit 0:
    function, exit 0:
    model, exit 0:
    SIGNOFF PARTIAL nereid_sova (not signed off): 10 passed; ...

What changed in the recipe since ci-9:

* The model test runs in the background beside the flows.
* The tile's four views are written side by side (28 s from its final
  DEF to its last view).
* The top's routed checks start as soon as its final data exist. Its
  floorplan check of the routed DEF and its equivalence proofs run beside
  them, where the checks used to wait for the floorplan check.
* The function checks (bench, coverage and mutants at both levels) start
  once the top's flow is done, so the flows had the cores to themselves.
  They took 22 minutes and ended 5 minutes before the top's routed checks.

=====================  ===========  ===========
Step (from the start)  ci-9         ci-10
=====================  ===========  ===========
tile views done        3 min 3 s    1 min 47 s
top final DEF          8 min 55 s   6 min 38 s
top routed checks      1,272 s      1,194 s
whole run              31 min 9 s   27 min 15 s
=====================  ===========  ===========

The clone built the same tile GDS as release-1 (sha256 b33cc3ed...), and
the top GDS of the new final step (1af12328...), in which every cell is
defined once.
