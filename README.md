# Agartala-TMR

Agartala-TMR is the template-matching merge refinement unit of an 8K TV video decoder. For each merge block that
the bitstream flags for template matching, it matches the block's L-shaped template of four reconstructed rows
above and four columns left against the reference picture around each list's initial vector, and returns the
refined vector of least cost (SAD plus a vector-distance term). It runs at 1.188 GHz (842 ps) in ASAP7, holds
12 SRAM macros and about 74,000 cells, and is implemented flat as the level `agartala_tmr`.

![Routed layout](doc/layout.png)

The picture shows the final layout of signoff-3 on its 282 x 188 um die, drawn by `make picture` from the routed
database without the supply grid and routing. Each standard cell is coloured by its unit, the top-level instance
that its name starts with. Cells that synthesis renamed take the unit of the nearest cell in the netlist that kept
its name, and clock tree buffers, repair buffers and top-level cells are grey. The 12 SRAM macros are outlined and
labelled with short names (FE0 and FE1 for the two front ends, TPL for the template unit), and the ticks outside
the die mark the signal pins by port prefix. The band memory clusters of list 0 and list 1 sit at the north
corners, the template memories at the south centre and the edge memories at the south-west.

## Status

The design is **not signed off**. The latest `make signoff` is signoff-3, at 3619d26 (RTL 679dc62), on the
routed database drt-5: the flow to GDS and the hand-off views, the full `signoff run
signoff/agartala_tmr.toml` and the project's own checks. The command's verdict was SIGNOFF FAIL with 25 checks
passed, on setup, output setup, hold, slew, capacitance, clock port skew and the VSS drop; every such item
stands in `signoff/pending` with its figure. All of the project's own checks passed, the register skew among
them (112.2 ps against 120 ps). The stages up to detailed routing came from the build cache, whose keys are the
content of the commit's inputs. With signoff-3's flow a clean build takes 55 minutes to global route (grt-9, 8
threads), 1 hour 34 minutes of detailed routing (drt-5, 14 threads, 36.9 GB) and 1 hour 30 minutes from the
ECO stage to the end of the sign-off scripts (signoff-3), about 4 hours in all. The ECO repair that the flow
now runs adds about 1 hour 35 minutes at 8 threads (eco-4), less at the 14 threads it now takes.

After signoff-3 the ECO stage repaired drt-5's routed database (eco-4): hold then met in all nine scenes once
rerouted and extracted, and the reroute ended clean, but setup read -52.3 ps because repair_design had put a
hold buffer on a long net. The flow now keeps hold buffers out of that repair. A second round on the first
round's routed result stopped in setup repair, whose incremental global route missed a net's pins (eco-5), so
the flow runs one round.

The flow at this commit has changed since signoff-3 in four more ways, judged at global route and not yet
routed or signed off:

- RTL: the front ends and the SAD array put their lines in order ahead of the read registers, and the list
  select has more copies (grt-10: global route at -17.6 ps and -33 ps in all on the scaled estimate, against
  -55.0 ps and -10.3 ns for grt-9, with hold met in every mode and no overflow).
- Supply grid: the register files get M6 and M7 straps of their own and each pad three M9 straps with nine
  feed points each (pdn-2: VSS 1.88% and VDD 1.26% by OpenROAD's analysis on the placed design, against 3.82%
  and 1.63%).
- Clock tree: the gates are balanced again after the macros' clock taps, which had made the command, writer
  and result registers late (grt-11, on top of grt-10: the port registers within 30.6 ps of their mean against
  42.1 ps, register skew 69.4 ps at SS, setup -4.1 ps and -4 ps in all, hold met in every mode, no overflow).
- Hand-off views: the timing models are written with the load tables measured at each load (views-2).

Built together from an empty build folder, these reach global route in 44 minutes at -61.3 ps and -170 ps in
all, with hold met and no overflow (grt-12). All five failing endpoints start at one register of the first front
end, `segment[0]`, and end at its band memories' address pins, a class that grt-10 and grt-11 ended on at -17.6
and -4.1 ps from the sequencer's `width[0]`; it moves with the placement and needs a fix of its own before the
next detailed route.

