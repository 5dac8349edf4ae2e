# Agartala-TMR

Agartala-TMR is the template-matching merge refinement unit of an 8K TV video decoder. For each merge block that
the bitstream flags for template matching, it matches the block's L-shaped template of four reconstructed rows
above and four columns left against the reference picture around each list's initial vector, and returns the
refined vector of least cost (SAD plus a vector-distance term). It runs at 1.188 GHz (842 ps) in ASAP7, holds
12 SRAM macros and about 74,000 cells, and is implemented flat as the level `agartala_tmr`.

![Routed layout](doc/layout.png)

The picture shows the final layout of signoff-2 on its 282 x 188 um die, drawn by `make picture` from the routed
database without the supply grid and routing. Each standard cell is coloured by its unit, the top-level instance
that its name starts with. Cells that synthesis renamed take the unit of the nearest cell in the netlist that kept
its name, and clock tree buffers, repair buffers and top-level cells are grey. The 12 SRAM macros are outlined and
labelled with short names (FE0 and FE1 for the two front ends, TPL for the template unit), and the ticks outside
the die mark the signal pins by port prefix. The band memory clusters of list 0 and list 1 sit at the north
corners, the template memories at the south centre and the edge memories at the south-west.

## Status

The design is **not signed off**. The latest `make signoff` is signoff-2, at 594f39e (RTL 679dc62), on the
routed database drt-4: the flow to GDS and the hand-off views, the full `signoff run
signoff/agartala_tmr.toml` and the project's own checks. The command's verdict was SIGNOFF FAIL, on setup, hold,
output setup, slew, capacitance, port buffers, clock port skew and static drop; every such item stands in
`signoff/pending` with its figure. The stages up to detailed routing came from the build cache, whose keys are
the content of the commit's inputs. Adding up the stage times of grt-7, drt-4 and signoff-2, a clean build at
8 threads takes about 4 hours 20 minutes: 59 minutes to global route, 2 hours 2 minutes of detailed routing and
1 hour 19 minutes from the ECO stage to the end of the sign-off scripts. Detailed routing now runs at 14
threads, which has not yet been measured.

Since signoff-2 the flow has changed in every area that it missed, and none of it has been routed yet. The global
route estimate is scaled to the routed extraction (`runs/estimate-1.rst`), the clock tree has a port buffer and
larger buffers (cts-2), the scan chains follow the clock branches, every port is buffered and hold is repaired
in every mode (grt-8s), and the supply grid feeds each memory with its own straps (pdn-1). With all but the grid
change, global route ends at -49.8 ps setup and -8.1 ns in all on the scaled estimate, with hold met and no
overflow (grt-8; grt-7 read -93.3 ps on the same estimate). With the new grid as well, the flow at this commit
reaches -55.0 ps and -10.3 ns, hold met and no overflow (grt-9), and that database is the next to be routed.

Figures from signoff-2 unless the Run column says otherwise:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, 5% OCV, 25 ps uncertainty | 842 ps | -96.2 ps worst, 955 of 23,461 endpoints, -20.9 ns total | signoff-2 |
| Output port setup at SS | port budgets | -61.9 ps at `ref_ready` from `enable_writer_reg` | signoff-2 |
| Hold, every mode and corner | 0 ps | -76.9 ps in shift at SS from `scan_in[9]`; -51.9 ps in func and capture at a scan link between gated branches | signoff-2 |
| Hold at global route, every mode, SS, TT and FF (OpenSTA) | 0 ps | 10.5 ps worst (shift, FF) | grt-8s |
| Detailed route violations | 0 | 0 after 8 iterations, 2 h 2 min at 8 threads, 33 GB | drt-4 |
| DRC (kit deck) and LVS | clean | both passed | signoff-2 |
| Slew at SS, capacitance | 320 ps, Liberty | 244 pins over 320 ps, 2 pins over capacitance | signoff-2 |
| Clock pin slew at TT | 60 ps (SDC) | met at every register clock pin | signoff-2 |
| Clock port skew at SS | 42.1 ps | 43.4 ps at 3 of 467 port registers | signoff-2 |
| Clock skew between registers (specification) | 120 ps | 125.3 ps at SS, 94.9 at TT, 79.8 at FF | `scripts/clock_tree.sh`, signoff-2 |
| Clock insertion delay at SS | 550 ps | 471.4 ps | same |
| Static IR drop at SS, peak workload (at 1.25 times peak: 3%) | 2.4% | VDD 5.83%, VSS 13.0% at the south-west register file | signoff-2 |
| Static drop on the new grid, same load (OpenROAD, not the command) | 2.4% | VDD 1.65%, VSS 3.90% | pdn-1 |
| Power at SS, peak workload (`test=workload`) | none set | 109.7 mW, most of it the memories' Liberty power plus the specification's estimate (see `doc/power.rst`) | signoff-2 |
| Idle standard-cell power against full load | 15% | 6.5% (2.27 of 34.65 mW at SS) | `scripts/idle_power.sh`, signoff-2 |
| SLVT share of cells | 35% | 14.4% | `scripts/slvt_share.tcl`, signoff-2 |
| Scan shift through all 16 chains | every bit | passed | `scripts/scan_shift.sh`, signoff-2 |
| No unknown control output after reset (Icarus, four-state) | none | passed | `scripts/reset_xcheck.sh`, signoff-2 |
| Sustained rate, bi-predicted 16x16 blocks | 300 cycles per block | 233.4 | bench `workload`, signoff-2 |
| Latency from the last template sample | 260 cycles | 250 | bench `latency`, signoff-2 |
| RTL line and branch coverage | 90% | 100% lines, 100% branches | signoff-2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95%; the survivor is proved equivalent at every port (`formal/mutant90/run.sh`) | signoff-2 |
| Outline, starting utilization | 282 x 188 um (locked), 52% | 282 x 188 um, 52.8% after placement | grt-7, signoff-2 |
| Cells | about 50,000 planned | 73,799 synthesized, 82,901 in the final layout without fill and taps | signoff-2 |

