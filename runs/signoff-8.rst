signoff-8: the clean make signoff of both releases, out of memory twice
=======================================================================

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of d10a972 with an empty build folder, started at 13:18 on
this 15-core, 48 GB machine with nothing else running. Release 1.0 was built from synthesis to its routed
database as in signoff-6. Then the run ran out of memory twice, in the part where the ECO stage and the
sign-offs overlap: the kernel killed the ECO's route at 16:22, and after the schedule was changed and the run
resumed in the same build folder, it killed the ECO's sign-off command at 17:21. So this is not the one
uninterrupted ``make signoff`` from an empty build folder that 1.1's sign-off asks for, and 1.1 is not signed off
by it. The Makefile now runs the ECO stage and the two sign-offs so that no two of the large jobs meet.

Release 1.0, from an empty build folder
---------------------------------------

Stage times at 14 threads (synthesis 1), from the stages' own lines and the files' times:

==================================================  ===========  ==============
Stage                                               Time         Peak memory
==================================================  ===========  ==============
Synthesis                                           3 min 6 s    0.45 GB
Floorplan, grid, placement, layout and mode checks  14 min 38 s  1.51 GB
Clock tree, cts                                     10 min 35 s  1.89 GB
Global route with hold, slew and setup repair       31 min 50 s  3.13 GB
Detailed route (8 iterations, 0 violations)         60 min 38 s  35.63 GB
ECO: extraction, repair, reroute, report            38 min 4 s   34.95 GB
Worst paths, fill, final database, GDS, views       20 min 1 s   2.65 GB
To 1.0's views                                      2 h 59 min
==================================================  ===========  ==============

The placed database equals signoff-6's byte for byte and the cts database equals signoff-7's (the cell
mirroring ends at 694,173.1 um of wire length, signoff-6 at 694,172.9). The detailed route went through 23,490,
3,825, 3,329, 152, 23, 7, 7 and 0 markers: signoff-7's first two counts and the release check's on the other
machine. The 1.0 ECO stage repaired 33 slew violations (5 cells added, 12 resized, 1 to a faster flavour, 47
nets touched, reroute 1,710 s) and its report gave setup 13.5 ps at SS and hold 5.8 ps at FF.

First stop: the ECO's route beside 1.0's sign-off
-------------------------------------------------

The run's third part, ``make -j3 signoff-eco1 signoff-release eco1-views``, started 1.0's fill, GDS and views,
the ECO stage, and at 16:17, as soon as 1.0's views were written, 1.0's sign-off. The ECO's route had reached
33 GB; 1.0's sign-off command, its idle power build and its own checks added up to 14 GB within five minutes,
and at 16:22 the kernel killed the route (35.2 GB resident). The remaining jobs were stopped by hand. 4e23fc3 changed the
target so that the ECO stage runs beside 1.0's fill, GDS and views only (``make -j2 eco1-final views``), with
both sign-offs and the ECO's views after it.

The run was resumed at 16:23 at 4e23fc3 with ``SIGNOFF_RECORD=1 make signoff`` in the same build folder. Every
stage of 1.0 kept its database, since the keys of their inputs had not changed, and the ECO stage ran from its
start on signoff-8's routed 1.0 database::

   eco1: margin repair: 21 drivers to a faster flavour, 0 sized up in place, 0 left ()
   eco1: cells added 112, resized 0, moved 0, removed 16; 228 nets touched
   eco1: sites: 112 cells, 98 moved from the legalized place by 241272 in all; neighbour nets near them 204 before, 10 after (counted per cell); 10 nets near them after
   eco1: 0 DRC markers after the route, in 1 attempts
   eco1: swap: 4 cells to a faster flavour (input390, eco1_cell_79, eco1_cell_74, eco1_cell_88)

The route went through 724, 102, 90, 3, 3 and 0 markers (eco1-4: 707, 98, 73, 4, 4, 0). The report step gave
setup 11.4 ps at SS and hold 5.9 ps at FF after the swap, with no slew or capacitance violation. Step times:
margin 383 s, edit 64 s, route 1,855 s (35.60 GB), report 262 s, swap 257 s. From 1.0's routed database to the
ECO's GDS the stage took 50 minutes (16:23:45 to 17:13:44), under its aim of an hour, on an idle machine.

Second stop: the two sign-offs side by side
-------------------------------------------

At 17:14 both sign-offs started, beside the ECO's views. Each sign-off command ran eight tools at a time and
held 7 GB itself, and each idle power check built its Verilator model (3.3 GB); the machine's memory reached
48.1 GB, and at 17:21:45 the kernel killed the ECO's sign-off command (7.9 GB resident), after its equivalence
group had passed. Seconds later release 1.0's sign-off command and its tools were paused (SIGSTOP) and resumed
within the same minute when the memory had come down; its tools' time-outs are four hours (``patience = 4``). The
ECO's scan shift, clock tree, SLVT and reset checks, which ``scripts/signoff.sh`` runs beside the command, passed
(17:20 to 17:29).

