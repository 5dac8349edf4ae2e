grt-3: the new floorplan from placement to global route
=========================================================

This run took the flow of b89167f from the floorplan, with the memories' pins on the M4 tracks (see drt-1),
through placement, the clock tree, setup repair and global route, at 8 threads. Every stage ended normally:
placement 15 minutes, tree 7, cts 17, grt 57.

=====================================  ==========  ==========  ============  ===========
Figure, at SS for setup, FF for hold   placement   cts         after GRT     grt end
                                       (ideal)     (placement  (route
                                                   parasitics) parasitics)
=====================================  ==========  ==========  ============  ===========
setup WNS (ps)                         -11.3       -37.3       -227.8        -76.7
setup TNS (ps)                         -320        -12,098     -109,612      -13,416
hold WNS (ps)                          24.3 (SS)               -16.8         -9.6
hold TNS (ps)                                                  -28           -26
slew violations                                                7,369         2
=====================================  ==========  ==========  ============  ===========

Global routing ended with no overflow::

   Total          6946669       1895616           27.29%             0 /  0 /  0

Hold repair on placement parasitics found 4,637 endpoints, most of them scan inputs, and stopped with
RSZ-0064 (unable to repair all hold checks within margin) at -37.6 ps, having inserted 3 buffers and resized 85
cells. On route parasitics hold came out at -9.6 ps, from ``enable_sad_reg`` to ``u_front_end1.pair_valid_reg``.

The worst setup paths run from ``u_sad.b_along_phase[0]_reg`` to the along filters' ``high_sum`` registers, as in
grt-2: the phase select fans out to every tap term of 32 filters.

What follows: detailed routing of this database (drt-2).
