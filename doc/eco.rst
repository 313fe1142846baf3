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
steps when its event arrives and every part below it is full. Each of the
three lower parts has a registered flag that is set exactly when it reads
0xFF. The RTL has a flag for the top part too, but nothing reads it, and
synthesis removed it in release 1.0. The patch blocks the event of an error
counter when its three flags are set and its top part reads 0xFF, which is
the count 0xFFFFFFFF. We compare the top part directly rather than reading
its flag, because that flag would be a new register, and with it a change
to the clock tree and the scan chains. The patch adds no register, so the registers of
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
   are simulated with the same 65,536 patterns on their registers, macros
   and input ports, which keep their names. Each of these gets a quarter of
   its patterns at each of the ones densities 1/16, 1/2, 15/16 and 1/2, so
   that conditions on many bits at once are met often (eleven bits at 1, as
   the saturation needs, in about half of the dense quarter). The inputs
   compared are the functional ones of registers, clock gates and macros,
   and the output ports. The scan inputs and enables of the flops, the
   tiles' scan inputs, the scan outputs and the lockup latches exist only in
   the layout and are left out. A compared input whose patterns differ has
   changed logic, and every changed input must belong to the three error
   counters, or the step fails. Its cone comes from the new netlist, and
   every net of the cone whose patterns a net of the layout already has is
   taken from the layout. Where buffering split a signal into several nets,
   the net that the old logic read is taken if only that logic needs it,
   and otherwise the ECO script takes the branch nearest to its new loads.
   Layout cells that feed nothing once the changed inputs are reconnected
   are removed. Against the synthesized netlist of release 1.0 the same
   comparison finds no change.
3. ``eco/eco1.tcl`` reads release 1.0's ``6_final.odb``, takes the fill
   cells out, adds the new cells and nets, reconnects the changed register
   inputs, removes the dead cells and checks that no other cell is left
   without a load. A new cell starts at the middle of its neighbours and
   then takes the site of a removed cell within 5 um, where the removed
   cells' own wires left the tracks free. Every cell that stays is locked
   while the detailed placer places the new cells, and the script counts
   any cell that moved.
4. Only the nets whose pins changed lose their wires and are routed again,
   by the incremental global route and the detailed router. The detailed
   router moves sound wires to make way for new ones, so while it runs the
   wires of every other signal net are held as special wires, which it
   leaves in place. Where a new cell's pins can't be reached, or a
   violation is left beside a new cell, that cell is placed again away
   from its spot, and the route is repeated. Held nets near a violation
   that no new cell explains would be freed and reported; none was needed.
   The whole design is checked for violations after each route.
5. If a slack is negative, repair sizes only the new cells, with every
   other cell kept as it is and no buffer added, and the changed nets are
   routed again the same way. The fill cells that no new cell overlaps go
   back under their own names and places, the gaps are filled, and the
   timing is reported at every corner.
6. The flow's finishing steps write the final database, DEF, netlist and
   GDS of release 1.1, and its views come from them as for release 1.0.

The equivalence proofs of the new netlist and of the ECO's final netlist
against the patched RTL settle what the patterns leave open. A wrong reuse
or a missed register fails them, and then the ECO does not stand.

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
Sign-off counts the removed nets among the rerouted ones, so its target is
549 + 219 = 768 nets.

Sign-off
--------

The ECO has its own sign-off configuration with the limits of the top, the
patched design and bench, and a frozen table against release 1.0's final
top. Ports, pins, pin order and the outline are kept, and so are the
placement and the clock tree, except for the cells that the patch removes.
The project's own checks run on the ECO layout as on release 1.0's, and the
views of release 1.1 are written from it.

Outcome
-------

In run release-3 the ECO added 233 cells, removed 219 and moved none, and
signoff counted 766 rerouted nets against the 768 planned. No net whose
pins stayed had its wire changed. 152 new cells took the sites of removed
ones, and 36 were sized up or to LVT. The worst setup at SS on the ECO
script's extraction came back to release 1.0's 11.5 ps, and signoff gave
SIGNOFF PASS with the frozen table and every goal met.
