==========
Runs
==========

One row for each run that decided something. Figures of placed runs are at
SS in ``func`` with ideal clocks and placement parasitics, with the
specification's uncertainty and 5% OCV. Overflow and DRC columns stay empty
until a level is routed. Each run has a record beside this page.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - synth-1
     - before 65e0c0e
     - sova_tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,319
     - 37,346
   * - synth-1
     - before 714831d
     - nereid_sova
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 47,931
   * - synth-2
     - 714831d
     - nereid_sova
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,851
     - 33,946
   * - place-top-1
     - 714831d
     - nereid_sova
     - placement
     - -222
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-1
     - 714831d
     - nereid_sova
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cov-1
     - fccb0f1
     - nereid_sova
     - RTL coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mut-1
     - 84d640d
     - nereid_sova
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-1
     - 4a0312b
     - sova_tile
     - placement
     - +11.6
     - 0
     - +0.2 (FF)
     - 
     - 
     - 6,041
     - 39,185
   * - ci-1
     - 4a0312b
     - nereid_sova
     - placement
     - +30.6
     - 0
     - -4.4 (FF)
     - 
     - 
     - 7,880
     - 45,823
   * - ci-2
     - ba4785b
     - both
     - placement
     - as ci-1
     - 
     - 
     - 
     - 
     - 
     - 
