eco-6: the ECO stage on drt-6
=============================

This is the ECO stage of the release candidate run (flow at 6939c08): one round of extraction, repair in nine
scenes and incremental detailed route on drt-6's routed database, at 14 threads, with nothing else running.

The extracted routed database already met setup, so the repair had little to do::

   setup func     SS  WNS     10.3 ps  TNS          0 ps
   hold  func     FF  WNS     -1.2 ps  TNS         -1 ps
   endpoints failing setup 0, hold 2
   slew violations 31, capacitance violations 0
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: cells added 4, resized 1, flavour swapped 0, moved 0, removed 0; 10 nets touched, 6 wires dropped

================================  ==================  ====================  ======================
Figure at SS unless noted         drt-6 extracted     repaired, estimated   rerouted and extracted
================================  ==================  ====================  ======================
setup WNS, func and capture       10.3 ps             10.3 ps               10.7 ps
setup endpoints failing           0                   0                     0
hold WNS, SS / TT / FF, func      -0.4 / 5.7 / -1.2   23.5 / 12.3 / 5.0     23.4 / 12.2 / 5.0 ps
hold WNS, SS / TT / FF, shift     23.5 / 12.3 / -1.2  23.5 / 12.3 / 5.0     23.4 / 12.2 / 5.0 ps
slew / capacitance violations     31 / 0              26 / 0                26 / 0
routing markers                   0                   -                     0
================================  ==================  ====================  ======================

The slew count is OpenROAD's against the Liberty limits, which the flow repairs with ``repair_design``. The
sign-off's slew check is a different limit (320 ps at SS), and its figure is in signoff-4.

The stage took 42 minutes: extraction 54 s, repair 461 s (4.7 GB), the reroute 1,716 s (35.4 GB) and the
extraction and report of the result 304 s. The router cleared 127 markers in 4 iterations, and its first two
iterations took 11.5 minutes each for 10 touched nets, the same pass over the whole die as in eco-4.

The worst routed endpoints after the reroute (``build/flow/worst_paths.rpt``, which the stage writes) start at
the SAD array's across-line phase and beat copies, the second front end's select copy and the template write
select, from 10.7 ps up::

   22 setup endpoints from 12 start points, func mode at SS, from eco.odb
   pair_across_phase[3]_reg                                 1       10.7     15  u_sad.across_sum[0][146]_reg/D
   u_front_end1.g_select_copy[1].buffer_select_copy_reg     1       12.5      7  u_front_end1.line_second[114]_reg/D
   u_front_end1.g_beat_copy[13].beat_copy_reg               2       13.9     14  u_sad.across_sum[1][152]_reg/D
   u_template.write_from_left_reg                           1       16.2     10  u_sad.u_template_buffer0.u_macro/wd_in[180]
