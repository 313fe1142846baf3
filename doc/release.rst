=====================================
Nereid-SOVA release 1.0
=====================================

**The macro is not signed off.** ``signoff/pending`` holds two rows,
``flat-timing`` and ``liberty-check``, and the macro is signed off only when
one ``make signoff`` run gives SIGNOFF PASS at both levels and the project's
own checks pass with no row left. The release run has not been made yet.
The figures below come from the runs named beside them (tile-signoff-3,
top-signoff-8 and checks-4, see ``runs/``) and will be replaced by those of
the release run.

Release 1.0 is the soft-output Viterbi detector for one quarter of a 200G
PAM4 lane, hardened on ASAP7 at 1.418 GHz (SS, 0.63 V, 100 C) as an
arrayable macro, ``nereid_sova``. It holds eight hardened tiles
(``sova_tile``), eight 64x256 window SRAMs, eight 128x64 collector SRAMs and
the top logic in an outline of 299.376 x 455.760 um. The RTL is that of the
freeze at commit 5e562c3.

Contents
========

The release is the repository at the release commit and the hand-off folder
that ``make handoff`` writes at the end of the release run. The integration
notes (Nereid-SOVA integration notes) describe how the views are used.

================  ================================================================
Level             Views
================  ================================================================
``nereid_sova``   GDS with the tiles merged in and the SRAMs referenced by name,
                  final netlist, LEF, Liberty at SS, TT and FF, SPEF by corner,
                  SDC of ``func`` and ``shift``, LEF and GDS checks, Liberty
                  comparisons, pin check and scan trace
``sova_tile``     GDS, final netlist, LEF, Liberty at SS, TT and FF, SPEF by
                  corner, SDC of ``func`` and ``shift``, LEF and GDS checks,
                  Liberty comparisons
================  ================================================================

The manifest (``MANIFEST.csv``) gives every file's level, corner or mode,
sign-off run, commit and sha256. The SRAMs' LEF and typical Liberty come
from the kit and are listed there by sha256 only. The kit gives no layout
for them.

Verdicts
========

==================  ================  ===================================================
Check               Run               Verdict
==================  ================  ===================================================
sign-off, tile      tile-signoff-3    SIGNOFF PASS, 26 checks passed
sign-off, top       top-signoff-8     SIGNOFF PASS, 29 checks passed, with the tiles of
                                      tile-signoff-3
``vt-share``        checks-4          PASS
``pincheck``        checks-4          PASS
``clock-flat``      checks-4          PASS
``flat-timing``     checks-4          FAIL at SS in ``func``
``liberty-check``   checks-4          FAIL for the top, on APB ports
``xcheck``          checks-3          PASS, on the layout before the hold trim
``scan-shift``      checks-3          PASS, on the layout before the hold trim
==================  ================  ===================================================

Figures
=======

Setup is at SS and hold at FF, with extracted parasitics, the
specification's uncertainty and 5% OCV.

========================================  ==========================  =====================================  ===============
Target                                    Specification               Measured                               Run
========================================  ==========================  =====================================  ===============
Core clock, tile                          setup and hold at least 0   setup +27.1 ps, hold +8.8 ps           tile-signoff-3
Core clock, top                           setup and hold at least 0   setup +12.1 ps, hold +7.7 ps           top-signoff-8
Core clock, both levels flat              setup and hold at least 0   setup -3.8 ps at SS in ``func``        checks-4
Insertion delay                           at most 650 ps              626.2 ps at SS                         checks-4
Skew                                      at most 120 ps              115.1 ps at SS                         checks-4
Port registers from the mean arrival      35 ps                       tile 6.2 ps, top 23.0 ps               tile-signoff-3,
                                                                                                             top-signoff-8
SLVT share                                at most 25%                 0% of 407,770 cells                    checks-4
Static IR drop                            1% tile, 2% top             tile 0.62%, top 1.15% (estimates)      tile-signoff-3,
                                                                                                             top-signoff-8
Liberty against the extracted level       within 3% at every port     tile passes, top misses on 915 of      checks-4,
                                                                      15,592 arcs at SS                      liberty-1
West and east bus pins                    same offset and layer       1,283 of 1,283 matched                 checks-4
Throughput at COPIES = 4                  at least 20 symbols/cycle   20.0                                   top-signoff-8
Latency                                   at most 100 cycles          96 in every case                       top-signoff-8
Power, workload at TT                                                 325.5 mW a copy (estimate)             top-signoff-8
Cells, routed                                                         tile 42,108, top 70,906                tile-signoff-3,
                                                                                                             top-signoff-8
========================================  ==========================  =====================================  ===============

The IR drop and power rest on the SRAM power that the specification
assumes, and every figure on a path through an SRAM rests on the kit's
typical-only SRAM model, so those are estimates. The tile's Liberty views
passed at SS, TT and FF in run liberty-1, with an earlier version of the
check, and at SS again in checks-4.

Open items
==========

Flat timing misses at SS. With both levels flat, setup in ``func`` misses
by 3.8 ps (TNS -9.1 ps) from ``rel_in_valid`` to
``u_capture.rel_a_data[239]`` (checks-4). Sign-off on the tiles' views reads
the same path at +17.0 ps. The port budgets count from the mean clock
arrival over the registers, and flat that mean takes in the eight tiles'
registers, which moves it about 21 ps later. The valid's paths also carry
the hold buffers that the repair put behind the reliability gates. Moving
those buffers in front of the gates was written but not run to the end.

The top's Liberty views miss the specification's 3% on APB ports. 915 of
15,592 arcs miss at SS, 935 at TT and 934 at FF (checks-4). The worst are
the combinational early arcs from ``apb_write`` to ``apb_rdata`` (245.6 ps
in the view against 285.8 ps timed, 14%), input hold and setup on
``apb_wdata`` (up to 16% and 10% of the clock path) and output early on
``apb_rdata`` (up to 5%). The bus ports agree within 0.22% and both clocks'
insertion within 0.03%. The cause has not been found.

The following limits stay with this release:

* Sign-off's DRC ran the deck on 276 of the top's 1,380 windows
  (top-signoff-8), and a second draw on the layout before the hold trim
  passed too (drc-seed-1). Between 276 and 552 windows have been run.
  M8.S.8 fires on the 0.6 um M8 straps (1,948 markers in the windows of
  top-signoff-5). Sign-off does not judge that rule, which stock blocks break
  too, and a wider strap pitch that clears it missed setup (trial-m8-1).
* ASAP7 has no LVS deck, so sign-off traced the metal to the cells' pins and
  extracted no device. The SRAMs have no layout, so DRC and LVS took them as
  their LEF pins.
* Margins are small. The flat skew leaves 4.9 ps below 120 ps at SS, and
  hold at the top has 7.7 ps at FF.
* The top holds 20,776 hold buffers, 29% of its own cells (top-signoff-8).
* The four-state reset check and the scan shift were not repeated after
  the hold trim of top-signoff-8, which changed only buffers on the bus
  inputs.
