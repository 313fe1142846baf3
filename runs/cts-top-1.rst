cts-top-1: clock trunk, row taps and balanced gates
====================================================

``clk`` enters on M7 above the spine. Three BUFx16f stages take it down the
spine to the root of the H-tree, which folds into a binary tree along the
spine because the four tile rows stand in one column: the root sits between
rows 1 and 2, one buffer between rows 0 and 1 and one between rows 2 and 3,
and one tap at the centre of each row. Each tap drives its row's two tile
clock pins and its top flops, through the tree builder, which was given the
four tap nets, the gated nets and ``pclk`` (``-clk_nets``).

The first tree left the gated flops far behind the ungated ones::

    Clock clk   min 217.01  max 588.91  skew 371.90   (placement parasitics, SS)

The tree builder balances each listed net on its own. A clock gate was a
leaf of its tap's tree, and the gate and its own tree (90 to 150 ps) came on
top, while 7,326 of the 11,821 ``clk`` flops of the top sit behind the 83
gates. Moving the gates up their tap's tree to the net of the right arrival
did not settle: each move loaded the upper nets, and after six rounds the
gated flops were still -40 to +65 ps off the ungated mean.

The fix gives the gates of each row a feed of their own from the H-tree
root, a stage ahead of the taps, so every gated flop starts early. Each gate
then gets a chain of BUFx2 (about 14 ps a stage at SS) in front of its clock
pin, sized from measured arrivals until its flops sit at the mean of the
ungated flops. Each SRAM clock pin, left open during the tree, gets a BUFx4
hung on the register tree near it and a chain, to 40 ps ahead of that mean.
The chains move only their own sink, so the rounds converge. Rows whose tap
tree ends earlier than the latest row get a chain in front of the tap.

==============================  ============  ===========  ==============
SS, placement parasitics        first tree    gates moved  feeds and
                                              up the tree  chains
==============================  ============  ===========  ==============
gated flops off ungated mean    +87 to +167   -40 to +65   -10 to +7
SRAM clocks off 40 ps lead      not hung      -19 to +30   -9 to +40
delay cells                     0             0            785
==============================  ============  ===========  ==============

Behind the tree, setup and hold are repaired with ``scan_en`` at 0. With it
free, the hold repair also took on the setup of ``scan_en``'s own paths at
705 ps (-1,153 ps), resized 38,490 cells and left -840 ps. Each bus input
needs about 70 ps of hold delay, because its budget starts at the mean
arrival with the early derate and the port register takes the late one::

    smp_in_data[378] -> u_capture.smp_a_data[378]/D   hold slack -77.0 (SS), -69.0 (FF)

The hold repair added 11,543 cells. Only 25 of them stand in front of SRAM
inputs (14 inputs), against about five an input expected without the lead.

With the routed tile views (about 200 ps inside the tile), the tree hangs
the tile clock pins about 200 ps ahead of the top flops, which costs every
path into a tile that much. Tile pins reach 394 ps on the routed top,
against the plan's 320 ps.
