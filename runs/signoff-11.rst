signoff-11: both releases with the memories' checks derated and the register moved off the branch net
=====================================================================================================

signoff-10 built both releases with the memories' timing checks derated by 10% and failed on one clock pin:
the tree stage's builder had hung ``pair_first[65]_reg`` on ``clknet_2_3__leaf_clk_front_end0``, a branch net
that also drives eleven buffers of the tree, and its clock pin reached 62.8 ps of slew at TT. 92aee57 makes the
tree stage move any register that the builder leaves on a branch net under the nearest buffer of that net. It is
the only such register in this design, and it went to ``clknet_leaf_47_clk_front_end0``, 25 um from its buffer.

Before the whole run, the floorplan, grid, placement, tree and cts stages ran in a scratch build folder from the
same placed database (identical to signoff-10's). ``scripts/clock_tree.sh --modes func`` on the two cts
databases, with placement parasitics:

=====================  ================  ================
cts.odb, func          signoff-10        92aee57
=====================  ================  ================
register skew, SS      87.6 ps           48.4 ps
register skew, TT      76.3 ps           33.1 ps
register skew, FF      70.4 ps           37.7 ps
earliest register, SS  324.7 ps          363.6 ps
=====================  ================  ================

The register had been the earliest in the design by about 40 ps. Placement parasitics do not show its slew
(the worst clock pin at TT was a memory's, 46.2 ps, in both), so the whole run had to follow.

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of 92aee57 with an empty build folder, from 14:50:29 on
this 15-core, 48 GB machine with nothing else running. It built release 1.0, applied ECO 1 to its routed
database and ran ECO 1's sign-off, which failed (below), so make stopped at 17:57:39 (3 h 7 min) before 1.0's
sign-off. ``signoff/pending`` was brought up to date at 6df5013, pulled into the clone, and
``SIGNOFF_RECORD=1 make signoff-release`` signed off 1.0 on the same build from 17:55:53 to 18:24:40, beside
ECO 1's idle power check for its first two minutes. No stage input differs between 92aee57 and 6df5013.

Stages
------

=======================================================  ===============  ===========
Stage                                                    Time             Peak memory
=======================================================  ===============  ===========
Synthesis                                                1 min 28 s       0.43 GB
Floorplan, grid, placement, layout and mode checks       6 min 44 s       1.51 GB
Clock tree, cts                                          5 min 36 s       1.93 GB
Global route with hold, slew and setup repair            13 min 6 s       3.13 GB
Detailed route (8 iterations, 0 violations)              48 min 3 s       35.78 GB
1.0's ECO: extraction, repair, reroute, report           38 min 4 s       35.23 GB
ECO 1 stage, beside 1.0's fill, GDS and views            about 43 min     35.07 GB
ECO 1 sign-off (``scripts/signoff.sh``), beside views    about 33 min     37.8 GB machine
1.0 sign-off (``scripts/signoff.sh``)                    28 min 47 s
=======================================================  ===============  ===========

The detailed route went through 23,143, 4,008, 3,172, 91, 21, 15, 15 and 0 markers (signoff-10: 23,482
first). Hold repair at the start of global routing added 4,511 buffers, and 4,460 were left after the setup
repair. Global routing ended at -0.7 ps on ``rst_n`` into ``u_reset_sync.sample_reg`` (signoff-10: -8.3 ps into
a band memory's address). 1.0's ECO started from 10.0 ps of setup and 2.7 ps of hold with 55 slew misses, added
8 cells, resized 20 and swapped 3 flavours, touched 81 nets and rerouted them with no marker, and ended at 16.8 ps of setup and
3.8 ps of hold at FF.

Release 1.0: SIGNOFF PASS
-------------------------

::

   SIGNOFF PASS agartala_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   MAKE SIGNOFF PASS agartala_tmr

==========================================  ===============  ===============================================
Figure                                      Limit            signoff-11
==========================================  ===============  ===============================================
Setup at SS                                 0 ps             16.8 ps, ``band_write_bank_reg`` to
                                                             ``u_front_end0.u_band_buffer1_bank0.u_macro/addr_in[0]``
Output port setup at SS                     0 ps             48.3 ps at ``res_valid``
Hold at FF                                  0 ps             4.0 ps, ``pair_first[247]_reg`` to
                                                             ``pair_second[237]_reg/SI``
Clock pin slew at TT (sign-off command)     60 ps            29.8 ps at a register
Clock pin slew at TT (``clock_tree.sh``)    60 ps            46.8 ps, the largest at a memory's clock pin
Register skew, SS / TT / FF                 120 ps           45.0 / 47.1 / 51.1 ps
Insertion delay at SS                       550 ps           407.2 ps
Clock port skew at SS                       42.1 ps          26.0 ps
Worst slew at SS, load                      320 ps, Liberty  319.9 ps, 15.2 of 23.04 fF
IR drop                                     2.4%             VDD 1.26%, VSS 1.93%
Power at SS, workload                       none set         108.4 mW
Idle power                                  15%              5.8% (1.9441 of 33.7173 mW)
SLVT share                                  35%              9.7% of 79,580 cells
Scan shift, reset check                     pass             pass
==========================================  ===============  ===============================================

Release 1.1 (ECO 1): SIGNOFF FAIL
---------------------------------

The ECO stage counted as in signoff-10: 228 nets touched, 112 cells added, 16 removed, 97 of the new cells moved
to clear sites, one route attempt with no marker, and three new cells to a faster flavour in the swap step. The
sign-off ran with the clock pin rows of signoff-10 still in ``signoff/pending``::

   FAIL  clocks       15 of 16 items passed
        fail pending/slew/*/TT: nothing fails under the pending row agartala_tmr_eco1:clocks:slew/*/TT: remove the row
   FAIL  goals        5 of 6 items passed
        fail nets_rerouted: 321 (at most 320)
   SIGNOFF FAIL agartala_tmr_eco1 (not signed off): 28 passed; failed: clocks, goals; not applicable: antenna, rebuilt, levels, record

The first is the stale row, which 6df5013 removes. The second is a miss: the route moved 321 nets against the
goal of 320, the 228 that the edit touches and 93 neighbours that the stock route moves while it clears its
markers (signoff-9: 320, signoff-10: 317). 6df5013 lists it in ``signoff/pending``. ECO 1's sign-off was not run
again with the new rows; with them its verdict would be OPEN, not PASS, since the goal is missed.

Every other check passed: setup 1.7 ps at SS (``res_ready`` to ``res_data[53]_reg/D``), hold 4.0 ps at FF,
worst slew 303.6 ps, clock pin slew 29.8 ps at TT, cells added 112, removed 16, resized 22, moved 0, IR drop
1.93%, 108.4 mW. Of the project's checks, scan shift, the clock tree (skew 45.0, 47.0 and 51.0 ps, insertion
407.1 ps, 46.8 ps at TT), SLVT share (9.7%), the reset check and idle power (5.8%, 1.9458 of 33.7458 mW) passed.

Memories' inputs with the derate
--------------------------------

``make macro-checks`` at 3d25509, which times shift as well, run on this build from the main checkout (the
recipe's loop with ``FLOW`` and ``SPEF`` set to this build's folders). The same sessions with the check derate
set back to 1.0 show what the derate takes:

====================================  ===================  ===================  =====================
Worst slack at the memories' inputs   1.0, signoff-11      1.1, signoff-11      1.0, signoff-10
====================================  ===================  ===================  =====================
setup, SS, func and capture           16.8 ps              17.2 ps              20.1 ps
                                      (21.8 not derated)   (22.2 not derated)   (25.1 not derated)
hold, FF, every mode                  9.8 ps               9.7 ps               13.5 ps
                                      (14.8 not derated)   (14.7 not derated)   (18.5 not derated)
====================================  ===================  ===================  =====================

The setup endpoint is ``u_front_end0.u_band_buffer1_bank0.u_macro/addr_in[0]`` and the hold endpoint
``u_sad.u_template_buffer0.u_macro/addr_in[1]``. In shift the setup slack is over 4 ns and the hold slack is the
same as in func.

Views and port paths
--------------------

On the same build after the sign-offs, ``make eco1-views-check`` passed (VIEWS READBACK PASS, LEF COMPARE PASS) in
13 min 14 s, and ``make views-check`` on 1.0's views failed in 4 of its 11 sessions (VIEWS READBACK FAIL, 13 min
19 s), the two ran side by side. 1.0's models start from an ideal edge at ``clk``, and the read-back of the
abstract with each model finds 847 figures in func and 16 in shift at SS, and 777 and 16 at FF, that the model
gives better than the block (``cmd_data[62]`` hold 64.6 ps in the model against 61.2 ps, for one), the known miss
of 1.0's views; ECO 1's views, written with ``MODEL_ARCS=driven``, have none. Setup and hold read back from both sets of views equal the sign-off's to 0.01 ps. ``make eco1-port-paths``
gives the tag fields' port paths at least 176.9 ps of setup and 73.0 ps of hold at SS, and 41.1 ps of hold at FF.

Not run
-------

- ECO 1 again, to bring ``nets_rerouted`` under the goal: the stage and its sign-off take about 75 minutes, more
  than the session had left.
- ECO 1's sign-off with the new ``signoff/pending``.

``runs/signoff.csv`` holds this run's figures of both configurations: 1.0's from its SIGNOFF PASS and ECO 1's
from its SIGNOFF FAIL.
