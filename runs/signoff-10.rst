signoff-10: both releases with the memories' timing checks derated
===================================================================

The port environment constraints derated only the delays of the two memory macros, so every memory input was
held to the library's 50 ps of setup and 50 ps of hold (58 ps with the hold uncertainty) where the
specification (Clock tree) asks for 55 ps and 63 ps. 960da3d adds ``set_timing_derate -late -cell_check 1.10``
and ``set_timing_derate -early -cell_check 1.10`` on both macro cells. OpenSTA takes a check's derate from its
path's side, so setup takes the late factor and hold the early one, and both checks grow by 10%. On the placed
database the check reads::

   55.0   63.0   library hold time         (constraints of 960da3d)
   50.0   58.0   library hold time         (the same session with the check derate set back to 1.0)

at ``u_front_end0.u_band_buffer0_bank0.u_macro/addr_in[4]``. The same commit sets the planned size in both locked
limits files to 50,000 cells, which puts the synthesis bar at 75,000 (71,260 and 71,695 synthesized).

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of 960da3d with an empty build folder, from 05:32:47 on
this 15-core, 48 GB machine. It built release 1.0 with the new constraints, applied ECO 1 to that database and
ran the ECO's sign-off, which failed on one clock pin, so make stopped at 08:48:53 (3 h 16 min) before 1.0's
sign-off. 1.0's sign-off then ran on the same build by ``make signoff-release`` and failed on the same pin
(below). Neither configuration is
signed off by this run, and release 1.1 (signoff-9) stays the release. ``runs/signoff.csv`` keeps signoff-9's
figures.

Stages
------

=======================================================  ===============  ===========
Stage                                                    Time             Peak memory
=======================================================  ===============  ===========
Synthesis                                                1 min 28 s       0.43 GB
Floorplan, grid, placement, layout and mode checks       6 min 48 s       1.51 GB
Clock tree, cts                                          4 min 35 s       1.89 GB
Global route with hold, slew and setup repair            16 min 57 s      3.13 GB
Detailed route (8 iterations, 0 violations)              47 min 41 s      35.38 GB
1.0's ECO: extraction, repair, reroute, report           33 min 2 s       35.48 GB
ECO 1 stage to its GDS, beside 1.0's fill, GDS, views    44 min           35.52 GB
ECO 1 sign-off (``scripts/signoff.sh``), beside views    41 min           38.2 GB machine
=======================================================  ===============  ===========

The detailed route went through 23,482, 4,086, 3,123, 215, 20, 8, 7, 7 and 0 markers (signoff-9: 23,490 first).

Hold and setup with the derate
------------------------------

Hold repair at the start of global routing added 4,504 buffers and left 4,464 in the design after the setup
repair (grt-13, with the checks not derated: 4,396). Global routing ended at -8.3 ps on one endpoint, the
path of grt-12 from ``u_front_end0.segment[0]_reg`` through ``wire522`` into
``u_front_end0.u_band_buffer0_bank0.u_macro/addr_in[4]``, now against 55 ps of setup. On the extracted routed
database 1.0's ECO found no setup miss and four hold misses (-2.5 ps at SS) and ended at::

   setup func     SS  WNS     12.1 ps  TNS          0 ps
   hold  func     FF  WNS      5.2 ps  TNS          0 ps
   endpoints failing setup 0, hold 0
   slew violations 0, capacitance violations 0

