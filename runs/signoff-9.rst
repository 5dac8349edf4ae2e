signoff-9: the clean make signoff of both releases
==================================================

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of c698536 with an empty build folder, started at 19:18:45
on this 15-core, 48 GB machine with nothing else running. The one command built release 1.0 from synthesis to
its GDS and views, applied ECO 1 to 1.0's routed database, built the ECO's GDS and views, and signed off both
configurations with every check of the project's own. It ran to its end without a stop in
4 h 22 min 46 s, and ended in ``MAKE SIGNOFF PASS``. This is the run that signs release 1.1 off.

Schedule and times
------------------

The Makefile runs four parts one after the other, so that the router's 35 GB never meets a sign-off and the two
sign-offs never meet each other (6e43e2e). Times are from the stages' own lines and the files' times, at
14 threads (synthesis 1, sign-off command 8):

====  ===================================================  ========  ===============  ==============
Part  Stage                                                Start     Time             Peak memory
====  ===================================================  ========  ===============  ==============
1     Synthesis                                            19:18:45  2 min 10 s       0.44 GB
1     Floorplan, grid, placement, layout and mode checks   19:20:55  9 min 50 s       1.51 GB
1     Clock tree, cts                                      19:30:45  6 min 33 s       1.89 GB
1     Global route with hold, slew and setup repair        19:37:18  18 min 56 s      3.13 GB
1     Detailed route (8 iterations, 0 violations)          19:56:14  49 min 38 s      35.14 GB
1     1.0's ECO: extraction, repair, reroute, report       20:45:52  40 min 33 s      34.99 GB
2     ECO 1 stage, 1.0's routed database to the ECO's GDS  21:26:25  51 min 25 s      35.66 GB
2     beside it: 1.0's worst paths, fill, GDS and views    21:26:25  28 min 34 s      2.65 GB
3     ECO 1 sign-off (``scripts/signoff.sh``)              22:17:51  50 min 5 s       29.2 GB in all
3     beside it: ECO 1's views                             22:17:51  21 min 24 s      2.65 GB
4     Release 1.0 sign-off (``scripts/signoff.sh``)        23:07:56  33 min 35 s      33.4 GB in all
      Whole run                                            19:18:45  4 h 22 min 46 s  38.2 GB in all
====  ===================================================  ========  ===============  ==============

The machine's used memory, sampled every 30 s, peaked at 38.2 GB at 21:49, in the ECO's route beside 1.0's
timing models. Release 1.0's build up to its routed ECO database takes 2 h 8 min, detailed routing 50 minutes of
it. The ECO stage and the two sign-offs after it take 2 h 15 min and set the rest: the ECO stage's route (33
minutes), then the ECO's idle power check (gate-level simulation and power analysis, 50 minutes beside the ECO's
views and, for its last 13 minutes, the views read-back below, against 35 minutes for the sign-off command),
then 1.0's sign-off command and idle power check (33 minutes each, side by side). The run is under the six hours
that a working session allows by 1 h 37 min. The sign-off rows give the machine's used memory, since each holds
the command, its tools and the idle power build at once.

Release 1.0
-----------

