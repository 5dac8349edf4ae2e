grt-4: the bus-port synthesis from synthesis to global route
=============================================================

This run took the synthesis of trial-1's second netlist (bus ports kept, unpacked arrays mapped to flops first)
through the floorplan, placement, the clock tree, setup repair and global route, at 8 threads. Every stage ended
normally: placement 12 minutes, tree 6, cts 9, grt 77. It has not been routed in detail: drt-2 held 30 GB of
this machine's 48 throughout.

=====================================  ==========  ==========  ============  ===========
Figure, at SS for setup, FF for hold   placement   cts         after GRT     grt end
                                       (ideal)     (placement  (route
                                                   parasitics) parasitics)
=====================================  ==========  ==========  ============  ===========
setup WNS (ps)                         -96.4       -41.3       -351.5        -70.4
setup TNS (ps)                         -1,913      -20,392     -141,870      -29,305
hold WNS (ps)                          24.6 (SS)               -40.0         -43.0
hold TNS (ps)                                                  -153          -149
slew violations                                                6,970         29
=====================================  ==========  ==========  ============  ===========

Global routing ended with no overflow::

   Total          6946727       1876723           27.02%             0 /  0 /  0

At placement the worst path ran from ``u_front_end0.held_buffer_reg`` through a chain of BUFx2 fan-out buffers
to the top's ``pair_first`` and ``pair_second`` registers; the clock tree stage's repair took it up, and after it
the worst paths end at the SAD array's ``across_sum`` and ``high_sum`` registers, as in grt-3. Hold repair inserted
985 buffers on placement parasitics and met its 15 ps margin there, but hold on route parasitics is -43.0 ps,
from ``band_write_data[140]_reg`` to ``u_front_end1.data[0][250]_reg``, against -9.6 ps in grt-3.

The scan chains of this netlist passed the layout check (16 chains, 10,305 flops) and the scan shift simulation,
and the netlist after the clock tree passed size, structure, crossings, equiv and gatesim in a trial run of
``signoff --only`` with [files] pointed at it.

What follows: detailed routing; the hold misses on route parasitics call for hold repair after global route or
in the ECO stage.
