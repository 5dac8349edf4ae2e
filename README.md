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

The design is **not signed off**. One `make signoff` has run to the end on the full design (signoff-1, at
c4e364f, RTL 89ea1a8): the flow to GDS and the hand-off views, the full `signoff run
signoff/agartala_tmr.toml` and the project's own checks. The command's verdict was SIGNOFF FAIL, and every
item that failed now stands in `signoff/pending` with its figure. The stages up to detailed routing came from
the build cache, whose keys are the content of this commit's inputs; from a clean checkout they take about 6.5
hours at 8 threads (drt-3 alone took 4.4 hours).

The main misses are setup at SS (-169.3 ps), the clock tree's skew and slew, and the static drop at an edge
memory. Since signoff-1 the flow has moved on (see Open items and `runs/`): with copies of four high-fanout
select registers, leaf clusters of 20 um and a 1 um gap between the stacked band memories, the flow at this
commit reaches global route at -22.0 ps worst setup slack and -63.4 ps hold at FF (grt-7; grt-6 without the gap:
-19.6 ps and -22.3 ps; grt-4, which signoff-1 routed: -70.4 ps and -43.0 ps). It has not yet been routed.

Figures from signoff-1 unless the Run column says otherwise:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture, 5% OCV, 25 ps uncertainty | 842 ps | -169.3 ps worst, 2,480 of 23,394 endpoints, -168.9 ns total | signoff-1 |
| Hold, every mode and corner | 0 ps | -66.4 ps worst (shift, SS, from `scan_in[12]`); -24.8 ps in func at FF | signoff-1 |
| Setup at global route, select copies | 842 ps | -19.6 ps worst, -0.29 ns total; hold -22.3 ps at FF | grt-6 (679dc62) |
| Detailed route violations | 0 | 4 after 64 iterations, M4 spacing at the stacked band memories; the sign-off routing check finds the same 4 | drt-3, signoff-1 |
| DRC (kit deck) and LVS | clean | both passed | signoff-1 |
| Static IR drop at SS, peak workload (at 1.25 times peak: 3%) | 2.4% | VDD 5.83% (36.8 mV), VSS 13.0% (82 mV), at the south-west edge memory | signoff-1 |
| Power at SS, peak workload (`test=workload`) | none set | 111.3 mW: memories 75.1, clock 6.7, leakage 3.2; 100% of 277,062 pins annotated | signoff-1 |
| Clock skew between registers (specification) | 120 ps | 148.9 ps at SS, 127.2 ps at FF | `scripts/clock_tree.sh`, signoff-1 |
| Clock insertion delay at SS | 550 ps | 527.5 ps | same |
| Clock slew at register pins | 60 ps (SDC, TT) | 308 ps at `u_front_end1.data[0][250]_reg`, 51 pins over | signoff-1 |
| Idle standard-cell power against full load | 15% | 8.0% (2.89 of 36.20 mW at SS, extracted parasitics) | `scripts/idle_power.sh`, signoff-1 |
| SLVT share of cells | 35% | 20.8% | `scripts/slvt_share.tcl`, signoff-1 |
| Scan shift through all 16 chains | every bit | passed | `scripts/scan_shift.sh`, signoff-1 |
| No unknown control output after reset (Icarus, four-state) | none | passed | `scripts/reset_xcheck.sh`, signoff-1 |
| Sustained rate, bi-predicted 16x16 blocks | 300 cycles per block | 233.4 | bench `workload`, signoff-1 |
| Latency from the last template sample | 260 cycles | 250 | bench `latency`, signoff-1 |
| RTL line and branch coverage | 90% | 100% lines, 100% branches | signoff-1 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% | signoff-1 |
| Outline, starting utilization | 1.5:1, 52% | 282 x 188 um, 52.2% | grt-4 |
| Cells (planned size in the locked limits: 100,000) | 150,000 synthesized | 73,557 synthesized, 82,364 placed with buffers | signoff-1 |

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

It ended in CI PASS in 27 minutes on this 15-core machine from a clean checkout of 0bdbf17, with an empty home
folder. It starts `signoff run
signoff/agartala_tmr.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement (`make
place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), holds the placed design to the floorplan and scan targets (`make check-floorplan`), runs
`signoff run --early` on the placed database, and runs the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`).

`make signoff` builds everything to GDS and the hand-off views, then runs `scripts/signoff.sh`: the full
`signoff run signoff/agartala_tmr.toml`, the scan shift simulation through every chain, the clock tree
measurement at SS, TT and FF in every mode, the SLVT share, the idle power check (70 minutes of gate-level
simulation and power analysis in signoff-1) and the four-state reset check. It fails where any of them fails, and only SIGNOFF PASS from the
command counts as signed off.

Stages: `make synth`, `floorplan`, `pdn`, `place`, `tree`, `cts`, `grt`, `drt`, `eco`, `final`, `gds` and
`views`. Each stage saves its database in `build/flow` and reruns only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | RTL, one module per file, and the behavioural models of the two macros |
| `model/` | reference model and the generator of the test cases |
| `tb/`, `tests/cases/` | top-level testbench, reset check and scan shift benches, generated cases |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | one script per stage from synthesis to GDS and views, settings, bump placement |
| `scripts/` | CI, sign-off driver and the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table and the records of the runs that decided something |

## Open items

Every item below that the `signoff` command judges is in `signoff/pending`.

- Setup at SS: -169.3 ps after extraction in signoff-1, from `u_sad.b_along_phase` through six levels of
  fan-out buffers to the along-line filters' `high_sum` registers. The select copies of 679dc62 took global
  route to -19.6 ps (grt-6); that database is still to be routed and signed off. The ECO stage passes the
  routed database through (`ECO_REPAIR = 0`); its repair path has not run on a routed database.
- Hold: 40 endpoints at FF in func, worst -24.8 ps, and 22 to 54 scan inputs in shift, worst -66.4 ps, from
  the `scan_in` ports, which drive the first flop of each chain with no buffer (the electrical check's
  `port_buffers` item fails on the same 16 ports).
- Clock tree: skew 148.9 ps at SS against 120 ps, and 308 ps of slew at register pins against the SDC's 60 ps.
  Both come from leaf nets whose registers lie on both sides of a memory; the global router leaves leaf nets
  on the signal layers and took them round the memory on M2 and M3. Leaf clusters of 20 um (grt-5) leave 3 such
  nets of 536.
- Slew: 816 pins over 320 ps at SS, on the same paths.
- Static drop: 5.8% on VDD and 13.0% on VSS at the south-west edge memory, against 2.4%. The grid around the
  edge memories, where the power grid stage drops about 14 vias next to the macro halos (PDN-0195), is not yet
  examined.
- Detailed routing left 4 M4 spacing markers, one at the lowest read data pin of each upper band memory, which
  sits 48 nm above the memory below it. A gap of 1 um between the stacked band memories is in the flow since
  then (grt-7), not yet routed.
- Clock port skew: 3 registers at the ports arrive up to 54 ps from the mean at SS against 42 ps.
- A mutant survives: `push` stuck at 0 in the list search's `last_plan_age` clear. The counter has always
  reached 2 by the time it is read, so no test at the ports can see it (reasoned from the RTL and the pipeline
  table, not proved).
- The cell count is about 74,000 against the plan's 50,000. The filters of the shared interpolation path and the
  registered read data of the band and template memories are most of it.
- Detailed routing takes 4.4 hours and 34 GB at 8 threads, so a full run from a clean checkout needs more than
  one working session; the stages are content-keyed, so a cached stage is reused only when its inputs match.
