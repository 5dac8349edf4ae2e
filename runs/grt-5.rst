grt-5: clock tree leaf clusters of 20 um
========================================

grt-4's worst hold path ended at ``u_front_end1.data[0][250]_reg``, whose clock pin saw 356 ps of slew and 119 ps
of wire delay at FF. Its leaf net, ``clknet_leaf_34_clk_front_end1``, drove 21 registers on both sides of a band
memory, 47 um apart. The global router keeps only the tree's upper nets on M4 and above (a leaf net, one that
reaches registers, takes the signal layers), and its guides ran the net round the memory's south end on M2 and
M3. A count over grt-4's database found 10 of its 515 leaf nets with registers on both sides of a memory and 27
spanning over 30 um; the tree's clusters were allowed 50 um (``CTS_CLUSTER_DIAMETER``).

This run repeats grt-4 from the tree stage with clusters of 20 um at most (flow at 060e255), at 8 threads, beside
drt-3. The tree then has 536 leaf nets, 4 spanning over 30 um and 3 with registers on both sides of a memory,
all three beside the 8.4 um wide register files.

=====================================  ==========  ============  ===========
Figure, at SS for setup, FF for hold   cts         after GRT     grt end
                                       (placement  (route
                                       parasitics) parasitics)
=====================================  ==========  ============  ===========
setup WNS (ps)                         -49.7       -283.6        -125.0
setup TNS (ps)                         -27,535     -120,456      -20,437
hold WNS (ps)                                      -6.4          -8.2
hold TNS (ps)                                      -16           -21
slew violations                                    7,036         43
=====================================  ==========  ============  ===========

Against grt-4: hold at FF -8.2 ps (was -43.0), setup TNS -20.4 ns (was -29.3), setup WNS -125.0 ps (was
-70.4). Global routing ended with no overflow, wire length 1,250,658 um (grt-4: 1,243,778). Stage times: tree
8 minutes, cts 20, grt 74, sharing the machine with drt-3.

The worst setup paths now all start at ``u_sad.b_along_phase[1]_reg``, whose two bits select the phase of all
32 along-line filters, through six levels of fan-out buffers (up to 130 ps a level) to the ``high_sum``
registers; the clock skew on them is about 70 ps against, as before. A count of the violating endpoints by
start point in grt-4 and grt-5 finds four such registers behind almost all of them: ``b_along_phase``,
``d_template_buffer``, the front ends' ``held_buffer``, and the second front end's ``pair_beat`` (the list
select of the SAD window).

What follows: keep the 20 um clusters, and give each of those four registers copies near its loads (grt-6).
