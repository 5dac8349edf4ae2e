drt-2: detailed route of the new floorplan
==========================================

This run routes grt-3's database with the detailed route stage of 0b30b7e (M2 to M7, clock on M4 to M7,
64 iterations at most, 8 threads). Pin access ended in 6 minutes with no DRT-0073, so the memories' pins, now on
the M4 tracks, all have access points (see drt-1).

The router held about 30 GB (peak 34 GB) from its first pass on, so no second routing run fits beside it on this
machine. Violations by pass:

=========  ==========  =================
Iteration  Violations  Time (minutes)
=========  ==========  =================
0          38,919      33
1          14,948      43
2          14,636      34
3          2,784       22
4          1,611       8
5          1,277       7
6          867         5
7          682         5
8          635         7
9          493         9
10         391         13
=========  ==========  =================

The first three passes rip up and reroute the whole die. After the first, most violations were end-of-line
keep-outs and shorts on M2 to M4 (M2: 9,003 keep-outs and 3,384 shorts), spread over the die rather than at
the memories' pin edges.

Iterations 9 and 10 shared the machine with a CI run. The run had not ended when the session stopped, and a
stop ends every run, so its database was not written; none of the later stages ran on it.

What follows: route the database of this commit's synthesis (grt-4). The first three passes took 110 minutes
and the second and third gained little, so the rest of the time comes from the incremental passes.
