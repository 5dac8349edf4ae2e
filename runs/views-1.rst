views-1: hand-off views of signoff-1, read back
================================================

``make views`` and ``make views-check`` at 59a70b7, on signoff-1's final database, parasitics and GDS (the final
stage of c4e364f, drt-3's routing), at 4 threads. The final stage was not rebuilt (``make -o
build/flow/final.odb -o build/flow/final.gds``), and the read-back took its reference figures from signoff-1's
sign-off report.

The views step now writes, besides the GDS copy, the abstract, both netlists, the SPEF and models of SS and FF,
and each mode's standalone constraints at both corners. The project's constraints count the port budgets through
the sign-off installation's ``at_mean_arrival``, so the standalone files resolve them against the reference
register that it picks: ``u_sad.history[0][402]_reg`` at SS (423.20 ps late, 368.63 ps early, mean 395.92 ps,
the sign-off's 395.91) and ``u_sad.across_carry[0][212]_reg`` at FF (251.49 and 220.20 ps, mean 235.85 ps). The
abstract's supply pins were the whole grid (6.2 MB of vias); they are now the M9 straps under the 35 bumps, and the
file is 77 kB.

First read-back
---------------

The netlist, SPEF and standalone constraints in OpenSTA gave the sign-off's worst slack in all six sessions to
within 0.01 ps, with the shift mode's clock gates opened at the scan flops' SE pins:

=======  ======  ==========  ===========  =========  ===========
Mode     Corner  Setup (ps)  Sign-off     Hold (ps)  Sign-off
=======  ======  ==========  ===========  =========  ===========
func     SS      -169.31     -169.31      -15.01     -15.01
capture  SS      -169.31     -169.31      -15.01     -15.01
shift    SS      3,640.73    3,640.73     -66.38     -66.39
func     FF      137.97      137.97       -24.81     -24.81
capture  FF      137.97      137.97       -24.81     -24.81
shift    FF      3,787.18    3,787.18     -37.20     -37.19
=======  ======  ==========  ===========  =========  ===========

Two checks of the script itself failed and were corrected. The parasitics check counted 143 drivers without
parasitics, and every one of them is on a net with no load (the check now counts loaded drivers: 0). The pin
check took only the abstract's signal pins and missed ``clk``, whose type is a clock pin once the model is linked.

The timing models did not agree with the block. At SS every compared port was 27 to 53 ps better at the top than
in the block's own timing, and hold at the outputs 47 to 221 ps better::

   readback top SS: cmd_data[0]    setup model     99.9 ps, block     67.7 ps, difference  +32.2 ps (MISMATCH)
   readback top SS: cmd_data[0]    hold  model    198.8 ps, block    168.1 ps, difference  +30.7 ps (MISMATCH)
   readback top SS: cmd_ready      setup model    115.5 ps, block     66.6 ps, difference  +48.9 ps (MISMATCH)
   readback top SS: res_valid      hold  model    355.2 ps, block    134.5 ps, difference +220.7 ps (MISMATCH)

The model writer leaves the derates out. Its clock-to-output delay of ``cmd_ready`` at 10 fF is 713 ps, the
block's late delay from the pin is 748 ps, and 748 / 1.05 is 713. An input margin takes the data against the
clock, and without the derates both move the margin the same way, late data against an early clock for setup and
the reverse for hold. A clock-to-output arc also holds one delay, the late one, which the top then takes for hold
as well. The model step now measures every arc in the same session's derated timing and puts it in the written
model: each input's margin from its worst path, each output's delay at every load of its table (late at SS, early
at FF), and the clock pin's earliest and latest register. The first try measured after ``write_timing_model``,
and OpenROAD stopped on signal 11 at the first timing command after it, so the measurement now comes first.

Second read-back
----------------

With the measured arcs, the model steps took 215 and 218 s at SS and FF (1.8 GB each). Only the model steps and
the functional mode's read-back were run again (``MODES=func``), since the netlist, SPEF and standalone
constraints were unchanged; func at SS and FF again matched the sign-off to 0.01 ps. At the top, against the
block's own timing of the same 17 ports:

======  ==========================  ==========================  ============================
Corner  Inputs, setup and hold      Outputs, the model's check  Outputs, the other check
======  ==========================  ==========================  ============================
SS      -0.3 to +2.0 ps, and +7.5   setup +2.7 to +10.5 ps      hold +76 to +256 ps, not held
        ps at ``cmd_valid`` hold
FF      -3.0 to +3.6 ps             hold +0.0 to +2.3 ps        setup +41 to +149 ps, not held
======  ==========================  ==========================  ============================

Before, with the writer's arcs, the same comparison at SS gave +27 to +40 ps at the inputs and +36 to +53 ps at
output setup. The one miss left is ``ref_ready`` at SS, 10.5 ps better than the block against a tolerance of
10 ps::

   readback top SS: ref_ready      setup model     72.8 ps, block     62.3 ps, difference  +10.5 ps (MISMATCH)
   readback top SS: 1 mismatches
   views readback: 1 of 5 sessions failed
   VIEWS READBACK FAIL

The SS model's output tables give the same delay at 1.44, 2.88 and 5.76 fF (750.7 ps for a rising
``cmd_ready``, 753.3 ps at 11.52 fF), so the delays measured at small loads look stale. The cause is not found.
The read-back's other checks passed: the LEF, models and netlist have the same 494 signal pins, 235 on the west
edge (M4 and M6) and 259 on the north edge (M5 and M7); both supply pins are on M9 at all 35 bumps; the GDS has one
top cell, 282 by 188 um, with 10 fakeram7_64x256 and 2 fakeregfile_128x64 cells. Logs are in
``build/views/readback`` of this run's build folder.

Bad input
---------

The read-back was run once on a copy of the views in which ``agartala_tmr_func_FF.sdc`` holds the SS file, as a
corner mix-up would leave it (``VIEWS_DIR=build/views_bad CORNERS=FF MODES=func``)::

   readback func FF: setup 15.92 ps, sign-off 137.97 ps, difference -122.05 ps (MISMATCH, tolerance 2 ps)
   readback func FF: hold -82.41 ps, sign-off -24.81 ps, difference -57.60 ps (MISMATCH, tolerance 2 ps)
   views readback: 2 of 3 sessions failed
   VIEWS READBACK FAIL

What failed or is unchecked
---------------------------

- ``make views-check`` fails on ``ref_ready`` (above). The flat output tables at small loads are not explained.
- The models are compared at 17 of their 458 timed pins. Their slew tables, pin capacitances and the arc of
  ``rst_n`` (the bound on the asynchronous reset) are the writer's, without derates, and so are the arcs of the
  ``scan_out`` ports, which the functional mode does not time.
- The full read-back (``make views-check`` with every mode) ran on the writer's models; after the change only the
  functional mode was read back. The shift and capture results above are from the first read-back, on the same
  netlist, SPEF and constraints.
- The abstract was read and placed at a top, not routed there: pin access and the top's DRC around the block are
  unchecked.
- The physical netlist was not read by an LVS tool, and the GDS check is structural; DRC and LVS of this GDS are
  signoff-1's.
- The standalone shift constraints leave the gated registers untimed in OpenSTA unless the SE pins are held in
  place of ``scan_en`` (the read-back does so).
- The final stage was not rebuilt at this commit; signoff-1's final database, SPEF and GDS were copied and the
  views rules run with ``make -o``.
