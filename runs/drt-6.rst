drt-6: detailed route of grt-13
===============================

This run routes grt-13's database (flow at 6939c08, RTL 4fc7820: the grt-10 RTL, the pdn-2 grid, the grt-11
tree and the memories clocked 40 ps after their drivers) at 14 threads, 40 iterations at most, with nothing else
running on the machine but short single-thread probes. It ended clean after 9 iterations, in 52 minutes
(3,151 s) with a peak of 35.7 GB, and the antenna check found nothing.

==========  ==========  ==========  ==============  ==============
Iteration   drt-5       drt-6       drt-6 elapsed   drt-6 CPU
==========  ==========  ==========  ==============  ==============
0           28,567      23,861      15 min 13 s     3 h 9 min
1           6,416       4,176       17 min 8 s      3 h 30 min
2           6,226       3,211       9 min 4 s       1 h 50 min
3           535         172         4 min 29 s      50 min
4           147         14          58 s            6 min
5 to 7      59 to 6     6 to 5      25 s            1 min
8           6           0           1 min 18 s      15 min
end         0 (at 14)   0 (at 8)    48 min 43 s     9 h 42 min
==========  ==========  ==========  ==============  ==============

Total wire 817,591 um (drt-5: 948,138), 874,628 vias (972,654). Per layer: M2 149,947, M3 239,176, M4
197,876, M5 85,793, M6 130,352 and M7 14,444 um.

Global route gave 951,838 um for this design and 1,093,242 um for drt-5's (grt-9), so both routed about 14%
shorter than their guides. The drop against drt-5 came with grt-10's RTL, whose global route already read
941,023 um, and it is mostly on M4 and M6. The first iteration left 17% fewer markers, and the router needed
27% less CPU time than drt-5 at a peak 1.2 GB lower.

The sign-off of this database is signoff-4.
