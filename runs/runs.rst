Runs
====

Each row is one run of the flow on the full design at 842 ps. Slack is at SS (0.63 V, 100 C) with 5% OCV and
25 ps setup uncertainty, with ideal clocks until a clock tree is built. Overflow and DRC count are blank where
the run stopped before global or detailed routing. Time is wall time and peak memory the largest stage's, at
the thread count the record gives; a dash means the record does not give it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Time
     - Peak memory
     - Record
   * - place-1
     - b0f1d46
     - placement
     - -63.9
     - -18,710
     - 26.1
     -
     -
     - 10,230
     - -
     - -
     - place-1.rst
   * - place-2
     - 5f02e1c
     - placement
     - -48.7
     - -5,170
     - 26.0
     -
     -
     - 10,230
     - -
     - -
     - place-2.rst
   * - place-3
     - 89ea1a8
     - placement
     - -27.8
     - -466
     - 24.2
     -
     -
     - 10,211
     - -
     - -
     - place-3.rst
   * - ci-1
     - 86562bd
     - placement, from a clean checkout
     - -27.8
     - -466
     - 24.2
     -
     -
     - 10,211
     - -
     - -
     - place-3.rst
   * - cts-1
     - 89ea1a8
     - clock tree and setup repair
     - -45.0
     - -10,320
     - not repaired
     -
     -
     -
     - -
     - -
     - cts-1.rst
   * - grt-1
     - 89ea1a8
     - global route and setup repair, stopped in hold repair
     - -24.5
     - -3,445
     - -83.1 (FF, before hold repair)
     - 0
     -
     -
     - -
     - -
     - grt-1.rst
   * - grt-2
     - 89ea1a8
     - global route, hold and setup repair
     - -69.3
     - -6,595
     - -11.5 (FF)
     - 0
     -
     -
     - -
     - -
     - grt-2.rst
   * - drt-1
     - 89ea1a8
     - detailed route, stopped in pin access
     -
     -
     -
     - 0
     -
     -
     - -
     - -
     - drt-1.rst
   * - grt-3
     - 89ea1a8
     - new floorplan, placement to global route
     - -76.7
     - -13,416
     - -9.6 (FF)
     - 0
     -
     -
     - -
     - -
     - grt-3.rst
   * - trial-1
     - 89ea1a8
     - sign-off logic and gate-level checks on earlier netlists
     -
     -
     -
     -
     -
     -
     - -
     - -
     - trial-1.rst
   * - drt-2
     - 89ea1a8
     - detailed route of grt-3
     -
     -
     -
     - 0
     - 391 after 10 iterations, stopped unfinished
     -
     - -
     - -
     - drt-2.rst
   * - grt-4
     - 89ea1a8
     - bus-port synthesis, synthesis to global route
     - -70.4
     - -29,305
     - -43.0 (FF)
     - 0
     -
     -
     - -
     - -
     - grt-4.rst
   * - grt-5
     - 89ea1a8
     - grt-4 from the tree stage, leaf clusters of 20 um
     - -125.0
     - -20,437
     - -8.2 (FF)
     - 0
     -
     -
     - -
     - -
     - grt-5.rst
   * - drt-3
     - 89ea1a8
     - detailed route of grt-4
     -
     -
     -
     - 0
     - 4 after 64 iterations
     -
     - 4 h 23 min
     - 33.7 GB
     - drt-3.rst
   * - grt-6
     - 679dc62
     - select copies and 20 um leaf clusters, synthesis to global route
     - -19.6
     - -290
     - -22.3 (FF)
     - 0
     -
     - 10,175 (placement)
     - -
     - -
     - grt-6.rst
   * - trial-2
     - 679dc62
     - sign-off logic and gate-level checks of grt-6's netlists
     -
     -
     -
     -
     -
     -
     - -
     - -
     - trial-2.rst
   * - grt-7
     - 679dc62
     - grt-6 from the floorplan, 1 um between the stacked band memories
     - -22.0
     - -1,675
     - -63.4 (FF)
     - 0
     -
     - 10,174 (placement)
     - 50 min (placement to global route)
     - 3.1 GB
     - grt-7.rst
   * - signoff-1
     - 89ea1a8
     - make signoff on drt-3: ECO pass-through, fill, GDS, views, full sign-off
     - -169.3
     - -168,900
     - -66.4 (shift, SS)
     - 0
     - 4
     - 11,007
     - -
     - -
     - signoff-1.rst
   * - cts-2
     - 679dc62
     - grt-7 from the tree stage, with a port buffer and BUFx16f on the clock tree
     - -9.1
     - -114
     - -29.3 (FF)
     - 0
     -
     -
     - -
     - -
     - cts-2.rst
   * - grt-8s
     - 679dc62
     - grt-7 from placement: scan chains by clock domain, scan ports buffered, hold repair in every mode
     - -32.9
     - -673
     - 10.5 (shift, FF)
     - 0
     -
     - 10,177 (placement)
     - -
     - -
     - grt-8s.rst
   * - eco-1
     - 89ea1a8
     - ECO stage on drt-3: nine scenes, hold and slew repair; stopped before the reroute
     - -169.3
     - -168,715 (estimate after repair)
     - 5.0 (every mode, FF, estimate after repair; -66.6 shift SS before)
     -
     -
     -
     - 11 min (repair session)
     - 4.8 GB
     - eco-1.rst
   * - views-1
     - 89ea1a8
     - hand-off views of signoff-1's final database, read back in sta, OpenROAD and KLayout
     - -169.3
     -
     - -66.4 (shift, SS)
     -
     -
     -
     - -
     - 2.8 GB
     - views-1.rst
   * - drt-4
     - 679dc62
     - detailed route of grt-7, clean after 8 iterations
     -
     -
     -
     -
     - 0
     -
     - 2 h 2 min, 8 threads
     - 33.1 GB
     - drt-4.rst
   * - signoff-2
     - 679dc62
     - make signoff on drt-4 (flow at 594f39e)
     - -96.2
     - -20,850
     - -76.9 (shift, SS)
     -
     - 0
     - 11,005
     - 1 h 19 min after routing
     - -
     - signoff-2.rst
   * - estimate-1
     - 89ea1a8, 679dc62
     - global route estimate against extraction on grt-4 and grt-7
     -
     -
     -
     -
     -
     -
     - 7 min a session
     - under 4 GB
     - estimate-1.rst
   * - pdn-1
     - 89ea1a8
     - supply grid rebuilt on signoff-1's routed database, static drop only
     -
     -
     -
     -
     -
     -
     - 2 min a grid
     - -
     - pdn-1.rst
   * - grt-8
     - 679dc62
     - placement to global route, merged flow (clock tree, scan and hold, scaled estimate), grt-7's grid
     - -49.8
     - -8,086
     - 5.1
     - 0
     -
     -
     - 49 min, 8 threads
     - 3.2 GB
     - grt-8.rst
   * - grt-9
     - 679dc62
     - grt-8 with the supply grid of pdn-1, from the grid stage to global route
     - -55.0
     - -10,282
     - 5.0
     - 0
     -
     -
     - 55 min, 8 threads
     - 3.2 GB
     - grt-9.rst
   * - drt-5
     - 679dc62
     - detailed route of grt-9, clean after 15 iterations
     -
     -
     -
     -
     - 0
     -
     - 1 h 34 min, 14 threads
     - 36.9 GB
     - drt-5.rst
   * - signoff-3
     - 679dc62
     - make signoff on drt-5 (flow at 3619d26)
     - -47.9
     - -4,264
     - -9.9 (func, FF)
     -
     - 0
     - 11,105
     - 1 h 30 min after routing
     - 13.0 GB
     - signoff-3.rst
   * - pdn-2
     - 679dc62
     - grid and placement with the register files' own M6 and M7 pairs and M9 pairs every 50/9 um, static drop
     - -12.4
     - -48
     - 23.4
     -
     -
     - 10,177
     - 8 min, 4 threads
     - 1.52 GB
     - pdn-2.rst
   * - grt-10
     - 0ef79f8
     - synthesis to global route: line order and template select ahead of their read registers, more select and phase copies, second setup repair pass
     - -17.6
     - -33
     - 5.2 (5.9 in every mode at SS, TT and FF)
     - 0
     -
     - 10,353 (global route)
     - 34 min global route, 4 threads
     - 3.1 GB
     - grt-10.rst
   * - eco-4
     - 679dc62
     - ECO stage with repair on drt-5, rerouted and extracted
     - -52.3
     - -1,161
     - 4.4 (FF)
     -
     - 0
     -
     - 1 h 35 min, 8 threads
     - 34.0 GB
     - eco-4.rst
   * - views-2
     - 679dc62
     - hand-off models and read-back on drt-4
     -
     -
     -
     -
     -
     -
     - about 12 min a corner, 4 threads
     - 1.8 GB
     - views-2.rst
   * - eco-5
     - 679dc62
     - second ECO round on eco-4, stopped in setup repair (RSZ-0074)
     - -48.4
     -
     - 4.4 (FF)
     -
     -
     -
     - 9 min, 14 threads
     - 4.8 GB
     - eco-5.rst
   * - grt-11
     - 0ef79f8
     - tree to global route: clock gates balanced again after the macro taps; port registers within 30.6 ps of the mean
     - -4.1
     - -4
     - 5.2 (6.6 in every mode at SS, TT and FF)
     - 0
     -
     - -
     - 30 min global route, 4 threads
     - 3.1 GB
     - grt-11.rst
   * - grt-12
     - 4fc7820
     - merged flow (grt-10 RTL, pdn-2 grid, grt-11 tree) from an empty build to global route
     - -61.3
     - -170
     - 5.0
     - 0
     -
     - 9,670 (placement)
     - 44 min, 8 threads
     - 3.1 GB
     - grt-12.rst
   * - grt-13
     - 4fc7820
     - tree to global route: memories clocked 40 ps after their drivers' mean (was 40 ps ahead)
     - -0.2
     - -0
     - 5.7
     - 0
     -
     - -
     - 34 min tree to global route, 8 threads
     - 3.1 GB
     - grt-13.rst
   * - drt-6
     - 4fc7820
     - detailed route of grt-13, clean after 9 iterations
     -
     -
     -
     -
     - 0
     -
     - 52 min, 14 threads
     - 35.7 GB
     - drt-6.rst
   * - eco-6
     - 4fc7820
     - ECO stage on drt-6: extraction, repair in nine scenes, reroute of 10 nets
     - 10.7
     - 0
     - 5.0
     -
     - 0
     -
     - 42 min, 14 threads
     - 35.4 GB
     - eco-6.rst
   * - signoff-4
     - 4fc7820
     - make signoff on drt-6 and eco-6 (flow at 6939c08); only slew fails, 26 pins
     - 10.7
     - 0
     - 3.6 (FF)
     -
     - 0
     - 10,502
     - 1 h 50 min after routing
     - 37.4 GB
     - signoff-4.rst
   * - eco-7
     - 4fc7820
     - ECO stage on drt-6 with driver sizing for slew: 12 cells sized up, 46 nets rerouted
     - 10.7
     - 0
     - 5.0
     -
     - 0
     -
     - 48 min, 14 threads
     - 35.1 GB
     - eco-7.rst
   * - signoff-5
     - 4fc7820
     - release 1.0: make signoff on drt-6 and eco-7 (630b26d); SIGNOFF PASS, MAKE SIGNOFF PASS
     - 10.7
     - 0
     - 3.6 (FF)
     -
     - 0
     - 10,502
     - 1 h 5 min after the ECO stage
     - 12.8 GB
     - signoff-5.rst
   * - signoff-6
     - 4fc7820
     - make signoff from an empty build folder (42ce15e), every stage built; SIGNOFF PASS, MAKE SIGNOFF PASS, figures equal to signoff-5's
     - 10.7
     - 0
     - 3.6 (FF)
     - 0
     - 0
     - 10,502
     - 4 h 2 min from an empty build folder
     - 37.4 GB
     - signoff-6.rst
   * - eco1-1
     - 4fc7820
     - router schedule for an ECO, on a copy of 1.0's routed database with 26 nets' wires dropped; stopped after the second pass began
     -
     -
     -
     -
     - 128
     -
     - 13 to 19 min a pass, 8 threads
     - 35.6 GB
     - eco1-1.rst
   * - eco1-2
     - 4fc7820 and eco/eco1.patch
     - ECO 1 on signoff-6's routed database, make signoff-eco1 on it; SIGNOFF FAIL on the goal nets_rerouted alone (341 against 320)
     - 10.3
     - 0
     - 3.6 (FF)
     -
     - 0
     - 10,517
     - 55 min ECO stage, 29 min fill to views beside the sign-off
     - 34.9 GB
     - eco1-2.rst
   * - eco1-3
     - 4fc7820 and eco/eco1.patch
     - ECO 1 on signoff-6's routed database with the neighbours held as fixed shapes; make signoff-eco1 on the first result: SIGNOFF FAIL on routing, DRC and LVS (held wires over new flops' pins, corner spacings), goals passed at 247 nets; with a check after each attempt 334 nets and 14 markers after five attempts, not signed off
     - 10.7
     - 0
     - 3.6 (FF)
     -
     - 30 (sign-off DRC)
     - 10,517
     - 37.5 min ECO stage (route 944 s); the checked route 57 min
     - 9.7 GB (router)
     - eco1-3.rst
   * - eco1-4
     - 4fc7820 and eco/eco1.patch
     - ECO 1 on signoff-6's routed database with the new cells moved to sites clear of untouched wires, stock route; make signoff-eco1: SIGNOFF PASS, 306 nets rerouted against the goal of 320
     - 9.9
     - 0
     - 3.6 (FF)
     -
     - 0
     - 10,517
     - 69 min ECO stage (route 2,678 s)
     - 35.7 GB
     - eco1-4.rst
   * - signoff-7
     - 4fc7820 and eco/eco1.patch
     - clean make signoff of both releases at 577ecac, stopped in 1.0's detailed route (second pass) for lack of session time; the cts stage's mirroring came out apart from signoff-6's on the same inputs
     -
     -
     -
     -
     - 3,825 (second pass)
     -
     - 2 h 33 min to the stop, beside other runs
     - 36.5 GB
     - signoff-7.rst
   * - signoff-8
     - 4fc7820 and eco/eco1.patch
     - clean make signoff of both releases at d10a972, resumed at 4e23fc3 after the ECO's route ran out of memory; 1.0 SIGNOFF PASS; the ECO stage in 50 min; the ECO's sign-off command, killed for memory beside 1.0's, run again alone: SIGNOFF PASS, 320 nets rerouted (goal 320)
     - 13.5 (1.0), 12.2 (1.1)
     - 0
     - 6.7 (1.0), 6.7 (1.1)
     -
     - 0
     - 10,502 (1.0)
     - 2 h 39 min to 1.0's routed database, ECO stage 50 min
     - 35.6 GB
     - signoff-8.rst
   * - signoff-9
     - 4fc7820 and eco/eco1.patch
     - clean make signoff of both releases at c698536 from an empty build folder, uninterrupted: SIGNOFF PASS for agartala_tmr (29) and agartala_tmr_eco1 (30), MAKE SIGNOFF PASS; 320 nets rerouted (goal 320); every figure equal to signoff-8's
     - 13.5 (1.0), 12.2 (1.1)
     - 0
     - 6.7 (1.0), 6.7 (1.1)
     -
     - 0
     - 10,502 (1.0), 10,518 (1.1)
     - 4 h 22 min 46 s; 2 h 8 min to 1.0's routed ECO database, ECO stage 51 min
     - 35.66 GB
     - signoff-9.rst
   * - signoff-10
     - 4fc7820 and eco/eco1.patch
     - make signoff at 960da3d (memory checks derated) from an empty build folder: both releases built, ECO 1 SIGNOFF FAIL on one clock pin slew at TT (62.8 ps against 60 ps), every other check passed; 317 nets rerouted (goal 320)
     - 12.1 (1.0, ECO report), 3.1 (1.1)
     - 0
     - 5.2 (1.0, ECO report), 5.9 (1.1)
     - 0
     - 0
     - 10,521 (1.1)
     - 3 h 16 min to ECO 1's sign-off verdict
     - 35.52 GB
     - signoff-10.rst
   * - signoff-11
     - 4fc7820 and eco/eco1.patch
     - make signoff at 92aee57 (memory checks derated, a register on a branch net of the tree moved under a leaf buffer) from an empty build folder: 1.0 SIGNOFF PASS (29), MAKE SIGNOFF PASS, clock pin slew 29.8 ps at TT; ECO 1 SIGNOFF FAIL on 321 nets rerouted (goal 320) and on the stale clock rows of signoff/pending
     - 16.8 (1.0), 1.7 (1.1)
     - 0
     - 4.0 (1.0), 4.0 (1.1)
     - 0
     - 0
     - 10,497 (1.0), 10,512 (1.1)
     - 3 h 7 min to ECO 1's sign-off verdict, 1.0's sign-off 29 min
     - 35.78 GB
     - signoff-11.rst
   * - signoff-12
     - 4fc7820 and eco/eco1.patch
     - make eco1-final and make signoff-eco1 at 3714ce1 on signoff-11's build (1.0's stages not rerun): the ECO stage's new restore step gives 66 of the 79 untouched nets that the route moved their wires of 1.0 back; ECO 1 SIGNOFF PASS (30), 257 nets rerouted (goal 320); the first restore, without the clock rule's spacing check, left one trunk wire 24 nm from a new wire (rule 48 nm) and was not kept
     - 1.7 (1.1)
     - 0
     - 4.0 (1.1)
     - 0
     - 0
     - 10,512 (1.1)
     - 42 min ECO stage, 69 min to the sign-off verdict
     - 35.56 GB
     - signoff-12.rst
   * - signoff-13
     - 4fc7820 and eco/eco1.patch
     - make -j2 signoff from an empty build folder with the files of b6c8e7b (the margin step's name lookup fixed): a 1.0 that routes differently from signoff-11's on this machine (23,055 first markers), whose margin drivers include a bracketed name; 1.0 SIGNOFF PASS (29), ECO 1 SIGNOFF PASS (30), 254 nets rerouted (goal 320), MAKE SIGNOFF PASS
     - 17.0 (1.0), 2.5 (1.1)
     - 0
     - 4.5 (1.0), 4.5 (1.1)
     - 0
     - 0
     - 10,497 (1.0), 10,512 (1.1)
     - 6 h 4 min 46 s, each stage 1.4 to 2 times as long as in signoff-11
     - 35.90 GB
     - signoff-13.rst
   * - views-3
     - 4fc7820
     - hand-off models of signoff-6 from the block's own timing with its drivers (MODEL_ARCS=driven), read back at every port
     -
     -
     -
     -
     -
     -
     - 25 min for both corners, 1 thread a session
     - 2.7 GB
     - views-3.rst

Records of runs that are not runs of the flow: idle-clock-1.rst (idle power with the clock tree's activity),
port-registers-1.rst (the registers that the port skew count leaves out) and latency-1.rst (latency of lone blocks
of every size by search path, on the top-level bench).
