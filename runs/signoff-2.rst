signoff-2: make signoff on drt-4
================================

``SIGNOFF_RECORD=1 make -j2 signoff`` at 594f39e (RTL 679dc62), at 8 threads. The stages up to detailed routing
came from the build cache, keyed on the content of this commit's inputs (grt-7, drt-4); the run built the ECO
stage (no repair, 205 s), fill and the final database (40 s), GDS and the views at SS and FF (about 5 minutes),
then ran ``scripts/signoff.sh``: the full ``signoff run`` (42 minutes) beside the scan shift simulation, the
clock tree measurement, the SLVT share, the four-state reset check and the idle power check (65 minutes, the
longest). The whole run after detailed routing took 1 hour 19 minutes.

The command's summary::

   SIGNOFF FAIL agartala_tmr (not signed off): 24 passed; failed: routing, slack, clocks, electrical; open: ir;
   not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_cycles_per_block=233.4 bench_latency_cycles=250 synth_cells=73799 die_area_um2=53016
   core_area_um2=50141 cell_area_um2=11005 wire_length_um=9.385e+05 power_mw=109.68 period_ns=0.842
   setup_slack_ns=-0.096226 hold_slack_ns=-0.076928 timed_endpoints=70159 exceptions=16 excepted_endpoints=104

``routing`` and ``clocks`` failed only on pending rows that no longer fail (``routing:rules/*`` and
``clocks:slew/*``): the routed database is clean, and no register clock pin is over 60 ps at TT. Those rows are
removed. What still fails, as printed (shortened)::

   fail setup/func/SS: -0.096226 ns, u_front_end1.g_select_copy[0].buffer_select_copy_reg/QN to
        pair_first[156]_reg/D; 955 of 23461 endpoints miss, by 20.85 ns in all         (capture the same)
   fail output_setup/func/SS: -0.061919 ns, enable_writer_reg/QN to ref_ready; 2 of 68 endpoints miss
   fail hold/func/SS: -0.051868 ns, u_sequencer.band_ready_seen[0]_reg/QN to u_writer.pending[1]_reg/SI;
        101 of 23459 miss                                       (TT -49.3, FF -49.7; capture the same)
   fail hold/shift/SS: -0.076928 ns, scan_in[9] to u_front_end0.data[1][287]_reg/SI; 52 of 23087 miss
   fail slew/func/SS: 244 pins over; worst _084587_/B 0.4653 ns (at most 0.32); 1 pin at TT
   fail capacitance/func/SS: 2 pins over; worst _092166_/Y 25.36 fF (at most 23.04), every corner and mode
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], ...
   fail port_skew/func/SS/clk: 0.043418 ns (at most 0.0421), u_writer.stream_last_reg/CLK; 3 of 467 over
   fail drop/VDD: 5.8251 % (at most 2.4), 36.7 mV at u_template.u_above.u_macro (40.576, 20.208)
   fail drop/VSS: 13.014 % (at most 2.4), 82 mV at u_template.u_above.u_macro (40.576, 19.824)

The project's own checks: clock tree FAIL, register skew 125.3 ps at SS (94.9 TT, 79.8 FF) against 120 ps,
latest register 471.4 ps at SS against 550 ps, the SAD branch 72.7 ps and the second front end 65.4 ps inside
themselves; idle power PASS, 2.27 mW idle against 34.65 mW under the workload, 6.5% (limit 15%); SLVT PASS,
14.4% of 82,901 cells; scan shift PASS; reset check PASS. ``make signoff`` ended with
``MAKE SIGNOFF FAIL: clock_tree signoff signoff-verdict``.

==================================  ==================  ==================
Figure                              signoff-1 (drt-3)   signoff-2 (drt-4)
==================================  ==================  ==================
setup WNS at SS                     -169.3 ps           -96.2 ps
setup endpoints missing, total      2,480, -168.9 ns    955, -20.9 ns
output setup                        met                 -61.9 ps (ref_ready)
hold, func                          -24.8 ps (FF)       -51.9 ps (SS)
hold, shift                         -66.4 ps (SS)       -76.9 ps (SS)
slew over 320 ps at SS              816 pins            244 pins
capacitance over limit              0                   2 pins
clock pin slew over 60 ps at TT     51 pins, 308 ps     0
port skew                           54.3 ps             43.4 ps
register skew at SS (own script)    148.9 ps            125.3 ps
routing markers                     4                   0
static drop VDD / VSS               5.83% / 13.0%       5.83% / 13.0%
power at SS, workload               111.3 mW            109.7 mW
idle against workload               8.0%                6.5%
==================================  ==================  ==================

Diagnosis:

- Setup: the worst path now starts at a front end's select copy and loses most of its time in one NOR2x1 that
  drives 26.9 fF of wire (417 ps of slew at its output, 192 ps of delay). Such single weak drivers on long nets
  are what the routed ECO repair is for; it did not run (``ECO_REPAIR = 0``). The global route estimate of
  grt-7 read -22.0 ps; with the scale factors of estimate-1 it reads -93.3 ps.
- Output setup: ``ref_ready`` is driven from ``enable_writer_reg`` through logic to the port; its budget leaves
  no room once the tree's insertion is counted. Not yet examined.
- Hold: the scan link between the sequencer's and the writer's gated branches, and the unbuffered ``scan_in``
  ports in shift, both known from grt-7; the flow's hold repair times the functional mode only.
- Slew and capacitance: the same weak drivers on long nets as the setup paths.
- Drop: the grid is unchanged since signoff-1.

The worst routed paths by start point, from ``scripts/worst_paths.tcl`` on this run's ECO database and SPEF
(run after the sign-off; the first 11 of 20 start points)::

   981 setup endpoints from 78 start points, func mode at SS, from eco.odb
   Start point                                      Endpoints Slack (ps) Levels  Worst endpoint
   u_front_end1.g_select_copy[0].buffer_select_copy_reg        31      -96.2     10  pair_first[156]_reg/D
   u_front_end0.data[1][458]_reg                            6      -90.6     11  pair_second[146]_reg/D
   u_front_end1.data[1][62]_reg                            10      -81.2     13  pair_first[214]_reg/D
   u_front_end1.data[1][43]_reg                             8      -80.5     11  pair_second[195]_reg/D
   u_front_end1.data[1][40]_reg                             8      -77.9     11  pair_first[160]_reg/D
   band_write_list_reg                                      4      -74.3      8  u_front_end1.u_band_buffer1_bank1.u_macro/ce_in
   u_front_end0.data[1][459]_reg                            7      -74.1     11  pair_second[139]_reg/D
   u_front_end1.g_beat_copy[3].beat_copy_reg              141      -71.5     15  u_sad.across_sum[0][166]_reg/D
   u_front_end0.g_select_copy[0].buffer_select_copy_reg        13      -65.9     11  pair_first[1]_reg/D
   u_front_end1.g_beat_copy[2].beat_copy_reg               96      -64.4     17  u_sad.across_sum[1][92]_reg/D

They fall in three classes: the front ends' select copies and memory read data registers into the
``pair_first`` and ``pair_second`` registers, the beat copies and ``pair_across_phase`` into the SAD array's
across-line sums, and the sequencer and band write registers into the band memories' pins.
