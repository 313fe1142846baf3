ci-14: CI after the locked four-state testbench and the status-age text
=======================================================================

``.ci/run`` on a clean clone of 225135a, with an empty HOME, took 32 min
1 s (03:15 to 03:47 UTC) and exited 0. Nothing else ran on the machine.
Every job passed::

    top_equiv, exit 0:
    top_early, exit 0:
    tile, exit 0:
    function, exit 0:
    eco, exit 0:
    eco1, exit 0:
    eco2, exit 0:
    model, exit 0:
    handshake, exit 0:

The model job regenerated the cases from the generator with its new
comment and found them equal to the committed ones. The ECO job applied
release 1.1's patch to the changed generator and built and checked both
ECOs. CI does not run the four-state check; run checks-5 ran it on
3367bd5.

CI took 3 min 32 s longer than ci-13, whose inputs differ from these only
in the four-state testbench, which CI does not run, and in comments. The
function job's mutants took 232 s at the tile and 827 s at the top,
against 211 s and 775 s in ci-13. The cause of the difference was not
traced.

A first start a minute before this run cleared the environment along with
HOME, so synthesis found no flow folder and failed at once. It was stopped
and its clone thrown away; the run above set only HOME.
