Integration notes
=================

Agartala-TMR is delivered as one hard block, ``agartala_tmr``, for the video decoder's top level. This document
tells you what the block expects of its neighbours and what you receive with it. The ports and their protocol
are in the interface document. Figures name the run that made them. signoff-5 signed off the layout and its
hand-off views were read back as described in the last section. Release 1.0's own run, signoff-6, rebuilt the
block from an empty build folder and gave the same layout and figures, and views equal to signoff-5's except for
date stamps, so the figures of signoff-5 hold for release 1.0. Earlier runs are named where a figure comes from
them.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which widens the block tag from 8 to 12 bits. For your top level:

- No pin, pin place, pin order, outline, supply pin or port budget changes. The LEF abstract's outline and pins
  are held equal to 1.0's by ``make eco1-views-check``.
- ``cmd_data[51:48]`` carry tag bits 11:8 in a block header, and ``res_data[55:52]`` return them in beat 1 of
  the block's result. In 1.0 these command bits were reserved and these result bits were zero. A top that keeps
  an 8-bit tag drives zeros on ``cmd_data[51:48]`` and then reads zeros on ``res_data[55:52]``, exactly as
  from 1.0.
- Both fields were already registered at the boundary in 1.0: the command beat register holds all 64 bits,
  since the second beat carries a vector there, and ``res_data[55:52]`` were output registers that loaded zero
  in beat 1. Their port paths are timed under the ``cmd_`` and ``res_`` budgets like their neighbours.

Slack of the tag fields' port paths in the ECO's final layout, from its netlist and extracted parasitics with the
standalone functional constraints (signoff-9, the release 1.1 sign-off run, ``make eco1-port-paths``):

===================  =========  ========  =========  ========
Port bits            Setup SS   Hold SS   Setup FF   Hold FF
===================  =========  ========  =========  ========
cmd_data[51:48]      183.2 ps   69.1 ps   292.2 ps   38.0 ps
cmd_data[59:52]      177.2 ps   78.0 ps   288.4 ps   44.4 ps
res_data[55:52]      191.7 ps   167.5 ps  314.3 ps   79.8 ps
res_data[63:56]      185.6 ps   164.3 ps  310.4 ps   78.9 ps
===================  =========  ========  =========  ========

Release 1.1's timing models are written from the block's own timing with the constraints' drivers (the views
step's ``MODEL_ARCS=driven``). Each arc is the block's delay less the delay that the same driver adds at a top,
the ``rst_n`` arc is bounded by its maximum delay without clock latency, the ``scan_out`` arcs carry the derate,
and each output table is indexed by the load plus the pin's own capacitance. Each corner also has a second file
with the other side of the clock-to-output delays. Read ``agartala_tmr_SS.lib`` with ``agartala_tmr_SS_early.lib``
as its ``-min`` library, and ``agartala_tmr_FF.lib`` with ``agartala_tmr_FF_late.lib`` as its ``-max`` library,
or output hold at SS and output setup at FF read up to 192 and 114 ps better than the block. Drive the pins as the
constraints do: a harder clock driver gives a sharper edge at ``clk``, which the arcs do not follow, and with an
ideal edge input setup and output hold would read up to 5.8 ps better than the block at SS. The read-back of
signoff-9's models compared every port in every mode and corner, and no model figure read better than the
block's (VIEWS READBACK PASS).

The other figures of this document are release 1.0's. Release 1.1's own, where they differ, are in the README
and in the signoff-9 record.

Neighbours
----------

===================  ========  ===================================================================================
Neighbour            Port      What the block expects
===================  ========  ===================================================================================
merge decoder        cmd\_     block commands in decoding order, configuration packets between them
reference prefetch   ref\_     one band per used list of every searched block, in command order, with ``ref_last``
reconstruction       rec\_     edge packets of every reconstructed block and a template point ahead of each
                               searched block's template read
motion compensation  res\_     two beats per block command, in command order
===================  ========  ===================================================================================

The streams are independent. The block never needs the edge stream to take a command, and it can queue four
commands ahead of their bands and templates. The prefetcher can run one band per list ahead of the search. The
reconstruction loop must place each template point after the edges that the template needs, since the block
reads the template at the point and not at the command.

Clock
-----

``clk`` is the core clock of 1.188 GHz (842 ps), twice the 594 MHz display pixel clock, and the only clock. Scan
shift uses the same pin at 200 MHz (5 ns). Every register, clock gate and memory of the block is clocked on the
rising edge.

