# Agartala-TMR

Agartala-TMR is the template-matching merge refinement unit of an 8K TV video decoder. For each merge block that
the bitstream flags for template matching, it matches the block's L-shaped template of four reconstructed rows
above and four columns left against the reference picture around each list's initial vector, and returns the
refined vector of least cost (SAD plus a vector-distance term). It runs at 1.188 GHz (842 ps) in ASAP7, holds
12 SRAM macros and about 71,000 synthesized cells, and is implemented flat as the level `agartala_tmr`.

![Routed layout](doc/layout.png)

The picture shows the final layout of signoff-5 on its 282 x 188 um die, drawn by `make picture` from the routed
database without the supply grid and routing (signoff-6's database draws the same picture, pixel for pixel). Each standard cell is coloured by its unit, the top-level instance
that its name starts with. Cells that synthesis renamed take the unit of the nearest cell in the netlist that kept
its name, and clock tree buffers, repair buffers and top-level cells are grey. The 12 SRAM macros are outlined and
labelled with short names (FE0 and FE1 for the two front ends, TPL for the template unit), and the ticks outside
the die mark the signal pins by port prefix. The band memory clusters of list 0 and list 1 sit at the north
corners, the template memories at the south centre and the edge memories at the south-west.

## Status

The design is **signed off**. The release 1.0 run, signoff-6, was `SIGNOFF_RECORD=1 make -j2 signoff` in a fresh
clone of 42ce15e (RTL 4fc7820) with an empty build folder, so every stage from synthesis to the hand-off views
was built in the run. It ended in SIGNOFF PASS with 29 of the `signoff` command's checks passed and five not
applicable, and every check of the project's own passed as well (MAKE SIGNOFF PASS). No pending row is left.
The run took 4 hours 2 minutes on this 15-core, 48 GB machine, detailed routing 61 minutes of it:

| Stage | Time | Peak memory | Threads |
|---|---|---|---|
| Synthesis | 2 min 11 s | 0.43 GB | 1 |
| Floorplan, grid, placement, layout and mode checks | 10 min 0 s | 1.51 GB | 14 |
| Clock tree, cts | 7 min 8 s | 1.89 GB | 14 |
| Global route with hold, slew and setup repair | 22 min 13 s | 3.13 GB | 14 |
| Detailed route (9 iterations, 0 violations) | 61 min 26 s | 35.69 GB | 14 |
| ECO: extraction, repair, reroute, report, worst paths | 48 min 27 s | 35.47 GB | 14 |
| Fill, final database, GDS, views | 13 min 13 s | 2.65 GB | 8 |
| `scripts/signoff.sh` (sign-off command, own checks, idle power) | 77 min 43 s | not measured | 8 and 4 |
| Total | 4 h 2 min | 37.4 GB, largest process | |

signoff-6 gave exactly the figures of signoff-5, which had signed off 630b26d (the same design and flow files)
with its stages up to detailed routing taken from the build cache. The detailed route passed through the same
violation counts, and the hand-off views are equal byte for byte except for date stamps (`runs/signoff-6.rst`).
The stages before detailed routing ran at 14 threads in signoff-6 because make handed the detailed route's
thread count down to them. The placed database and the logs of the tree, cts and global route were the same
as at 8 threads (grt-12, grt-13). The flow now sets 14 threads for
every stage and keeps the detailed route's count to itself (b0ec25c). Fill, the final database, the GDS and the
views, rebuilt at 14 threads on signoff-6's ECO database, came out equal to signoff-6's except for date stamps.

## Release 1.0

Release 1.0 is the block at commit 42ce15e (tag `release-1.0`) as signed off by signoff-6. It contains the RTL (frozen, with the two
changes listed under RTL freeze), the constraints of the three modes, the flow from synthesis to GDS and the
hand-off views, the project's checks, and these documents: the specification, the interface document, the
integration notes (`doc/integration.rst`, with the port timing, clock, reset, scan and supply figures of this
run), the power and drop report (`doc/power.rst`) and the design review. `make signoff` and `make views` rebuild
the GDS, the netlists, the LEF abstract, the Liberty models at SS and FF, the SPEF and the standalone SDC of each
mode from these files. The commits after 42ce15e change documents and run records, and the thread counts of
the flow's stages (b0ec25c).

Figures from signoff-6 unless the Run column says otherwise:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, 5% OCV, 25 ps uncertainty | 842 ps | 10.7 ps worst (`pair_across_phase[3]` into the SAD across sums), no endpoint of 62,815 fails | signoff-6 |
| Output port setup at SS | port budgets | 29.7 ps at `ref_ready` | signoff-6 |
| Hold, every mode at SS, TT and FF | 0 ps | 3.6 ps worst, at FF, in every mode | signoff-6 |
| Detailed route violations | 0 | 0 after 9 iterations; 0 after the ECO reroute | signoff-6 |
| DRC (kit deck, 258 rules) and LVS | clean | both passed | signoff-6 |
| Slew at SS, capacitance | 320 ps, Liberty | no pin over; worst slew 319.1 ps, worst load 15.8 of 23.04 fF | signoff-6 |
| Clock pin slew at TT | 60 ps (SDC) | 43.3 ps worst | signoff-6 |
| Clock port skew at SS | 42.1 ps | 26.2 ps (467 port registers; `runs/port-registers-1.rst` names the registers that the count leaves out) | signoff-6 |
| Clock skew between registers (specification) | 120 ps | 98.0 ps at SS, 83.3 at TT, 75.7 at FF | `scripts/clock_tree.sh`, signoff-6 |
| Clock insertion delay at SS | 550 ps | 424.5 ps | same |
| Static IR drop at SS, peak workload (at 1.25 times peak: 3%) | 2.4% | VDD 1.26%, VSS 1.93% | signoff-6 |
| Power at SS, peak workload (`test=workload`) | none set | 108.4 mW, most of it the memories' Liberty power plus the specification's estimate (see `doc/power.rst`) | signoff-6 |
| Idle standard-cell power against full load | 15% | 5.8% (1.95 of 33.77 mW at SS), the ungated clock tree counted at the clock rate (`runs/idle-clock-1.rst`) | `scripts/idle_power.sh`, signoff-6 |
| SLVT share of cells | 35% | 9.7% | `scripts/slvt_share.tcl`, signoff-6 |
| Scan shift through all 16 chains | every bit | passed | `scripts/scan_shift.sh`, signoff-6 |
| No unknown control output after reset (Icarus, four-state) | none | passed | `scripts/reset_xcheck.sh`, signoff-6 |
| Sustained rate, bi-predicted 16x16 blocks | 300 cycles per block | 233.4 | bench `workload`, signoff-6 |
| Latency from the last template sample | 260 cycles | 250 | bench `latency`, signoff-6 |
| RTL line and branch coverage | 90% | 100% lines (908), 100% branches (351) | signoff-6 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95%; the survivor is proved equivalent at every port (`formal/mutant90/run.sh`) | signoff-6 |
| Outline, starting utilization | 282 x 188 um (locked), 52% | 282 x 188 um, 53.4% | signoff-6 |
| Cells | about 50,000 planned | 71,260 synthesized, 79,586 in the final layout without fill and taps | signoff-6 |

## RTL freeze

The RTL was frozen at 89ea1a8, and signoff-1 ran on it. Two changes have been made since, each for a reason from
the timing reports. At 679dc62 the four select registers with hundreds of loads each, where the setup misses of
grt-4, grt-5 and signoff-1 started, got copies near their loads (`runs/grt-5.rst`, `runs/grt-6.rst`). After
signoff-3, the paths from the select copies through the read data registers into `pair_first` and
`pair_second`, and from the template buffer select into `u_sad.difference`, crossed their front end twice in
one cycle; the front ends and the SAD array now put the lines in order ahead of the read registers, with the
cycle count unchanged (`runs/grt-10.rst`; the bench, coverage and mutant checks passed on it). A later RTL
change again needs a reason from a report, a review or a failing test, and is listed in `runs/`.

## Using it

You need the installed tools of this machine: Yosys (with `read_slang`), OpenROAD, KLayout's Python module,
Verilator, Icarus Verilog 13 (first on the path), Python 3 with NumPy, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. ImageMagick is needed
only to redraw the README picture.

The test command, which CI runs through `.ci/run`, is

    make ci

From a clean clone of c3bd72c with an empty home folder, `.ci/run` ended in CI PASS in 15 minutes 48 seconds on
this 15-core machine with nothing else running; the commits after it change documents only. It starts `signoff run
signoff/agartala_tmr.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement (`make
place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), holds the placed design to the floorplan and scan targets (`make check-floorplan`), runs
`signoff run --early` on the placed database, and runs the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`).

`make signoff` builds everything to GDS and the hand-off views, then runs `scripts/signoff.sh`: the full
`signoff run signoff/agartala_tmr.toml`, the scan shift simulation through every chain, the clock tree
measurement at SS, TT and FF in every mode, the SLVT share, the idle power check (78 minutes of
gate-level simulation and power analysis in signoff-6, beside the command's checks) and the four-state reset check. It fails where any of them fails,
and only SIGNOFF PASS from the command counts as signed off.

Other checks of the project, run by hand:

| Command | What it does |
|---|---|
| `make views-check` | reads the hand-off views back in OpenSTA, OpenROAD and KLayout (`doc/integration.rst`) |
| `make worst-paths` | the 20 worst routed setup paths, grouped by start point |
| `scripts/mode_hold.sh` | hold in every mode at SS, TT and FF, one corner a session |
| `formal/mutant90/run.sh` | the proof that the surviving mutant is equivalent at every port (8 minutes) |
| `tests/review/run_review.sh`, `mutants.sh` | the search engine review bench and its fault copies (`doc/design_review.rst`) |
| `make picture` | redraws `doc/layout.png` from the final database |

Stages: `make synth`, `floorplan`, `pdn`, `place`, `tree`, `cts`, `grt`, `drt`, `eco`, `final`, `gds` and
`views`. Each stage saves its database in `build/flow` and reruns only when the content of its inputs changes.
The ECO stage repairs the routed database on its extraction, sizes up the drivers of pins still over their slew
limit, and reroutes only the nets it touched (`ECO_REPAIR`, `ECO_ROUNDS`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, power and drop report, design review |
| `rtl/`, `models/` | RTL, one module per file, and the behavioural models of the two macros |
| `model/` | reference model and the generator of the test cases |
| `tb/`, `tests/cases/` | top-level testbench, reset check and scan shift benches, generated cases |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | one script per stage from synthesis to GDS and views, settings, bump placement |
| `scripts/` | CI, sign-off driver and the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `formal/` | the equivalence proof of the surviving mutant |
| `tests/review/` | the search engine review bench |
| `runs/` | run table and the records of the runs that decided something |

## Open items

Nothing that the `signoff` command judges is open. What remains is the project's own:

- Margins: setup holds 10.7 ps at SS, on the SAD array's across sums from the across-line phase and the beat
  copies; hold 3.6 ps at FF; the worst slew 319.1 ps against 320 ps, at a wire buffer (signoff-6). A change near
  those paths needs the full run again.
- ECO turnaround: the ECO reroute took 31 minutes for 46 touched nets in signoff-6 (and in eco-7), most of it
  in the router's first two passes over the whole die. A second ECO round, repairing the first round's routed
  result, stopped in setup repair on an incremental global route that missed a net's pins (RSZ-0074, eco-5), so
  the flow runs one round.
- Hand-off views: `make views-check` passed on signoff-5's views in every mode and corner, which equal
  signoff-6's except for date stamps. The SS timing model still reads output setup 3.5 to 5.3 ps better than the
  block, because its arcs start from an ideal clock edge (`doc/integration.rst`, Hand-off views).
- The specification's clock targets for units with port registers (mean within 10 ps of all registers') are
  missed at TT and FF by the command registers (-15.1 and -18.6 ps) and at FF by the template's (-13.2 ps),
  while the port skew that the sign-off limits is 26.2 ps against 42.1 ps (signoff-6).
- The cell count is about 71,000 synthesized against the plan's 50,000. The filters of the shared interpolation
  path and the registered read data of the band and template memories are most of it.
