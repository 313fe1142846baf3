Nereid-SOVA release 1.2 ECO
===========================

Release 1.2 widens the window of clock arrival difference that two abutted
copies of the macro tolerate on the sample and reliability buses. Chip
integration feeds each copy's ``clk`` pin from its own branch of the chip's
clock tree, and release 1.1 asks the chip to keep neighbouring copies within
15 ps of each other. Release 1.2 aims at 50 ps each way at SS, TT and FF,
with the middle of the window near zero. The change is an ECO on the routed
top of release 1.1. It removes cells and sizes up two, so the function,
the pins, the LEF, the outline, the tile and every remaining cell's place
stay as they are.

What bounds the window
----------------------

The copy-to-copy check of release 1.1 (run release-3) gives these margins
with equal clocks, in ps. A margin is how far the receiving copy's clock may
arrive earlier (setup) or later (hold) than the sending copy's.

======  =================  =================
Corner  Setup (earlier)    Hold (later)
======  =================  =================
SS      21.2               222.0
TT      225.9              146.8
FF      336.9              99.4
======  =================  =================

Only setup at SS and hold at FF bind. At SS one connection is far below the
rest: ``smp_in_data[357]`` has 21.2 ps, ``rel_in_data[209]`` 43.2 ps, and
every other connection 56 ps or more. The path of ``smp_in_data[357]``, on
the two copies' netlists with sign-off's SS parasitics (the corrected
check, see Sign-off of the window below), is:

==================================================  ==========
Part                                                ps
==================================================  ==========
Sending copy's clock, pin to flop, late             529.0
Receiving copy's clock, pin to flop, early          458.9
Two hold buffers, receiving copy                    104.3
Other cells, both copies (six)                      380.5
Wire, both copies                                   75.4
Library setup time                                  32.6
Uncertainty                                         21.0
Margin                                              21.1
==================================================  ==========

The two hold buffers cost 104 ps at SS, and at FF they give 42.4 ps of the
port's 54.4 ps of hold. Each hold buffer on these lines is 2.2 to 2.5 times
slower at SS than at FF. The 1,283 bus input lines carry 5,223 hold buffers
(``make eco2-hold-report``). The plan's walk from each port finds 5,220,
because it stops where a net has more than one load.
Read on sign-off's FF parasitics, their ports keep 17.3 to 58.2 ps of hold,
and 1,163 of them keep more than 30 ps. The flow's trim (``hold_ports.tcl``)
stops at 30 ps on the router's own extraction, which reads the FF hold of
these ports from 8.8 ps lower to 15.1 ps higher than sign-off. That is wider
than the 11.4 ps that run hold-1 measured on release 1.0. The open
extractor with the kit's via resistances, which the views already use,
reads the same slacks as sign-off to 0.01 ps.

The hold side is bound by ``smp_in_data[127]`` (99.4 ps at FF). Its own hold
at FF is 32.3 ps, and the west copy's output path adds its clock-to-output
and wire. Release 1.1 holds 8,992 hold buffers on the top (752 um2): 5,223
on the bus input lines, 438 in front of scan inputs and 3,331 elsewhere
(``make eco2-hold-report``). The bus input lines hold most of those that
do not end on a scan input, as the account of the change said.

Method
------

Each bus input keeps as many of its hold buffers as it needs for 10 ps of
hold at FF, as the plan estimates it, and gives up the rest. This turns the hold that the block does
not need into setup at SS, at about 2.3 ps of setup for each picosecond of
hold. The block's own hold check at FF, with its 0 ps minimum input delay
from the mean clock arrival, stays met, and the port budgets stay as they
are.

1. ``eco/eco2_plan.tcl`` times release 1.1's final layout at FF alone, in
   OpenROAD, on the open extractor's SPEF (``build/eco1/views``), with the
   func constraints read fresh so that the bus ports take this corner's
   reference pin, as in each sign-off session. For each bus input it walks
   the line of buffers and inverters from the port to its stage A register
   and takes hold buffers out, largest first, as long as the port keeps
   10 ps of hold by the buffers' fastest delays. The buffers listed in
   ``eco/eco2_kept.txt``, each with its reason, stay, and the cells of
   ``eco/eco2_resize.txt`` are sized up at their own origins. The result is committed as
   ``eco/eco2_plan.tsv``, and ``make eco2-plan-check`` must write the same
   file again.
