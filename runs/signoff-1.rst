signoff-1: the first full make signoff
======================================

``SIGNOFF_RECORD=1 make -j2 signoff`` at c4e364f (RTL 89ea1a8), at 8 threads. The stages up to detailed routing
came from the build cache, keyed on the content of this commit's inputs (grt-4, drt-3); the run itself built the
ECO stage (no repair), fill, the final database, GDS and the hand-off views, then ran ``scripts/signoff.sh``: the
full ``signoff run signoff/agartala_tmr.toml -j 8 --record`` (58 minutes) beside the scan shift simulation, the
clock tree measurement, the SLVT share, the four-state reset check and the idle power check.

A first attempt stopped at fill: ``filler_placement`` found no fillers for the RVT and SLVT rows (DPL-0050),
since the fill list named only the LVT fillers. The fill list now has all three.

The command's summary::

   SIGNOFF FAIL agartala_tmr (not signed off): 24 passed; failed: routing, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_cycles_per_block=233.4 bench_latency_cycles=250 synth_cells=73557 die_area_um2=53016
   core_area_um2=50141 cell_area_um2=11007 wire_length_um=1.0941e+06 power_mw=111.26 period_ns=0.842
   setup_slack_ns=-0.16931 hold_slack_ns=-0.066385 timed_endpoints=69958 exceptions=16 excepted_endpoints=104

The failing items, as the command printed them (shortened where it repeats for each mode)::

   fail setup/func/SS: -0.16931 ns (at least 0), u_sad.b_along_phase[0]_reg/QN to u_sad.high_sum[0][248]_reg/D;
        2480 of 23394 endpoints miss, by 168.9 ns in all                                (capture the same)
   fail hold/func/FF: -0.024806 ns, band_write_data[140]_reg/QN to u_front_end1.data[0][250]_reg/SI; 40 miss
   fail hold/shift/SS: -0.066385 ns, scan_in[12] to u_front_end0.data[0][299]_reg/SI; 22 of 23020 miss
        (hold also fails at SS and TT in func and capture, worst -15.0 ps, and at TT and FF in shift)
   fail slew/func/SS: 816 pins over; worst _095242_/A 0.4462 ns (at most 0.32)  (6 at TT, 4 at FF, every mode)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   fail slew/func/TT: 307.96 ps (at most 60), u_front_end1.data[0][250]_reg/CLK; 51 of 10307 pins over
   fail port_skew/func/SS/clk: 0.054325 ns (at most 0.0421), u_writer.stream_last_reg/CLK; 3 of 467 over
   fail drop/VDD: 5.8348 % (at most 2.4), 36.8 mV at u_template.u_above.u_macro (40.576, 20.208)
   fail drop/VSS: 13.024 % (at most 2.4), 82 mV at u_template.u_above.u_macro (40.576, 19.824)
   fail rules/Metal_Spacing/M4: 4 in routing/violations.txt: inst:u_front_end0.u_band_buffer1_bank0.u_macro
        and u_front_end0.u_band_buffer0_bank0.read_data[0] at 36.256 138.168 um, ... and 1 more

Passed: lock, design, bench (15 items), coverage (898 of 898 lines, 343 of 343 branches), mutants (30 of 30;
control 19 of 20), gatesim (24 items), size, structure, crossings, equiv, rtl, placement, macros, grid, lvs, drc,
parasitics, corners, power (111.3 mW at SS, 100% of 277,062 pins annotated), sdc, constrained, exceptions,
goals, faults.

The project's own checks: scan shift PASS (16 chains, 353 s of simulation); SLVT PASS (20.8% of 82,364 cells);
reset check PASS; clock tree FAIL, register skew 148.9 ps at SS, 134.4 at TT, 127.2 at FF against 120 ps,
insertion 527.5 ps at SS against 550, with the front end 1 domain's own skew 110.5 ps; idle power PASS, idle
2.89 mW against 36.20 mW under the workload, 8.0% (limit 15%; 70 minutes, most of it the two gate-level
simulations). ``make signoff`` ended with ``MAKE SIGNOFF FAIL: clock_tree signoff signoff-verdict``.

Diagnosis:

- Setup: the worst paths start at the along-line phase select, ``b_along_phase``, as in grt-4 and grt-5, whose
  two bits reach 32 filters through six levels of fan-out buffers. Extraction made them worse than global route
  (-169.3 against -70.4 ps). The select copies of 679dc62 address this (grt-6: -19.6 ps at global route).
- Clock skew, clock slew and the FF hold path through ``u_front_end1.data[0][250]_reg``: leaf nets with
  registers on both sides of a memory, routed round it on M2 and M3 (grt-5).
- Shift hold and ``port_buffers``: each ``scan_in`` port drives its chain's first scan input directly, with no
  buffer; hold repair in the flow times only the functional mode, so nothing delays these paths.
- Slew at SS: the fan-out buffer trees of the select registers; grt-6 and grt-7 end global route with 63 and 0
  slew violations.
- Drop: both rails' worst point is at the edge memory ``u_template.u_above`` in the south-west. Not examined.
- Routing: drt-3's four markers (see drt-3).

What follows: route grt-7 (select copies, 20 um leaf clusters, the gap between the stacked band memories),
with hold repair on the routed parasitics in the ECO stage; buffer the scan ports; examine the grid at the edge
memories.
