signoff-7: the clean make signoff of both releases, stopped
============================================================

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of 577ecac (1.0 at its frozen RTL and scripts, ECO 1 with the
new cells on clear sites as in eco1-4) with an empty build folder, started at 08:36 and stopped at 11:09 in the
second pass of 1.0's detailed route. The run could not have ended within the working session: with the machine
shared for its first two hours by eco1-4's sign-off and then by CI and eco1-4's views, its route passes took 25
and 38 minutes against 17 and 20 in signoff-6. Nothing of it is signed off.

What it showed
--------------

Stage times, at 14 threads (``synth`` 1): synthesis 189 s, floorplan 27 s, grid 234 s, placement 471 s, tree
671 s, cts 159 s, global route 2,642 s (1,333 s in signoff-6, here beside eco1-4's sign-off).

The rebuild does not repeat signoff-6 on this machine. The placed and tree databases are equal to signoff-6's
byte for byte, but the cts stage's cell mirroring after its setup repair (``optimize_mirroring``) ended 0.2 um
of wire length apart on the same inputs and thread count, and the databases differ in six bytes::

   signoff-7  [INFO DPL-0022] HPWL after           694173.1 u
   signoff-6  [INFO DPL-0022] HPWL after           694172.9 u

From there the global route used 61 fewer vias, and the detailed route began with 23,490 markers against
signoff-6's 23,861, with 3,825 after its second pass against 4,176. 23,490 is also the count of the clean
``make signoff`` of f63a117 on another machine, which passed with setup 13.5 ps, hold 6.7 ps and a worst slew of
319.8 ps, so this machine's rebuild follows that one and not signoff-6. Release 1.0's stage scripts are frozen
and stay as they are; release 1.1's figures have to come from one run that builds 1.0 and applies the ECO on the
database it built, which is what ``make signoff`` does.

What follows
------------

The clean run needs a working session of its own from its start: about 4 h 25 min on an idle machine from
signoff-6's and eco1-4's stage times (2 h 31 min to 1.0's routed database, the ECO stage 69 min, fill and the
final database 5 min, the ECO's sign-off 80 min, with 1.0's views and sign-off beside the ECO chain), which the
ECO chain sets.
