ci-9: CI on an idle machine
===========================

``.ci/run`` on a clean worktree of 662f54e, with an empty HOME, took 31 min
9 s (user 198 min) and exited 0. Nothing else ran on the machine but a
documentation edit. The steps are those of ci-8, and every one passed::

    top_equiv, exit 0:
    top_early, exit 0:
    tile, exit 0:
    function, exit 0:
    SIGNOFF PARTIAL nereid_sova (not signed off): 10 passed; ...

The top's routed checks are still the longest step::

    PASS  slack        36 of 36 items passed, 263 s
    PASS  routing      6 of 6 items passed, 536 s
    PASS  constrained  19 of 19 items passed, 1272 s

=====================  ==========  ==========  ==========
Run                    ci-7        ci-8        ci-9
=====================  ==========  ==========  ==========
Machine                shared      loaded      idle
Time                   45 min 9 s  46 min 10 s 31 min 9 s
Top routed checks      1,497 s     1,587 s     1,272 s
=====================  ==========  ==========  ==========

CI is one minute over the 30 minutes it aims at. The remaining time is
the tile's flow and views and the top's flow (about 10 minutes) ahead of
the top's routed checks, about 21 minutes, which run in one sign-off call.
