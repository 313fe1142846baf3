xcheck-1: the core took a snapshot before the APB reset had acted
==================================================================

``make xcheck`` runs the testbench ``tb/xcheck_tb.sv`` in four states from
unknown flops, on the RTL and on the synthesized netlists, once with both
resets at their minimum lengths (the core leaves reset first) and once with
``rst_n`` held for 80 cycles (the APB side leaves reset first). On the RTL of
commit 3032e3f both orders passed. The synthesized netlist failed when the
core left reset first::

    FAIL capture enable: STATUS.RUNNING not set after 40 reads (last 0x0000000X)
    FAIL rel_out_valid: unknown in 548 of 2354 samples after reset
    FAIL xcheck_tb.dut.g_tile[0].u_tile.u_xcheck: unknown in 2228 of 2355 samples: win_valid 559, ...
    FAIL stream: 0 words with rel_out_valid

The core leaves its reset about 8 ns in. The APB side's flops are reset only
three ``pclk`` edges after ``presetn`` falls, so until about 25 ns the APB
side runs from its power-up state, and ``cfg_req`` and ``cfg_hold`` were
unknown when the core sampled them. The core took that as a snapshot, and
``snap_fields``, ``run_fields`` and ``run_enable`` went unknown from there.
The RTL hid it, since an ``if`` on an unknown value takes its else branch.
On silicon the same order could hand the core a random snapshot, enable it
with random levels and put words on the reliability bus.

The fix takes ``presetn`` also through a two-stage synchronizer of ``clk``
(``u_reset.u_apb_core_sync``), and the core takes and acknowledges a
request only while it sees ``presetn`` high. When both resets start
together, ``presetn`` is low for at least 40 ns, so the first snapshot the
core can take is the one the APB side sends after its own reset. The
constraints bound ``presetn`` into the new synchronizer like the other reset
inputs.

=====================================  ================  ==============
xcheck, synthesized netlist            3032e3f           5e562c3
=====================================  ================  ==============
core first: failing items              12 of 16          0 of 16
APB first: failing items               0 of 16           0 of 16
top cells after synthesis              33,946            34,042
=====================================  ================  ==============

The same change starts the RTL assertions only once their reset has held
for four edges. Gate-level runs from random and all-ones starts had stopped
at time 0 on ``single_tile`` in ``sova_insert``, where the reset pipeline
still held inactive values. The netlists are unchanged by it.

Not run here: the check on the final netlists, which comes with the routed
top.
