Power and supply drop
=====================

Agartala-TMR draws its supply from 35 package bumps through a grid on M1 to M9, and at peak load it takes about
|power_command_mw| at SS. This report gives you the peak and idle power, the static drop of each rail and the bump
placement that your package and top-level grid must match. Every figure names the run that made it. The tables
and the drop maps come from ``scripts/power_report.py`` (see Refreshing this report), and those now in this
document are from |power_run|.

.. include:: power_figures.rst

Peak power
----------

Peak power is read at SS (0.63 V, 100 C) on the bench's ``workload`` run in mode ``func``, with the activity of
every pin from that run and the extracted parasitics of the final layout. The sign-off command adds the
specification's estimate of each memory while active (2.5 mW for each ``fakeram7_64x256`` and 1.2 mW for each
``fakeregfile_128x64``) to the memory's own Liberty power. The specification's count takes the estimate alone
for the memories, with the standard cells as the command computes them.

.. list-table::
   :header-rows: 1

   * - Count
     - Peak power at SS
     - Run
   * - The command's figure
     - |power_command_mw| (estimate)
     - |power_run|
   * - The specification's count
     - |power_specification_mw| (estimate)
     - |power_run|

Both figures are estimates: the memories have typical-only views and no characterized power, and the activity
comes from a simulation without cell delays, so glitch power is left out. The table below splits them.

.. list-table::
   :header-rows: 1

   * - Part
     - Command (mW)
     - Specification's count (mW)
     - Basis
   * - Standard cells
     - |power_cells_mw|
     - |power_cells_mw|
     - per-instance power, workload activity
   * - Memories, Liberty
     - |power_liberty_mw|
     -
     - typical-only views, estimate
   * - Memories, while active
     - |power_estimate_mw|
     - |power_estimate_mw|
     - the specification's figure per memory, estimate
   * - Total
     - |power_command_mw_bare|
     - |power_specification_mw_bare|
     - ten 64x256 and two 128x64 memories

The two 128x64 register files of the template unit are the densest load on the die. Their Liberty power is
6.5 mW each, so with the estimate each draws |power_regfile_mw| from an area of 8.4 by 33.6 um, more than ten
times the die's mean power density.

By unit
~~~~~~~

Each unit's standard cells are counted from the command's per-instance power. Flat synthesis leaves most gates
without a unit in their name, so each such gate is counted with the unit whose registers and signals it
connects to most (|power_attributed| logic cells attributed). The clock tree row holds the tree's buffers,
the macro clock buffers and the clock gates, |power_clock_cells_mw| in all. The command's own clock figure,
which also counts the registers' clock pins, is |power_clock_command_mw|, and leakage is |power_leakage_mw|.

.. include:: power_units.rst

Idle power
----------

When no block is in flight, every unit lowers ``wake`` and its clock gate closes one cycle later, so all eight
gated clocks (``u_command``, ``u_writer``, ``u_template``, ``u_front_end0`` and ``u_front_end1``, ``u_sad``,
``u_sequencer`` and ``u_result``) stop. What still toggles is the ungated part of the tree: its root and delay
buffers, the clock pins of the eight gates, the eight enable registers and the two reset synchronizer
flip-flops, and the twelve macro clock buffers with the memories' clock pins. The idle check counts standard
cells only, so what the memories draw at an idle clock is not in it (their views do not characterize it).

``scripts/idle_power.sh`` simulates the netlist on the bench's ``idle`` and ``workload`` runs and reads the
standard-cell power of each at SS with the extracted parasitics. The specification's limit is 15% of the
workload's standard-cell power.

.. include:: power_idle.rst

Idle was |power_idle_share| of full load (limit |power_idle_limit|), most of it leakage. The activity files of
both runs give the ungated clock nets (``clk``, the root buffers and the delay buffers ahead of the gates) no
toggles, although the gated clocks below them do toggle. OpenSTA does not use those zeros: a pin in the clock
network takes the clock's own activity, two transitions a cycle, whatever the activity file says. Both figures
therefore count the ungated tree at the clock rate. A probe on signoff-5's database and idle activity (record
``idle-clock-1``) read the same 0.046 mW for the port buffer, the root buffer and the first delay buffer with no
activity file, with the file, and with their pins set to two transitions a cycle, and 0.61 mW for the 69
standard cells of the ungated network in the idle run. By the command's per-instance power the same cells take
|power_ungated_mw| at the peak workload.

Bumps
-----