2. ``eco/eco2.tcl`` reads release 1.1's ``6_final.odb``, checks that each
   planned buffer is still on its port's line, removes it and connects its
   loads to its input net. It sizes up the listed cells where fill cells
   give the extra width. Only the joined nets and the nets of the resized
   cells lose their wires. While
   the router routes them, the wires of every other signal net are held as
   special wires, as in the release 1.1 ECO, and the whole design is then
   checked for violations. Fill cells take the freed sites.
3. The flow's finishing steps write the final database, DEF, netlist and
   GDS, and the views come from them as before.
4. ``make eco2-hold`` times the final layout at FF on the open extractor's
   SPEF, and every trimmed port must keep 5 ps of hold. ``eco2-equiv``
   proves the final netlist against release 1.1's patched RTL.

The 10 ps kept at FF covers most of the change in the joined nets' wires,
which the plan cannot see, above the 5 ps that ``eco2-hold`` asks for. The
runs below measured that change. No margin is kept for the extraction,
because the plan and sign-off read the same parasitics. The 5 ps floor is
the project's own margin above sign-off's criterion of 0 ps, which already
holds the constraints' 10 ps of hold uncertainty. ``eco2-hold`` runs in
every ``make signoff``, so a rebuild whose router lands differently and
leaves a port under the floor fails the release instead of passing.

Other candidates were set aside. Delay cells with a flatter SS to FF ratio
are the kit's HB cells, which the platform bars (``*xp*``), and any swap
would still add cells. Moving the stage A registers nearer their pins, or a
new layout of the top, would move registers and clock tree sinks that the
chip's and the sign-off's frozen data rely on, for a gain that removing
buffers gives without moving anything.

Planned figures
---------------

These figures come from the first plan, with 10 ps kept, and from release
1.1's views and paths, before the first ECO run. The cell and net figures are the ECO's own targets
in its sign-off configuration.

=================================  =========  ==============================================
Figure                             Planned    From
=================================  =========  ==============================================
Hold buffers removed               1,400      866 BUFx4 and 534 BUFx2, 135.1 um2, on 1,249
                                              of the 1,283 bus input lines
Cells added                        0
Cells moved                        0          every cell that stays keeps its place
Nets routed again                  at most    one joined net for each removed buffer, and
                                   2,800      the 1,400 removed output nets, which sign-off
                                              counts as rerouted
Hold buffers left on bus lines     3,823      of 5,223
Setup margin at SS, equal clocks   71 ps      ``smp_in_data[357]`` with one of its two
                                              hold buffers out (71.1 ps), and
                                              ``smp_in_data[615]`` (72.6 ps), which has none
Hold margin at FF, equal clocks    78 ps      ``smp_in_data[121]`` (77.7 ps) on release
                                              1.1's check
Middle of the window               +3 ps      the receiving clock may come later by more
=================================  =========  ==============================================

The hold figure is read as release 1.1's check reads it, on the two copies'
views. That check was suspected of counting each output's own pin
capacitance twice, which would read hold some 5 to 11 ps high. It does
not: the views' output tables are indexed by the whole net's capacitance,
pin included. On release 1.1 the two copies' netlists gave the same worst
connections within 0.9 ps, but single connections up to 8.8 ps less hold
than the views, so the netlist pair became the check (see below).

First run and the second plan
-----------------------------

The first ECO run removed the 1,400 planned buffers, rerouted 1,345 joined
nets in one attempt with every other wire held, and left no violation. On
its final layout ``eco2-hold`` found the trimmed ports' hold at FF 6.9 ps
above the plan's estimate at the median, but from 8.3 ps below it to 39.0 ps
above it. ``rel_in_data[119]`` kept 4.1 ps where the plan expected 12.4 ps,
and the check failed on its floor of 5 ps. The plan counts only each removed
buffer's own delay, while the joined net's new wire and the loads that the
remaining cells see change as well.

