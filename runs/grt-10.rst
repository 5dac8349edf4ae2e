grt-10: the worst path classes of grt-9, fixed at their cause
================================================================

grt-9 ended global route at -55.0 ps and -10.3 ns on the scaled estimate. Its database was read again at SS in
the functional mode with the flow's scaled estimate (the same figures, 662 failing endpoints from 60 start
points), and the worst path to each failing endpoint was followed stage by stage with the placement of every
cell. The 20 worst start points fall in five classes:

::

   Start point                                                    Ends  Slack (ps)  Worst endpoint
   u_front_end1.g_select_copy[2].buffer_select_copy_reg             47   -55.0      pair_second[218]_reg/D
   u_front_end1.g_beat_copy[0].beat_copy_reg                        21   -44.6      u_sad.across_sum[0][163]_reg/D
   u_sad.g_template_quarter[2].template_buffer_copy_reg             14   -43.0      u_sad.difference[16][7]_reg/D
   pair_across_phase[0]_reg                                        105   -42.8      u_sad.across_sum[1][284]_reg/D
   u_sad.g_template_quarter[3].template_buffer_copy_reg             10   -42.7      u_sad.difference[24][3]_reg/D
   u_sequencer.width[0]_reg                                         26   -42.2      u_front_end1.u_band_buffer0_bank1.u_macro/addr_in[1]
   u_front_end1.g_beat_copy[3].beat_copy_reg                        37   -41.8      u_sad.across_sum[1][170]_reg/D
   u_front_end1.g_beat_copy[4].beat_copy_reg                         5   -40.6      u_sad.across_sum[1][122]_reg/D
   u_sad.template_data[0][108]_reg                                   7   -40.5      u_sad.difference[13][4]_reg/D
   u_sad.g_template_quarter[0].template_buffer_copy_reg             13   -40.4      u_sad.difference[2][3]_reg/D
   u_front_end0.g_select_copy[0].buffer_select_copy_reg             26   -39.3      pair_first[41]_reg/D
   u_front_end1.g_beat_copy[1].beat_copy_reg                        27   -39.2      u_sad.across_sum[0][119]_reg/D
   u_sad.template_data[1][41]_reg                                    6   -37.3      u_sad.difference[5][4]_reg/D
   u_front_end0.g_select_copy[2].buffer_select_copy_reg             10   -36.9      pair_second[65]_reg/D
   u_front_end1.g_select_copy[0].buffer_select_copy_reg             47   -35.3      pair_first[167]_reg/D
   u_sad.g_along_row[1].g_along_sample[6].u_filter.d[5]_reg          6   -34.1      u_sad.high_sum[1][96]_reg/D
   u_sad.g_along_phase_row[1].g_along_phase_half[1].along_phase_copy[0]_reg  25  -34.0  u_sad.high_sum[1][56]_reg/D
   u_sad.g_along_phase_row[1].g_along_phase_half[0].along_phase_copy[1]_reg  25  -34.0  u_sad.high_sum[1][241]_reg/D
   u_front_end1.g_beat_copy[2].beat_copy_reg                        22   -33.6      u_sad.across_sum[1][180]_reg/D
   u_front_end0.g_select_copy[1].buffer_select_copy_reg              2   -33.3      pair_second[100]_reg/D

Line order into the pair registers
   The worst path leaves the select copy at (178.6, 140.8) um, goes through a BUFx2 and a BUFx3 with 35 fF and 158
   ps of slew to the line-order gate beside the read registers at (239.8, 135.9), and comes back through two wire
   buffers (71 and 66 um) to (149.6, 135.9), where nine more levels of the window cut lead to ``pair_second[218]``
   at (164.1, 103.3). After 86 ps from clock to output, the path takes 634 ps in cells (95 ps of them in the two
   wire buffers) and 94 ps in wire. The copy is clocked at 431.1 ps and the pair register at 362.0 ps, of which the
   common path gives 41.5 ps back. The selection between the four read registers and the 16-way window cut are both
   in this cycle, and the path crosses the front end twice, so sizing cannot close it.
