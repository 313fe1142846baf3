release-1: both levels signed off from a clean checkout
=======================================================

A new worktree of b78d5fc, with an empty build folder, ran::

    make signoff NUM_CORES=8 SIGNOFF_THREADS=8 CHECK_JOBS=7

It built the tile and the top from their RTL to GDS, judged each with a
whole sign-off run (``--record``), ran every project check on the final
data and collected the hand-off. It took 110 min 18 s and exited 0, with
CI (ci-8) and a sign-off run of top-signoff-9 beside it for the first
hour. The release bars followed at each level, into folders of their own
(``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``).

Sign-off::

    SIGNOFF PASS sova_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2849 s
    SIGNOFF PASS nereid_sova: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sova_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release, 21 min)
    SIGNOFF PASS nereid_sova: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (--release, 58 min)

The project's checks (``make -k -j 7 checks CHECKS_FROM=final``), all
PASS, among them::

    PASS setup func slow: WNS 11.8 ps, TNS 0.0 ps
    PASS hold func fast: WNS 8.8 ps, TNS 0.0 ps
    PASS insertion slow: latest 592.9 ps at g_tile[4].u_tile/g_pair[3].u_pair.u_bwd.chunk[1][8]$_DFFE_PP_/CLK, limit 650 ps
    PASS skew slow: 110.4 ps late (g_tile[6].u_sram_col.u_ram/clk to g_tile[4].u_tile/...), 83.5 ps early, limit 120 ps
    PASS liberty nereid_sova slow: 15592 arcs within the specification's 3%
    PASS liberty sova_tile slow: 2032 arcs within the specification's 3%
    PASS SLVT share macro, 8 tiles: 0.0% of 394,456 cells, limit 25%
    PASS LEF abutment: 1283 of 1283 west pins matched on the east edge, 2566 bus pins
    PASS stream: 300 words with rel_out_valid after 400 cycles of unknown samples
    PASS chain 7: 256 random bits out after 4460 flops, not inverted
    PASS hand-off files: 43 of 43 present

The Liberty views passed at TT and FF as well, at both levels, and the
four-state check passed on the RTL and both synthesized netlists in both
reset orders. The scan shift ran on the final netlists: the four tile
chains hold 1,846 to 1,848 flops, and the 16 top chains 4,457 to 4,460.

What changed since the last signed-off top
------------------------------------------

* The capture zeroes invalid reliability words behind stage A (075c02e),
  so the valid port no longer fans out to 640 gates. Flat timing at SS
  went from -3.8 ps to +11.8 ps.
* The views are written with the router timing the inputs of a gate that
  share a net one at a time, as sign-off does (liberty-4). The top's APB
  arcs went from 915 misses at SS to none.
* The top's scan segments follow the built clock tree (hold-1), which took
  the hold buffers on scan inputs from 13,273 to 438.
* M8 straps at 3.3 um a rail stand 1.05 um apart, which clears M8.S.8, and
  M9 straps at 5.4 um feed them (top-signoff-9).
* The outlines are fixed numbers in the flow settings, and the GDS is
  written without timestamps. CI's build of the same commit gave
  byte-identical GDS of both levels (tile sha256 b33cc3ed..., top
  b1e21eea...). The tile's DEF is the one of tile-signoff-3, and its GDS
  differs from that run's only in the date records that the old writer
  stamped.

========================================  ==========================  ==========================
Figure                                    before (top-signoff-8,      release-1
                                          checks-4, tile-signoff-3)
========================================  ==========================  ==========================
Tile setup SS / hold FF                   +27.1 / +8.8 ps             +27.1 / +8.8 ps
Top setup SS / hold FF                    +12.1 / +7.7 ps             +19.1 / +11.9 ps
Flat setup SS (func)                      -3.8 ps                     +11.8 ps
Flat insertion / skew at SS               626.2 / 115.1 ps            592.9 / 110.4 ps
Top Liberty arcs off by 3%, SS/TT/FF      915 / 935 / 934             0 / 0 / 0
Top synthesized cells                     34,042                      33,259
Top routed cells                          70,906                      57,592
Top cell area                             10,004 um2                  8,921 um2
Hold buffers ending on scan inputs        13,273 (1,137.8 um2)        438 (36.0 um2)
Other hold buffers                        7,503 (623.1 um2)           8,554 (716.2 um2)
Hold pads on the reliability bus          566 (41.3 um2)              none
Power in the workload (estimate)          325.5 mW                    324.9 mW
M8 straps                                 0.6 um at 2.4 um a rail     0.6 um at 3.3 um a rail
M9 straps                                 1.6 um at 10.8 um           1.6 um at 5.4 um
Static drop VDD / VSS, top                1.15% / 1.11%               1.34% / 1.32%
M8.S.8 markers in 276 windows             2,404                       0
Tile drop                                 0.62%                       0.62%
========================================  ==========================  ==========================

The hold counts come from ``make nereid_sova-hold-report`` on each routed
top. The other hold buffers grew by 1,051 because the reliability bus
inputs are now repaired like the sample bus, where 566 pads stood before.
The power hardly moved: the hold buffers that went drew about 1 mW in the
workload. Power and every path through an SRAM rest on the SRAMs'
typical-only views and assumed power, so those figures are estimates.

What was not run or stays limited
---------------------------------

* Sign-off's DRC ran the deck on 276 of the top's 1,380 windows and 36 of
  the tile's 110, which it draws. The other windows were not run.
* The top's GDS holds the standard cells that the tile uses twice, once
  from the tile's stream and once from the kit's, with identical shapes
  (found by the hand-off's GDS check). The SRAMs have no layout in the kit
  and stand in the GDS as empty references.
* The hand-off SDC files source sign-off's SDC procedures (``sdc.tcl``),
  so they need them to be read.
* The top's worst setup path (+19.1 ps) ends on a collector SRAM's data
  input, so it rests on the typical-only SRAM view.
