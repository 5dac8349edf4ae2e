signoff-5: release 1.0
======================

``SIGNOFF_RECORD=1 make -j2 signoff`` in a clean checkout of 630b26d (RTL 4fc7820), the release 1.0 run. The
stages up to detailed routing are those of signoff-4: grt-12's synthesis, floorplan, grid and placement, built
from an empty build folder with the same inputs, grt-13's tree, cts and global route, and drt-6. The checkout
then built the ECO stage with the driver sizing for slew (eco-7, 47 minutes at 14 threads), fill, the final
database, GDS and the views, and ran ``scripts/signoff.sh``: the full ``signoff run`` (36 minutes) beside the
scan shift simulation, the clock tree measurement, the SLVT share, the four-state reset check and the idle power
check. No pending row was left. ``scripts/signoff.sh`` took 52 minutes with a peak of 12.8 GB, the idle power
check being the longest part (51 minutes).

The command's summary::

   SIGNOFF PASS agartala_tmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_cycles_per_block=233.4 bench_latency_cycles=250 synth_cells=71260 die_area_um2=53016
   core_area_um2=50141 cell_area_um2=10502 wire_length_um=8.1761e+05 power_mw=108.45 period_ns=0.842
   setup_slack_ns=0.010656 hold_slack_ns=0.003588 timed_endpoints=62815 exceptions=16 excepted_endpoints=104

============================  ==============================  ==============================
Figure                        signoff-4 (eco-6)               signoff-5 (eco-7)
============================  ==============================  ==============================
setup at SS                   10.7 ps                         10.7 ps
output setup at SS            29.7 ps (ref_ready)             29.7 ps (ref_ready)
hold, worst scene             3.6 ps FF                       3.6 ps FF
slew at SS                    26 pins over, worst 364.9 ps    none over, worst 319.1 ps
capacitance                   none (15.8 fF of 23.04)         none (15.8 fF of 23.04)
clock port skew at SS         26.2 ps                         26.2 ps
clock pin slew at TT          43.3 ps                         43.3 ps
drop VDD / VSS                1.26% / 1.93%                   1.26% / 1.93%
power at SS, workload         108.4 mW                        108.4 mW
============================  ==============================  ==============================

The worst slew is now 0.9 ps under the limit, at ``wire1573/A``, a wire buffer that the sizing step did not
touch, so a later change near it can push it over.

The project's own checks passed: idle power PASS, 1.95 mW idle against 33.77 mW under the workload, 5.8%
(limit 15%); clock tree PASS, register skew 98.0 ps at SS (83.3 TT, 75.7 FF) against 120 ps, latest register
424.5 ps at SS, memories 17.5 to 75.0 ps after the registers that drive them at SS, clock pin slew at most
46.8 ps at TT; SLVT PASS, 9.7% of 79,586 cells; scan shift PASS (16 chains, 15 of 570 flip-flops and one of
568); reset check PASS. ``make signoff`` ended with ``MAKE SIGNOFF PASS``.

``make views-check`` then read the run's views back and ended in VIEWS READBACK PASS: the netlist, SPEF and
standalone constraints of every mode give the sign-off's worst setup and hold at SS and FF to 0.01 ps, and the
SS and FF models at a top level are within 5.3 ps of the block's own timing at 17 ports.
