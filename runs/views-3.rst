views-3: timing models from the block's own timing with its drivers
====================================================================

``make views`` and the read-back on signoff-6's final database, parasitics and GDS (release 1.0), copied into this
run's build folder. The final stage was not rebuilt (``make -o build/flow/final.odb -o build/flow/final.gds``), and
the read-back took its reference figures from signoff-6's sign-off report. The driven and the default views were
written side by side, each with ``make -j2 THREADS=1``, so that four sessions ran at 1 thread each, and the
read-back's top sessions ran at 1 thread. The release's views are in ``build/views_1.0``, the driven views of this
change in ``build/views`` and its default ones in ``build/views_ideal``, each with its read-back in ``readback*``.

Cause
-----

The SS model read output setup 3.5 to 5.3 ps better than the block because its arcs start from an ideal edge at
``clk``, while the block is signed off with BUFx4_ASAP7_75t_R driving the pin. On this layout the pin net is short
(2.56 fF) and ends at ``clk_port_buffer``, a BUFx24, which is 5.8 ps slower on the driver's 19.7 ps edge than on
an ideal one. The worst path to ``ref_ready`` at SS, with the functional constraints and with the model's::

   block, with the driver:
      2.56   19.67    5.79    5.79 ^ clk (in)
             19.70    0.00    5.79 ^ clk_port_buffer/A (BUFx24_ASAP7_75t_L)
     22.24   16.20   29.45   35.25 ^ clk_port_buffer/Y (BUFx24_ASAP7_75t_L)
             14.43    1.67  393.93 ^ enable_writer_reg/CLK (SDFHx1_ASAP7_75t_L)
             71.14    2.39  866.84 ^ ref_ready (out)
   model constraints, ideal edge:
      2.56    0.00    0.00    0.00 ^ clk (in)
              0.76    0.25    0.25 ^ clk_port_buffer/A (BUFx24_ASAP7_75t_L)
     22.24   16.10   23.63   23.88 ^ clk_port_buffer/Y (BUFx24_ASAP7_75t_L)
             14.43    1.67  382.52 ^ enable_writer_reg/CLK (SDFHx1_ASAP7_75t_L)
             71.14    2.39  855.43 ^ ref_ready (out)

The model's launch flop is clocked 11.41 ps earlier than the block's, the driver's 5.79 ps and 5.62 ps in the buffer
and its input wire. The top adds its own driver in front of the model's pin (``5.53 ^ clk (in)``) and reads the
output table at 10 fF plus the pin's own 0.86 fF, which the block's delays already hold (2.38 ps). That gives back
7.91 ps, and the model's output switches 3.50 ps early. The same edge moves the capture clock of every input, which
made input hold at SS up to 3.4 ps better than the block as well.

Reading every port instead of 17 found two more faults in arcs that the model step had left to the model writer.
The writer's arc at ``rst_n`` counts the clock latency, while the constraints bound the reset by a maximum delay
without it, so the top gave 362 ps more slack than the block::

   block:      842.00 max_delay, -14.38 library setup time, 80.82 data arrival, 746.80 slack (MET)
   1.0 model:  842.00 max_delay, 268.71 library setup time,  1.50 data arrival, 1109.21 slack (MET)

The ``scan_out`` arcs carried no derate, so in shift they read up to 19.3 ps better for setup at SS and 55.2 ps for
hold at FF. Each model also gave one output check with the other side's delay: output hold at SS read 155 to 188 ps
better than the block, and output setup at FF 87 to 115 ps better.

Change
------

``make views MODEL_ARCS=driven`` writes the models from the block's own timing with the constraints' drivers, as the
sign-off times it. The model constraints keep ``set_driving_cell``, and every arc is measured with it. A top with
the same drivers adds each driver's delay into the pin's capacitance as one lumped load, which differs from the
block's delay into its pin net (5.53 against 5.79 ps late at ``clk``, 5.00 against 4.09 ps early, since the model's
pin has one capacitance for both). The model step therefore times the written model at such a top, in an OpenSTA
session of its own, and takes that delay out of every arc. The arcs' comments in the Liberty file give the delays
taken out. The driven model also measures ``rst_n`` against its maximum delay without clock latency, derates the
``scan_out`` arcs as the other outputs, indexes each output table by the load plus the pin's capacitance with the
constraints' 10 fF among the loads, takes the block's own slew at each output on the same index (the writer's tables
gave ``ref_ready`` 67.05 ps at a top against the block's 71.14 ps), and writes a second file per corner with the
other side of the clock-to-output delays (``agartala_tmr_SS_early.lib``, ``agartala_tmr_FF_late.lib``), which a top
reads as the corner's other library (``read_liberty -min`` or ``-max``). Without ``MODEL_ARCS`` the views are
written as in release 1.0. Rebuilt that way at c3aa9c5, all 16 views equalled ``build/views_1.0`` byte for byte. The
views' make rule now keeps the model settings in a key, so that a change of ``MODEL_ARCS`` or ``MODEL_CLOCK_EDGE``
writes the views again.

The read-back now compares the slack at every port of the block with the model's at a top, in the functional mode
and, for ``scan_out``, in shift, together with the clock's earliest and latest register through the model's clock
tree paths. A model figure fails when it is better than the block's by more than 0.001 ps (the same path differs
by a few 1e-5 ps in single precision) or worse by more than 10 ps. With the second file, the top reads both
libraries and every output check is held.

Results
-------

The worst figure of each group, model less block in ps, positive where the model reads better. An asterisk marks
a check that the release's read-back did not hold, since the corner's one model file had the other side's delay.

