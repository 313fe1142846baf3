top-signoff-8: the top signed off with the hold trim
=====================================================

The top rebuilt from its synthesized netlist in a clean build folder with
the flow files of the commit that adds this record: the routed-stage ECO
now takes surplus hold buffers off the bus input paths
(``trim_bus_hold``), walking each port's line through the setup repair's
inverter pairs and the reliability gates up to its register, and the views
give the reset pins no arcs. The tile is that of tile-signoff-3, with its
signed-off GDS. The ECO reported::

    [INFO FLW-0981] eco: repaired slacks 1.38 32.28 178.61 12.12 (setup and hold by corner, scan_en at 0)
    [INFO FLW-0989] hold trim: 609 hold buffers out of 556 bus input paths, 30 ps of hold kept
    [INFO FLW-0982] eco: 0 trimmed ports under the hold margin; slacks 5.15 32.28 178.61 12.12 ...

``signoff run signoff/nereid_sova.toml -j 10 --record`` took 37 minutes,
beside the project's checks, and ended::

    PASS  slack        36 of 36 items passed, 219 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  drc          3 of 3 items passed, 2219 s
    SIGNOFF PASS nereid_sova: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures in ``runs/signoff.csv``: setup +12.1 ps at SS in ``func`` (from
+0.3 ps in top-signoff-6), worst at ``g_tile[5].u_colport.read_step[1]``,
then ``rel_in_valid`` to the stage A flops at +17.0 ps; hold +7.7 ps at FF;
325.5 mW; 10,004 um2 of cells; 1.358 m of wire. The static drop on the
tiles is 1.15% on VDD and 1.11% on VSS. The top holds 70,906 cells, 609
fewer than before, all of them hold buffers. The DRC deck ran on the same
276 sampled windows as before.
