views-2: timing models of signoff-2, read back
===============================================

``make views`` and the read-back on signoff-2's final database, parasitics and GDS (drt-4, flow at 594f39e), copied
into this run's build folder. The final stage was not rebuilt (``make -o build/flow/final.odb -o
build/flow/final.gds``), and the read-back took its reference figures from signoff-2's sign-off report. A detailed
route ran on the same machine the whole time, so every OpenROAD session ran at 2 threads (``THREADS=2``,
``READBACK_THREADS=2``). The views were written twice, once by the views rules of 3619d26 (before, from an export
of that commit) and once by this branch (after). Logs are in ``build/views_before`` and ``build/views_ideal`` of
this run's build folder, the read-back's in their ``readback*`` folders. A third write, with the driver's edge at
``clk``, is described at the end, and its logs are in ``build/views``.

Corners and driving cells
-------------------------

Both traps that the sign-off tool's closing notes list (``signoff help closing``, sections "asap7, at 20,000 cells
and more" and "Partitions") were already avoided. Each corner's views and model are written in OpenROAD sessions of
their own (``CORNER=slow`` or ``fast`` on each make rule), and ``read_views`` reads that corner's cell libraries
and the memories' typical ones only. The model is written from ``agartala_tmr_model_CORNER.sdc``, the functional
constraints without ``set_driving_cell``, and the project's constraints have no ``set_input_transition``. Two
things were added to keep it so. The model constraints now leave out ``set_input_transition`` lines as well, and a
views session stops before it reads the database if it holds a library of the other corner or, in the model step,
if the model constraints set a driver or a slew at a port. Each session logs what it read::

   views model slow: read 17 libraries, none of the FF corner (10 s)
   standalone sdc: wrote build/views/agartala_tmr_model_SS.sdc (16 budgets resolved, 1 driving cell and input
   transition lines left out)

Both checks were run once on a bad input: a copy of the SS model constraints with ``set_input_transition 76
[get_ports clk]`` added, and a slow session given one FF library as well. Each stopped within seconds::

   Error: views.tcl, 55 build/bad/agartala_tmr_model_SS.sdc sets a driver or slew at its ports: set_input_transition 76 [get_ports clk]
   Error: views.tcl, 41 the slow session holds 1 libraries of the FF corner, such as asap7sc7p5t_SEQ_LVT_FF_nldm_220123

Neither trap was behind the ``ref_ready`` miss, since the models had been written this way since views-1.

Output tables
-------------

The output tables that views-1 found flat at small loads were a fault of the measurement. The model step times the
block at the constraints' 10 fF first, for the input margins, and then sets each load of the table in turn. OpenSTA
reduces each driver's parasitics once, with the port load of the first timing, and ``set_load`` does not renew that
reduction. Every load below 10 fF therefore gave the delay at 10 fF, and the loads above it were off by up to 11 ps
as well. Invalidating the delays with ``sta::delays_invalid`` after each ``set_load`` changed nothing (that try's
SS model was the same to the last digit). The model step now reads the SPEF again after each load, and once more
after the constraints' load is restored. This made the model steps 6 to 7 minutes longer (697 s against 324 s at
SS, 720 s against 318 s at FF, at 2 threads and 1.8 GB).

The SS model's late clock-to-output delay of a rising output, from 1.44 to 92.16 fF, in ps:

=================  ======  ==========================================================
Output             Run     1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16 fF
=================  ======  ==========================================================
``ref_ready``      before  940.46, 940.46, 940.46, 940.75, 971.58, 1033.13, 1156.09
``ref_ready``      after   916.08, 920.41, 928.65, 944.68, 976.55, 1040.15, 1167.24
``cmd_ready``      before  791.38, 791.38, 791.38, 794.15, 825.14, 886.84, 1010.03
``cmd_ready``      after   765.27, 770.59, 779.49, 795.64, 827.19, 890.08, 1020.45
``res_data[0]``    before  616.39, 616.39, 616.39, 619.21, 649.79, 711.35, 834.30
``res_data[0]``    after   591.26, 596.18, 604.68, 620.58, 651.74, 714.48, 844.64
=================  ======  ==========================================================

A session with the model constraints and the parasitics read after ``set_load 10`` gives ``ref_ready`` 940.46 ps,
and the new table gives 940.45 ps at 10 fF.

At FF the fault lay on the unsafe side. The early delays below 10 fF were the delay at 10 fF, which is later than
the true one, so a top that loads an output with less than 10 fF would have read better hold from the FF model than
the block has. The before FF model even gave ``ref_ready`` 391.05 ps at 1.44 fF against 390.63 ps at 11.52 fF. The
read-back could not see the fault, because it loads every output with 10 fF.