Release 1.0's sign-off then ended::

   SIGNOFF PASS agartala_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... setup_slack_ns=0.013494 hold_slack_ns=0.00667 ... power_mw=108.44 ...

with the worst slew 319.8 ps at ``_084039_/A2`` (limit 320 ps), load 17.14 of 23.04 fF at ``_079171_/Y``,
port skew 26.3 ps in func mode (limit 42.1 ps) and 36.4 ps in shift mode (limit 250 ps), VSS drop 1.93%. These
are the figures of the release check on the other machine (setup 13.5 ps, hold 6.7 ps, slew 319.8 ps at the
same pin), so the rebuild now repeats on both machines, and signoff-6's build is the one that differs.

The ECO's sign-off command was started again alone at 18:06 at 4e23fc3 (``signoff run
signoff/agartala_tmr_eco1.toml -j 8 --record``, what ``scripts/signoff.sh`` runs) on the same final layout,
beside the two idle power simulations, and ended at 18:45::

   SIGNOFF PASS agartala_tmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: ... synth_cells=71695 ... cell_area_um2=10518 wire_length_um=8.1895e+05 power_mw=108.47
   period_ns=0.842 setup_slack_ns=0.012192 hold_slack_ns=0.006704 timed_endpoints=62959 ...

Its own checks had passed in the run that the memory stopped: scan shift through every chain, the clock tree,
SLVT share, the reset check and the idle power check (``MAKE SIGNOFF FAIL agartala_tmr_eco1: signoff
signoff-verdict`` there named only the killed command).

Results
-------

===============================  ==================  ==================  ==================  =============
Figure                           1.0 (signoff-6)     1.0 rebuilt         1.1 on the rebuild  Limit or goal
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

The rebuild and the ECO are both signoff-8; register skew in ps. Idle power: 1.9439 of 33.7689 mW for the rebuilt
1.0, 1.9452 of 33.7970 mW for 1.1.

The ECO's worst setup path is ``res_ready`` to ``res_data[54]_reg/D`` (12.2 ps), one of the new result load
paths; release 1.0's rebuild has its worst path in the SAD array
(``u_front_end1.g_beat_copy[26].beat_copy_reg`` to ``u_sad.across_sum[1][92]_reg/D``). The worst hold path of
both is ``pair_first[42]_reg`` to ``u_sad.history[0][194]_reg/D`` at FF. The slew margin step took the worst
slew from 1.0's 319.8 ps to 301.2 ps at ``_083737_/B``.

The goal ``nets_rerouted`` is met with nothing to spare: 320 nets against at most 320 (eco1-4 on signoff-6's
build: 306). The 228 nets that the edit touches are fixed by the change; the rest are nets that the stock route
moves while it clears its markers, and their number follows the routed database that the ECO starts from. A
rebuild that routes 1.0 differently again can miss this goal.

The tag fields' port paths (``make eco1-port-paths``, run as its recipe on this build) are in the integration
notes, and ``doc/layout_eco1.png`` is redrawn from this run's ECO layout (``make eco1-picture``, as its recipe).
The recipe of ``make eco1-views-check`` read the ECO's views back against this sign-off's report and compared
the ECO's LEF with the rebuilt 1.0's::

   readback top func FF: abstract and model agree with the block, none of its figures better than the block's
   readback gds: matches the abstract
   VIEWS READBACK PASS
   lef compare: 496 and 496 pins, outline FOREIGN agartala_tmr 0 0 ; CLASS BLOCK ; SIZE 282 BY 188 ;
   LEF COMPARE PASS

CI (``.ci/run`` from a clean clone of 61ad4ff with an empty HOME, beside that read-back) passed in 13 min 58 s,
with the new stage key test.

A flaw in the stage keys
------------------------

After the run, a direct ``make eco1-port-paths`` in the same build folder started to rebuild release 1.0 from
synthesis (placement and tree came out equal to this run's byte for byte before it was stopped). The stage keys
list the settings that a stage reads, found as the variables that the settings files add; in a sub-make, which
is how ``make signoff`` builds every stage, the settings were already in the environment, so the keys listed
none, and a direct call then saw different keys. The Makefile now takes the names from the settings files
(c8b88e4), and ``tests/keys`` in CI checks that a key is the same from a direct call and from a sub-make; it
failed on the Makefile before the change. The port paths and the picture were then made by their recipes' own
commands, and ``runs/signoff.csv`` holds both configurations' figures from this run (``--record``).

What follows
------------

The Makefile now runs the ECO stage beside 1.0's fill, GDS and views only, then the ECO's sign-off with its
views beside it, then release 1.0's sign-off, so that no two of the large jobs share the memory. An
uninterrupted ``make signoff`` from an empty build folder at that commit is the run that can sign 1.1 off. From
this run's times it takes about 5 h 30 min on an idle machine: 2 h 39 min to 1.0's routed database, the ECO
stage with fill and GDS 50 min, the ECO's sign-off with its own checks about 60 min (the idle power check sets
it) and 1.0's about 60 min. The ECO stage and the two sign-offs after it set the time.
