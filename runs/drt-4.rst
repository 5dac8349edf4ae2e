drt-4: detailed route of grt-7
==============================

This run routes grt-7's database (select copies of 679dc62, leaf clusters of 20 um, 1 um gap between the stacked
band memories) with the detailed route stage at 8 threads, 40 iterations at most (flow at 594f39e). It ended
clean after 8 iterations, in 2 hours 2 minutes (7,342 s) with a peak of 33.1 GB (32.3 GB by the stage's own
count), and the antenna check found nothing. drt-3 had taken 4 hours 23 minutes and kept four markers.

==========  ==========  ==========  ==============  ==============
Iteration   drt-3       drt-4       drt-4 elapsed   drt-4 CPU
==========  ==========  ==========  ==============  ==============
0           37,506      28,416      38 min 52 s     4 h 30 min
1           13,575      6,374       39 min 31 s     4 h 47 min
2           12,870      5,163       19 min 58 s     2 h 27 min
3           2,421       382         9 min 25 s      1 h 05 min
4           1,208       36          1 min 47 s      10 min
5 to 7      877 to 419  8, 7, 7     2 min           3 min
8           324         0           3 min 1 s       22 min
end         4 (at 64)   0 (at 8)    1 h 54 min      13 h 25 min
==========  ==========  ==========  ==============  ==============

Total wire 938,501 um (drt-3: 1,092,304), 962,679 vias. Per layer: M2 161,461, M3 248,374, M4 229,634, M5 111,839,
M6 164,919 and M7 22,272 um. The four M4 spacing markers of drt-3 are gone: the gap leaves the lowest read data
pin of each upper band memory 1.06 um above the memory below.

What took the time: the first two iterations each route the whole die and take about 4.6 CPU hours, the third
2.5. At 8 threads the parallel efficiency was about 7 (4 h 30 min of CPU in 38 min 52 s). The memory sits at
28 to 29 GB from the first iteration on and does not follow the iteration's work, so it is held by the
design's own data, not by the threads. Iteration 0 left fewer markers than drt-3's (28,416 against 37,506, most
of them M2 end-of-line keep-outs and shorts again), and the routed wire is 14% shorter than drt-3's.

What follows: the flow now gives detailed routing 14 threads (``THREADS_DRT``), since it runs alone in a full
build; at drt-4's CPU time that is about 1 h 10 min. Its memory at 14 threads was not measured. The sign-off of
this database is signoff-2.
