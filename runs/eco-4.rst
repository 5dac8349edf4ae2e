eco-4: the ECO stage's repair and reroute on drt-5
==================================================

This run takes drt-5's routed database through the ECO stage with repair on (flow at 3ff97e4: extraction in a
session of its own as eco-3 found, setup repair of every failing endpoint, hold in nine scenes, and a swap
between a cell's threshold-voltage flavours counted as leaving its wires in place). It ran ``make eco`` in a
build folder of its own at 8 threads, beside signoff-3's sign-off run.

The repair session timed the nine scenes on the extracted wires, and its figures before the repair equal
signoff-3's. It then changed little:

::

   ECO: cells added 13, resized 83, flavour swapped 127, moved 0, removed 0; 205 nets touched, 192 wires dropped
   eco repair: 1141 s, peak memory 4.89 GB, 8 threads, repair 1

The router kept the wires of every untouched net through its first three iterations (5,797, 708 and 524
markers) and ended clean after 8 iterations, in 67 minutes with a peak of 34.0 GB. Iterations 0 and 1 took 24
and 21 minutes, although only the touched nets were rerouted, so the router's cost here is its pass over the
whole die, not the size of the change.

================================  ==================  ====================  ======================
Figure at SS unless noted         drt-5 (signoff-3)   repaired, estimated   rerouted and extracted
================================  ==================  ====================  ======================
setup WNS, func and capture       -47.9 ps            0.2 ps                -52.3 ps
setup TNS                         -4.26 ns            0                     -1.16 ns
setup endpoints failing           327                 0                     78
hold WNS func, SS / TT / FF       5.9 / -3.1 / -7.3   30.1 / 17.0 / 5.3     30.0 / 17.0 / 4.4 ps
hold WNS shift, SS / TT / FF      -1.4 / 2.8 / 2.6    17.3 / 13.7 / 5.3     17.3 / 13.8 / 4.4 ps
slew / capacitance violations     6 / 1               4 / 1                 9 / 2
routing markers                   0                   -                     0
================================  ==================  ====================  ======================

Hold is met in every scene after the reroute. Setup is not: the estimate after repair read 0.2 ps, and the
extracted reroute reads -52.3 ps. The two worst start points account for the gap::

   78 setup endpoints from 9 start points, func mode at SS, from eco.odb
   u_sad.template_data[1][24]_reg                           7      -52.3     14  u_sad.difference[3][4]_reg/D
   u_front_end1.g_select_copy[0].buffer_select_copy_reg    42      -48.4     16  pair_second[205]_reg/D
   u_sequencer.width[0]_reg                                 8      -12.8     15  ...band_buffer0_bank1.u_macro/addr_in[1]
   pair_across_phase[0]_reg                                13      -12.8     16  u_sad.across_sum[0][21]_reg/D

The worst path runs through ``wire7745``, a buffer that the repair's ``repair_design`` inserted on a long net
to mend its slew. A net that repair creates has no parasitics until it is routed, so the repair read the new
net as free and chose the weakest buffer that the session allowed, the hold buffer HB1xp67. Routed, it drives
16.7 fF with 394 ps of slew and takes 179 ps::

     2   16.7  393.6  178.9  621.5 ^ wire7745/Y (HB1xp67_ASAP7_75t_R)

Fix, in the flow since: the hold buffers stay out of design-rule and setup repair (they are released for hold
repair only), and the stage runs a second round that repairs the first round's routed result on its own
extracted wires, where every net the first round made has parasitics. eco-5 runs that second round on this
run's database.

Not run on this database: the sign-off command, fill, GDS and the views.
