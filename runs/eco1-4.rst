eco1-4: ECO 1 with the new cells on clear sites
===============================================

The third attempt at the goal ``nets_rerouted`` (320). eco1-2 and eco1-3 found the same cause for the nets that
the route moves beyond the 228 that the edit touches: the legalizer puts the new cells under existing wires (50
untouched nets came within 25 nm of the 112 new cells), and the wires that reach the new pins need their
neighbours' room. This attempt takes that cause away in the edit step itself and keeps the stock route of eco1-2.

The change
----------

After the new cells are legalized, and before the touched nets lose their wires, the edit step writes the
database as DEF and ``scripts/eco_sites.py`` looks, for each new cell, for the nearest free site at most 5 um away
in x and in y (``ECO1_SITE_WINDOW = 5000``) where no M1 or M2 wire, via pad or patch of a net outside the touched
list comes within 25 nm of the cell's outline (``ECO1_SITE_MARGIN = 25``). A site is free when the cell fits on
one row inside its extent, overlaps no other cell, keeps the memories' 2 um halo and stays out of the placement
blockages. A cell with no clear site in its window goes to the site with the fewest such nets, or stays. The cells
go in the order of their width, the scan flops first, and each new cell counts where it is until it moves. The
step then sets the new places and runs ``check_placement``; no cell of 1.0 moves. ``tests/eco_sites/`` (in CI)
holds a small design where a cell moves past a via pad, a memory's halo and a placement blockage, a touched
net's wire that does not count, a cell that stays, and five inputs on which the script must fail.

Run on signoff-6's build
------------------------

The steps ran on signoff-6's build (``build/flow/eco.odb``, release 1.0 before fill) with the margin step of
eco1-3 (same script for that step), the edit step at 8 threads and route, report and swap at 14 threads, by the
stage's script at a66359f::

   eco1: cells added 112, resized 0, moved 0, removed 16; 228 nets touched
   eco1: sites: 112 cells, 96 moved from the legalized place by 227232 in all; neighbour nets near them 192 before, 8 after (counted per cell); 8 nets near them after
   eco1: sites: 96 new cells moved to clear sites, placement checked
   eco1: 228 nets touched, 116 wires dropped and routed again globally

98 of the 112 cells had a net of that kind near them before and 7 after (five scan flops and two of the result
unit's tag flops, which are wider than the gates around them); the largest move is 9.1 um (x plus y), the mean
2.4 um. The stock route then went through fewer markers than eco1-2's 731, 150, 126, 17 and 0::

   [INFO DRT-0199]   Number of violations = 707.
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   eco1 route: 2678 s, peak memory 35.73 GB, 14 threads

A comparison of the NETS sections of the edit step's DEF and the routed database's DEF (a script in a scratch
folder, not kept) finds 66 untouched nets with changed wires against eco1-2's 99: 57 changed in shape (30 of them
clock nets, which the router moves as it clears its markers) and 9 clock nets that only lost TAPER on the
segments near their pins. The report step timed the result in the nine scenes: setup 9.6 ps at SS in func and
capture, hold 5.0 ps at FF, no slew or capacitance violation. The swap step moved three cells to a faster flavour
(``eco1_cell_88``, ``eco1_cell_79``, ``eco1_cell_74``, as in eco1-2). Stage times: edit 91 s, route 2,678 s,
report 464 s, swap 435 s.

Sign-off on signoff-6's build
-----------------------------

``make signoff-eco1`` on the same build (the stage's key renewed by hand for the steps above, which ran outside
make; fill, the final database and the GDS rebuilt by make) at 577ecac, beside the first hours of the clean
``make signoff`` of signoff-7 and at a lower priority than it::

   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF PASS agartala_tmr_eco1: 31 passed; not applicable: antenna, rebuilt, levels

=================================  ===============  ==============  ==============  =================
Figure (sign-off command)          1.0 (signoff-6)  eco1-2          eco1-4          Limit or goal
=================================  ===============  ==============  ==============  =================
cells added / removed              -                112 / 16        112 / 16        160 goal
cells resized (flavour)            -                25              25              -
cells moved (start cells)          -                0               0               0 goal
nets rerouted                      -                341             306             320 goal
setup WNS at SS                    10.7 ps          10.3 ps         9.9 ps          0
hold WNS (FF)                      3.6 ps           3.6 ps          3.6 ps          0
worst slew at SS                   319.1 ps         303.2 ps        303.1 ps        320 ps (margin 304)
worst load                         15.8 of 23.0 fF  15.8 of 23.0    15.8 of 23.0    Liberty
port skew, func / shift            26.2 / 39.6 ps   - / 39.6 ps     26.3 / 39.6 ps  42.1 / 250 ps
IR drop, worst rail                1.93%            1.93%           1.93%           2.4%
power at SS                        108.4 mW         108.5 mW        108.5 mW        -
cell area                          10,502 um2       10,517 um2      10,517 um2      -
wire length                        -                -               818,711 um      -
=================================  ===============  ==============  ==============  =================

The worst setup path is now an ECO path, ``res_ready`` to ``res_data[55]_reg/D`` (9.9 ps at SS), one of the result
bits whose load logic the edit copied; in eco1-2 it was 1.0's ``pair_across_phase[3]`` path at 10.3 ps, with
``res_ready`` to ``res_data[53]_reg/D`` at 12.8 ps behind it. The own checks of ``scripts/signoff.sh`` passed:
scan shift through all 16 chains, the clock tree, the SLVT share (9.7% of 79,682 cells) and the four-state reset
check; idle power is in the README with the clean run's figures.

The worst-paths report of the ECO's database (``scripts/worst_paths.tcl``, func mode at SS, which make writes
on the way to the ECO's final database) names the same start points as 1.0's, with the result bits second::

   Start point                                      Endpoints Slack (ps) Levels  Worst endpoint
   pair_across_phase[3]_reg                                 1       10.3     15  u_sad.across_sum[0][146]_reg/D
   res_ready                                                5       11.3      7  res_data[55]_reg/D
   u_front_end1.g_beat_copy[12].beat_copy_reg               4       13.7     14  u_sad.across_sum[1][244]_reg/D
   u_front_end1.g_beat_copy[13].beat_copy_reg               1       13.9     14  u_sad.across_sum[1][152]_reg/D
   u_front_end1.g_beat_copy[24].beat_copy_reg               3       15.8     13  u_sad.across_sum[1][226]_reg/D

The sign-off command's timing of the final layout puts ``res_ready`` to ``res_data[55]_reg/D`` first at 9.9 ps.

The goal is met with 14 nets to spare. The 306 are the 228 touched nets and 78 more by the sign-off command's
count (66 by the DEF comparison above; the command counted 16 more than that comparison in eco1-3 and 14 more in
eco1-2, which were not traced). The route still sets the stage's time: 45 of its 69 minutes.

Views, picture and port paths
-----------------------------

``make eco1-views eco1-picture eco1-port-paths eco1-views-check`` on the same build afterwards (1.0's views were
rebuilt by make on the way, as their settings had changed in the cache): the read-back compared every port in
every mode at SS and FF with the sign-off's figures and the abstract and models at a top, with no model figure
better than the block's (VIEWS READBACK PASS), and ``scripts/lef_compare.py`` found the LEF's outline and all
496 pins equal to 1.0's (LEF COMPARE PASS). The tag fields' port path slacks are in the integration notes, and
``doc/layout_eco1.png`` shows the new cells on their clear sites, circled, west of the SAD array between the
sequencer, the command unit and the result unit.