Template buffer into the differences
   The same shape: the copy at (191.8, 16.6) drives three buffers and then 101 um of wire to the select gate at
   (137.9, 63.3), and the subtraction comes back 64 um to ``u_sad.difference[16][7]`` at (187.0, 34.1).
List select and phases into the across sums
   Each beat copy selects a whole window line of 152 bits: the worst drives an INVx2 and three BUFx2 in turn (240
   ps) before the window multiplexer (107 ps), and the carry-save tree after it takes about 320 ps.
   ``pair_across_phase`` goes through the list multiplexer and then six stages of buffering and decoding (about 340
   ps with 43 um of wire) that fan the phase out to ten filters of six terms each. The along-phase copies (eight
   filters each) show the same fan-out, eight stages of buffers and decoding before ``u_sad.high_sum``.
Sequencer into the band memories
   ``u_sequencer.width[0]`` at (62.3, 50.1) reaches ``u_front_end1.u_band_buffer0_bank1`` at (245.7, 177.2) through
   the segment compare and the address adders, with 110 ps in two wire buffers over the last 150 um and the
   memory's 50 ps setup. The sequencer's registers are clocked at 504.7 ps and the memory at 421.4 ps: on grt-9's
   database the sequencer, command and result branches came 52 to 56 ps after the mean of all registers (399.6 ps
   at SS, placement estimate), where the tree stage had put them 8 to 13 ps after it.

Changes
-------

The RTL changes are allowed by the freeze because each answers a class above:

- The front ends select the line order (buffer and bank) ahead of the read register, from select copies now
  clocked at the issue, so ``pair_first`` and ``pair_second`` start from ordered lines and only the window cut
  is left in the cycle. The template buffer select moves ahead of the template word register in the same way.
  The read data appears 218 ps after the memory clock, which leaves the two levels of selection room, and the
  design has 1,280 fewer read data registers. The specification's memory and search engine sections say so.
- The list select has a copy for every five samples of each window line and every five across filters (28
  beat copies), the front ends copy the across phase for each of the eight filter groups, and the along phase
  is copied per quarter row.
- The cycle timing is unchanged. ``signoff run --only lock,design,bench,coverage,mutants`` passed all five
  (bench 15 of 15, 233.4 cycles per block and 250 cycles of latency as before; mutants with the same survivor
  in ``tmr_list_search``).

In the flow, a second ``repair_timing`` pass follows the reroute of the first and takes every failing endpoint
(``GRT_REPAIR_TNS_PERCENT = 100``), because grt-9 lost 10 ps between the end of its first pass (-44.7 ps) and
the stage's end. The tree stage's gate balancing became a procedure in ``flow/repair.tcl``, and the grt stage
reports each gate's registers on route parasitics.

A first run (flow at 998c885) also moved late clock gates up their own chain at global route, with the moves taken
back if setup TNS grew. It moved the writer's gate (466.5 ps against a mean of 439.9 ps), took the move back (TNS
-42.5 to -44.6 ns) and then stopped at ``repair_design`` with ``EST-0104`` (inconsistent parasitics state), so the
move was dropped and the run repeated without it. In both runs the tree stage had left the sequencer 9.4 ps from
the mean at route parasitics, so the sequencer class no longer has its skew.

Result
------

