eco-3: the ECO reroute on a small design
========================================

eco-2's reroute ran on every net and reached 1,480,842 violations in its first iteration. This run finds out
why on a design small enough to route in a minute, the ASAP7 ``gcd`` example of ORFS, and fixes the ECO
stage. The example was placed and routed by the installed ORFS flow at 4 threads: 441 nets, 431 of them
routed (the other 10 have no wire), 759 um of wire, no violations, 54 s of detailed route.

What was run
------------

Each case is a repair session modelled on the stage's ``repair`` step, followed by a detailed route. The
repair session reads the routed database and the example's constraints at FF, gives the routed wires
parasitics, runs ``global_route -start_incremental``, ``repair_timing -hold -hold_margin 35`` (8 hold buffers,
worst hold slack 28.6 ps to 35.0 ps), legalizes the new cells with every old cell locked, drops the wires of the
touched nets, runs ``global_route -end_incremental`` and writes the database. Repair had already removed the
wires of all 16 touched nets, so the drop step found none left. Larger margins of 40 and 60 ps added 19 and 39
buffers, which the legalizer could not place around the locked cells (DPL-0036).

The cases differ in where the parasitics come from (``extract_parasitics`` in the repair session, or a SPEF
file written by a session of its own), in whether the detailed route runs in the repair session or in a new
one, and in whether the guides of the nets that kept their wires are cleared before it.

=====================  ==========  =========  =================  =================  ===========================
Parasitics             Route       Guides     Track assignment   Violations in      Result
                       session     of kept    (vertical /        iteration 0
                                   nets       horizontal wires)
=====================  ==========  =========  =================  =================  ===========================
extracted in repair    new         kept       1,486 / 931        5,643              stopped, DRT-0206
extracted in repair    same        kept       1,486 / 931        5,643              stopped, DRT-0206
extracted in repair    new         cleared    41 / 30            5,638              stopped, DRT-0206
read from SPEF         new         kept       1,486 / 931        10                 clean after iteration 3,
                                                                                    40 s, 0.98 GB
read from SPEF         same        kept       1,486 / 931        10                 clean after iteration 3,
                                                                                    40 s
read from SPEF         new         cleared    41 / 30            10                 74 violations at
                                                                                    iteration 35, stopped at
                                                                                    10 minutes
=====================  ==========  =========  =================  =================  ===========================

The violations in iteration 0 are the router's last progress line before the stop. The routed example's own
detailed route assigned 1,464 / 917 wires, so track assignment takes every net with a guide whether or not it is
routed. That costs little, and it is not what went wrong. The router reads the nets that have wires as routed and
leaves them out of its first three iterations.

In both clean cases the nets that kept their wires were compared with the routed example, shape by shape in
the written DEF: 419 of 423 are unchanged, one lost a patch and 3 were rerouted near a violation in iteration
3 (0.8 um of wire between them). The 16 touched nets were all routed. The route session and the guides make no
difference to the result, apart from clearing the guides, which stops the router from repairing its own
violations on the kept nets.

Cause
-----

``extract_parasitics`` rewrites the wire of every net in the database. The geometry stays, but each net
becomes a few long chained paths and loses the router's patches (290 of the 431 nets here). A net that the
router wrote as::

   + ROUTED M2 ( 4617 6129 ) ( 4869 * )
   NEW M3 ( 4617 6129 ) ( * 6255 )
   NEW M1 ( 4869 6129 ) VIA12
   ...

comes out of extraction as::

   + ROUTED M1 ( 4617 6255 ) VIA12 VIA23 ( * 6129 ) VIA23 ( 4869 * ) VIA12 ;

The router reads such a chain back wrongly when it goes up through a via and down again. In OpenROAD's reader
the layer after a via is taken from the layer that opened the path, so the last M2 segment above lands on M3.
The first iteration then sees wires on the wrong layer and pins that nothing reaches::

   Completing 100% with 5643 violations.
   Error: _225_ 2 pin not visited #guides = 6
   Error: checkConnectivity break, net _018_
   [ERROR DRT-0206] checkConnectivity error.

All 51 nets in these messages have such a chain.

eco-2's repair session also extracted the routed database and then wrote it. Its written database
(``eco_repaired.odb``) was compared with drt-4's, net by net, by decoding the wires: every one of the 85,651
nets that kept a wire has a different encoding, the paths went from 1,874,568 to 193,561, and the patches from
142,522 to none (61,262 nets had one or more). So eco-2's router met the same misread wires on every kept net.

Fix
---

The stage now extracts in a session of its own (``ECO_STEP=extract``), which writes ``eco_before.spef`` and no
database. The repair session reads that file, so the database it writes still holds the router's own wires on
every net that repair left alone. The route session is unchanged. The report session still extracts, and it
writes no database either.

The stage's route step itself (``make`` with ``ECO_STEP=route`` only, flow at 4077b53) was run on the small
design's repaired databases. On the one without extraction it ended with 0 DRC markers after 4 iterations, in
47 s with a peak of 1.13 GB. On the extracted one it stopped as it should::

   Error: eco.tcl, 334 detailed route of the ECO failed in attempt 1: DRT-0206

4077b53 also counted the kept wires whose length the reroute changed. The count said 423 of 423, where the DEF comparison
of the same database's route above found 4, because ``dbWire getLength`` returns no number in Tcl. The count
was taken out again.

The extract step was run on drt-4's database at 4 threads: 89 s, 0.73 GB, and the same SPEF as eco-2's apart
from its date line. The repair session then read it and reported the same figures before repair as eco-2 in
every scene (setup -96.2 ps at SS, hold -51.9 / -49.7 / -48.7 ps in func). The job was then stopped by its
memory limit, 4 GiB at the time. eco-2's repair session had peaked at 4.83 GB.

What failed or is unchecked
---------------------------

- On the full design, the repair, the reroute and the report after it have not run with the fix. The repair
  needs more than the 4 GiB job limit, and the reroute needs a machine without another detailed route.
- The route step was tried only on the small design, and the report step not at all since its change (it now
  names its extraction explicitly). The stage gives no count of the kept nets that the reroute changed.
- Why repair itself removes the wires of the nets it changes was not looked into.
- The misreading was found by the pattern of the failing nets and by reading the router's source, not by
  running the router's reader on a single net.
