grt-11: clock gates balanced again after the macro taps
=========================================================

signoff-3 failed the clocks check on port skew: ``u_command.beat_data[12]_reg/CLK`` at 413.4 ps against the
registers' mean of 366.1 ps at SS, 47.3 ps where the specification allows 5% of the period (42.1 ps), with 17 of
467 port registers over. The port budgets count from that mean, so every register on a port path must stay
near it. This run traces the spread on the global route database of grt-10 and fixes it in the tree stage.

Measurement
-----------

The sign-off's clocks check names these registers "registers on port paths". Here they are the registers that
the timer reaches on a path from an input port (other than ``clk``) or on a path to an output port, in the
functional mode at SS: 468 registers on grt-10's netlist (signoff-3 counted 467 on drt-5's). A structural fan-in
and fan-out count gives 482, and why the timer reaches 14 of those on no port path was not traced. Each
register's arrival is taken midway between its early and late rising arrival with the constraints' derates, and
the figure is the largest distance of a port register from the mean of all 9,120 registers (``mean_clock_arrival
clk``). Every figure below comes from an OpenROAD session of its own on each database, at SS with the flow's
scaled estimate for global route and the tree stage's estimate at placement.

Cause
-----

On grt-10's database the writer's branch is the one that comes late::

   PORT timed: 468 registers, worst u_writer.stream_valid_reg/CLK at 455.0 from mean 407.9 (47.1), 3 over 42.1
   GATE u_gate_writer.u_cell           566 registers mean 432.7 (+24.8) min 418.6 max 458.3
   GATE u_gate_command.u_cell          483 registers mean 418.4 (+10.5) min 414.4 max 424.9
   GATE root                            10 registers mean 388.5 (-19.4) min 386.2 max 390.5

The tree stage balances each clock gate against the mean of all registers, and only then taps the macros' group
buffers onto the same delay chains. The taps are chosen by arrival, not by distance, so the group buffers hang
long wires on the chain nets above the gates: 235 um from ``delaybuf_7_clk`` to the ``u_front_end1`` group
(above the command, sequencer and template gates), 156 um from ``delaybuf_3_clk`` to the ``u_front_end0`` group
(above the writer), and 105 um from ``delaybuf_17_clk`` to the ``u_sad`` group (above the result gate). The
``u_front_end1`` group buffer's input has 266 ps of slew at SS, in both runs. grt-10's tree log shows the
balance and then the loaded chains::

   Clock tree: registers' mean arrival 383.9 ps at SS, 242.0 ps at FF
   Clock tree: u_gate_writer.u_cell on delaynet_1_clk, registers at 395.8 ps at SS, 254.0 ps at FF
   Clock tree: u_front_end0 macros on delaynet_3_clk, at 354.2 ps
   Clock tree: u_front_end1 macros on delaynet_7_clk, at 373.2 ps
   Clock tree: registers at 350.5 to 432.1 ps, mean 391.3 ps

Measured on the tree stage's database, the command, sequencer, result and writer registers had moved to 17
to 22 ps after the mean, and the writer's handshake registers (``stream_valid``, ``stream_last``, ``ready``,
one leaf 15 ps after the writer's own mean) were 36.8 ps after it. Global route added another 10 ps to them.

Fix
---

The tree stage now runs the gate balance again, two rounds, once the macro groups are tapped and the cells
legalized, and reports each gate. The gate balance itself is unchanged. Four gates moved in the first round
and two in the second::

   Clock tree: registers' mean arrival 391.3 ps at SS, 246.9 ps at FF
   Clock tree: 4 clock gates moved
   Clock tree: registers' mean arrival 388.8 ps at SS, 245.6 ps at FF
   Clock tree: 2 clock gates moved
   Clock tree: u_gate_writer.u_cell on delaynet_0_clk, registers at 394.1 ps at SS, 253.1 ps at FF
   Clock tree: registers at 350.5 to 411.3 ps, mean 387.5 ps

