mut-3: a test for the backward start of every pair
==================================================

Release-5 judged the benches with every core reset at 37 cycles and left a
new tile survivor::

    survivor 27 (all): rtl/sova_acs.sv:28: g_pair[2].u_pair.u_bwd.u_acs.first stuck at 0 as the condition of 'first ? '0 : metric[METRIC_BITS*i +: METRIC_BITS]', in the logic of g_pair[2].u_pair.u_bwd.u_acs.previous

With it, pair 2 of every tile starts each backward recursion from the
metrics it last held instead of from zero. Run with release-5's mutant
bench, the cases of release-4 catch it in the saturation case alone, with
7 errors on blocks sampled in cycles 1558 to 1601 (its second phase, ISI
levels and samples from -3 to 3). The only change to that case since is
the power-up core reset of 37 cycles instead of 16. Why that hides the
mutant was not traced. Tries that did not catch it, each run with the
mutant bench, were a phase with all levels equal (equal branch metrics
erase the start in one step), a longer third or fourth phase, and a third
phase that begins with a long run of -128.

Commit 062246c ends the saturation case with two phases at SHIFT 0. Small
ISI levels above a constant sample (``channel_levels(4, 2)``, samples of
-30) give branch metrics that split into a term of the previous symbol and
one of the next, so each pair's backward metrics settle to unequal values
as it steps. The last phase has levels of 127 and -128 and samples of
-128, where no step takes a common minimum over all states, so a window
that did not start from zero keeps those differences and gives nonzero
reliabilities. The model gives zero reliabilities for such a window that
starts from zero (checked for a window of -128 samples). The case grows
from 3,500 to 5,200 cycles. With release-5's tile mutant bench the new
saturation case fails with mutant 27 (80 errors) and passes without it.

Signoff's function checks then ran at both levels on 062246c, in a
worktree whose build folder linked release-5's layouts and held a patched
copy of the sources made at that commit::

    signoff run signoff/sova_tile.toml --only lock,design,bench,gatesim,coverage,mutants -j 4
    signoff run signoff/nereid_sova_eco2.toml --only lock,design,bench,gatesim,coverage,mutants -j 4

Both passed, side by side in 14 min 29 s.

=========  ============  ====================  =====================
Level      Draw          release-5             mut-3
=========  ============  ====================  =====================
sova_tile  all 30        29 caught (27)        30 caught
sova_tile  control 20    18 caught (96, 108)   18 caught (96, 108)
top        all 30        29 caught (24)        29 caught (24)
top        control 20    18 caught (100, 104)  18 caught (100, 104)
=========  ============  ====================  =====================

Mutant 27 is caught by ``case=saturation``. The other survivors are those
of mut-2, whose reasons still hold. Coverage stays at 100%: 307 of 307
lines and 117 of 117 branches in the tile, 772 of 772 lines and 307 of
307 branches at the top. Gate-level simulation passed every run on the
synthesized and final netlists of both levels (24 of 24 items each).

Not run: the layout checks of sign-off on 062246c, which read no case
file; release-5 ran them on the same layouts.