``make macro-checks`` (``scripts/macro_checks.tcl``, OpenSTA on each final netlist with its corner's SPEF and
the mode's constraints) gives the worst slack at the 12 memories' inputs. The same sessions with the check
derate set back to 1.0 (``MACRO_CHECK_DERATE=1.0``) show what the derate takes. In shift OpenSTA finds no path
into the memories' inputs at all, so that mode has no figure, and the script fails there.

====================================  ===================  ===================  =====================
Worst slack at the memories' inputs   1.0, signoff-10      1.1, signoff-10      released 1.0 and 1.1
====================================  ===================  ===================  =====================
setup, SS, func and capture           20.1 ps              20.1 ps              16.2 ps, not derated
                                      (25.1 not derated)   (25.1 not derated)   (eco-6, eco-7)
hold, FF, func and capture            13.5 ps              13.4 ps              not reported
                                      (18.5 not derated)   (18.4 not derated)
====================================  ===================  ===================  =====================

The setup endpoint is ``u_sad.u_template_buffer0.u_macro/wd_in[103]`` and the hold endpoint
``u_sad.u_template_buffer0.u_macro/addr_in[0]``. The released layouts' databases are not on this machine, so
their hold slack at the memories could not be measured.

ECO 1 and its sign-off
----------------------

The ECO stage printed the counts of signoff-9 but for its margin step (12 drivers to a faster flavour, 21 in
signoff-9), placed 92 of its 112 new cells on clear sites and routed in one attempt with no marker. Its swap
step moved three new cells to a faster flavour. The sign-off::

   FAIL  clocks       12 of 15 items passed
        fail slew/func/TT: 62.765 ps (at most 60), pair_first[65]_reg/CLK; 1 of 9144 pins over
   SIGNOFF FAIL agartala_tmr_eco1 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, record

Every other check passed: setup 3.1 ps at SS (``res_ready`` to ``res_data[54]_reg/D``), hold 5.9 ps at FF,
worst slew 302.5 ps, nets rerouted 317 against the goal of 320, cells added 112, removed 16, resized 12, moved
0, IR drop 1.93%, 108.4 mW. Of the project's checks, scan shift, SLVT share (9.6%), the reset check and idle
power (5.8%, 1.9441 of 33.7689 mW) passed, and the clock tree check failed on the same pin (register skew 78.1,
66.2 and 59.6 ps at SS, TT and FF, insertion 406.7 ps).

The failing pin is a register of the SAD input pair that hangs directly on ``clknet_2_3__leaf_clk_front_end0``,
a second-level net of the front end 0 tree driven by ``clkbuf_2_3__f_clk_front_end0`` (BUFx16f) with eleven
leaf buffers and this one register as loads, 44 to 51 fF in all. The next worst clock pin at TT has 46.8 ps.
The net and the register are the same in 1.0's layout, which the ECO leaves as they are. In a scratch session on
the ECO database a faster flavour of the driver gave 60.5 ps, and of its driver as well 60.5 ps, so no flavour
swap clears it. The register must move under a leaf buffer, which the clock tree stage has to do before routing.
The miss has a row in ``signoff/pending`` for each configuration.

Release 1.0's sign-off
----------------------

``make signoff-release`` on the same build, with ``signoff/pending`` in place, from 09:43 to 10:16 beside the CI
run of 8f76072 for its first 4 minutes::

   OPEN  clocks       12 of 15 items passed
        fail slew/func/TT: 62.765 ps (at most 60), pair_first[65]_reg/CLK; 1 of 9120 pins over [open: ...]
   SIGNOFF OPEN agartala_tmr (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels
   MAKE SIGNOFF FAIL agartala_tmr: clock_tree signoff-verdict

Setup 12.1 ps at SS (``pair_across_phase[3]_reg`` into the SAD across sums), hold 6.0 ps at FF, worst slew
315.9 ps, 108.4 mW, IR drop 1.93%. Scan shift, SLVT share, the reset check and idle power (5.8%, 1.9426 of
33.7413 mW) passed, and the clock tree check failed on the same pin (register skew 78.1, 66.2 and 59.6 ps).

The register was put on that net by the clock tree stage: ``tree.odb``, ``cts.odb`` and ``grt.odb`` all show
``pair_first[65]_reg/CLK`` on ``clknet_2_3__leaf_clk_front_end0`` beside eleven leaf buffers.

Not run
-------

- A clock tree change and a new route: the stages after the tree take about four hours, more than the session had
  left once the cause was found.
- The views read-back, ``make eco1-port-paths`` and the layout pictures on this build.
