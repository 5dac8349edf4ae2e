signoff-12: ECO 1 with the moved nets given back their wires signs off on signoff-11's build
=============================================================================================

signoff-11 signed off release 1.0 built with the memories' checks derated, but ECO 1 on that build missed the
goal ``nets_rerouted`` by one net (321 of 320). A comparison of the NETS sections of 1.0's and ECO 1's final
DEF files showed what moved: the 228 nets that the edit touches, and 79 untouched nets whose wires the stock
route changed (the sign-off's count was 14 higher than that comparison, as in earlier runs). 36 of the 79 were
nets of the clock tree with its non-default rule, of the 39 that the tree has: the delay chain at the root, the
trunk nets ``clknet_0_*`` and the gated unit clocks, rerouted far from any new cell. The rest were signal nets
near the new cells and the touched nets.

The change
----------

554be9a adds a step, restore, between the ECO stage's route and report (``flow/eco1.tcl``). Each untouched net
whose entry the route changed gets its wires of the edited database, that is 1.0's, back. It can only clash
with what changed around it, so ``scripts/hold_nets.py near`` finds the 30 um tiles where a restored wire comes
within 1 um of a touched net's new wire, of a moved net that keeps its routed wires, or of a new cell, and the
router's design rule check runs in those tiles on the result and on the routed database. A restored net that a
new marker names keeps its routed wires, and the check repeats; a comparison of the written DEF with both
sources ends the step. 3714ce1 adds ``scripts/ndr_spacing.py`` to each round: the router's check holds every
net to the layer's own spacing, and the clock tree's rule asks for twice that.

The first run of the step, at a4dcc4b, showed why the second check is needed. ``make eco1-final`` and
``SIGNOFF_RECORD=1 make -j2 signoff-eco1 eco1-views`` on signoff-11's build (1.0's stages unchanged, so only the
ECO stage and its sign-off ran) gave 67 of the 79 nets their wires back in four rounds (10, 1 and 1 nets kept,
then no new marker) and SIGNOFF PASS with ``nets_rerouted`` 256. ``scripts/ndr_spacing.py`` on that final DEF,
against 1.0's, then found one place where a restored wire broke the rule: ``clknet_0_clk_regs`` on M4 at
(50.7, 49.1) um, 24 nm from the new wire of ``net7294`` (6 rectangle pairs, rule 48 nm, layer 24 nm). The
router had routed ``net7294`` beside the rerouted trunk, and the trunk went back beside it. 1.0 has no such
pair. The sign-off's routing check notes that it holds nets with a non-default rule to the LEF's spacing, so it
passed. That result was not kept.

The run
-------

``make eco1-final`` at 3714ce1 in ``/work/main`` on signoff-11's build, from 21:13:45 on this 15-core, 48 GB
machine with nothing else running, then ``SIGNOFF_RECORD=1 make -j2 signoff-eco1 eco1-views`` to 22:22:57.
1.0's stages did not run: their inputs are those of signoff-11.

=================================================  ================  ===========
Step of the ECO stage                              Time              Peak memory
=================================================  ================  ===========
margin                                             293 s             4.00 GB
edit                                               46 s              1.70 GB
route (stock, whole die)                           1,423 s           35.56 GB
restore (four rounds of checks)                    399 s             0.29 GB, and the check sessions'
report                                             195 s             3.81 GB
swap                                               181 s             3.71 GB
ECO stage in all                                   42 min 17 s
fill, final database, GDS                          1 min 38 s
sign-off (``scripts/signoff.sh``), beside views    25 min 6 s
=================================================  ================  ===========

The check sessions of the restore step were not measured in this run; two tiles checked in a session of their
own at 8 threads took 4.3 GB and 27 s. The edit and route went exactly as in signoff-11 (228 nets touched, 112
cells added, 16 removed, 97 new cells moved to clear sites, no marker after the route). The restore step:

=======  ================  =====================================  =======================================
Round    Nets restored     New router markers (restored nets)     New pairs closer than the clock rule
=======  ================  =====================================  =======================================
1        79                18 (10 nets)                           6 (``clknet_0_clk_regs``)
2        68                2 (``_063257_``)                       0
3        67                3 (``_012476_``)                       0
4        66                0                                      0
=======  ================  =====================================  =======================================