The second plan keeps 14 ps, which is the floor plus the 8.3 ps that the
first run measured, rounded up. Its figures, before the second run:

=================================  =========  ==============================================
Figure                             Planned    From
=================================  =========  ==============================================
Hold buffers removed               1,257      726 BUFx4 and 531 BUFx2, 120.5 um2, on 1,200
                                              of the 1,283 bus input lines
Cells added, cells moved           0, 0
Nets routed again                  at most    one joined net for each removed buffer, and
                                   2,514      the 1,257 removed output nets
Hold buffers left on bus lines     3,966      of 5,223
Worst hold of a trimmed port, FF   5.7 ps     14 ps less the first run's 8.3 ps; the 703
                                              ports trimmed as in the first run kept 12.4 ps
                                              or more there
Setup margin at SS, equal clocks   71 ps      ``smp_in_data[357]`` and ``smp_in_data[615]``,
                                              as in the first plan
Hold margin at FF, equal clocks    82 ps      ``smp_in_data[127]`` (82.3 ps) on release
                                              1.1's check
Middle of the window               +6 ps      the receiving clock may come later by more
=================================  =========  ==============================================

Second run and the third plan
-----------------------------

The second run removed the 1,257 buffers of the second plan in one routing
attempt, with no violation. Its trimmed ports came out from 15.4 ps below
the plan's estimate to 37.8 ps above it (2.3 ps above at the median).
``smp_in_data[5]`` kept 0.8 ps where the plan expected 16.2 ps, so the
check failed again. That port lost ``hold32118``, which sat between the
large first buffer of its line (34 ps at FF, on a long wire) and the rest.
Once it was gone the first buffer drove a shorter, direct wire and became
much faster, which the buffer's own delay does not show. In the first run
the same port lost that first buffer instead and kept 10.8 ps.

A larger keep does not bound such a change, so the third plan goes back to
the first plan's 10 ps, whose outcome is known port by port, and keeps the
one port that fell short there whole. Its figures, before the third run:

=================================  =========  ==============================================
Figure                             Planned    From
=================================  =========  ==============================================
Hold buffers removed               1,398      the first plan without the two buffers of
                                              ``rel_in_data[119]``, on 1,248 lines
Cells added, cells moved           0, 0
Nets routed again                  at most    one joined net for each removed buffer, and
                                   2,796      the 1,398 removed output nets
Worst hold of a trimmed port, FF   7.3 ps     ``rel_in_data[535]``, as in the first run
Setup margin at SS, equal clocks   71 ps      as in the first plan
Hold margin at FF, equal clocks    78 ps      as in the first plan, on release 1.1's check
=================================  =========  ==============================================

Third run and the fourth plan
-----------------------------

The third run removed the 1,398 buffers of the third plan in one routing
attempt, with no violation, and every trimmed port kept 7.6 ps of hold or
more at FF (``rel_in_data[535]``, against 7.3 ps expected). The corrected
copy-to-copy check, on the two copies' netlists, then gave a setup margin
at SS of 37.4 ps on ``smp_in_data[357]``, against 72.7 ps on the next
connection, and a hold margin at FF of 78.3 ps. The plan had taken that
port's second hold buffer, ``hold39544``, which drives the stage A register.
Without it the rebuffer in front drives the register's input over the long
wire, the slower transition raised the register's setup time from 32.6 to
55.9 ps, and the margin gained only 16 ps for the buffer's 52 ps.

The fourth plan keeps ``hold39544`` (``eco/eco2_kept.txt``) and takes the
port's first hold buffer, ``hold38252``, which sits between two rebuffers a
few microns apart, instead. Every other port is planned as in the third
plan. Its figures, before the fourth run:

=================================  =========  ==============================================
Figure                             Planned    From
=================================  =========  ==============================================
Hold buffers removed               1,398      the third plan with ``hold38252`` in place of
                                              ``hold39544``
