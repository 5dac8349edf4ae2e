eco1-2: ECO 1, the twelve-bit tag, on release 1.0's routed database
====================================================================

The ECO stage (``flow/eco1.tcl``) ran step by step on the routed database of signoff-6's build (``build/flow/eco.odb``,
release 1.0 before fill), at 14 threads for the margin step and 12 for the others, and ``make signoff-eco1`` then
signed off its result. The steps ran with the stage's script as it now stands, except that the list of new cells
for the picture, which the edit step now writes, came from a second run of the margin and edit steps. The
sign-off command's only failure is one of the ECO's own goals.

What the stage did
------------------

Margin
   Every pin within 5% of its slew limit or 10% of its capacitance limit, timed at SS, TT and FF in the three modes
   on 1.0's extracted wires, had its driver moved to a faster flavour of the same cell, so that the wires stay::

      eco1: margin pass 1: 25 drivers within 5% of a slew or 10% of a capacitance limit, 25 changed
      eco1: margin pass 2: 0 drivers within 5% of a slew or 10% of a capacitance limit, 0 changed

Edit
   The stage finds the 32 registers that carry tag bits 7:0 today (four header entries, the sequencer's result
   register and the result unit's tag), creates the 24 registers for bits 11:8 beside them, and copies each one's
   input cone with its tag register replaced by the new one and command bits 59:52 by 51:48. Result bits 55:52
   take a copy of the load logic of bits 63:56, with the tag bits and the vector bits that they load in beat 0
   replaced by their own; the 16 gates that loaded zeros there went. Each new register went on the scan chain
   right after its template and on the nearest leaf of its unit's gated clock::

      eco1: new registers' input cones: 69 cells added, 4 shared with existing cells
      eco1: res_data\[52\]_reg reads u_sequencer.found_y\[4\]_reg where res_data\[56\]_reg reads u_sequencer.found_y\[8\]_reg
      eco1: result bits 55:52: 88 cells added in all, 16 cells of the old load logic removed
      eco1: cells added 112, resized 0, moved 0, removed 16; 228 nets touched

Route
   The router's stock schedule, on the 228 touched nets (112 new, and 116 that gained or lost pins and lost their
   wires), at 12 threads. Pin access took 4 minutes, and the first two passes over the whole die 28::

      [INFO DRT-0199]   Number of violations = 731.
      [INFO DRT-0267] cpu time = 02:24:52, elapsed time = 00:13:52, memory = 32181.69 (MB), peak = 35052.41 (MB)
      [INFO DRT-0199]   Number of violations = 150.
      [INFO DRT-0267] cpu time = 02:32:29, elapsed time = 00:14:44, memory = 32015.05 (MB), peak = 35687.29 (MB)
      [INFO DRT-0199]   Number of violations = 126.
      [INFO DRT-0199]   Number of violations = 17.
      [INFO DRT-0199]   Number of violations = 0.

   The session then failed after writing the database, with 'invalid command name ","' on the line of the next
   step's test, which holds no such command. The stage's script had been edited while the route ran (the list of
   new cells was added to the edit step, eight lines above), and OpenROAD reads a script as it runs, so the
   session went on at a shifted place in the new text. Nothing in the script needed a change for it.

Report and swap
   Extracted and timed in nine scenes, three result bits missed setup by up to 6.1 ps on the paths from
   ``res_ready`` through the copied load logic, whose new AO21 cells came from the R flavour of their templates.
   Three of them went to the L flavour on the extracted wires, which cleared every miss.

Results
-------

================================  ===============  ===================  =================
Figure (sign-off command)         1.0 (signoff-6)  ECO 1 (eco1-2)       Limit or goal
================================  ===============  ===================  =================
cells added / removed             -                112 / 16             160 goal
cells resized (flavour)           -                25                   -
cells moved                       -                0                    0 goal
nets rerouted                     -                341                  320 goal, missed
setup WNS at SS                   10.7 ps          10.3 ps              0
hold WNS (FF)                     3.6 ps           3.6 ps               0
worst slew at SS                  319.1 ps         303.2 ps             320 ps (5% margin: 304)
worst load                        15.8 of 23.0 fF  15.8 of 23.0 fF      Liberty
port skew, shift mode             39.6 ps          39.6 ps              250 ps
IR drop, worst rail               1.93%            1.93%                2.4%
power at SS                       108.4 mW         108.5 mW             -
cell area                         10,502 um2       10,517 um2           -
synthesized cells                 71,260           71,695               100,000
================================  ===============  ===================  =================

The sign-off command passed 29 checks, among them equivalence of the final netlist with the patched RTL's
synthesis, ``rtl`` against the patched RTL, ``frozen`` (ports, pins, pin order, outline, and no start cell moved
or removed except the 16 listed), DRC, LVS, routing, slack in every mode and corner, and the bench, gate
simulations, coverage and mutants on the patched copy. It failed one goal::

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 341 (at most 320)
   SIGNOFF FAIL agartala_tmr_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

The goal of 320 was set before the run from the nets that the edit would touch, and left out the nets that the
router reroutes while it clears its markers: 113 nets that the edit did not touch. A comparison of the NETS
sections of the two DEF files that the frozen check wrote (a script in a scratch folder, not kept) finds 215
changed nets and 112 new ones, and 99 changed nets that are not on the edit's list, 39 of them clock nets. The
router rips up such neighbours to clear the markers that its first passes leave, and neither a fixed wire type
nor dont_touch holds them. A route in which every untouched net is held as fixed shapes would keep them, and
might also shorten the two passes over the whole die; that is the next attempt, not yet tried. The miss stands in
``signoff/pending`` as the first attempt. The worst routed setup paths are those of 1.0, with the ECO's result
bits behind them::

   pair_across_phase[3]_reg                                 1       10.3     15  u_sad.across_sum[0][146]_reg/D
   res_ready                                                3       12.8      7  res_data[53]_reg/D
   u_front_end1.g_beat_copy[12].beat_copy_reg               5       13.7     14  u_sad.across_sum[1][244]_reg/D

Time
----

The stage took 55 minutes: margin 437 s (3.9 GB), edit 38 s, route 2,226 s (34.9 GB), extraction and report
326 s, flavour swaps and report 293 s. Fill, the final database and the GDS took 2 minutes, and the views 27
minutes beside the sign-off run. The route sets the time, and eco1-1 shows why it does not shrink with the
change.

The views were written again with ``MODEL_ARCS=driven`` (views-3) in 28 minutes beside other work, and the
read-back compared every port in every mode and corner: VIEWS READBACK PASS, no model figure better than the
block's, and ``scripts/lef_compare.py`` found the LEF's outline and all 496 pins equal to 1.0's.

The layout picture with the 112 new cells circled is ``doc/layout_eco1.png`` (``make eco1-picture``). The own
checks of ``scripts/signoff.sh`` on the ECO's final layout are in the README.

The project's own checks on the ECO's final layout all passed (``scripts/signoff.sh agartala_tmr_eco1``): scan
shift through all 16 chains, the clock tree (register skew 97.8, 83.1 and 75.6 ps at SS, TT and FF, insertion
424.4 ps, against 98.0, 83.3, 75.7 and 424.5 in 1.0; the command unit's domain holds 499 registers, 16 more), the
SLVT share (9.7% of 79,682 cells), the four-state reset check on the patched RTL, and idle power (1.9483 against
33.7974 mW, 5.8%).
