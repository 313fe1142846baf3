bench-1: first testbench run on the RTL
=======================================

The first run of the twelve cases on the full RTL passed ten. Two failed on
the status crossing:

* ``core_reset``: ACCEPTED read 0 during a core reset, where the
  specification gives the last status received before the reset (0xdf to
  0x11f at that point).
* ``min_resets``: block 36's reliabilities were inserted, although capture
  could not have been enabled again that early after both resets.

Both came from one cause. The core's status hold register reloaded during the
reset, and a request that the APB side still saw from before the reset then
delivered zero counters and the core's snapshot request. That request started
a configuration snapshot while the APB registers still held ENABLE = 1, so the
core enabled capture from it. After the fix in ``sova_cfgsync`` (no status
leaves the core during its reset), all twelve cases passed, with
``bench_symbols_per_cycle`` 20.0 and ``bench_latency_cycles`` 96.
