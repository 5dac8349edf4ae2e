signoff-4: make signoff on drt-6
================================

``SIGNOFF_RECORD=1 make -j2 signoff`` at 6939c08 (RTL 4fc7820), with the sign-off reading the pending rows of
47ecce8. The stages up to global route came from grt-12's build folder, built from empty with the same
synthesis, floorplan, grid and placement inputs, and grt-13's tree, cts and global route. The run then built
drt-6 (52 minutes at 14 threads), the ECO stage with repair (eco-6, 42 minutes), fill, the final database, GDS
and the views, and ran ``scripts/signoff.sh``: the full ``signoff run`` (31 minutes) beside the scan shift
simulation, the clock tree measurement, the SLVT share, the four-state reset check and the idle power check
(56 minutes). From the start of detailed routing the run took 2 hours 43 minutes, 1 hour 50 minutes of it after
routing, with a peak of 37.4 GB in the router.

The command's summary::

   SIGNOFF FAIL agartala_tmr (not signed off): 25 passed; failed: ir, slack, clocks; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_cycles_per_block=233.4 bench_latency_cycles=250 synth_cells=71260 die_area_um2=53016
   core_area_um2=50141 cell_area_um2=10502 wire_length_um=8.176e+05 power_mw=108.45 period_ns=0.842
   setup_slack_ns=0.010656 hold_slack_ns=0.003588 timed_endpoints=62815 exceptions=16 excepted_endpoints=104

``ir``, ``slack`` and ``clocks`` failed only on their pending rows, under which nothing fails any more::

   fail pending/output_setup/*: nothing fails under the pending row agartala_tmr:slack:output_setup/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row agartala_tmr:clocks:port_skew/*: remove the row
   fail pending/drop/*: nothing fails under the pending row agartala_tmr:ir:drop/*: remove the row

The one real miss is slew at SS, in every mode::

   fail slew/func/SS: 26 pins over; worst pair_second[187]_reg/D 0.3649 ns (at most 0.32), _080696_/Y 0.3599 ns

============================  ==============================  ==============================
Figure                        signoff-3 (drt-5)               signoff-4 (drt-6, eco-6)
============================  ==============================  ==============================
setup at SS                   -47.9 ps, 326 endpoints         10.7 ps
output setup at SS            -3.4 ps (ref_ready)             29.7 ps (ref_ready)
hold, worst scene             -9.9 ps func FF                 3.6 ps FF (func, shift, capture)
slew at SS                    6 pins over 320 ps              26 pins over, worst 364.9 ps
capacitance                   1 pin over                      none (15.8 fF worst of 23.04)
clock port skew at SS         47.3 ps, 17 of 467              26.2 ps, none over 42.1
clock pin slew at TT          47.1 ps                         43.3 ps
drop VDD / VSS                1.66% / 3.93%                   1.26% / 1.93%
power at SS, workload         112.7 mW                        108.4 mW
wire                          948,139 um                      817,604 um
cells placed                  82,522                          79,586
============================  ==============================  ==============================

The slew misses sit on 12 nets of the pair registers' and the SAD array's input logic, each driven by a small
cell over a long wire. The ECO stage's ``repair_design`` found them but timed them without wires, since the
session holds extracted parasitics and no estimate of its own, so it resized one cell and left the rest::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0039] Resized 1 instances.

Fix: after ``repair_design`` the stage sizes up the drivers of pins still over their limit, timed on the
extracted wires, to the next larger cell of the same function or, at the largest size, the next faster flavour.
On drt-6's extraction the repair session then leaves none of the 31 OpenROAD slew violations, sizing up 12 cells
(11 larger, ``_080696_`` from OAI21x1 R to L), with setup and hold unchanged (10.3 ps and 5.0 ps). signoff-5
takes that ECO stage on the same routed database.

The project's own checks passed: idle power PASS, 1.95 mW idle against 33.77 mW under the workload, 5.8%
(limit 15%); clock tree PASS, register skew 98.0 ps at SS (83.3 TT, 75.7 FF) against
120 ps, latest register 424.5 ps at SS, memories 17.5 to 75.0 ps after the registers that drive them at SS,
clock pin slew at most 46.8 ps at TT; SLVT PASS, 9.7% of 79,586 cells; scan shift PASS (16 chains, 15 of 570
flip-flops and one of 568); reset check PASS. ``make signoff`` ended with ``MAKE SIGNOFF FAIL: signoff signoff-verdict``.
