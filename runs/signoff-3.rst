signoff-3: make signoff on drt-5
================================

``SIGNOFF_RECORD=1 make -j2 signoff`` at 3619d26 (RTL 679dc62), at 8 threads. The stages up to detailed routing
came from the build cache (grt-9, drt-5); the run built the ECO stage without repair (359 s), fill and the
final database, GDS and the views at SS and FF, then ran ``scripts/signoff.sh``: the full ``signoff run``
(49 minutes) beside the scan shift simulation, the clock tree measurement, the SLVT share, the four-state reset
check and the idle power check (the longest, about 70 minutes). The whole run after detailed routing took
1 hour 30 minutes, with a peak of 13.0 GB; two other jobs of up to 4 threads shared the machine.

The command's summary::

   SIGNOFF FAIL agartala_tmr (not signed off): 25 passed; failed: electrical; open: ir, slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_cycles_per_block=233.4 bench_latency_cycles=250 synth_cells=73799 die_area_um2=53016
   core_area_um2=50141 cell_area_um2=11105 wire_length_um=9.4814e+05 power_mw=112.68 period_ns=0.842
   setup_slack_ns=-0.047916 hold_slack_ns=-0.009936 timed_endpoints=70159 exceptions=16 excepted_endpoints=104

``electrical`` failed on the pending row ``port_buffers``, which no longer fails (every port is buffered), so
the row is removed. What still fails, as printed (shortened)::

   fail setup/func/SS: -0.047916 ns, pair_across_phase[0]_reg/QN to u_sad.across_sum[1][284]_reg/D;
        326 of 23461 endpoints miss, by 4.26 ns in all                 (capture the same)
   fail output_setup/func/SS: -0.003356 ns, enable_writer_reg/QN to ref_ready; 1 of 68 endpoints miss
   fail hold/func/FF: -0.009936 ns, ref_valid to u_writer.stream_valid_reg/D; 1 of 23459 miss  (TT -3.9 ps)
   fail hold/shift/SS: -0.001204 ns, scan_in[11] to u_front_end0.data[1][3]_reg/SI; 1 of 23087 miss
   fail slew/func/SS: 6 pins over; worst _073310_/A 0.3346 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _131496_/Y 24.95 fF (at most 23.04), every corner and mode
   fail port_skew/func/SS/clk: 0.047306 ns (at most 0.0421), u_command.beat_data[12]_reg/CLK at 0.4134,
        mean 0.3661; 17 of 467 port registers over
   fail drop/VSS: 3.9306 % (at most 2.4), 24.8 mV at u_template.u_left.u_macro (32.206, 19.824)

The supply grid of pdn-1 brought VDD within the limit (1.66%, 10.4 mV) and VSS from 13.0% to 3.93%, the figures
that OpenROAD's own analysis had given for that grid (1.65% and 3.90%).

The project's own checks all passed: clock tree PASS, register skew 112.2 ps at SS (96.4 TT, 88.3 FF)
against 120 ps, latest register 454.6 ps at SS, clock pin slew at most 47.1 ps at TT; idle power PASS,
2.45 mW idle against 37.54 mW under the workload, 6.5% (limit 15%); SLVT PASS, 14.9% of 82,522 cells; scan
shift PASS; reset check PASS. ``make signoff`` ended with ``MAKE SIGNOFF FAIL: signoff signoff-verdict``.

==================================  ==================  ==================
Figure                              signoff-2 (drt-4)   signoff-3 (drt-5)
==================================  ==================  ==================
setup WNS at SS                     -96.2 ps            -47.9 ps
setup endpoints missing, total      955, -20.9 ns       326, -4.26 ns
output setup                        -61.9 ps            -3.4 ps (ref_ready)
hold, func                          -51.9 ps (SS)       -9.9 ps (FF)
hold, shift                         -76.9 ps (SS)       -1.2 ps (SS)
slew over 320 ps at SS              244 pins            6 pins
capacitance over limit              2 pins              1 pin
port skew                           43.4 ps             47.3 ps
register skew at SS (own script)    125.3 ps            112.2 ps
routing markers                     0                   0
static drop VDD / VSS               5.83% / 13.0%       1.66% / 3.93%
power at SS, workload               109.7 mW            112.7 mW
idle against workload               6.5%                6.5%
==================================  ==================  ==================

Diagnosis:

- Setup, output setup, hold, slew and capacitance: every miss is small and sits on a few paths, and this flow
  made no repair on the routed database (``ECO_REPAIR = 0``). The global route estimate of grt-9 read
  -55.0 ps; the extracted layout reads -47.9 ps, within 8 ps of it.
- Port skew: the latest command data registers are clocked 47 ps after the port registers' mean. Not yet
  traced in the tree.
- Drop: the worst VSS point is the south-west register files, about 35 um from the nearest VSS bump.

The worst routed paths by start point, from ``scripts/worst_paths.tcl`` on this run's ECO database (the first 10
of 20 start points)::

   326 setup endpoints from 28 start points, func mode at SS, from eco.odb
   Start point                                      Endpoints Slack (ps) Levels  Worst endpoint
   pair_across_phase[0]_reg                               110      -47.9     17  u_sad.across_sum[1][284]_reg/D
   u_front_end1.g_beat_copy[2].beat_copy_reg               32      -42.4     16  u_sad.across_sum[0][275]_reg/D
   u_front_end1.queue_x[0][0]_reg                          11      -40.5     13  u_front_end1.u_band_buffer1_bank1.u_macro/addr_in[2]
   u_front_end1.g_select_copy[0].buffer_select_copy_reg    39      -37.1     13  pair_second[155]_reg/D
   u_front_end1.g_beat_copy[3].beat_copy_reg               30      -36.9     15  u_sad.across_sum[1][264]_reg/D
   u_front_end1.g_beat_copy[7].beat_copy_reg                5      -36.3     15  u_sad.across_sum[1][266]_reg/D
   u_front_end1.g_beat_copy[0].beat_copy_reg               18      -35.9     12  u_sad.across_sum[0][164]_reg/D
   u_front_end1.g_beat_copy[1].beat_copy_reg               25      -33.0     13  u_sad.across_sum[0][6]_reg/D
   u_front_end1.g_beat_copy[4].beat_copy_reg                3      -28.4     13  u_sad.across_sum[1][122]_reg/D
   pair_first[37]_reg                                       3      -28.2     14  u_sad.across_sum[1][235]_reg/D

They fall in three classes again: the across-line phase select and the beat copies into the SAD array's
across-line sums (most of the endpoints), the second front end's queue position into its band memories'
address pins, and the select copies into ``pair_second``.
