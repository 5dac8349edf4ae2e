drt-5: detailed route of grt-9
==============================

This run routes grt-9's database (merged flow with the supply grid of pdn-1, flow at 3619d26, RTL 679dc62) with
the detailed route stage at 14 threads, 40 iterations at most. It ended clean after 15 iterations, in 1 hour
34 minutes (5,632 s) with a peak of 36.9 GB, and the antenna check found nothing. Two other jobs of up to 4
threads ran on the machine for most of the time, so the 14 threads shared 15 cores with them.

==========  ==========  ==========  ==============  ==============
Iteration   drt-4       drt-5       drt-5 elapsed   drt-5 CPU
==========  ==========  ==========  ==============  ==============
0           28,416      28,567      20 min 25 s     3 h 32 min
1           6,374       6,416       26 min 19 s     4 h 26 min
2           5,163       6,226       17 min 37 s     2 h 53 min
3           382         535         9 min 30 s      1 h 28 min
4           36          147         3 min 6 s       15 min
5 to 13     8 to 0      59 to 6     9 min 6 s       14 min
14          (ended)     0           3 min 30 s      25 min
end         0 (at 8)    0 (at 14)   1 h 30 min      13 h 12 min
==========  ==========  ==========  ==============  ==============

Total wire 948,138 um (drt-4: 938,501), 972,654 vias. Per layer: M2 160,534, M3 258,350, M4 233,854, M5
108,048, M6 163,264 and M7 24,085 um.

The CPU time is drt-4's (13 h 12 min against 13 h 25 min), and 14 threads took it in 74% of drt-4's wall time
at 8 threads, a parallel efficiency of about 8.8. The memory rose from 30.6 GB after the first iteration to a
peak of 36.9 GB in the second, 3.8 GB over drt-4's at 8 threads, so each extra thread holds about 0.6 GB while
the whole die is ripped up. A full build with nothing else running stays within the machine's 48 GB; with the
detailed route running, other jobs must stay under about 8 GB together. The grid's M5 memory straps cost the
router nothing visible in the first iteration (28,567 markers against drt-4's 28,416). The last iterations
worked on fewer than 20 markers on M2 and M3 (end-of-line keep-outs, shorts and one spacing), which the
stubborn-tile iteration 14 cleared. Where on the die they sat was not looked at.

The detailed route stays under the 2 hours that a clean build allows it. The sign-off of this database is
signoff-3.