The writer went one delay buffer up its chain, the command and sequencer gates went from ``delaynet_5_clk``
to ``clknet_1_0__leaf_clk``, the result gate to ``delaynet_5_clk``, and the front end 0 and template gates to
``delaynet_9_clk``. At the tree stage the port registers were within 20.8 ps of the mean (36.8 ps before).

Result
------

The run took the flow at 006a9ac from the tree stage to global route in a build folder of its own, with the
placement of grt-10 (RTL 0ef79f8), at 4 threads (``build/flow/tree.log``, ``cts.log``, ``grt.log``). The cts
stage ended at -7.8 ps and -21 ps (grt-10: -7.8 ps, -14 ps). The tree, cts and global route stages took 420 s,
148 s and 1,770 s (peak 3.12 GB). Global route::

   [INFO RSZ-0094] Found 13 endpoints with setup violations.
       final |       1 |      18 |        4 |      0 |    11 |    +0.0% |   -3.137 |       -4.7 |       -3.1 |      1 | u_front_end0.u_band_buffer0_bank0.u_macro/addr_in[2]
   Hold repair: 26 hold buffers added, 3146 in the design
   worst slack max -4.1
   tns max -4
   worst slack min 5.2

======================================  ===================  ===================
Figure at global route end              grt-10               grt-11
======================================  ===================  ===================
port registers, farthest from the mean  47.1 ps (writer)     30.6 ps (writer)
port registers over 42.1 ps             3 of 468             0 of 468
earliest port register from the mean    -21.6 ps             -20.6 ps
writer branch from the mean, SS         +24.3 ps             +7.2 ps
command branch from the mean, SS        +14.1 ps             +7.8 ps
result branch from the mean, SS         +10.1 ps             +10.3 ps
template branch from the mean, SS       -6.4 ps              -14.1 ps
register skew SS, TT, FF                90.4, 74.4, 65.8 ps  69.4, 58.4, 52.5 ps
latest register at SS                   457.5 ps             436.5 ps
clock pin slew at TT, worst             48.4 ps              48.4 ps
setup WNS at SS (scaled estimate)       -17.6 ps             -4.1 ps
setup TNS at SS                         -33 ps               -4 ps
hold WNS (flow session, both corners)   5.2 ps               5.2 ps
hold, every mode at SS, TT and FF       5.9 ps               6.6 ps
slew / capacitance violations           12 / 0               12 / 0
overflow                                0                    0
wire after the first route              941,023 um           940,512 um
hold buffers in the design              2,992                3,146
global route stage time, 4 threads      2,067 s              1,770 s
======================================  ===================  ===================

The branch, register skew, latest register and pin slew rows are ``scripts/clock_tree.sh --modes func``
on each database (``build/clock_setup1`` for grt-10, ``build/clock_grt11``), which passed on both. The hold
row is ``scripts/mode_hold.sh`` (grt-11 in ``build/mode_hold``, grt-10's figure from its record). The port
register rows are the measurement above (``build/probe``).

The worst endpoint is still the front end 0 band memory's address pin, reached from the sequencer, whose
registers are now clocked 8.5 ps earlier. How much of the setup gain that accounts for was not traced.

The writer's handshake leaf is still 22 ps after the writer's own mean, and it sets the figure. The template
branch now sits 14.1 ps before the mean at SS, outside the specification's 10 ps target for a unit with port
registers (grt-10: 6.4 ps), and the result branch 10.3 ps after it (grt-10: 10.1 ps). The balance works in
steps of one chain buffer (20 to 30 ps) and weighs SS and FF alike. The template's port registers are within
19.2 ps of the mean.

Not run: detailed routing, extraction and the sign-off command, so the port figure rests on the scaled
estimate, and routing may add a few ps. The clock check ran in the functional mode only, and the placement
checks, ``signoff run --early`` and the gate-level checks were not rerun, since the netlist before the tree is
that of grt-10.
