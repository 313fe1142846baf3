top-signoff-7: the top with the first hold trim, stopped on levels
===================================================================

A rebuild of the top from its synthesized netlist in a clean build folder,
with the flow files of commit e0ba629 and a first form of the hold trim in
the routed-stage ECO (``trim_bus_hold`` in
``flow/nereid_sova/hold_ports.tcl``). That form walked from each bus port
through hold buffers only and stopped at the first other cell. The ECO
reported::

    [INFO FLW-0981] eco: repaired slacks 1.38 32.28 178.61 12.12 (setup and hold by corner, scan_en at 0)
    [INFO FLW-0989] hold trim: 135 hold buffers out of 106 bus input paths, 30 ps of hold kept
    [INFO FLW-0982] eco: 0 trimmed ports under the hold margin; slacks 5.15 32.28 178.61 12.12 ...

``signoff run signoff/nereid_sova.toml -j 8 --record`` then took 44
minutes and ended::

    PASS  slack        36 of 36 items passed, 221 s
    PASS  drc          3 of 3 items passed, 2616 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail sova_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL nereid_sova (not signed off): 28 passed; failed: levels; ...

Setup at SS in ``func`` rose from +0.3 to +12.1 ps, the worst path now
inside the top (``g_tile[5].u_colport.read_step[1]``); hold at FF stayed at
+7.7 ps. The next bus paths were ``rel_in_data[322]`` (+13.0 ps) and
``smp_in_data[259]`` (+16.8 ps), whose lines start with the setup repair's
inverter pairs, where the first walk stopped; the walk was widened for the
next run.

What failed and why:

* ``levels``: the rebuild wrote the tile's GDS again, whose header carries
  its date, so its checksum no longer matched the tile's signed-off run
  (tile-signoff-3). The next run uses the tile's signed-off GDS.
* The power figure, 139.3 mW, leaves out the eight tiles: their sign-off
  folder was copied into the build after the power step had read it. It is
  not used anywhere.

The figures that ``--record`` wrote were not kept.