Read-back
---------

The netlist, SPEF and functional constraints in OpenSTA matched signoff-2 to 0.01 ps at both corners (setup
-96.23 ps and hold -51.87 ps at SS, setup 199.71 ps and hold -49.67 ps at FF), and no loaded driver lacked
parasitics (131 drivers have no load). The LEF, models and netlist have the same 494 signal pins, 235 on the west
edge and 259 on the north edge, both supply pins are on M9 at all 35 bumps, and the GDS has one top cell of 282 by
188 um with its 12 memories.

At the top, the slack at the 17 ports through each model, less the block's own slack, before and after. The block's
slack is the same in both. A miss is beyond the 10 ps tolerance, and "nh" marks an output check that the corner's
model does not hold (SS output hold, FF output setup).

SS, from ``build/views_before/readback/top_SS.log`` and ``build/views_ideal/readback_SS/top_SS.log``:

=================  ============  ============  ============  ===========  ===========  ===========
Port               Setup, block  Before        After         Hold, block  Before       After
=================  ============  ============  ============  ===========  ===========  ===========
``cmd_valid``      113.5         -5.5          -5.5          -10.8        +8.7         +8.7
``cmd_data[0]``    310.3         -4.8          -4.8          -24.9        +7.6         +7.6
``cmd_data[63]``   116.0         -5.4          -5.4          -3.8         +8.4         +8.4
``ref_valid``      235.2         +1.1          +1.1          38.4         +1.2         +1.2
``ref_data[0]``    291.3         +0.5          +0.5          64.0         +1.2         +1.2
``ref_data[255]``  275.3         +0.6          +0.6          78.3         +1.0         +1.0
``ref_last``       145.3         +0.6          +0.6          75.4         +1.9         +1.9
``rec_valid``      124.4         +0.5          +0.5          -6.7         +1.4         +1.4
``rec_data[0]``    181.3         +0.3          +0.3          53.1         +1.4         +1.4
``rec_last``       209.9         +0.9          +0.9          28.6         +1.4         +1.4
``res_ready``      45.2          -0.5          -0.5          48.0         +2.1         +2.1
``cmd_ready``      7.1           +9.3          +10.7 (miss)  245.4        +159.5 (nh)  +158.4 (nh)
``ref_ready``      -61.9         +11.1 (miss)  +8.6          325.2        +221.4 (nh)  +223.5 (nh)
``rec_ready``      18.2          +9.2          +10.8 (miss)  195.0        +170.2 (nh)  +169.0 (nh)
``res_valid``      -0.2          +9.2          +10.8 (miss)  173.5        +260.0 (nh)  +258.8 (nh)
``res_data[0]``    168.4         +3.0          +4.5          197.8        +72.1 (nh)   +70.9 (nh)
``res_data[63]``   180.9         +2.9          +4.5          185.6        +70.5 (nh)   +69.3 (nh)
=================  ============  ============  ============  ===========  ===========  ===========

FF, from ``build/views_before/readback/top_FF.log`` and ``build/views_ideal/readback_FF/top_FF.log``:

=================  ============  ===========  ===========  ===========  ======  =====
Port               Setup, block  Before       After        Hold, block  Before  After
=================  ============  ===========  ===========  ===========  ======  =====
``cmd_valid``      241.7         +2.0         +2.0         -1.4         -0.8    -0.8
``cmd_data[0]``    362.3         +1.8         +1.8         -11.9        -1.3    -1.3
``cmd_data[63]``   240.1         +1.6         +1.6         10.3         -1.0    -1.0
``ref_valid``      360.9         +3.6         +3.6         11.1         -2.9    -2.9
``ref_data[0]``    394.9         +3.4         +3.4         31.0         -2.7    -2.7
``ref_data[255]``  388.2         +3.5         +3.5         35.0         -2.8    -2.8
``ref_last``       327.8         +3.4         +3.4         26.8         -2.8    -2.8
``rec_valid``      258.7         +3.3         +3.3         -9.9         -2.9    -2.9
``rec_data[0]``    287.6         +3.4         +3.4         17.3         -2.7    -2.7
``rec_last``       298.0         +3.5         +3.5         5.2          -2.9    -2.9
``res_ready``      216.9         +2.9         +2.9         18.7         -2.7    -2.7
``cmd_ready``      225.0         +106.8 (nh)  +107.1 (nh)  120.3        +0.7    +0.4
``ref_ready``      233.4         +116.0 (nh)  +114.5 (nh)  186.1        +1.4    +2.8
``rec_ready``      209.8         +100.6 (nh)  +101.0 (nh)  100.1        +2.3    +1.9
``res_valid``      199.7         +146.0 (nh)  +146.4 (nh)  87.4         +2.4    +2.0
``res_data[0]``    298.7         +38.9 (nh)   +39.3 (nh)   97.5         +2.3    +1.9
``res_data[63]``   304.8         +38.2 (nh)   +38.6 (nh)   92.2         +2.4    +1.9
=================  ============  ===========  ===========  ===========  ======  =====

