grt-9: the merged flow with the new supply grid
===============================================

This run repeats grt-8 from the grid stage with the supply grid of pdn-1 (memory straps of their own every
1.08 um, both rails interleaved on M8 and M9), flow at 85c1b1d (RTL 679dc62), 8 threads. It is the database that
the next detailed route should take: its build folder holds every stage up to global route, keyed on that
commit's inputs.

=============================  ============  ============
Figure at global route end     grt-8         grt-9
=============================  ============  ============
setup WNS at SS (scaled est.)  -49.8 ps      -55.0 ps
setup TNS at SS                -8.1 ns       -10.3 ns
hold WNS (both corners)        5.1 ps        5.0 ps
slew / capacitance violations  18 / 0        2 / 0
overflow                       0             0
routing resources              6,944,669     6,818,018
wire                           1,099,343 um  1,093,242 um
hold buffers in the design     4,529         4,569
=============================  ============  ============

The memory straps take 1.8% of the global router's resources, and routing stays without overflow at 24% use.
Before its repair the run read -238.1 ps and -126.1 ns. The worst path is grt-8's, from the second front end's
select copy 2 through its fan-out buffers into ``pair_first``. The hold repair on placement parasitics again
stopped at -57.8 ps with three endpoints left (RSZ-0064); the pass on route parasitics met hold.

Placement and its checks passed (macros legal, supplies connected, every mode's constraints matching the
design), and on its placed database the floorplan and scan check passed 6 of 6 (16 chains hold all 10,340
scan flops) and ``signoff run --early`` passed. Stage times: grid 130 s, placement 337 s, tree 338 s, cts
172 s, global route 2,307 s (peak 3.24 GB).

Not run: detailed routing, extraction, the sign-off command's drop check on this grid, and the per-mode hold
report.