The check ran in 6 tiles each round, with 160 markers in the routed database there, and the DEF comparison
passed: 241 nets as routed (228 touched, 13 kept), 82,425 as in 1.0. ``scripts/ndr_spacing.py`` on the final
DEF against 1.0's: 40 nets with a rule, no pair closer than the rule (NDR SPACING PASS).

Release 1.1 with the memories' checks derated: SIGNOFF PASS
-----------------------------------------------------------

::

   SIGNOFF PASS agartala_tmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   MAKE SIGNOFF PASS agartala_tmr_eco1

==========================================  ===============  =================================================
Figure                                      Limit or goal    signoff-12 (signoff-11's ECO 1 in brackets)
==========================================  ===============  =================================================
Nets rerouted                               320 (goal)       257 (321)
Cells added, removed, resized, moved        160, -, -, 0     112, 16, 22, 0 (the same)
Setup at SS                                 0 ps             1.7 ps, ``res_ready`` to ``res_data[53]_reg/D``
                                                             (1.7 ps)
Hold at FF                                  0 ps             4.0 ps (4.0 ps)
Worst slew at SS, load                      320 ps, Liberty  303.6 ps at ``pair_first[180]_reg/D``, 15.2 of
                                                             23.04 fF (303.6 ps)
Clock pin slew at TT (sign-off command)     60 ps            29.8 ps (29.8 ps)
Clock port skew at SS, func; shift          42.1; 250 ps     26.0 ps; 19.7 ps
Register skew SS / TT / FF (own check)      120 ps           45.0 / 47.2 / 51.2 ps (45.0 / 47.0 / 51.0 ps)
Insertion delay at SS                       550 ps           407.2 ps (407.1 ps)
IR drop                                     2.4%             1.93% (1.93%)
Power at SS, workload                       none set         108.4 mW (108.4 mW)
Idle power                                  15%              5.8%, 1.9458 of 33.7458 mW (the same)
SLVT share                                  35%              9.7% of 79,676 cells (9.7%)
Scan shift, reset check                     pass             pass
==========================================  ===============  =================================================

The register skew and insertion delay are now those of 1.0 (45.0 / 47.1 / 51.1 ps, 407.2 ps in signoff-11),
since every net of the clock tree's rule but ``clknet_0_clk_regs`` has 1.0's wires again (35 of the 36 that the
route moved). The setup path into ``res_data[53]_reg`` is a port
path under the ``res_`` budget and keeps 1.7 ps; the swap step moved the same three new cells to a faster
flavour as in signoff-11.

Memories' inputs, views and port paths
--------------------------------------

After the sign-off, on the same build, ``make -j3 eco1-views-check eco1-port-paths eco1-picture``, then
``make macro-checks`` and ``make macro-checks MACRO_CHECK_DERATE=1.0``, which time 1.0's final layout of signoff-11 as well; its figures
are those of signoff-11:

====================================  =====================  =====================
Worst slack at the memories' inputs   1.1, signoff-12        1.0, signoff-11
====================================  =====================  =====================
setup, SS, func and capture           17.1 ps                16.8 ps
                                      (22.1 not derated)     (21.8 not derated)
hold, FF, every mode                  9.7 ps                 9.8 ps
                                      (14.7 not derated)     (14.8 not derated)
====================================  =====================  =====================

``make eco1-views-check``: VIEWS READBACK PASS and LEF COMPARE PASS (496 pins and the outline equal to 1.0's);
setup and hold read back from the views equal the sign-off's to 0.01 ps. ``make eco1-port-paths``: the tag
fields' port paths keep at least 176.6 ps of setup and 73.0 ps of hold at SS, and 41.0 ps of hold at FF.
``make eco1-picture`` redrew ``doc/layout_eco1.png`` from this layout. CI: ``.ci/run`` from a clean clone of
3714ce1 with an empty home folder, CI PASS in 8 min 41 s, beside the views read-back.

Not run
-------

- A whole ``make signoff`` from an empty build folder at 3714ce1. 1.0's stages have the inputs of signoff-11,
  which built them from an empty folder; that a rebuild gives the same routed 1.0, and so this ECO result, is
  expected from signoff-8 to signoff-11 but not shown for this commit.
- 1.0's sign-off again: nothing of 1.0 changed since signoff-11's SIGNOFF PASS.

``runs/signoff.csv`` now holds signoff-11's figures of 1.0 and signoff-12's of ECO 1.
