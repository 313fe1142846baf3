place-top-1: first placement of the top
=======================================

The first placements of ``nereid_sova`` on the tile's placed views missed
setup badly. The changes below took it to timing.

==============================================  ===========
Change                                          WNS (ps)
==============================================  ===========
no setup repair at placement                    -222
repair with ``scan_en`` free                    -106
repair with ``scan_en`` at 0, exceptions lost   -98
exceptions read again, repair after legalizing  +25.8 to +30.6
==============================================  ===========

Two causes were found in the reports:

* The scan flop swap rebuilds every flop, and the timer dropped every
  exception that named a flop (``2_floorplan.sdc`` kept 2 of 10
  ``set_max_delay`` lines). The crossings were then timed as paths within one
  clock. The top's swap hook now reads the constraints again after the swap.
* With ``scan_en`` free, the paths from ``scan_en`` to 12,237 scan enables
  were timed at 705 ps with 282 ps of input delay, missed by about 500 ps and
  took over the repair. Repair at placement now holds ``scan_en`` at 0, as
  sign-off does in ``func``. Hold repair of the shift paths still needs it
  free after the clock tree.

Still open after this run: hold at FF with ideal clocks is -4.4 ps, and the
187 congested gcells at the east SRAM pin column were not looked at in a
global route yet.