The run took the flow at fe61501 (RTL 0ef79f8) from synthesis to global route in a build folder of its own.
Synthesis to the cts stage ran at 2 threads in the first run, whose inputs to those stages are the same, and global
route ran again at 4 threads (``build/flow/grt.log``). Synthesis gave 71,404 cells against 73,799. At placement the
design read -3.7 ps and -9 ps (grt-9: -12.4 ps, -48 ps), with 9,659 um2 of cells against 10,177 um2. Before its
repair, global route read -149.6 ps and -42.5 ns (grt-9: -238.1 ps and -126.1 ns)::

   [INFO RSZ-0094] Found 1127 endpoints with setup violations.
       final |       5 |    1878 |      148 |      0 |    32 |    +0.1% |  -23.552 |     -119.4 |      -53.6 |     24 | u_front_end0.u_band_buffer0_bank0.u_macro/addr_in[2]
   worst slack max -24.7
   [INFO RSZ-0094] Found 36 endpoints with setup violations.
       final |       3 |      40 |        9 |      0 |     7 |    +0.0% |  -17.030 |      -67.7 |      -29.8 |      3 | u_front_end0.u_band_buffer0_bank0.u_macro/addr_in[2]
   worst slack max -17.6
   Hold repair: 16 hold buffers added, 2992 in the design
   worst slack max -17.6
   tns max -33

The second pass took the stage from -24.7 to -17.6 ps, and the hold pass on route parasitics cost nothing.

=====================================  ==================  ==================
Figure at global route end             grt-9               grt-10
=====================================  ==================  ==================
setup WNS at SS (scaled estimate)      -55.0 ps            -17.6 ps
setup TNS at SS                        -10.3 ns            -0.033 ns
failing setup endpoints                662                 4
hold WNS (flow session, both corners)  5.0 ps              5.2 ps
hold, every mode at SS, TT and FF      -5.8 ps             5.9 ps
slew / capacitance violations          2 / 0               12 / 0
overflow                               0                   0
wire after the first route             1,093,242 um        941,023 um
cells (no macros, taps)                82,522              78,293
cell area                              11,105 um2          10,353 um2
SLVT share of those cells              14.9%               10.3%
hold buffers in the design             4,569               2,992
global route stage time                2,307 s, 8 threads  2,067 s, 4 threads
=====================================  ==================  ==================

The hold row is ``scripts/mode_hold.sh`` on each database (OpenSTA, kit parasitics unscaled). On grt-9 it missed
in shift at TT (-2.0 ps, 2 endpoints) and FF (-5.8 ps, 3 endpoints); on grt-10 every mode met at every corner,
the least 5.9 ps at FF. Cell counts, area and SLVT share are counted from each stage's netlist with the kit's
cell sizes.

The four endpoints that still fail, from the same grouping as above::

   u_sequencer.width[0]_reg               3   -17.6   u_front_end0.u_band_buffer0_bank0.u_macro/addr_in[2]
   u_front_end1.g_beat_copy[10].beat_copy_reg  1   -1.2   u_sad.across_sum[1][72]_reg/D

The line-order, template, across and along classes are closed. The sequencer's path into the band memories
now has a normal clock (sequencer registers 9.4 ps after the mean at route parasitics) but runs from
(57.1, 57.6) east to the address adders at (117 to 175, 119 to 132) and back 185 um through one BUFx12f to the
memory at (36.3, 177.3), with 107 ps of wire delay and 50 ps of setup at the pin. The front end's address logic
sits far east of both its inputs and its memories. That is for the placement, or for copies of the segment
counts next to each front end, and was not tried. The goal of -10 ps is therefore missed by 7.6 ps on the
scaled estimate, on 3 endpoints.

Stage times: synthesis 122 s, floorplan 19 s, grid 165 s, placement 370 s, tree 478 s and cts 186 s at 2
threads, global route 2,067 s at 4 threads (peak 3.12 GB). The placement checks passed (macros legal, supplies
connected, every mode's constraints matching).

Not run: detailed routing and extraction, so the figures rest on the scaled estimate of estimate-1; the
floorplan and scan check (``make check-floorplan``) and ``signoff run --early`` on the new placement; the
gate-level checks of the new netlist (equivalence, gate simulation); the proof of the surviving mutant
(``formal/mutant90/run.sh``), whose mutant is in a unit this change does not touch. The grt-9 column's per-mode
hold was measured in this work on a copy of grt-9's database.