## RTL freeze

The RTL was frozen at 89ea1a8, and signoff-1 ran on it. One change has been made since, at 679dc62, for a
reason from the reports: the setup misses of grt-4, grt-5 and signoff-1 start at four select registers with
hundreds of loads each (`runs/grt-5.rst`), and the change gives each of them copies near its loads
(`runs/grt-6.rst`; trial-2 passed rtl, equiv and gatesim on its netlist). A later RTL change again needs a
reason from a report, a review or a failing test, and is listed in `runs/`.

## Using it

You need the installed tools of this machine: Yosys (with `read_slang`), OpenROAD, KLayout's Python module,
Verilator, Icarus Verilog 13 (first on the path), Python 3 with NumPy, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. ImageMagick is needed
only to redraw the README picture.

The test command, which CI runs through `.ci/run`, is

    make ci

From a clean clone of 864a67e with an empty home folder, `.ci/run` ended in CI PASS in 15 minutes 40 seconds
on this 15-core machine. It starts `signoff run
signoff/agartala_tmr.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement (`make
place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), holds the placed design to the floorplan and scan targets (`make check-floorplan`), runs
`signoff run --early` on the placed database, and runs the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`).

`make signoff` builds everything to GDS and the hand-off views, then runs `scripts/signoff.sh`: the full
`signoff run signoff/agartala_tmr.toml`, the scan shift simulation through every chain, the clock tree
measurement at SS, TT and FF in every mode, the SLVT share, the idle power check (66 minutes of gate-level
simulation and power analysis in signoff-2) and the four-state reset check. It fails where any of them fails,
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
The ECO stage passes the routed database through unless `ECO_REPAIR = 1` (see Open items).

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

Every item below that the `signoff` command judges is in `signoff/pending` with its signoff-2 figure.

- Setup at SS: -96.2 ps in signoff-2, 955 endpoints. The worst paths start at the front ends' select copies and
  lose their time in weak gates that drive long wires (one NOR2x1 with 27 fF of wire and 417 ps of slew). The
  global route estimate read these paths about 70 ps too well; it is now scaled to the routed extraction
  (`runs/estimate-1.rst`), so global route repairs against the routed figure. The ECO stage's repair on the
  routed database reproduces signoff-2's timing in all nine scenes and met hold in each by estimate on drt-4,
  but its reroute took every net of the design and was stopped (`runs/eco-2.rst`), so `ECO_REPAIR` stays 0 and
  setup repair on the routed database has not run.
- Output setup: `ref_ready` misses its budget by 61.9 ps (signoff-2); the path from `enable_writer_reg` has not
  been examined. The SS timing model reads this port 10.5 ps better than the block's own timing, the one miss
  of the views read-back (`runs/views-1.rst`).
- Hold: -76.9 ps in shift from the `scan_in` ports and -51.9 ps at a scan link between gated branches
  (signoff-2). The flow now buffers every port, stitches the chains by clock branch and repairs hold in every
  mode (grt-8s: every mode met at global route at SS, TT and FF); not yet routed.
- Slew and capacitance: 244 pins over 320 ps at SS and 2 over their capacitance limit, on the same weak drivers
  as the setup paths; for the ECO stage's repair.
- Clock: register skew 125.3 ps at SS against 120 ps, from the SAD and front end branches (73 and 65 ps inside
  each), and 43.4 ps of port skew at 3 port registers against 42.1 ps. The tree now has a port buffer and
  BUFx16f buffers (cts-2: 93.8 ps at global route, estimated).
- Static drop: VDD 5.83% and VSS 13.0% at the south-west register files (signoff-2). Their memories were fed by
  a single M5 strap pair, and no VSS strap ran south of y = 50 um. The grid now gives each memory its own
  straps and carries both rails on M8 and M9 (pdn-1: VDD 1.65%, VSS 3.90% by OpenROAD's analysis on
  signoff-1's layout). VSS stays over 2.4% in that corner, which needs a VSS bump nearer to it (the bump arrays
  are the specification's) or the register files moved; the command's own ir check has not run on the new grid.
- Turnaround: a clean `make signoff` adds up to about 4 hours 20 minutes at 8 threads, and detailed routing
  took 2 hours 2 minutes (drt-4). Its first two passes each take about 4.6 CPU hours on the whole die, so it now
  runs at 14 threads; that and the memory it then needs are unmeasured.
- The idle power check's activity gives the ungated clock net no toggles, which left about 0.53 mW out of
  signoff-1's figures (9.3% idle rather than 8.0%; `doc/power.rst`). The script is not yet corrected.
- The cell count is about 74,000 against the plan's 50,000. The filters of the shared interpolation path and the
  registered read data of the band and template memories are most of it.
