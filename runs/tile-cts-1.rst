tile-cts-1: first clock tree of the tile
========================================

The first tree of ``sova_tile`` (LVT buffers, clock wires estimated on M5,
``-max_skew 25``) was followed by a repair that inserted 7,707 hold buffers
and took utilization from 62.0% to 69.2%, and setup still missed by 7.4 ps.
The worst hold path was an input port with eleven hold buffers in a row::

    282.0  282.0 v input external delay
     41.7  325.8 v hold13735/Y (BUFx4_ASAP7_75t_R)
     ...
     41.0  764.2 v hold15357/Y (BUFx4_ASAP7_75t_R)

The port delays were timed from the ideal clock edge, while the registers
sat about 250 ps later behind the tree. The repair hook had read
``1_synth.sdc``, which the flow writes from the timer with every delay as a
plain number, so ``at_mean_arrival`` never ran. The hook now sets
``::clock_tree_built`` and sources the original constraints
(``1_2_yosys.sdc``), and the written ``4_cts.sdc`` then carries a
``-reference_pin`` on every port delay for the later stages.

That showed a second fault. Setup is repaired with ``scan_en`` at 0, and
that repair took the ``scan_en`` buffers, whose paths it did not see, down to
their smallest sizes, so the paths from ``scan_en`` to the SE pins missed by
368 ps with ``scan_en`` free. The later stages repair with ``scan_en`` free
and would have spent their effort there. A second setup round with
``scan_en`` free now mends that tree once the function paths are met.

========================================  ==========  ==========  ===========
After the tree and repair                 first       reference   scan_en
                                                      pin         round
========================================  ==========  ==========  ===========
setup WNS, ``scan_en`` at 0 (ps)          -7.4        +22.0       +14.3
setup WNS, ``scan_en`` free (ps)          -7.4        -368.2      +12.6
hold WNS at FF (ps)                       +9.2        +10.0       +10.0
hold buffers                              7,707       1,676       1,668
utilization                               69.2%       63.4%       63.7%
========================================  ==========  ==========  ===========

The tree builder's estimate of insertion was 269 to 277 ps with the first
settings and 244 to 256 ps with larger buffers, a root of BUFx24 and
buffers up to 80 um apart, against the tile's budget of 250 ps. Building the
gated nets apart, feeding the clock gates from the root and copying the
gates by quadrant were tried in scratch sessions and gave no shorter tree,
because each pair's registers spread over most of the tile. After routing,
sign-off's parasitics put the registers 222 to 235 ps behind the clk pin
(about 246 ps with the late derate, see tile-route-1), within the budget, so
the settings were kept.
