views-1: hand-off views of signoff-1, read back
================================================

``make views`` and ``make views-check`` at COMMIT, on signoff-1's final database, parasitics and GDS (the final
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

RESULTS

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

UNCHECKED
