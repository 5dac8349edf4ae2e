eco-1: timing repair on drt-3's routed database
===============================================

The ECO stage now times the routed database in nine scenes, the three modes (``func``, ``shift``, ``capture``)
at SS, TT and FF, from one extraction of the routed wires that all scenes share. With ``ECO_REPAIR = 1`` it
repairs slew and capacitance, optionally setup, and hold in every scene, legalizes only the new and resized
cells, drops the wires of every net whose pins or cells changed, and routes them again in a session of its
own. A third session extracts and reports the written database. This run tests the stage on drt-3's routed
database (grt-4's RTL, 89ea1a8), copied into the run's build folder, with ``make -o build/flow/drt.odb eco
THREADS=4 ECO_REPAIR=1`` at 4 threads, each attempt in a job limited to 5 GB.

Before and after repair
-----------------------

The fifth attempt's first session (``build/flow/eco_before_repair_summary.txt`` and
``eco_repaired_summary.txt``). The figures after repair are estimates from the repair session, with the extracted
wires on unchanged nets and the repair's own estimates on the 441 changed nets, before the reroute::

   ECO: cells added 224, resized 0, moved 0, removed 0; 441 nets touched, 217 wires dropped
   eco repair: 684 s, peak memory 4.81 GB, 4 threads, repair 1

=========================  ==================  ==================
Figure                     before repair       after repair
                                               (estimate)
=========================  ==================  ==================
setup WNS, func SS (ps)    -169.3              -169.3
setup TNS, func SS (ps)    -168,871            -168,715
hold WNS func SS/TT/FF     -15.0/-13.8/-24.7   5.1/8.8/5.0
hold WNS shift SS/TT/FF    -66.6/-45.0/-36.6   5.1/8.8/5.0
hold WNS capture SS/TT/FF  -15.0/-13.8/-24.7   5.1/8.8/5.0
endpoints failing hold     108                 0
slew violations            816                 526
capacitance violations     0                   0
DRC markers after reroute  (drt-3: 4)          not reached
=========================  ==================  ==================

Setup, its failing endpoint count (2,480) and the functional hold agree with signoff-1 (-169.31 ps, -168.9 ns,
hold -24.8 ps at FF, -15.0 ps at SS), and so does shift hold (-66.4 ps at SS, from ``scan_in[12]`` to
``u_front_end0.data[0][299]_reg/SI``) once the clock gates' test enables are held at 0 in the shift mode. With
``scan_en`` held at 1 the test enable of every clock gate is held at 1, which in OpenSTA passes no clock edge,
so the registers behind the gates went untimed in that mode (+42.5 ps in attempts 4 and earlier). OpenSTA warns
that the constraint differs from the propagated value (STA-1521) and keeps the constraint.

``repair_design`` added 66 buffers on 191 nets and ``repair_timing -hold`` the other 158 cells, all legalized
with 9.3 um of largest displacement. Setup repair was off.

Attempts
--------

=======  =================================================================  ===========  ==============
Attempt  Result                                                             Session      Peak memory
=======  =================================================================  ===========  ==============
1        abort in ``set_layer_rc``: the estimator had sized its tables      4 minutes    not written
         to the one scene that existed at its first layer setting
2        port delays without a reference pin, since each mode's             28 minutes,  4.2 GB (RSS in
         constraints were read before the mode had scenes: setup -348.3     stopped by   setup repair)
         ps, hold -356.0 ps; setup repair ended no pass in 25 minutes       hand
3        stop in ``capture.sdc``: the port budget helper refused            about 6      3.4 GB
         ``ref_valid``'s second referenced input delay, which ``func.sdc``  minutes
         had set in another mode
4        ``repair_design`` stopped on a net whose incremental global route  11 minutes   4.5 GB (RSS)
         missed a pin (RSZ-0074), with the parasitics source set to the
         detailed routes by hand
5        repair session complete (above); the route session stopped at      repair 684   4.81 GB
         once, since its command list was not substituted (STA-0574 on      s            (repair)
         ``-droute_end_iter``)
=======  =================================================================  ===========  ==============

The fixes, in ``flow/eco.tcl``: the via resistances for extraction are set directly in the database and the
wire settings follow the scenes; each mode's scenes are defined and its constraints read at once, while it is
the current mode; the helper's record of referenced delays starts empty in each mode; the parasitics source is
left to ``repair_timing``; the route command is built as a list. The last fix came after the run and is
untested. The repair session's 4.81 GB is close to the job limit of 5 GB, and the whole job's largest process
reached 5,040,048 KB by ``/usr/bin/time``.

Setup repair is off (``ECO_SETUP_PASSES = 0``). In attempt 2 its first pass had not ended after 25 minutes,
though with the wrong port delays of that attempt, and the remaining time did not allow another try. The setup
misses of drt-3 come from the fan-out of ``b_along_phase``, which the select copies of 679dc62 address in the
RTL.

What failed or is unchecked
---------------------------

- The incremental detailed route, its DRT-1231 retry, the DRC count after it, the report session on the
  rerouted database and ``scripts/worst_paths.tcl`` have not run. The figures after repair are estimates.
- Setup repair on the routed database was not run to its end in any attempt.
- The hold figures after repair are the same in every mode at each corner, which was not examined.
