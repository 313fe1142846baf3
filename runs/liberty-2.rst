liberty-2: the top's views against its layout
=============================================

``make -k liberty-check LIBERTY_LEVELS=nereid_sova LIBERTY_CORNERS=CORNER``,
one corner a run and two threads, with the check of commit 4f54efb, on the
views of the top of db90ad7 against its final netlist and the extraction of
top-signoff-6 (SS of top-signoff-5, the same layout). The tile's SS check
ran again with the same script (liberty-tile-4) and passed all 2,032 arcs;
the planted arc still failed it (liberty-test-2).

======  ==========================  ======================================
Corner  Arcs missing 3%             Worst by kind
======  ==========================  ======================================
SS      2,438 of 15,604             output 0.22%; setup 10.3%, hold 16.1%
                                    (APB); insertion, clk late, 8.2%;
                                    combinational 38.8% late, 96.4% early
TT      2,409 of 15,604             output 0.16%; setup 9.1%, hold 15.1%;
                                    insertion 6.7%; combinational 39.1%
                                    late, 89.5% early
FF      2,339 of 15,604             output 0.18%; setup 9.0%, hold 14.1%;
                                    insertion 6.3%; combinational 38.1%
                                    late, 96.9% early
======  ==========================  ======================================

At every corner 2,173 to 2,270 of the misses are combinational APB arcs
(address, write and select to read data and ``apb_slverr``), 123 or 124
arcs of the view have no path in the layout (``presetn`` against clk, and
outputs against both clocks), 41 are APB input setup and hold and 2 are
clk's late insertion.
The bus ports, which the macro's neighbours abut, agree within 0.22%. At
SS, from the run's log::

    output late: 2666 arcs, worst 0.22% (output late smp_out_data[191] fall against clk rise, view 720.82 ps, layout 719.25 ps, of 719.25 ps)
    combinational late: 2446 arcs, worst 38.84% (combinational late apb_addr[0] to apb_slverr rise, view 344.07 ps, layout 562.61 ps, of 562.61 ps)
    combinational early: 2446 arcs, worst 96.39% (combinational early apb_write to apb_rdata[17] rise, view 378.56 ps, layout 192.76 ps, of 192.76 ps)
    FAIL liberty nereid_sova slow: 2438 of 15604 arcs miss the specification's 3%, or stand on one side only

Before the fix the same SS check had 9,153 misses, with late figures near
650,000 ps taken between clk and pclk (checks-2).
