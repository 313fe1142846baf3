Nereid-SOVA release 1.1 ECO
===========================

Release 1.1 makes the three error counters saturate. DROP_BREAK, DROP_BUSY
and REALIGN stop at 0xFFFFFFFF and hold there until a core reset, and
ACCEPTED keeps wrapping (Nereid-SOVA interface, Counters). The change is
made as an ECO on the routed top of release 1.0, which is the same layout as
release 1.0.1. The tile, the pins and every other register stay as they are.

The change
----------

Each counter in ``sova_capture`` is kept as four 8-bit parts, and a part
steps when its event arrives and every part below it is full. Part ``p``
has a registered flag that is set exactly when it reads 0xFF. The patch
blocks the event of an error counter when its three lower flags are set and
its top part reads 0xFF, which is the count 0xFFFFFFFF. We compare the top
part directly rather than keeping a fourth flag, because that flag is read
nowhere else and would be a new register, and with it a change to the clock
tree and the scan chains. The patch adds no register, so the registers of
release 1.0 keep their names, places and chains.

The same patch corrects the comment on ``rel_in_valid``, which drives two
flops of stage A and not one.

How it is made
--------------

The released RTL, testbenches and scripts stay as they are, so that make
still rebuilds release 1.0's databases. The RTL, model, testbench and case
changes of release 1.1 are ``eco/eco1.patch``, which make applies to a copy
under the build folder.

1. The patched RTL is synthesized with the release's synthesis script and
   constraints.
2. ``eco/netlist_diff.py`` compares the new netlist with the final netlist
   of the routed top. Synthesis renames every gate and net and restructures
   logic far from a change, so the comparison is by function. Both netlists
   are simulated with the same 65,536 random patterns on their registers,
   macros and input ports, which keep their names. A register input whose
   patterns differ has changed logic. Its cone comes from the new netlist,
   and every net of the cone whose patterns a net of the layout already has
   is taken from the layout. Layout cells that feed nothing once the
   changed inputs are reconnected are removed. Against the synthesized
   netlist of release 1.0 the same comparison finds no change.
3. ``eco/eco1.tcl`` reads release 1.0's ``6_final.odb``, takes the fill
   cells out, adds the new cells and nets, reconnects the changed register
   inputs, removes the dead cells and checks that no other cell is left
   without a load. Every cell that stays is locked while the detailed
   placer places the new cells, and the script counts any cell that moved.
   Only the nets whose pins changed lose their wires and are routed again
   by the incremental global route and the detailed router. The fill cells
   that no new cell overlaps go back under their own names and places, the
   gaps are filled, and the timing is reported at every corner. Repair runs
   only if a slack is negative.
4. The flow's finishing steps write the final database, DEF, netlist and
   GDS of release 1.1, and its views come from them as for release 1.0.

The equivalence proof of the patched layout against the new netlist, and
of that netlist against the patched RTL, settles what the random patterns
leave open.

Planned figures
---------------

These figures come from the synthesized difference, before the first ECO
run, and are the ECO's own targets in its sign-off configuration.

=================================  =========  ==============================================
Figure                             Planned    From
=================================  =========  ==============================================
Register inputs changed            105        the 96 count bits and 9 lower full flags of the
                                              three error counters
Cells added                        233        their next-state logic, from the new netlist
Cells removed                      219        their old next-state logic, one buffer with it
Cells moved                        0          every other cell is locked
Nets routed again                  549        233 new nets and 316 layout nets whose pins
                                              change (290 of them gain a load)
Nets removed                       219        outputs of the removed cells
Registers added or removed         0
=================================  =========  ==============================================

Cells added by kind: 71 AO32, 25 AO332, 30 AND2, 31 INV, 16 OR2, 11 OR4,
11 OA211, 9 OR5, 9 OA33, 9 NOR2, 5 OA21, 3 OR3, 2 AO21 and 1 AO33. Fill
cells under the new cells are replaced, and they are not counted above.

Sign-off
--------

The ECO has its own sign-off configuration with the limits of the top, the
patched design and bench, and a frozen table against release 1.0's final
top. Ports, pins, pin order and the outline are kept, and so are the
placement and the clock tree, except for the cells that the patch removes.
The project's own checks run on the ECO layout as on release 1.0's, and the
views of release 1.1 are written from it.