Figures from signoff-3 unless the Run column says otherwise:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, 5% OCV, 25 ps uncertainty | 842 ps | -47.9 ps worst, 326 of 23,461 endpoints, -4.26 ns total | signoff-3 |
| Setup at global route, scaled estimate, current flow | 842 ps | -61.3 ps, -170 ps in all, 5 endpoints from one register | grt-12 |
| Output port setup at SS | port budgets | -3.4 ps at `ref_ready` from `enable_writer_reg` | signoff-3 |
| Hold, every mode and corner | 0 ps | -9.9 ps in func at FF (`ref_valid`), -1.2 ps in shift at SS (`scan_in[11]`) | signoff-3 |
| Hold after the routed ECO, nine scenes (OpenSTA on the extraction) | 0 ps | 4.4 ps worst (FF) | eco-4 |
| Detailed route violations | 0 | 0 after 15 iterations, 1 h 34 min at 14 threads, 36.9 GB | drt-5 |
| DRC (kit deck) and LVS | clean | both passed | signoff-3 |
| Slew at SS, capacitance | 320 ps, Liberty | 6 pins over 320 ps, 1 pin over capacitance | signoff-3 |
| Clock pin slew at TT | 60 ps (SDC) | met at every register clock pin (47.1 ps worst) | signoff-3 |
| Clock port skew at SS | 42.1 ps | 47.3 ps at 17 of 467 port registers | signoff-3 |
| Clock port skew at global route, current flow (estimate) | 42.1 ps | 30.6 ps | grt-11 |
| Clock skew between registers (specification) | 120 ps | 112.2 ps at SS, 96.4 at TT, 88.3 at FF | `scripts/clock_tree.sh`, signoff-3 |
| Clock insertion delay at SS | 550 ps | 454.6 ps | same |
| Static IR drop at SS, peak workload (at 1.25 times peak: 3%) | 2.4% | VDD 1.66%, VSS 3.93% at the south-west register files | signoff-3 |
| Static drop on the current grid (OpenROAD, not the command) | 2.4% | VDD 1.26%, VSS 1.88% | pdn-2 |
| Power at SS, peak workload (`test=workload`) | none set | 112.7 mW, most of it the memories' Liberty power plus the specification's estimate (see `doc/power.rst`) | signoff-3 |
| Idle standard-cell power against full load | 15% | 6.5% (2.45 of 37.54 mW at SS) | `scripts/idle_power.sh`, signoff-3 |
| SLVT share of cells | 35% | 14.9% | `scripts/slvt_share.tcl`, signoff-3 |
| Scan shift through all 16 chains | every bit | passed | `scripts/scan_shift.sh`, signoff-3 |
| No unknown control output after reset (Icarus, four-state) | none | passed | `scripts/reset_xcheck.sh`, signoff-3 |
| Sustained rate, bi-predicted 16x16 blocks | 300 cycles per block | 233.4 | bench `workload`, signoff-3 |
| Latency from the last template sample | 260 cycles | 250 | bench `latency`, signoff-3 |
| RTL line and branch coverage | 90% | 100% lines, 100% branches | signoff-3 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95%; the survivor is proved equivalent at every port (`formal/mutant90/run.sh`) | signoff-3 |
| Outline, starting utilization | 282 x 188 um (locked), 52% | 282 x 188 um | signoff-3 |
| Cells | about 50,000 planned | 73,799 synthesized, 82,522 in the final layout without fill and taps | signoff-3 |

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

From a clean clone of f56e91f with an empty home folder, `.ci/run` ended in CI PASS in 14 minutes 51 seconds
on this 15-core machine, beside a global route run; the commits after it change documents, run records and the
pending rows only. It starts `signoff run
signoff/agartala_tmr.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement (`make
place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), holds the placed design to the floorplan and scan targets (`make check-floorplan`), runs
`signoff run --early` on the placed database, and runs the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`).

`make signoff` builds everything to GDS and the hand-off views, then runs `scripts/signoff.sh`: the full
`signoff run signoff/agartala_tmr.toml`, the scan shift simulation through every chain, the clock tree
measurement at SS, TT and FF in every mode, the SLVT share, the idle power check (about 70 minutes of
gate-level simulation and power analysis in signoff-3) and the four-state reset check. It fails where any of them fails,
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
The ECO stage repairs the routed database on its extraction and reroutes only the nets it touched
(`ECO_REPAIR`, `ECO_ROUNDS`).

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

Every item below that the `signoff` command judges is in `signoff/pending` with its signoff-3 figure.

- Setup at SS: -47.9 ps in signoff-3, 326 endpoints, on the across-line phase select and the beat copies into
  the SAD array's across sums, the second front end's queue position into its band memories' address pins, and
  the select copies into `pair_second`. The global route estimate of grt-9 read -55.0 ps, within 8 ps of the
  extraction. The RTL change of grt-10 takes the first and third classes out of the cycle (-17.6 ps at global
  route, three endpoints from `u_sequencer.width[0]` into a band memory's address pins), and with the tree of
  grt-11 global route reads -4.1 ps. With the grid of pdn-2 as well (grt-12), the band memories' address paths
  of the first front end read -61.3 ps from one register, `u_front_end0.segment[0]`; not yet routed. The
  ECO stage's setup repair on eco-4 lost its gain to a hold buffer on a long net, now kept out of that repair.
- Output setup: `ref_ready` misses its budget by 3.4 ps (signoff-3). The SS timing models of `cmd_ready`,
  `rec_ready` and `res_valid` read 10.7 to 10.8 ps earlier than the block's own timing against the read-back's
  10 ps tolerance, because the block's clock tree responds to the slew of its clock driver, which a
  single-valued model arc can't carry (`runs/views-2.rst`); the FF models read back within tolerance.
- Hold: -9.9 ps in func at FF and -1.2 ps in shift at SS (signoff-3), met in every scene after the routed ECO
  of eco-4 (4.4 ps worst, by OpenSTA on the extraction; not signed off).
- Slew and capacitance: 6 pins over 320 ps at SS and 1 over its capacitance limit (signoff-3), 9 and 2 after
  eco-4's reroute.
- Clock port skew: 47.3 ps at SS against 42.1 ps, 17 of 467 port registers, the latest being the command data
  registers (signoff-3). The tree stage had balanced the gates before the macros' clock taps loaded their delay
  chains; balanced again, global route reads 30.6 ps (grt-11), not yet routed.
- Static drop: VSS 3.93% at the south-west register files (signoff-3); VDD meets the limit. The grid of pdn-2
  reads 1.88% there by OpenROAD's analysis, which matched the command within 0.03 points on signoff-3's grid.
  The command's own ir check has not run on it.
- ECO turnaround: each reroute of eco-4 took 67 minutes at 8 threads, most of it in the router's first two
  passes over the whole die, although only 205 nets had changed. With the ECO stage, a clean build is about 5
  hours (`ECO_ROUNDS = 1`).
- The idle power check's activity gives the ungated clock net no toggles, which left about 0.53 mW out of
  signoff-1's figures (9.3% idle rather than 8.0%; `doc/power.rst`). The script is not yet corrected.
- The cell count is about 74,000 against the plan's 50,000. The filters of the shared interpolation path and the
  registered read data of the band and template memories are most of it; grt-10's RTL removes 1,280 of the
  read registers.
- The specification's scan figures (flops per chain and links) date from before grt-10's RTL change.
