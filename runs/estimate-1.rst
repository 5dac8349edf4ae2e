estimate-1: global route estimate against the routed extraction
================================================================

signoff-1 missed setup by 169.3 ps at SS on paths that global route of the same database (grt-4) had put at
-70.4 ps. This study reads grt-4's database twice in OpenSTA at SS in the functional mode, once with the flow's
global route estimate (``estimate_parasitics -global_routing`` with the kit's layer values) and once with
signoff-1's extracted SS SPEF, and compares the 400 worst endpoints, one sample net in twenty, and the worst path
stage by stage. The netlist of grt-4 and of the routed database are the same (the ECO stage made no change).

==================================  =============  ===========
Figure                              estimate       extraction
==================================  =============  ===========
setup WNS (ps)                      -70.4          -169.3
setup TNS (ns)                      -29.3          -168.7
median slack, common endpoints      +71.3 ps       0
wire capacitance, 4,266 nets        10.0 pF        10.8 pF
==================================  =============  ===========

The short nets read less capacitance when extracted (median ratio 0.5 to 0.9 below 2 fF of estimated wire) and
the long ones more (1.1 to 1.24 above 2 fF). On the worst path, from ``u_sad.b_along_phase[0]_reg`` to
``u_sad.high_sum[0][248]_reg``, the clock and the adder chain agree within a few ps, and the whole loss sits in
the select fan-out tree::

   stage (net driver)     wire cap est/ext (fF)   wire delay est/ext (ps)   slew at load est/ext (ps)
   _068799_/Y             -                       32.3 / 50.2               101.2 / 153.2
   _069439_/Y             23.7 / 32.0             21.8 / 42.2               90.3 / 144.3
   _085898_/Y             30.5 / 40.1             72.2 / 108.2              223.5 / 330.9

The data path from clock pin to D grew from 804.9 to 909.7 ps; launch and capture clocks both arrived about 40 ps
earlier when extracted, so the skew hardly changed.

The kit's per-layer resistance and capacitance for M2 to M7 were then scaled in the estimate and the comparison
repeated:

===============  =================  ====================  ===========  ===========
C, R factors     median est - ext   worst 50 median       WNS (ps)     TNS (ns)
===============  =================  ====================  ===========  ===========
1.0, 1.0         +71.3              +83.6                 -70.4        -29.3
1.1, 1.25        +9.4               +15.5                 -130.3       -153.2
1.17, 1.17       +3.8               +10.6                 -135.7       -176.8
1.25, 1.1        -6.4               0.0                   -152.6       -212.5
1.3, 1.3         -53.2              -48.8                 -203.5       -333.1
===============  =================  ====================  ===========  ===========

Capacitance weighs more than resistance. The factors were then checked on grt-7, whose routed database
(drt-4) was extracted by the ECO stage after they were fitted, and 1.2 and 1.1 were measured on both:

=========================  ===============  ===============  ================  ==============
Database, C and R factors  median est-ext   worst 50 median  WNS est/ext (ps)  TNS est/ext (ns)
=========================  ===============  ===============  ================  ==============
grt-7, 1.0 and 1.0         +32.9            +52.9            -22.0 / -96.2     -1.7 / -21.1
grt-7, 1.25 and 1.1        -24.4            -14.8            -112.3 / -96.2    -74.7 / -21.1
grt-7, 1.2 and 1.1         -13.3            -0.6             -93.3 / -96.2     -51.6 / -21.1
grt-4, 1.2 and 1.1         +7.1             +13.7            -135.6 / -169.3   -174.5 / -168.7
=========================  ===============  ===============  ================  ==============

The flow's global route stage now scales the kit's values by 1.2 for capacitance and 1.1 for resistance
(``GRT_WIRE_CAP_SCALE``, ``GRT_WIRE_RES_SCALE``). The median endpoint is then within 14 ps of extraction on both
databases, and the worst endpoint within 3 ps on grt-7. The total stays loose: on grt-7 the estimate reads 2.4
times the extracted TNS, since the scaling also slows the many short nets whose extracted capacitance is lower
than estimated. The placement estimate (``set_wire_rc``) and the clock tree's estimate were not changed.

grt-4 was compared with signoff-1's SS SPEF and grt-7 with the ECO stage's SPEF of drt-4, which uses the same
extraction rules and gives the same worst slack as the sign-off run (-96.2 ps). The probe scripts ran from the
flow's environment with OpenROAD at 2 threads, about 7 minutes a session.
