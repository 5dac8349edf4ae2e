signoff-13: make signoff from an empty build folder with the margin step's name lookup fixed
=============================================================================================

``make -j2 signoff`` from a clean checkout of cd27ad5 stopped on two other machines in the first step of ECO 1,
margin, with ``invalid command name "NULL"``: the step looked up the timer's names of the drivers near a limit in
the database, where the brackets of bus bits in cell names are escaped, and a driver with such a name within the
margin gave no cell. signoff-11 and signoff-12 on this machine had no bracketed name among those drivers, so their
margin step passed. 53c079f looks each driver up by the database's name rules (``inst_named``), and 2ac67ba adds
``make eco1-margin-test`` to CI: the margin search at 50% on the placed database (337 drivers, 127 of them with
brackets, every one found), the repair of four ``res_data`` registers and one plain cell, and the lookups of a
port net, an inner net and a cell with escapes kept and dropped. It fails with the former lookup (six failures,
``repair_to_margin stopped: invalid command name "NULL"``) and with cd27ad5's escape-only rule (the port net
``cmd_data[0]`` is not found). b6c8e7b makes the edit, held-route and restore steps look up the names that they
read back from their own files the same way, so that a miss stops the step with the name.

The run
-------

``SIGNOFF_RECORD=1 make -j2 signoff``, the command of the report, in ``/work/main`` at 2ac67ba with an empty build
folder, from 14:31:16 on this 15-core, 48 GB machine. b6c8e7b was committed at 15:28, before the ECO 1 stage read
``flow/eco1.tcl``; no other file that a stage reads changed, so every stage ran with the files of b6c8e7b. Two CI
runs ran beside it (below), and nothing else.

This machine ran at about 2.0 GHz with some 8% of its time stolen by the host, and each stage took 1.4 to 2
times as long as in signoff-11 (synthesis, one thread: 2 min 42 s against 1 min 28 s). Global routing ended as in signoff-11
(-0.7 ps on ``rst_n``, 4,460 hold buffers left), but the detailed route did not: it went through 23,055, 3,546,
3,182, 146, 9, 3, 3 and 0 markers (signoff-11: 23,143, 4,008, 3,172, 91, 21, 15, 15 and 0). The same files built
a different routed 1.0 on this machine that day. The machines of the report must have built one other than
signoff-11's as well, since signoff-11's has no bracketed name among the drivers that the margin step repairs.

=======================================================  ===============  ===========
Stage                                                    Time             Peak memory
=======================================================  ===============  ===========
Synthesis                                                2 min 42 s       0.44 GB
Floorplan, grid, placement, layout and mode checks       12 min 26 s      1.51 GB
Clock tree, cts                                          7 min 56 s       1.92 GB
Global route with hold, slew and setup repair            26 min 7 s       3.13 GB
Detailed route (8 iterations, 0 violations)              74 min 41 s      35.90 GB
1.0's ECO: extraction, repair, reroute, report           57 min 6 s       35.40 GB
ECO 1 stage, beside 1.0's fill, GDS and views            81 min 1 s       35.20 GB
ECO 1's fill, final database and GDS                     2 min 28 s       1.51 GB
ECO 1 sign-off (``scripts/signoff.sh``), beside views    48 min 50 s
=======================================================  ===============  ===========

1.0's ECO started from 9.6 ps of setup and 2.3 ps of hold at FF with 27 drivers over their slew limit, added 7
cells, resized 23 and swapped 4 flavours, touched 88 nets and rerouted them with no marker, and ended at 17.0 ps
of setup at SS and 4.9 ps of hold at FF, with no slew or capacitance miss (signoff-11: 10.0, 2.7 and 55 misses
before; 16.8 and 3.8 ps after).

ECO 1's margin step on this build
---------------------------------

The margin step found 21 drivers within 5% of a slew limit or 10% of a capacitance limit and moved each to a
faster flavour, among them ``pair_second[9]_reg``, which the database names ``pair_second\[9\]_reg``. At cd27ad5
the step would have stopped on it as in the report. A second pass found none, and no net needed routing again
(471 s, 3.98 GB). The edit step then counted as before: 24 new registers, 112 cells added, 16 removed, 228 nets
touched, and 94 new cells moved to clear sites (97 in signoff-11, whose 1.0 differs).

=================================================  ================  ===========
Step of the ECO 1 stage                            Time              Peak memory
=================================================  ================  ===========
margin, beside the synthesis of the patched copy   471 s             3.98 GB
edit                                               83 s              1.71 GB
route (stock, whole die)                           3,294 s           35.20 GB
restore (two rounds of checks)                     359 s             0.29 GB
report                                             290 s             3.80 GB
swap                                               297 s             3.71 GB
=================================================  ================  ===========

