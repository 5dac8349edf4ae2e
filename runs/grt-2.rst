grt-2: global route with hold repaired first
=============================================

This run took cts-1's database through the global route stage of e2b3e2b, which repairs hold on placement
parasitics with SS and FF loaded before routing (see grt-1). It ended normally in 59 minutes at 8 threads, and
its database is the starting point of detailed routing.

Hold repair inserted 2,326 hold buffers in a few minutes, most of them on scan inputs, and brought hold to
+15 ps at FF on placement parasitics::

   [INFO RSZ-0046] Found 5553 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2326 hold buffers.

The global route again ended with no overflow after ten extra iterations::

   Total          6946603       1902262           27.38%             0 /  0 /  0

=====================================  ==========  ============  ===========
Figure, route parasitics               after GRT   after setup   stage end
                                                   repair (25%)
=====================================  ==========  ============  ===========
setup WNS at SS (ps)                   -224.5      -21.8         -69.3
setup TNS at SS (ps)                   -72,315     -2,315        -6,595
hold WNS at FF (ps)                    -10.8                     -11.5
hold TNS at FF (ps)                    -318                      -312
slew violations                        7,411                     13
=====================================  ==========  ============  ===========

The incremental reroute after setup repair cost 48 ps. The worst paths at the end run from
``u_sad.b_along_phase[0]_reg`` to the SAD array's ``high_sum`` registers. The worst hold paths are 8 to 12 ps short,
inside the SAD array's filters and between the two front ends' data registers, on route parasitics that were not
used for the hold repair.

What follows: detailed routing of this database, then the ECO stage with repair on extracted parasitics for the
last setup and hold misses, and the full sign-off run.

Not run: detailed route, extraction, sign-off.
