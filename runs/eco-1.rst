eco-1: timing repair on drt-3's routed database
===============================================

The ECO stage now times the routed database in nine scenes, the three modes (``func``, ``shift``, ``capture``)
at SS, TT and FF, from one extraction of the routed wires that all scenes share. With ``ECO_REPAIR = 1`` it
repairs slew and capacitance, optionally setup, and hold in every scene, legalizes only the new and resized
cells, drops the wires of every net whose pins or cells changed, and routes them again in a session of its
own. A third session extracts and reports the written database. This run tests the stage on drt-3's routed
database (grt-4's RTL, 89ea1a8), copied into the run's build folder, with ``make -o build/flow/drt.odb eco
THREADS=4 ECO_REPAIR=1`` at 4 threads, each attempt in a job limited to 5 GB.

Before repair
-------------

The first session's report of drt-3, from ``build/flow/eco_before_repair_summary.txt``::

   setup func     SS  WNS   -169.3 ps  TNS    -168871 ps
   setup capture  SS  WNS   -169.3 ps  TNS    -168871 ps
   hold  func     SS  WNS    -15.0 ps  TNS        -62 ps
   hold  func     TT  WNS    -13.8 ps  TNS        -77 ps
   hold  func     FF  WNS    -24.7 ps  TNS       -543 ps
   hold  shift    SS  WNS     42.5 ps  TNS          0 ps
   endpoints failing setup 2480, hold 93
   slew violations 816, capacitance violations 0

Setup, the failing endpoint count and the functional hold agree with signoff-1 (-169.31 ps, 2,480 endpoints,
-168.9 ns; hold -24.8 ps at FF and -15.0 ps at SS). Shift hold does not: sign-off reads -66.4 ps at SS from
``scan_in[12]`` to ``u_front_end0.data[0][299]_reg/SI``. That register is clocked through the front end's clock
gate, and with ``scan_en`` held at 1 the gate's test enable is held at 1, which in OpenSTA passes no clock
edge, so every register behind a clock gate is untimed in the shift mode of the stage. The last attempt holds
the gates' test enables at 0 in the shift mode to time the same clock arc as the functional mode.

Attempts
--------

=======  =================================================================  ===========  ==============
Attempt  Result                                                             Session      Peak memory
=======  =================================================================  ===========  ==============
1        abort in ``set_layer_rc``: the estimator had sized its tables       4 minutes    not written
         to the one scene that existed at its first layer setting
2        port delays without a reference pin, since each mode's              28 minutes,  4.2 GB (RSS in
         constraints were read before the mode had scenes: setup -348.3      stopped by   setup repair)
         ps, hold -356.0 ps; setup repair ended no pass in 25 minutes        hand
3        stop in ``capture.sdc``: the port budget helper refused             about 6      3.4 GB
         ``ref_valid``'s second referenced input delay, which ``func.sdc``   minutes
         had set in another mode
4        figures above; ``repair_design`` stopped on a net whose             11 minutes   4.5 GB (RSS)
         incremental global route missed a pin (RSZ-0074), with the
         parasitics source set to the detailed routes by hand
5        see below
=======  =================================================================  ===========  ==============

The fixes, in ``flow/eco.tcl``: the via resistances for extraction are set directly in the database and the
wire settings follow the scenes; each mode's scenes are defined and its constraints read at once, while it is
the current mode; the helper's record of referenced delays starts empty in each mode; the parasitics source is
left to ``repair_timing``.

Setup repair is off (``ECO_SETUP_PASSES = 0``) for this run. In attempt 2 its first pass had not ended after
25 minutes, though with the wrong port delays of that attempt, and the remaining time did not allow another
try. The setup misses of drt-3 come from the fan-out of ``b_along_phase``, which the select copies of 679dc62
address in the RTL.

After repair
------------

Not finished by the time of this record; see What failed.

What failed or is unchecked
---------------------------

- Shift-mode hold behind the clock gates, before the last attempt (see Before repair).
- Setup repair on the routed database was not run to its end in any attempt.
- ``scripts/worst_paths.tcl`` has not run yet.
- The incremental detailed route, its DRT-1231 retry and the DRC count after it have not been reached.