The route ended with no marker in one attempt (836 markers after its first pass). It moved 93 nets that the edit
did not touch (79 in signoff-12). The restore step gave all 93 their wires of 1.0 back; the router's check in the
6 tiles near changed shapes found 13 new markers on 10 of them, which kept their routed wires, and the second
round found no new marker and no pair closer than the clock tree's rule. The DEF comparison: 238 nets as routed
(228 touched, 10 kept), 82,428 as in 1.0. The report step timed the result at 2.5 ps of setup at SS (``res_ready``
to ``res_data[53]_reg/D``, after the swap step's three new cells to a faster flavour, as in signoff-11 and
signoff-12) and 4.9 ps of hold at FF, with no slew or capacitance miss.

ECO 1: SIGNOFF PASS
-------------------

::

   SIGNOFF PASS agartala_tmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

==========================================  ===============  =================================================
Figure                                      Limit or goal    signoff-13 (signoff-12 in brackets)
==========================================  ===============  =================================================
Nets rerouted                               320 (goal)       254 (257)
Cells added, removed, moved                 160, -, 0        112, 16, 0 (the same)
Setup at SS                                 0 ps             2.5 ps, ``res_ready`` to ``res_data[53]_reg/D``
                                                             (1.7 ps, the same path)
Output port setup at SS                     0 ps             45.4 ps at ``res_valid``
Hold at FF                                  0 ps             4.5 ps
Worst slew at SS, load                      320 ps, Liberty  299.2 ps at ``pair_second[189]_reg/D``, 15.2 of
                                                             23.04 fF (303.6 ps)
Clock pin slew at TT (sign-off command)     60 ps            30.4 ps (29.8 ps)
Clock port skew at SS, func; shift          42.1; 250 ps     25.3 ps; 19.2 ps (26.0; 19.7 ps)
Register skew SS / TT / FF (own check)      120 ps           44.8 / 47.2 / 51.0 ps (45.0 / 47.2 / 51.2 ps)
Insertion delay at SS                       550 ps           406.6 ps (407.2 ps)
IR drop                                     2.4%             1.93% (1.93%)
Power at SS, workload                       none set         108.4 mW (108.4 mW)
Idle power                                  15%              5.8%, 1.9465 of 33.7444 mW (5.8%)
SLVT share                                  35%              9.7% of 79,676 cells (9.7%)
Scan shift, reset check                     pass             pass
==========================================  ===============  =================================================

The ``signoff`` command's run took 43 min 6 s (its routing check last), and the scan shift, clock tree, SLVT
share and reset checks passed beside it, and the idle power check after it; ``scripts/signoff.sh`` printed MAKE
SIGNOFF PASS for ECO 1 at 19:51. ECO 1's views were built beside the sign-off.

Release 1.0 of this build: SIGNOFF PASS
---------------------------------------

``make signoff`` then signed off 1.0 (``scripts/signoff.sh``, 19:51 to 20:36, with nothing beside it), and make
printed MAKE SIGNOFF PASS and exited 0 at 20:36:02, 6 h 4 min 46 s after the start::

   SIGNOFF PASS agartala_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   MAKE SIGNOFF PASS agartala_tmr
   MAKE SIGNOFF PASS

==========================================  ===============  =================================================
Figure                                      Limit            signoff-13 (signoff-11 in brackets)
==========================================  ===============  =================================================
Setup at SS                                 0 ps             17.0 ps, ``pair_across_phase[3]_reg`` to
                                                             ``u_sad.across_sum[0][146]_reg/D`` (16.8 ps)
Output port setup at SS                     0 ps             45.8 ps at ``res_valid`` (48.3 ps)
Hold at FF                                  0 ps             4.5 ps, ``pair_first[247]_reg`` to
                                                             ``pair_second[237]_reg/SI`` (4.0 ps)
Worst slew at SS, load                      320 ps, Liberty  319.1 ps at ``pair_first[163]_reg/D``, 15.2 of
                                                             23.04 fF (319.9 ps)
Clock pin slew at TT (sign-off command)     60 ps            30.4 ps (29.8 ps)
Clock port skew at SS, func; shift          42.1; 250 ps     25.3 ps; 19.2 ps (26.0 ps)
Register skew SS / TT / FF (own check)      120 ps           44.8 / 47.3 / 51.0 ps (45.0 / 47.1 / 51.1 ps)
Insertion delay at SS                       550 ps           406.6 ps (407.2 ps)
IR drop                                     2.4%             VDD 1.26%, VSS 1.93% (the same)
Power at SS, workload                       none set         108.4 mW (108.4 mW)
Idle power                                  15%              5.8%, 1.9448 of 33.7156 mW (5.8%)
SLVT share                                  35%              9.7% of 79,580 cells (9.7%)
Scan shift, reset check                     pass             pass
==========================================  ===============  =================================================

The worst slew is 0.9 ps under its limit, at a register's data pin (319.9 ps in signoff-11).

CI beside the run
-----------------

``.ci/run`` from clean clones with an empty home folder: at 2ac67ba, CI PASS in 28 min 49 s beside the global
route (``make eco1-margin-test`` 15 min at one thread); at b6c8e7b, CI PASS in 31 min 58 s beside 1.0's ECO stage.

Not run
-------

- The views read-back, port paths, memory input checks and pictures on this build.

``runs/signoff.csv`` holds this run's figures of both configurations.
