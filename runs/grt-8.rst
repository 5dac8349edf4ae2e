grt-8: the merged flow at global route
======================================

This run takes the flow at 92be03c (RTL 679dc62) from placement to global route at 8 threads, with the
floorplan and the supply grid of grt-7: the clock tree of cts-2 (port buffer, BUFx16f), the scan chains, port
buffers and hold repair of grt-8s, the global route estimate scaled to the routed extraction (estimate-1) and the
second hold pass at a 5 ps margin. Because of the scaling, its setup figures read about as extraction after
detailed routing would, where grt-7's read 33 to 74 ps too well.

=============================  ====================  ============
Figure at global route end     grt-7 (scaled, est.)  grt-8
=============================  ====================  ============
setup WNS at SS                -93.3 ps              -49.8 ps
setup TNS at SS                -51.6 ns              -8.1 ns
hold WNS (both corners)        -63.4 ps (unscaled)   5.1 ps
slew / capacitance violations  0 / 0 (unscaled)      18 / 0
overflow                       0                     0
wire                           1,084,673 um          1,099,343 um
hold buffers in the design     5,376                 4,529
=============================  ====================  ============

The grt-7 column is that database read with the scaled estimate (estimate-1), except where marked. Before its
repair, grt-8 read -293.8 ps and -140.4 ns with 6,816 slew violations; ``repair_design`` inserted 767 buffers and
``repair_timing`` (25% of 2,127 failing endpoints) took it to the figures above. Stage times: placement 286 s,
tree 316 s, cts 145 s, global route 2,179 s (peak 3.20 GB).

The worst path runs from a front end's select copy (``u_front_end1.g_select_copy[2].buffer_select_copy_reg``)
through two fan-out buffers, a NAND2x1 and an OA21x2 that drives 30.5 fF with 178 ps of slew, into the adder and
compare chain of ``pair_second[224]_reg``.

The hold repair on placement parasitics stopped after one round at -57.8 ps with 3 endpoints left (RSZ-0064),
having added 4,494 buffers; the second pass, on route parasitics, added 50 and met hold at 5.1 ps.

Not run: detailed routing, extraction and sign-off; the hold of each mode at SS, TT and FF in OpenSTA
(``scripts/mode_hold.sh``). grt-9 repeats this run with the new supply grid.
