signoff-6: make signoff from an empty build folder
===================================================

``SIGNOFF_RECORD=1 make -j2 signoff`` in a fresh clone of 42ce15e (RTL 4fc7820) whose ``build`` folder was
empty, so every stage from synthesis to the views was built in this run. The design and flow files of 42ce15e
are those of 630b26d, which signoff-5 signed off with its stages up to detailed routing taken from the build
cache. The run took 4 hours 2 minutes of wall time on this 15-core, 48 GB machine with nothing else of weight
running, with 37.4 GB in its largest process (``/usr/bin/time``), and ended in ``MAKE SIGNOFF PASS``::

   SIGNOFF PASS agartala_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_cycles_per_block=233.4 bench_latency_cycles=250 synth_cells=71260 die_area_um2=53016
   core_area_um2=50141 cell_area_um2=10502 wire_length_um=8.1761e+05 power_mw=108.45 period_ns=0.842
   setup_slack_ns=0.010656 hold_slack_ns=0.003588 timed_endpoints=62815 exceptions=16 excepted_endpoints=104
   IDLE POWER PASS
   signoff: SIGNOFF PASS
   MAKE SIGNOFF PASS

Stage times
-----------

Each time runs from the end of the stage before, by the stages' own lines and the files' times.

==================================================  ===========  ==============  =======
Stage                                               Time         Peak memory     Threads
==================================================  ===========  ==============  =======
Synthesis                                           2 min 11 s   0.43 GB         1
Floorplan, grid, placement, layout and mode checks  10 min 0 s   1.51 GB         14
Clock tree, cts                                     7 min 8 s    1.89 GB         14
Global route with hold, slew and setup repair       22 min 13 s  3.13 GB         14
Detailed route (9 iterations, 0 violations)         61 min 26 s  35.69 GB        14
ECO: extraction, repair, reroute, report, paths     48 min 27 s  35.47 GB        14
Fill, final database, GDS, views                    13 min 13 s  2.65 GB         8
``scripts/signoff.sh``                              77 min 43 s  not measured    8 + 4
Total                                               4 h 2 min    37.4 GB
==================================================  ===========  ==============  =======

Synthesis to global route ran at 14 threads, not at the 8 that ``flow/settings.mk`` then set, because make
passes a target's own variables to its prerequisites, and the detailed route's thread count reached every stage
before it. grt-13, built with ``make grt``, ran the same stages at 8 threads, and its tree, cts and global route
logs equal this run's line for line except the times, so the thread count changed no result. The Makefile now
keeps those counts private to the detailed route and the ECO stage, and every stage runs at 14 threads. With
that flow (b0ec25c), ``make views`` on a copy of this run's build up to the ECO stage rebuilt the worst paths,
fill, the final database, the GDS and the views at 14 threads in 30 minutes (the models one corner after the
other, 12 minutes each). The final netlist, the final SPEF and every view equal this run's, except for the SPEF
date lines and the GDS time stamps.

``scripts/signoff.sh`` took 78 minutes against 52 in signoff-5. The idle power check's Verilator build of the
netlist took 2,731 s (1,780 s in signoff-5) and its workload simulation 1,021 s (725 s), because both ran
beside the sign-off command's checks this time.

Same result as signoff-5
------------------------

Every figure of the command, every line of the clock tree measurement and the idle power figures (1.9471 mW idle
against 33.7711 mW, 5.8%) are those of signoff-5. The detailed route passed through the same violation counts
(23,861, 4,176, 3,211, 172, 14, 6, 5, 5, 0), and the ECO stage's report gives the same 10.7 ps setup, 5.0 ps hold
at FF and no slew or capacitance violation. The global route and detailed route databases have the same size as
signoff-5's and differ in a few hundred bytes (2,066 and 739) from offset 589,041 on. The hand-off views equal
signoff-5's byte for byte (the LEF, both netlists, both Liberty models and the twelve SDC files), except for the
date line of each SPEF and the time stamps of the GDS, whose records are otherwise equal. The read-back of
signoff-5's views (VIEWS READBACK PASS) therefore holds for these; ``make views-check`` was not run again.