::

   readback top SS: cmd_ready      setup model     17.8 ps, block      7.1 ps, difference  +10.7 ps (MISMATCH)
   readback top SS: ref_ready      setup model    -53.3 ps, block    -61.9 ps, difference   +8.6 ps (ok)
   readback top SS: rec_ready      setup model     29.0 ps, block     18.2 ps, difference  +10.8 ps (MISMATCH)
   readback top SS: res_valid      setup model     10.6 ps, block     -0.2 ps, difference  +10.8 ps (MISMATCH)
   views readback: 1 of 3 sessions failed
   VIEWS READBACK FAIL

The corrected tables moved every SS output. ``ref_ready`` passes now, and ``cmd_ready``, ``rec_ready`` and
``res_valid`` miss by 0.7 to 0.8 ps beyond the tolerance. Before, the top read its delay between a stale point at
5.76 fF and a point at 11.52 fF that was itself 1.3 to 3.9 ps low, so the slack moved by -2.5 ps at ``ref_ready``
and +1.4 to +1.6 ps at the other outputs. The moves fit a load of 10 fF plus the model's own output pin capacitance
(0.78 fF at ``ref_ready``, 0.32 fF at ``cmd_ready``), which the top seems to add to the table's load. That was not
checked further.

The FF read-back passed (``VIEWS READBACK PASS``), with inputs within 3.6 ps and output hold within 2.8 ps of the
block. Its corrected tables moved output hold by -0.5 to +1.4 ps at 10 fF.

The cause of the output misses
------------------------------

The SS model gives the four outputs 8.6 to 10.8 ps more setup slack than the block because its arcs are measured
from an ideal edge at ``clk``, as the closing notes advise, while the block's own timing drives ``clk`` with a
BUFx4_ASAP7_75t_R. The first buffer of the register tree is slower on the driver's edge. A session on the same
database and parasitics, with the model constraints, timed the worst path of ``ref_ready`` three ways (SS,
10 fF):

=========================================  ==========================  ==============
Edge at ``clk``                            Clock at the launch flop    ``ref_ready``
=========================================  ==========================  ==============
ideal, as the model is measured            374.50 ps                   940.46 ps
76 ps input transition, no driver delay    394.71 ps                   960.66 ps
BUFx4_ASAP7_75t_R, as the block is timed   418.15 ps                   984.10 ps
=========================================  ==========================  ==============

The driver adds 43.65 ps. Of that, 25.64 ps is its own delay into the pin's 16.66 fF, with a 76.8 ps edge, and
18.0 ps is ``delaybuf_10_clk`` (BUFx12), the first buffer after the pin, running slower on that edge. The top
adds the driver's delay in front of the model but has no use for the edge, since the model's arcs are single
values. It sees the model's clock pin as 16.66 fF without a wire and gives the driver 32.3 ps there (the top's
arrival at ``ref_ready`` less the table's delay at 10 fF, a derived figure). The model's output therefore
switches 43.65 - 32.3 = 11.3 ps before the block's, less the 2 to 3 ps of the output pin capacitance above. The
inputs move the other way, since the model's capture clock is early as well: ``cmd_`` setup is 4.8 to 5.5 ps
worse and hold 7.6 to 8.7 ps better through the SS model. The other inputs are within 2.1 ps, and the inputs were
not traced port by port.

The offset belongs to the model's form, not to its measurement. A Liberty arc with one delay per load cannot follow
the edge at ``clk``. Two remedies were not tried: tables indexed by the transition at ``clk`` as well as by the
load, measured at several transitions without a driver, or arcs measured at the 76.8 ps edge of the block's own
driver, which would be pessimistic for setup and optimistic for hold behind a sharper clock at the top.

The driver's edge at ``clk``
----------------------------