============================  ========  ==========  ========  ==========
Group and check               SS, 1.0   SS, driven  FF, 1.0   FF, driven
============================  ========  ==========  ========  ==========
``cmd_`` inputs, setup        +0.29     +0.00       +0.31     +0.00
``cmd_`` inputs, hold         +3.41     +0.00       +1.33     +0.00
``cmd_ready``, setup          +5.22     +0.00       +88.99*   +0.00
``cmd_ready``, hold           +155.04*  +0.00       -1.17     +0.00
``ref_`` inputs, setup        +1.30     +0.00       +0.56     +0.00
``ref_`` inputs, hold         +2.91     +0.00       +1.09     +0.00
``ref_ready``, setup          +3.50     +0.00       +87.37*   +0.00
``ref_ready``, hold           +188.05*  +0.00       -0.41     +0.00
``rec_`` inputs, setup        +0.30     +0.00       +0.32     +0.00
``rec_`` inputs, hold         +2.89     +0.00       +1.03     +0.00
``rec_ready``, setup          +5.12     +0.00       +104.79*  +0.00
``rec_ready``, hold           +157.49*  -0.00       -1.14     +0.00
``res_ready``, setup          -0.53     -0.00       -0.28     +0.00
``res_ready``, hold           +2.79     +0.00       +1.03     +0.00
``res_`` outputs, setup       +5.33     +0.00       +114.67*  +0.00
``res_`` outputs, hold        +178.07*  +0.00       -1.08     +0.00
``rst_n``, setup              +362.41   +0.00       +221.72   +0.00
``scan_out``, setup (shift)   +19.33    +0.00       +13.61*   +0.00
``scan_out``, hold (shift)    +94.39*   +0.00       +55.19    +0.00
``clk``, latest register      +5.87     -0.00       +2.28     +0.00
``clk``, earliest register    -3.71     +0.00       -1.42     +0.00
============================  ========  ==========  ========  ==========

Over all 951 checks of each corner (919 in the functional mode, 32 at ``scan_out`` in shift), the driven models read
between -0.0002 and +0.0003 ps from the block. The read-back of the release's views ended in VIEWS READBACK FAIL,
with 846 checks better than the block at SS and 777 at FF among those it held, and that of this change's views in
VIEWS READBACK PASS, with the netlist, SPEF and constraints of every mode and corner again equal to the sign-off's
to 0.01 ps. The ``clk`` rows compare the model's clock tree paths, with the top's driver in front, against the
earliest and latest register of the block. A later earliest or an earlier latest register counts as better.

The read-back was run once on a bad input, the driven views with the SS model's rising ``ref_ready`` table made
10 ps faster (``build/views_bad``, ``CORNERS=SS MODES=func``)::

   readback top func SS: ref_ready      setup    model    39.7215 ps, block    29.7215 ps, OPTIMISTIC
   views readback: 1 of 3 sessions failed
   VIEWS READBACK FAIL

The model step's checks of its settings were run on bad inputs as well, and each stopped within seconds::

   Error: views.tcl, 95 build/bad_arcs/agartala_tmr_model_SS.sdc gives not every input a driving cell, so the
   model's arcs would start from ideal edges
   Error: views.tcl, 60 MODEL_ARCS=driven times clk with the constraints' driver, so MODEL_CLOCK_EDGE=driver does
   not apply
   Error: views.tcl, 95 build/bad_arcs/agartala_tmr_model_SS.sdc sets a driving cell: set_driving_cell -lib_cell
   BUFx4_ASAP7_75t_R -pin Y [all_inputs]
   Error: views.tcl, 57 MODEL_ARCS is drive, not ideal or driven

The first is the release's model constraints given to a driven model step, the third the driven ones to the
default.

Run time
--------

Four sessions ran at a time, one thread each:

============================  ==========  ==========  ===========
Session                       SS          FF          Peak memory
============================  ==========  ==========  ===========
views step                    190 s       139 s       2.64 GB
model step, driven            1,317 s     1,351 s     1.76 GB
model step, default           1,188 s     1,270 s     1.76 GB
============================  ==========  ==========  ===========

``make -j2 views MODEL_ARCS=driven THREADS=1`` took 25 min 10 s, and the default views 23 min 32 s beside it. Of the
driven SS model step, the margins of the 390 inputs took 9.2 min, the outputs at both sides and 8 loads 10.6 min,
and the top session for the drivers' delays 14 s. An earlier write of the driven views at 2 threads, two sessions
at a time, took 16 min 8 s (model steps 828 and 848 s). The read-back of every mode took 21 min 17 s, most of it in
the block's slack at every port in OpenSTA (about 3 min a mode and corner).

What failed or is unchecked
---------------------------

- Every figure holds for a top that drives the pins as the constraints do. A harder clock driver gives a sharper
  edge, which the single-value arcs do not follow: with an ideal edge the block's clock reaches its registers
  5.8 ps earlier at SS, so input setup and output hold would read up to that much better than the block. Arcs
  indexed by the transition at ``clk`` were not tried.
- A top must read the second file of each corner as its other library, or its output hold at SS and output setup
  at FF read up to 192 and 114 ps better than the block, as with the release's models. The integration notes and
  the sign-off configuration do not name the new files yet.
- ``scan_in`` has no arcs in the model, which holds the functional mode only, so a top does not time the scan
  inputs in shift. The read-back lists them and does not fail.
- The output slews were checked at ``ref_ready`` only, in an OpenSTA session of the read-back's top (71.14 ps, as
  in the block). The read-back compares slack, not slews, and the pin capacitances are still the writer's.
- The release's views fail the stricter read-back, and so will the ECO's views, which are written without
  ``MODEL_ARCS``. README and the integration notes still describe the release's models.
- The abstract was placed at a top but not routed there, and DRC and LVS of this GDS are signoff-6's.