The block was timed with a BUFx4_ASAP7_75t_R driving the pin, which gives a slew of 76 ps at SS on the pin's
16.4 fF. Drive the pin at least as hard. The block's timing allows 25 ps of setup uncertainty and 8 ps of hold
uncertainty at its registers, and jitter at the pin beyond that is not covered.

The block's tree reaches its registers a few hundred picoseconds after the pin. The port budgets below count from
the mean arrival at the registers, not from the pin, so balance your registers that talk to the block against
that mean. The sign-off measures it from the source edge with the driver at the pin, midway between the early
and late arrival, and the block's standalone constraints count each budget from one reference register near it.

==========  ====================================  ==============  ==============  ===============
Corner      Reference register                    Late arrival    Early arrival   Mean (sign-off)
==========  ====================================  ==============  ==============  ===============
SS          ``u_template.left_beat[126]_reg``     379.6 ps        321.7 ps        350.6 ps
FF          ``u_front_end1.line_first[52]_reg``   241.1 ps        205.1 ps        223.1 ps
==========  ====================================  ==============  ==============  ===============

The late and early arrivals include the 5% derate (signoff-5's views). The Liberty models present the latency at
the clock pin itself, from an ideal edge and without the driver, as ``min_clock_tree_path`` (the earliest
register, early) and ``max_clock_tree_path`` (the latest register, late).

======  ==============  ============  ==============  ============
Corner  Earliest, rise  Latest, rise  Earliest, fall  Latest, fall
======  ==============  ============  ==============  ============
SS      269.5 ps        413.1 ps      286.4 ps        435.9 ps
FF      175.0 ps        279.3 ps      182.3 ps        297.5 ps
======  ==============  ============  ==============  ============

The spread between the earliest and the latest register includes the derates as well as the block's own skew.

Reset
-----

``rst_n`` is active low and may fall and rise at any time. It passes through a two-stage synchronizer of plain
flip-flops, so the reset asserts and releases on a clock edge. Hold it low for at least 4 cycles of ``clk``. That
covers a sample that resolves late, the second stage, the clock-gate enable register that opens every gated unit
in reset, and the gated edge that then clears the unit.

While a port's logic is in reset, its ready is low, and ``res_valid`` is low. No beat is taken in the cycle in
which the reset reaches the logic, and everything taken and not yet answered is discarded. The ports take beats
again at most 4 cycles after ``rst_n`` rises, and a beat offered earlier is taken once its ready is high. A reset
returns the configuration registers to their reset values (weight 4, rounds 2, finest 2) and empties every queue,
buffer and memory pointer. It leaves the above and left memories as they are, so a template point after a reset
reads the words written before it. Of an edge packet that the reset cuts short, the data beat taken in the last
cycle before the reset reaches the logic is dropped and every earlier beat is written. Send such a packet again.

In the functional mode ``rst_n`` has no hold requirement, and its path to the synchronizer is bounded to one
period (842 ps) without clock latency. In both test modes the synchronizer is bypassed and ``rst_n`` drives the
reset directly, so hold it high while you shift and capture.

Timing at the boundary
----------------------

Every input and output is registered inside the block. The port budgets are the specification's and count from
the mean clock arrival at the block's registers. An input budget is the latest time after that arrival at which an
input may change, and an output budget is the time that your side may take from the output to its register,
before the next edge at that arrival. Both count from edges of the same ``clk``.

===========  =============  ==============  ======================
Ports        Input budget   Output budget   Modes
===========  =============  ==============  ======================
ref\_        300 ps         300 ps          func, capture
rec\_        420 ps         420 ps          func, capture
cmd\_        380 ps         380 ps          func, capture
res\_        400 ps         400 ps          func, capture
scan\_       1.0 ns         1.0 ns          shift
===========  =============  ==============  ======================

The block was timed with every port, the clock included, driven by BUFx4_ASAP7_75t_R and loaded with 10 fF, at SS
(0.63 V, 100 C) and FF with 5% on-chip variation and 10% on the memories' delays. In shift the data inputs are held
at 0 and the data outputs are not timed. In func and capture ``scan_in`` is held at 0 and ``scan_out`` is not timed.
``scan_en`` and ``scan_mode`` are held by case analysis in every mode.

The worst slack inside the block on the paths from or to each interface, with those budgets, is below
(signoff-5's views, read back in OpenSTA). A negative figure would be a miss inside the block, not a demand on
your side.

=====  =========  =========  ========  =========  ========
Ports  Direction  Setup, SS  Hold, SS  Setup, FF  Hold, FF
=====  =========  =========  ========  =========  ========
cmd\_  input      64.7 ps    30.7 ps   216.9 ps   17.7 ps
cmd\_  output     121.0 ps   179.8 ps  290.1 ps   83.1 ps
ref\_  input      128.8 ps   34.2 ps   317.8 ps   5.7 ps
ref\_  output     29.7 ps    296.6 ps  276.9 ps   179.9 ps
rec\_  input      46.5 ps    42.1 ps   200.2 ps   19.0 ps
rec\_  output     60.7 ps    196.5 ps  224.9 ps   91.2 ps
res\_  input      40.3 ps    40.6 ps   202.0 ps   16.7 ps
res\_  output     41.8 ps    140.4 ps  207.4 ps   67.0 ps
rst_n  input      746.8 ps   none      792.1 ps   none
=====  =========  =========  ========  =========  ========

The table is for the functional mode. Capture gives the same figures except at two outputs, where setup is
better: the ``rec_`` outputs 86.3 ps at SS and 253.2 ps at FF, and the ``res_`` outputs 109.5 ps and 268.6 ps.
The ``rst_n`` figure is the slack against its one-period bound. In shift only the scan ports are timed:

======  =========  ==========  ========  ==========  ========
Ports   Direction  Setup, SS   Hold, SS  Setup, FF   Hold, FF
======  =========  ==========  ========  ==========  ========
scan\_  input      3,675.4 ps  43.0 ps   3,779.7 ps  20.8 ps
scan\_  output     3,580.0 ps  132.6 ps  3,722.2 ps  57.2 ps
======  =========  ==========  ========  ==========  ========

Pins
----

The reference stream's 259 pins are on the north edge between the two band memory clusters. Every other pin is
on the west edge, south of the list 0 cluster. The signal pins lie on M4 to M7, each a 0.5 um stub at the edge,
and the hand-off LEF gives their exact places.

Power
-----

The block takes VDD and VSS from the package bumps directly on its own M8 and M9 grid, with no supply pin at
its edge. The bumps stand on a staggered 50 um array, VDD at (25 + 50 i, 25 + 50 j) um and VSS at
(50 + 50 i, 50 + 50 j) um from the block's lower-left corner, where the 16 um landing pad lies wholly inside the
block: 20 VDD and 15 VSS bumps. Each pad covers three vertical M9 straps of its rail, 1.75 um wide, one of them
centred on the bump, and the LEF gives each supply pin as those straps' M9 shapes under the pads, 1.75 by 16 um
each. Connect every bump. The sign-off's drop analysis feeds each bump at nine points along each of its three
straps, and at peak load it found 1.26% on VDD and 1.93% on VSS against the specification's 2.4% (signoff-5).

Signals use M1 to M7 only. The abstract blocks every layer over the whole block, so you can run nothing over it,
on M8 and M9 either, since the grid fills them.

Test
----

The block is full scan. ``scan_mode`` and ``scan_en`` select the mode, and you must hold both low in operation.

=========  ==========  =========  ==========  =========================================
Mode       scan_mode   scan_en    clk         rst_n
=========  ==========  =========  ==========  =========================================
func       0           0          842 ps      free, synchronized inside
shift      1           1          5 ns        held high
capture    1           0          842 ps      held high
=========  ==========  =========  ==========  =========================================

``scan_en`` selects the scan input of every scan flip-flop and also opens every clock gate, so every register
shifts. ``scan_mode`` bypasses the reset synchronizer, whose two flip-flops are the only ones outside the chains.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. The flow stitches them by clock domain after global
placement: the scan flip-flops of each clock gate, and those on the ungated clock, are taken together and
ordered in rows of half a chain from south to north, alternately east and west, and the whole order is cut into
16 chains of equal length, so the last chain takes what remains. Every ``scan_in[i]`` drives its chain through a
BUFx2 port buffer, and the last flip-flop drives ``scan_out[i]`` through another. The scan flip-flop, SDFHx1,
has only an inverted output and feeds the next stage from it, so every stage inverts. A chain of odd length
therefore returns its data inverted, and one of even length does not.

=========  ================  ================  ================
Chains     Length            Data at scan_out  Run
=========  ================  ================  ================
0 to 14    570 flip-flops    as shifted in     signoff-5
15         568 flip-flops    as shifted in     signoff-5
=========  ================  ================  ================

The chains hold 9,118 flip-flops in 9 clock domains, and change domain 8 times in all. The lengths follow the
placement, so read them from the netlist of each delivery. The project's scan shift check traces every chain in
the netlist and shifts data through all 16.

There are no lock-up latches. Every scan flip-flop takes the same rising edge of ``clk``, also where a chain
passes from one clock gate's registers to another's, and the links are timed for hold like any other path. The
flow repairs hold in every mode, on the routed design's extraction as well, and signoff-5 met hold in every mode
and corner (3.6 ps worst, at FF).

Hand-off views
--------------

``make gds`` writes the GDS and ``make views`` writes every view into ``build/views``, from the final database.
Each corner's views are written in an OpenROAD session of their own, since with several corners loaded the fast
model takes the slow corner's clock-to-output delays and hides hold misses at the top.

==================================  ===================================================================================
File                                What it is for
==================================  ===================================================================================
``agartala_tmr.gds``                layout for the top's merge and its DRC and LVS; the memories are empty cells of
                                    the right name, since the kit has no layout for them
``agartala_tmr.lef``                abstract for the top's floorplan and routing: signal pins at the edges on M4 to M7,
                                    supply pins on M9 at the bumps, and an obstruction over the whole block on every
                                    layer
``agartala_tmr.v``                  netlist without fill and tap cells, for timing, equivalence and gate-level
                                    simulation (the flow inserts no decap cells)
``agartala_tmr_physical.v``         netlist with every cell and its supply pins, for LVS
``agartala_tmr_SS.lib``,            timing models of the functional mode at SS and FF, with the die's area
``agartala_tmr_FF.lib``
``agartala_tmr_SS.spef``,           parasitics of every signal net; both come from the one extraction rule set of the
``agartala_tmr_FF.spef``            kit and are the same
``agartala_tmr_MODE_CORNER.sdc``    constraints of ``func``, ``shift`` and ``capture`` at SS and FF, for timing the
                                    block alone with its netlist and SPEF
``agartala_tmr_model_CORNER.sdc``   the constraints from which each model was written
==================================  ===================================================================================

The project's constraints count the port budgets through a procedure of the sign-off installation, which you do
not have. ``scripts/standalone_sdc.tcl`` writes each mode's constraints at each corner with the budgets resolved
to numbers. It reads the project's constraints in the session that holds the routed design and its parasitics,
finds the reference register as the sign-off does, and replaces each budget by a delay against the plain clock:
an input's maximum delay becomes the budget plus the reference register's late arrival, its minimum delay the
budget plus the early arrival, and an output's delays the budget minus the same arrivals. Every generated file
says so in its header. The clock is the same in every mode, since ``scan_en`` only opens the gates, so the
functional mode's reference serves all three.

The models are written from the functional constraints without ``set_driving_cell`` or
``set_input_transition``, because the model writer counts the clock port's driver into every arc, and your top
times its own drivers into the block's pins. The model step stops if its session holds a library of the other
corner. The writer also leaves out the derates, which made the first models' port slack at a top 27 to 53 ps
better than the block's own (views-1), so ``make views`` replaces every arc by the block's own derated timing in
the same session. Each input's setup and hold margin is that of its worst path with
no input delay and no uncertainty. Each output's clock-to-output delay is taken at every load of its table, with
the parasitics read again at each load. OpenSTA keeps the parasitics that it reduced at the first load it timed,
so without that every load below 10 fF gave the delay at 10 fF (views-2). The clock pin's latencies are the
earliest and latest arrival at a register. An arc holds one delay for setup and hold, so the SS model gives the
late clock-to-output delay, for setup, and the FF model the early one, for hold. Time setup at the outputs with
the SS model and hold with the FF model. The models carry the block's derates, so give their cell a derate of 1
(``set_timing_derate -cell_delay 1.0`` on the model's cell), and keep your own clock uncertainty, since the
margins hold none.

Every arc is measured from an ideal edge at ``clk``, with no transition and no driver delay, and a Liberty arc
cannot follow the edge that your driver gives. Your top adds its driver's delay in front of the model's clock pin,
which it sees as a lumped 16.66 fF. Against the block's own timing with the same BUFx4_ASAP7_75t_R, two things
differ at SS (views-2):

- The block's tree is slower on the driver's 77 ps edge than on an ideal one, by 18 ps at the launch flop of
  ``ref_ready`` and by 12 to 15 ps on other branches. The model does not hold that delay.
- At a top without parasitics on ``clk``, your driver takes 32.2 ps into the lumped pin, against 25.6 ps into the
  block's pin net, most of whose capacitance lies behind the wire's resistance. The top also reads each output table at its load plus the
  output pin's capacitance (0.23 to 1.00 fF), which adds up to 2.8 ps.

The two nearly cancel where the tree loses less. On signoff-5's views the inputs read within -0.6 and +3.4 ps
of the block at SS, and the SS model gives 3.5 to 5.3 ps more setup slack at the outputs than the block has
(views-2, on an earlier layout: up to 10.8 ps). Allow 6 ps for setup at the block's outputs when you time them
with the SS model. A sharper edge at the pin brings the block's tree nearer the model: the launch flop of
``ref_ready`` was clocked 12.3 ps after an ideal edge's time with a 40 ps transition, and 20.2 ps after it with
76 ps (views-2).

``make views MODEL_CLOCK_EDGE=driver`` writes the models with the driver's edge at ``clk`` instead, as a
transition alone (76.81 ps rising at SS), so that the tree runs as in the block's timing. Those models were
not kept, because the extra driver delay and the pin capacitance are then left over: through them the outputs read
9 to 12 ps less setup slack than the block and the inputs 12 to 14 ps more setup slack and 12 to 13 ps less hold
slack at SS, and every port 5 to 9 ps off at FF, against 0 to 4 ps with the ideal edge. The model step stops if its constraints set a driving cell, a transition at any port but ``clk``, or an
edge at ``clk`` that was not asked for.

Note that OpenSTA passes no clock edge through an ICG cell whose test enable is held at 1, so in shift it leaves
the gated registers untimed. To time shift in OpenSTA, hold the scan flip-flops' SE pins at 1 in place of the
``scan_en`` port, as the read-back below does.

Read-back
---------

``make views-check`` reads every view back with the tool that consumes it, and fails where a figure differs from
the block's own beyond its tolerance (``scripts/views_readback.sh``, logs in ``build/views/readback``).

- In OpenSTA, the netlist, the SPEF and each mode's standalone constraints at each corner. The worst setup and
  hold slack must be within 2 ps of the sign-off's, read from its report, and every net with a driver and a load must
  have parasitics.
- In OpenROAD, a top netlist that passes every port to one instance of the block, read with the LEF and each
  corner's model. The pins of the LEF, the model and the netlist must agree, every signal pin must touch an edge on
  M2 to M7, and every bump must have its supply pin on M9. The top is then timed with the block's functional
  constraints, and the slack at 17 ports must be within 10 ps of the block's own timing of the same ports. The
  model's arcs are taken with an ideal edge at each pin, while the block's own timing sees the driver's edge, so
  the two differ (see above). Output hold is compared at FF and output setup at SS, the checks that each model's
  clock-to-output delay is for.
- In KLayout, the GDS: one top cell, ``agartala_tmr``, whose extent is the abstract's, with the 12 memories as
  cells of their own name.

====================  ========  ==============================================================================
Views                 Tool      Result (signoff-5, every mode)
====================  ========  ==============================================================================
netlist, SPEF, SDC    OpenSTA   worst setup and hold of func, shift and capture at SS and FF equal to signoff-5's
                                to 0.01 ps
SPEF                  OpenSTA   no driver with a load lacks parasitics (111 drivers have no load)
LEF, models, netlist  OpenROAD  the same 494 signal pins
LEF signal pins       OpenROAD  235 on the west edge (M4, M6), 259 on the north edge (M5, M7)
LEF supply pins       OpenROAD  on M9 at all 35 bumps
SS model              OpenROAD  inputs -0.6 to +3.4 ps against the block, output setup +3.5 to +5.3 ps
FF model              OpenROAD  inputs -0.3 to +1.3 ps against the block, output hold -1.2 to -0.4 ps
GDS                   KLayout   one top cell, 282 x 188 um, with the 12 memories
====================  ========  ==============================================================================

``make views-check`` on signoff-5's views ended in VIEWS READBACK PASS. It was not run again on signoff-6's
views, which differ from these only in the SPEF date lines and the GDS time stamps.