Every database up to the routed one repeats signoff-8's: the synthesized netlist and the cts database are
equal byte for byte (the placed database differs in a few bytes only, as two equal runs' databases do), the
global route's log differs only in its run times, and the detailed route went through 23,490, 3,825, 3,329,
152, 23, 7, 7 and 0 markers, as in signoff-7 and signoff-8 and on the other machine. 1.0's own ECO stage gave
setup 13.5 ps at SS and hold 5.8 ps at FF in its report. Release 1.0's sign-off::

   SIGNOFF PASS agartala_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   slack setup/func/SS pass 0.013494 ns (at least 0), u_front_end1.g_beat_copy[26].beat_copy_reg/QN to u_sad.across_sum[1][92]_reg/D
   slack hold/func/FF pass 0.00667 ns (at least 0), pair_first[42]_reg/QN to u_sad.history[0][194]_reg/D
   electrical slew/func/SS pass 0 pins over; worst _084039_/A2 0.3198 ns (at most 0.32)
   MAKE SIGNOFF PASS agartala_tmr

with scan shift through every chain, the clock tree (register skew 95.0, 80.6 and 73.2 ps at SS, TT and FF,
insertion 420.5 ps), SLVT share 9.7%, the reset check and idle power 5.8% (1.9439 of 33.7689 mW) passed.

ECO 1
-----

The ECO stage printed the counts of signoff-8, step for step::

   eco1: margin repair: 21 drivers to a faster flavour, 0 sized up in place, 0 left ()
   eco1: cells added 112, resized 0, moved 0, removed 16; 228 nets touched
   eco1: sites: 112 cells, 98 moved from the legalized place by 241272 in all; neighbour nets near them 204 before, 10 after (counted per cell); 10 nets near them after
   eco1: 228 nets touched, 116 wires dropped and routed again globally
   eco1: 0 DRC markers after the route, in 1 attempts
   eco1: swap: 4 cells to a faster flavour (input390, eco1_cell_79, eco1_cell_74, eco1_cell_88)

The route went through 724, 102, 90, 3, 3 and 0 markers. Step times: margin 361 s, edit 55 s, route 1,971 s
(35.66 GB), report 282 s, swap 259 s, fill, final database and GDS 2 min. The stage took 51 minutes from 1.0's
routed database to the ECO's GDS, under its aim of an hour, with 1.0's fill, GDS and views beside it (signoff-8,
alone: 50 minutes). The route sets it. The ECO's sign-off::

   SIGNOFF PASS agartala_tmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   slack setup/func/SS pass 0.012192 ns (at least 0), res_ready to res_data[54]_reg/D
   slack hold/func/FF pass 0.006704 ns (at least 0), pair_first[42]_reg/QN to u_sad.history[0][194]_reg/D
   electrical slew/func/SS pass 0 pins over; worst _083737_/B 0.3012 ns (at most 0.32)
   goals nets_rerouted pass 320 (at most 320)
   MAKE SIGNOFF PASS agartala_tmr_eco1

with scan shift through every chain, the clock tree (register skew 95.0, 80.6 and 73.3 ps at SS, TT and FF,
insertion 420.6 ps), SLVT share 9.7%, the reset check and idle power 5.8% (1.9452 of 33.7970 mW) passed.
``runs/signoff.csv``, which ``--record`` rewrote for both configurations, came out equal to signoff-8's.

Results
-------

===============================  ==================  ==================  ==================  =============
Figure                           1.0 (signoff-6)     1.0 rebuilt         1.1                 Limit or goal
===============================  ==================  ==================  ==================  =============
sign-off command, checks passed  PASS, 29            PASS, 29            PASS, 30            SIGNOFF PASS
cells added / removed / moved    -                   -                   112 / 16 / 0        160 / - / 0
cells resized (faster flavour)   -                   -                   22 (21 + 1 swap)    -
nets rerouted                    -                   -                   320                 320 (goal)
setup at SS                      10.7 ps             13.5 ps             12.2 ps             0
hold at FF                       3.6 ps              6.7 ps              6.7 ps              0
worst slew at SS                 319.1 ps            319.8 ps            301.2 ps            320 ps
worst load                       15.8 fF             17.1 fF             17.1 fF             23.04 fF
port skew, func / shift          26.2 / 39.6 ps      26.3 / 36.4 ps      26.2 / 36.3 ps      42.1 / 250 ps
VSS drop                         1.93%               1.93%               1.93%               2.4%
power at SS                      108.4 mW            108.4 mW            108.5 mW            -
cell area                        10,502 um2          10,502 um2          10,518 um2          -
register skew SS / TT / FF       98.0 / 83.3 / 75.7  95.0 / 80.6 / 73.2  95.0 / 80.6 / 73.3  120 ps
idle against full load power     5.8%                5.8%                5.8%                15%
SLVT share                       9.7%                9.7%                9.7%                35%
===============================  ==================  ==================  ==================  =============

The rebuild and the ECO are both signoff-9; register skew in ps. Every figure equals signoff-8's, whose two
memory stops changed nothing in the results. The three new cells and the start cell that the swap step moved to
a faster flavour lie on the new result load paths, where the worst setup path of 1.1 runs (``res_ready`` to
``res_data[54]_reg/D``, 12.2 ps); 1.0's worst setup path is in the SAD array
(``u_front_end1.g_beat_copy[26].beat_copy_reg`` to ``u_sad.across_sum[1][92]_reg/D``), and the worst hold path
of both is ``pair_first[42]_reg`` to ``u_sad.history[0][194]_reg/D`` at FF.

Hand-off views
--------------

The recipe of ``make eco1-views-check`` read the ECO's views back against this run's sign-off report, beside
the ECO's idle power check and the start of release 1.0's sign-off::

   readback top shift FF: abstract and model agree with the block, none of its figures better than the block's
   readback gds: matches the abstract
   VIEWS READBACK PASS
   lef compare: 496 and 496 pins, outline FOREIGN agartala_tmr 0 0 ; CLASS BLOCK ; SIZE 282 BY 188 ;
   LEF COMPARE PASS

Of the 42 port groups compared in every mode and corner, no model figure read better than the block's (at worst
+0.00 ps). ``make eco1-port-paths``, run after the sign-off on this build, rebuilt no stage and gave the tag
fields' slacks of the integration notes, equal to signoff-8's (``cmd_data[51:48]`` setup 183.2 ps at SS, hold
38.0 ps at FF; ``res_data[55:52]`` setup 191.7 ps at SS, hold 79.8 ps at FF). ``make eco1-picture`` drew
``doc/layout_eco1.png`` again, equal pixel for pixel to signoff-8's picture.

What was not run
----------------

``make eco1-views-check`` ran as its recipe's commands, with the Makefile's settings, and not as the make
target, so that no second make worked in the build folder while the run was signing 1.0 off. ``make
views-check`` of release 1.0's views was not run on this build: they are written with ideal model arcs, as
signed off in 1.0, and the stricter read-back fails on them (README, open items). CI does not run the flow past
placement; ``.ci/run`` from a clean clone of 73fb326, the commit that records this run, with an empty home
folder and nothing else running, passed in 12 min 33 s.
