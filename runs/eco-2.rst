eco-2: the ECO stage's repair on drt-4
======================================

This run tries the ECO stage's repair path (``ECO_REPAIR = 1``, flow of eco-1 at 926c9c1) on drt-4's routed
database, the one that signoff-2 judged, at 6 threads, in a build folder of its own. The repair session
extracts the routed database once and times nine scenes (func, shift and capture at SS, TT and FF).

Its figures before the repair equal signoff-2's in every scene that the sign-off run reports, which shows that
the stage times the modes as the sign-off does:

===================================  ==========================  ============================
Figure                               before (signoff-2)          after repair, estimated
===================================  ==========================  ============================
setup WNS at SS, func and capture    -96.2 ps                    -96.2 ps (setup repair off)
setup TNS at SS                      -20.9 ns                    -20.9 ns
hold WNS func, SS / TT / FF          -51.9 / -49.7 / -48.7 ps    6.8 / 6.6 / 5.0 ps
hold WNS shift, SS / TT / FF         -76.9 / -56.5 / -48.7 ps    6.8 / 6.6 / 5.0 ps
endpoints failing hold               127                         0
slew / capacitance violations        244 / 2                     212 / 2
===================================  ==========================  ============================

The repair added 221 cells and resized 3 in 606 s, with a peak of 4.83 GB, and dropped the wires of 217 of the
438 nets it touched.

The route session then failed. It read the repaired database in a new session and ran ``detailed_route``, which
assigned tracks to every net of the design (368,299 vertical and 272,572 horizontal wires), as it does for every
net with a guide, and met violations by the million in its first iteration::

   Completing 20% with 0 violations.       elapsed time = 00:05:13, memory = 31390.59 (MB).
   Completing 30% with 1480842 violations. elapsed time = 00:07:34, memory = 36742.37 (MB).

The run was stopped at 40% of the first iteration, at 37 GB, to protect the other runs on the machine. The
repair session had extracted the routed database and then written it. Extraction rewrites every net's wire,
and the router reads the rewritten wires of the untouched nets back wrongly, whichever session it runs in
(eco-3, on a small design). Until the fixed stage has run on the full design, ``ECO_REPAIR`` stays 0 in the
flow, and the hold, slew and capacitance misses of signoff-2 stay open.
