checks-5: the four-state check on the locked testbench
======================================================

Commit 3367bd5 copies the locked ``tb/xcheck_tb.sv`` into the project. The
copy differs from the project's old one only in the default core reset,
``CORE_RESET_CYCLES``, now 37 ``clk`` cycles (the minimum of 8 ``clk``
cycles plus 2 ``pclk`` cycles at the testbench's 10 ns ``pclk``) instead of
8. The core-first order of ``make xcheck`` now runs on that default and no
longer passes ``+core_reset_cycles=37``; the APB-first order still passes
80 cycles. ``signoff lock`` passes on the commit (33 locked files, none
missing or changed).

``make -k xcheck xcheck-test`` ran in a clean worktree of 3367bd5 with an
empty build folder and the default ``CHECKS_FROM=placed``, so its netlists
are the synthesized tile and top, which it built first. Both came out byte
for byte those of release-5 (compared with ``cmp``). It exited 0::

    xcheck: every item passed                      (RTL and netlist, core first and APB first)
    PASS smp_out_valid: known in all 836 samples after reset   (core first)
    PASS smp_out_valid: known in all 793 samples after reset   (APB first)
    FAIL rel_out_valid: unknown in 4 of 836 samples after reset
    four-state check failed on the reset-less valid, as it must

The four logs of the check are line for line those of release-5 once the
simulator's warnings are left out, so the default reset gives exactly the
run that ``+core_reset_cycles=37`` gave. The check was not run with
``CHECKS_FROM=final`` on the release's netlists in this run; release-5 ran
it there with the explicit 37 cycles.