The supply enters at two square arrays of bumps, staggered so that every VSS bump sits at the centre of four
VDD bumps. Both arrays have a pitch of 50 um. The first VDD bump is 25 um from the die's lower-left corner in x
and y, and the first VSS bump 50 um. Each bump has a 16 um square landing pad, and a site counts only when its
whole pad lies on the die, so ``flow/bumps.tcl`` writes only those sites to ``flow/bumps.csv`` (``make bumps``;
the pdn stage stops when the file no longer matches the die).

.. include:: power_bumps.rst

On the 282 by 188 um die, the VDD column at x = 275 um would put its pads 1 um over the east edge, so its four
sites fall off. The next VSS row (y = 200 um) and column (x = 300 um) lie outside the die. This leaves the
south and west edges with VDD bumps only (the first VSS row and column are at 50 um), which is why the
south-west corner is the weakest point of VSS.

Each bump lands on an M9 strap of its own rail that runs the full height of the die. M9 and M8 both carry the
two rails alternately, on M9 every 5 um and on M8 every 3.125 um, and every M8 strap joins every M9 strap of its
rail where they cross. A bump therefore feeds its own M9 strap directly, and through the M8 straps every M9 strap
of its rail, the nearest ones first.

Power grid
----------

============  ==================================================  ============================================
Layer         Straps                                              Joined to
============  ==================================================  ============================================
M9            1.75 um, VDD and VSS alternating every 2.78 um,     M8 of its rail at every crossing
              a strap of each rail centred on every bump of
              that rail and three under each pad
M8            2.0 um, VDD and VSS alternating every 3.125 um,     M7 of its rail at every crossing
              VDD under each VDD bump row
M7            0.544 um, VDD and VSS alternating every 5.4 um      M6, 3 by 2 cuts at 0.34 by 0.08 um
M7, M6        0.544 and 0.288 um, a pair every 2.16 um over       each other and M8
              each register file
M6, M5        0.288 and 0.12 um, 5.4 um pitch per pair            M5 to M6, and M5 down to the rails
M5 (memory)   0.12 um, a pair every 1.08 um across each memory    the memory's M4 supply pins, and M6
M1, M2        rails of every row                                  each other
============  ==================================================  ============================================

The kit's deck allows at most 2 um of width on M8 and M9, so a wide path is built from parallel straps. M8 and
M9 carry no signals.

Static drop
-----------

The sign-off command reads the static drop of each rail at SS with the power of the workload run, holding VDD
at 0.63 V and VSS at 0 V at nine points along each of the three M9 straps of the rail under each pad (540
points on VDD, 405 on VSS). The specification's limit is 3% of the supply at 1.25 times peak power. Static drop scales with the
current, so the drop at peak must stay under |power_drop_limit|.

.. include:: power_drop.rst

.. figure:: power_drop_VDD.png

   Static drop of VDD in |power_run| (white squares: VDD pads, dashed: VSS pads, cross: worst point).

.. figure:: power_drop_VSS.png

   Static drop of VSS in |power_run| (white squares: VSS pads, dashed: VDD pads, cross: worst point).

The figures above are from |power_run|, on the grid of the Power grid section, and both rails are under the
limit at peak load and also at 1.25 times peak. The worst VSS point is still at the south-west register files,
where the register files' own M6 and M7 pairs now give the current a short path up to M8 and three straps under
each pad share the bump's current. Two grids came before. The first, with 1.6 um M8 and M9 straps 50 um apart
and no memory straps, read 5.83% on VDD and 13.0% on VSS (signoff-2). The second, with single 2 um M9 straps of
each rail every 10 um and no register-file straps of their own, read 1.66% and 3.93% (signoff-3). OpenROAD's
analyze_power_grid with the command's resistances and feed points predicted the second (1.65% and 3.90%, run
pdn-1) and the current grid's VSS (1.88% on the placed design, run pdn-2).

Refreshing this report
----------------------

The tables and the two pictures are written by ``scripts/power_report.py`` from the sign-off folder of one run
and the idle power log of the same run::

    python3 scripts/power_report.py --run signoff-6 --signoff build/signoff/agartala_tmr \
        --idle-log build/signoff_scripts/idle_power.log

It writes ``doc/power_figures.rst``, ``power_units.rst``, ``power_idle.rst``, ``power_drop.rst`` and
``power_bumps.rst`` beside this document, and the drop maps ``power_drop_VDD.png`` and ``power_drop_VSS.png``
(through ``scripts/drop_map.py``). It stops when the instance power does not add up to the command's total.