``write_timing_model`` cannot index the clock-to-output arcs by the transition at ``clk``. It writes each arc as a
table over the output load alone (``variable_1 : total_output_net_capacitance``) and each setup and hold margin as
one value, and the model step replaces those values with its own. The other remedy was therefore tried: arcs
measured at the edge that the block's own driver gives at ``clk``. The integration notes promise the block a pin
driven at least as hard as BUFx4_ASAP7_75t_R, whose edge at SS is 76 ps on the pin. The views session now reads
that edge from the sign-off constraints' driver at the pin and, with ``MODEL_CLOCK_EDGE=driver``, writes it into
the model constraints as a transition at ``clk`` alone::

   standalone sdc: wrote build/views/agartala_tmr_model_SS.sdc (16 budgets resolved, 1 driving cell and input
   transition lines left out, BUFx4_ASAP7_75t_R edge at clk 76.81 ps rising and 63.24 ps falling)

A transition adds no delay at the port, unlike a driving cell. At the read-back's top with the SS model, ``clk``
reaches the model's pin at 0.00 ps with a 76.81 ps transition in place of the driving cells and at 32.23 ps with
BUFx4_ASAP7_75t_R, and the arc to ``ref_ready`` is 963.57 ps either way (``build/probe/top_transition.log``). In the
block, the 20.2 ps that the 76 ps transition adds at the launch flop (table above) all come from the tree below
the pin.

The SS model was written again this way (``build/views``, 741 s at 4 threads, 1.79 GB), by this branch before the
driver's edge became a choice of ``MODEL_CLOCK_EDGE``, with the same steps as that choice takes in d250927. Its
clock-to-output tables rose by 20.33 ps at every load at ``ref_ready`` and ``cmd_ready`` and by 13.59 ps at
``res_data[0]``, and its clock latency at ``clk`` by 12.3 to 15.0 ps (rising 280.9 ps earliest and 447.6 ps
latest). The read-back now missed the other way, and at every input as well as at ``ref_ready``:

=================  ============  ==================  ==============  ===========  ==================  ==============
Port               Setup, block  Ideal edge          Driver's edge   Hold, block  Ideal edge          Driver's edge
=================  ============  ==================  ==============  ===========  ==================  ==============
``cmd_valid``      113.5         -5.5                +13.0 (miss)    -10.8        +8.7                -11.6 (miss)
``cmd_data[0]``    310.3         -4.8                +13.6 (miss)    -24.9        +7.6                -12.7 (miss)
``ref_valid``      235.2         +1.1                +13.4 (miss)    38.4         +1.2                -12.3 (miss)
``rec_valid``      124.4         +0.5                +12.9 (miss)    -6.7         +1.4                -12.2 (miss)
``res_ready``      45.2          -0.5                +11.9 (miss)    48.0         +2.1                -11.5 (miss)
``cmd_ready``      7.1           +10.7 (miss)        -9.6            245.4        nh                  nh
``ref_ready``      -61.9         +8.6                -11.7 (miss)    325.2        nh                  nh
``rec_ready``      18.2          +10.8 (miss)        -9.5            195.0        nh                  nh
``res_valid``      -0.2          +10.8 (miss)        -9.5            173.5        nh                  nh
``res_data[0]``    168.4         +4.5                -9.1            197.8        nh                  nh
=================  ============  ==================  ==============  ===========  ==================  ==============

The ideal-edge figures are those of the models above (``build/views_ideal/readback_SS/top_SS.log``), the
driver's-edge figures come from ``build/views/readback_SS/top_SS.log``. The other six inputs moved alike, with
setup +12.7 to +13.3 ps and hold -11.6 to -12.6 ps, and ``res_data[63]`` as ``res_data[0]``, so 23 checks missed
against 3 before.

The edge was not the only part of the offset. An OpenSTA session of the read-back's top (``build/probe/top.tcl``,
logs ``top_ideal.log`` and ``top_edge.log``) shows the top's BUFx4_ASAP7_75t_R driving the model's clock pin as a
lumped 16.66 fF, in 32.23 ps late and 29.16 ps early with a 68.4 ps edge. In the block the same driver takes
25.64 ps into that pin's net, most of whose capacitance sits behind the wire's resistance, and the tree after it
is 2.2 ps faster than after a bare 76 ps transition (984.10 - 25.64 against 960.66 ps). The output pin
capacitance adds 2.8 ps at ``ref_ready`` (1.00 fF) and 0.6 to 0.7 ps at the other outputs (0.23 to 0.26 fF), since
the top reads the table at 10 fF plus that capacitance. For ``ref_ready``, in ps:

====================================  ===========  ==============  =========
Part of the launch                    Block        Ideal edge      Driver's
                                                   model at top    edge
====================================  ===========  ==============  =========
driver into ``clk``                   25.64        32.23           32.23
pin to output, at 10 fF               958.46       940.45          960.78
output pin capacitance at the top                  2.80            2.79
arrival at ``ref_ready``              984.10       975.47          995.80
====================================  ===========  ==============  =========

