eco1-1: the router's schedule for an ECO on the routed database
================================================================

In release 1.0's ECO stage the reroute of 46 nets took 31 minutes, 24 of them in the router's first two passes
(11 min 59 s and 11 min 49 s at 14 threads, 32 GB). Only the third and fourth passes, which work around the
markers that the first two leave, took about a minute each. The question was whether a first pass that rips up
only the nets without wires, followed at once by passes around its markers, would route an ECO in less.

The test ran on a copy of 1.0's routed database with the wires of the 26 nets of the result unit's tag and
result registers dropped and routed again globally, at 8 threads, beside other sessions. The router was driven
a pass at a time (``detailed_route -single_step_dr`` and ``drt::detailed_route_step_drt``)::

   init 349 s
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 128.
   [INFO DRT-0267] cpu time = 02:15:09, elapsed time = 00:18:32, memory = 31524.10 (MB), peak = 33810.09 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 128 violations.
       elapsed time = 00:01:41, memory = 33048.34 (MB).

A second try, with the marker pass in the other rip-up mode, took 13 min 3 s for the first pass (2 h 22 min of
CPU, 35.6 GB) and again covered a tenth of the die in 1 min 49 s of the second. Both were stopped there.

==================================  ===================  ==================  ==================
First pass                          1.0's ECO, stock     rip-up of unrouted  rip-up of unrouted
==================================  ===================  ==================  ==================
threads                             14                   8                   8
nets without wires                  42                   26                  26
time                                11 min 59 s          18 min 32 s         13 min 3 s
CPU time                            2 h 24 min           2 h 15 min          2 h 22 min
markers left                        238                  128                 128
peak memory                         36.0 GB              33.8 GB             35.6 GB
==================================  ===================  ==================  ==================

The cause is that every pass builds a routing window over each 7 x 7 gcells of the die and loads every net's
shapes into it, whether or not the window holds a net to route, so a pass costs the same for 26 nets as for
70,000. Ripping up fewer nets saved no CPU time. The ECO stage therefore keeps the router's stock schedule, and
its time is about 4 minutes of pin access and two whole-die passes, whatever the size of the change. What would
shorten it is a router session that holds only the touched nets as routable, with every other wire as a fixed
shape; that was not tried.
