grt-7: a gap between the stacked band memories
==============================================

drt-3's four remaining markers sit where the lowest read data pin of each upper band memory meets the
obstruction of the memory below it, which it abutted. This run repeats grt-6 from the floorplan with the lower
memory of each bank one micron lower (``BAND_MEMORY_GAP``, flow at the commit that adds it, RTL 679dc62), at 8
threads. The pin of the first list's ``buffer0`` bank 1 now lies 1.06 um above the memory below (that memory's
top edge moved from y = 138.144 to 137.136 um).

=====================================  ==========  ==========  ============  ===========
Figure, at SS for setup, FF for hold   placement   cts         after GRT     grt end
                                       (ideal)     (placement  (route
                                                   parasitics) parasitics)
=====================================  ==========  ==========  ============  ===========
setup WNS (ps)                         -12.4       -7.4        -153.0        -22.0
setup TNS (ps)                         -24         -62         -43,753       -1,675
hold WNS (ps)                          23.4 (SS)               -63.4         -63.4
hold TNS (ps)                                                  -210          -232
slew violations                                                6,013         0
=====================================  ==========  ==========  ============  ===========

Global routing ended with no overflow and 1,084,673 um of wire. Stage times: placement 3 minutes, tree 6, cts 5,
grt 36.

Setup is close to grt-6's (-22.0 ps against -19.6), the worst paths now from a front end's read data register to
the top's ``pair_second`` registers. Hold is worse: the hold repair on placement parasitics stopped (RSZ-0064)
with one scan endpoint, ``u_writer.pending[1]_reg/SI``, at -124.5 ps, after 17 buffers and 89 resizes (grt-6:
931 buffers), and on route parasitics the worst hold path runs from ``u_sequencer.band_ready_seen[0]_reg`` to
that pin (-57.4 ps), a scan connection between two gated clock domains.

What follows: detailed routing of this database, with hold repair on the routed parasitics in the ECO stage,
since the repair on placement parasitics can stall on one scan endpoint and leave the rest.