The tree loses 18.0 ps on the driver's edge at ``ref_ready``'s launch flop, but less on other branches. Through
the two models, the ``cmd_`` inputs moved by 18.4 to 20.4 ps, as the four outputs did, while the other inputs
moved by 12.3 to 13.6 ps and ``res_data`` by 13.6 ps. With an ideal edge, the 6.6 ps of extra driver delay and
the output pin capacitance at the top made up most of the smaller loss, which explains ``res_data`` at +4.5 ps
and the other inputs within 2.1 ps, but only part of the larger one at the four outputs and the ``cmd_`` inputs.
With the driver's edge those two are left over alone, 9.1 to 11.7 ps at the outputs and 11.5 to 13.6 ps at the
inputs. The models are therefore written with an ideal edge unless ``MODEL_CLOCK_EDGE=driver`` is given, as
before this try. At FF the driver's edge also moved the read-back away from the block, but within the tolerance
(below).

The model step's check of its constraints now refuses a driving cell, a transition at any port but ``clk``, and a
transition at ``clk`` that was not asked for, or none when it was. It was run on four bad copies of the SS model
constraints, and each session stopped after reading the libraries (``build/bad_edge/run.log``)::

   Error: views.tcl, 77 build/bad_edge/cmd/agartala_tmr_model_SS.sdc sets a transition other than the edge at
   clk: set_input_transition 40 [get_ports cmd_valid]
   Error: views.tcl, 77 build/bad_edge/driver/agartala_tmr_model_SS.sdc sets a driving cell: set_driving_cell
   -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
   Error: views.tcl, 77 build/bad_edge/ideal/agartala_tmr_model_SS.sdc gives clk no edge, so the model's arcs
   would start from an ideal one
   Error: views.tcl, 77 build/bad_edge/unasked/agartala_tmr_model_SS.sdc gives clk an edge, but the model's arcs
   are to start from an ideal one

The first three were run with ``MODEL_CLOCK_EDGE=driver``, the last without it. A model step of d250927 on good
constraints was not run, since the SS model above passed the check before it became a choice.

What failed or is unchecked
---------------------------

- The read-back still fails at SS on ``cmd_ready``, ``rec_ready`` and ``res_valid``, by 10.7 to 10.8 ps against
  10 ps, with the models that ``make views`` writes by default. The driver's edge did not close the miss. It moved
  every SS port by 12.3 to 20.4 ps and left 23 misses (-9.1 to -11.7 ps at the outputs, +11.9 to +13.6 ps setup and
  -11.5 to -12.7 ps hold at the inputs).
- At FF the model was written with the driver's edge as well, by d250927 with ``MODEL_CLOCK_EDGE=driver``
  (32.29 ps rising and 28.82 ps falling, 616 s at 4 threads, ``build/views/model_fast.log``), and its model step
  passed the new check. The read-back passed, but further from the block than with the ideal edge: inputs +6.3
  to +8.4 ps for setup and -6.3 to -8.3 ps for hold (ideal +1.6 to +3.6 and -0.8 to -2.9), output hold +5.3 to
  +6.8 ps (ideal +0.4 to +2.8), from ``build/views/readback_FF/top_FF.log``. ``build/views`` holds both corners'
  models with the driver's edge, and ``build/views_ideal`` the default ones.
- What remains after the edge is the top's driver delay into a lumped clock pin and the output pin capacitance.
  Neither remedy was tried: a clock pin capacitance that gives the top's driver the block's 25.64 ps, and output
  tables indexed by the load plus the pin's own capacitance, or a pin capacitance of zero.
- Only the functional mode and the top sessions were read back, each corner on its own (``CORNERS=SS`` or
  ``CORNERS=FF``, ``MODES=func``), so ``make views-check`` as such was not run. The shift and capture constraints
  are the same as before apart from their header lines, but were not read back on drt-4.
- The top reads every output at 10 fF only, so the corrected tables away from 10 fF are checked against one
  session's timing of three outputs, not by the read-back.
- The models are compared at 17 of their 458 timed pins. The slew tables, pin capacitances, the ``rst_n`` arc and
  the ``scan_out`` arcs are still the writer's, without derates.
- The launch and capture flops were traced at ``ref_ready`` only. The two sizes of the edge's effect, about 20 ps
  at the four outputs and the ``cmd_`` inputs and about 13 ps elsewhere, are read from the moves of the arcs and
  of the read-back, not from their paths.
- The top's driver delays of 32.23 ps late and 29.16 ps early are from an OpenSTA session of the read-back's top
  netlist and SS constraints, not from the read-back itself.
- The abstract was placed at a top but not routed there, and DRC and LVS of this GDS are signoff-2's.