Cells added, cells moved           0, 0
Nets routed again                  at most    as in the third plan
                                   2,796
Worst hold of a trimmed port, FF   7.6 ps     ``rel_in_data[535]``, as in the third run;
                                              ``smp_in_data[357]`` about 33 ps
Setup margin at SS, equal clocks   70 ps      ``smp_in_data[357]`` at 21.1 ps plus about
                                              50 ps, or ``smp_in_data[615]`` at 72.7 ps
Hold margin at FF, equal clocks    78 ps      ``smp_in_data[124]``, as in the third run
Middle of the window               +4 ps      the receiving clock may come later by more
=================================  =========  ==============================================

Fourth run and the fifth plan
-----------------------------

The fourth run took ``hold38252`` of ``smp_in_data[357]`` in place of
``hold39544``, and the port's copy setup margin at SS fell to 25.7 ps. That
buffer sat a few hundred nanometres in front of the second rebuffer and gave
it a sharp input transition. Without it the second rebuffer took the slow
transition at the end of the first long wire, and 32 ps slower. Both of the
port's hold buffers thus restore transitions, and the line's real cost is its
two BUFx2 rebuffers, each driving about 13 fF of wire.

``smp_in_data[357]`` leaves the west edge in the middle of a tile row. Its
line runs 62 um north into the north strip, 80 um east along it and 58 um
south to its stage A register in the spine, since no cell can sit over the
tile. The fifth plan keeps both of the port's hold buffers and sizes up its
two rebuffers in place, where fill cells give the extra width:
``rebuffer29232`` to BUFx4 (LVT) and ``rebuffer29233`` to BUFx6f (LVT).
Every other port is planned as in the third and fourth plans. Its figures,
before the fifth run:

=================================  =========  ==============================================
Figure                             Planned    From
=================================  =========  ==============================================
Hold buffers removed               1,397      the third plan without ``hold39544``
Cells sized up in place            2          the two rebuffers of ``smp_in_data[357]``
Cells added, cells moved           0, 0
Nets routed again                  at most    one joined net for each removed buffer, the
                                   2,798      1,397 removed output nets and the four nets
                                              of the resized cells
Worst hold of a trimmed port, FF   7.6 ps     ``rel_in_data[535]``, as in the third run;
                                              ``smp_in_data[357]`` about 40 ps
Setup margin at SS, equal clocks   70 ps      ``smp_in_data[615]`` at 72.7 ps, and
                                              ``smp_in_data[357]`` at 21.1 ps plus about
                                              60 ps from the two stronger rebuffers
Hold margin at FF, equal clocks    78 ps      ``smp_in_data[124]``, as in the third run
Middle of the window               +4 ps      the receiving clock may come later by more
=================================  =========  ==============================================

Fifth run
---------

The fifth run removed the 1,397 planned buffers and sized up the two
rebuffers in one routing attempt, with no violation in the router's check of
the whole design. Every trimmed port kept 6.9 ps of hold or more at FF
(``rel_in_data[535]``; 7.6 ps in the third run, where other nets of its
neighbourhood were routed differently). The copy-to-copy check passed with
50 ps each way at every corner, with margins of 73.0 ps (setup at SS,
``smp_in_data[486]``) and 78.2 ps (hold at FF, ``smp_in_data[124]``).
``smp_in_data[357]`` went from 21.1 to 97.3 ps. The release run release-4
rebuilt this layout from a clean checkout and signed it off.

Sign-off of the window
----------------------

``make copy-timing`` times the window on two copies of the top's final
netlist and sign-off's parasitics, joined at every bus connection into one
flat design, at SS, TT and FF, with 50 ps of arrival difference each way.
It also fails on any max transition or max capacitance violation in the
pair, where each output drives its partner's input wire (up to 28 fF on
release 1.2, against the 20 fF that each copy's own sign-off puts on its
outputs). ``make copy-timing-test`` shows it failing 1 ps past each edge of
the window it measured, at every corner, and on a planted 30 ps transition
limit.
