eco-7: the ECO stage with driver sizing for slew, on drt-6
==========================================================

signoff-4 failed only on slew at SS: 26 pins over 320 ps on 12 nets, each a small cell driving a long wire into
the pair registers or the SAD array's sums. The ECO stage's ``repair_design`` had found 14 of them and mended
one, because the repair session holds the extracted parasitics but no estimate of its own, so the repair timed
each net without its wire::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0039] Resized 1 instances.

The stage now sizes up, after ``repair_design``, the driver of every pin still over its limit as timed on the
extracted wires: to the next larger cell of the same function and flavour or, where the cell is already the
largest that the flow uses, to the same cell in the next faster flavour. A new driver drives the same wire, so
the extracted parasitics still describe the net, and the step repeats until nothing is over or nothing can grow.
The step was tried on a copy of drt-6's repair session first (4 threads), and then run as the stage of the
release candidate, in a clean checkout of 5139098 on drt-6's database, at 14 threads::

   slew sizing pass 0: 12 drivers over the limit, 12 sized up
   slew sizing pass 1: 0 drivers over the limit, 0 sized up
   slew sizing: 12 cells sized up, 0 slew violations left
   ECO: cells added 4, resized 12, flavour swapped 1, moved 0, removed 0; 46 nets touched, 42 wires dropped
   ECO: 0 DRC markers after the reroute

Eleven cells went one size up, and ``_080696_``, an OAI21x1, which has no larger size, went from the R to the L
flavour.

================================  ==================  ====================  ======================
Figure at SS unless noted         eco-6 rerouted      eco-7 repaired        eco-7 rerouted
================================  ==================  ====================  ======================
setup WNS, func and capture       10.7 ps             10.3 ps               10.7 ps
hold WNS, SS / TT / FF            23.4 / 12.2 / 5.0   23.5 / 12.3 / 5.0     23.4 / 12.2 / 5.0 ps
slew / capacitance violations     26 / 0              0 / 0                 0 / 0
routing markers                   0                   -                     0
================================  ==================  ====================  ======================

The stage took 47 minutes: extraction 65 s, repair 535 s (4.7 GB), the reroute 1,852 s (35.1 GB) and the
extraction and report of the result 340 s. The router cleared 238 markers in 4 iterations, and again spent 12
minutes on each of its first two passes over the whole die. The worst routed endpoints are those of eco-6::

   22 setup endpoints from 11 start points, func mode at SS, from eco.odb
   pair_across_phase[3]_reg                                 1       10.7     15  u_sad.across_sum[0][146]_reg/D
   u_front_end1.g_beat_copy[13].beat_copy_reg               2       13.9     14  u_sad.across_sum[1][152]_reg/D
   u_template.write_from_left_reg                           1       16.2     10  u_sad.u_template_buffer0.u_macro/wd_in[180]

The sign-off of this database is signoff-5.
