# Agartala-TMR

Agartala-TMR is the template-matching merge refinement unit of an 8K TV video decoder. For each merge block that
the bitstream flags for template matching, it matches the block's L-shaped template of four reconstructed rows
above and four columns left against the reference picture around each list's initial vector, and returns the
refined vector of least cost (SAD plus a vector-distance term). It runs at 1.188 GHz (842 ps) in ASAP7, holds
12 SRAM macros and about 74,000 cells, and is implemented flat as the level `agartala_tmr`.

![Placed layout](doc/layout.png)

The picture shows the placed design on its 282 x 188 um die: the band memory clusters of list 0 and list 1 at
the north corners, the reference pins between them, the template memories at the south centre, the edge
memories at the south-west and the other pins on the west edge.

## Status

The design is **not signed off**. The flow runs from synthesis to GDS and hand-off views, and `make signoff`
runs the `signoff` command with the project's own checks, but no run has yet reached a routed database, so no
`signoff` figure for timing, power, drop, DRC or LVS exists and `signoff/pending` is not written.

The figures below come from grt-3 and drt-2, runs of the flow at 0b30b7e listed in `runs/runs.rst`. Detailed
routing (drt-2) converged from 38,919 violations after its first pass to 391 after its tenth, and had not ended
when the session stopped, so its database was not written. Since then the synthesis keeps the bus ports and maps the unpacked arrays to flops
first (see Open items): the flow at this commit has been run to global route (grt-4: -70.4 ps worst setup slack,
0 overflow, hold -43.0 ps at FF), and not further.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period at SS, 5% OCV, 25 ps uncertainty | 842 ps | after the clock tree: -37.3 ps worst slack, -12.1 ns total (placement parasitics) | grt-3 (cts stage) |
| Same, on global-route parasitics | 842 ps | -76.7 ps worst slack, -13.4 ns total | grt-3 |
| Global route overflow | 0 | 0 on M2 to M7 | grt-3 |
| Hold at FF | 0 ps | -9.6 ps worst, -26 ps total, on global-route parasitics | grt-3 |
| Same, this commit's synthesis | 842 ps | -70.4 ps worst slack, -29.3 ns total; hold -43.0 ps at FF | grt-4 |
| Detailed route violations | 0 | 391 after the tenth iteration, unfinished | drt-2 |
| Sustained rate, bi-predicted 16x16 blocks | 300 cycles per block | 233.4 | bench `workload`, 89ea1a8 |
| Latency from the last template sample | 260 cycles | 250 | bench `latency`, 89ea1a8 |
| SLVT share of cells | 35% | 14.6% placed | place stage of grt-3 |
| Idle standard-cell power against full load | 15% | 8.2% (2.73 of 33.45 mW at SS, placement parasitics) | `scripts/idle_power.sh` on grt-3's netlist |
| Clock insertion delay at SS, skew at every corner (specification) | 550 ps, 120 ps | 471 ps, 69 ps at SS, 53 ps at FF on the old floorplan | `scripts/clock_tree.sh` on cts-1 |
| Scan shift through all 16 chains | every bit | passed | `scripts/scan_shift.sh` on grt-3's netlist, and on grt-4's after the clock tree |
| Starting utilization | 52% | 52.2% at the floorplan | grt-3 |
| Outline | 1.5:1 rectangle | 282 x 188 um | grt-3 |
| Cells (planned size in the locked limits: 100,000) | 150,000 synthesized | 73,557 synthesized | grt-4 |
| RTL line and branch coverage | 90% | 100% lines, 99.7% branches | `signoff --only coverage,mutants`, 89ea1a8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 85% | same run |
| Static IR drop at 1.25 times peak | see the specification | not run | open |

## RTL freeze

The RTL is frozen at 89ea1a8. No run, review finding or failing test of this pass called for an RTL change.
A later RTL change needs a reason from a report, a review or a failing test, and is listed in `runs/`.

## Using it

You need the installed tools of this machine: Yosys (with `read_slang`), OpenROAD, KLayout's Python module,
Verilator, Icarus Verilog 13 (first on the path), Python 3 with NumPy, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. ImageMagick is needed
only to redraw the README picture.

The test command, which CI runs through `.ci/run`, is

    make ci

It took 32 minutes on this 15-core machine from a clean checkout of ed5a3ad, with an empty home folder, and
ended in CI PASS. It starts `signoff run
signoff/agartala_tmr.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement (`make
place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), holds the placed design to the floorplan and scan targets (`make check-floorplan`), runs
`signoff run --early` on the placed database, and runs the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`).

`make signoff` builds everything to GDS and the hand-off views, then runs `scripts/signoff.sh`: the full
`signoff run signoff/agartala_tmr.toml`, the scan shift simulation through every chain, the clock tree
measurement at SS, TT and FF in every mode, the SLVT share, the idle power check (about an hour of gate-level
simulation) and the four-state reset check. It fails where any of them fails, and only SIGNOFF PASS from the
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

- The routed database: detailed routing (drt-2) had not ended when the session stopped, so the ECO stage,
  fill, GDS, hand-off views, the full `signoff` run and `signoff/pending` are still to come. Detailed routing
  takes about 30 GB of memory and 33 to 43 minutes a pass over the whole die at 8 threads.
- Two sign-off checks failed in a trial on grt-3's netlist (`runs/trial-1.rst`): gatesim, because synthesis
  split every bus port into one-bit ports that the bench cannot bind, and rtl, because the generic memory passes
  of Yosys repacked two arrays of the SAD array before mapping, so that 1,072 flops carried the names of other
  bits. This commit's synthesis keeps the bus ports and maps the arrays first; its netlist passed both checks in
  the same trial, with the two constant low bits of `high_x` and `high_y`, which synthesis removes, listed under
  `[[retimed]]`. Its layout (grt-4) has been taken to global route only, so drt-2's routed database is of the
  earlier synthesis.
- grt-4 misses hold by 43.0 ps at FF on route parasitics after the hold repair on placement parasitics met its
  margin; hold repair after global route, or in the ECO stage, is still to be added.
- Setup at SS is -76.7 ps after global route (grt-3). The worst paths run from the along filters' phase register
  to the SAD array's `high_sum` registers. The ECO stage is written but set to pass the routed database through
  (`ECO_REPAIR = 0`), since its own detailed route would need another routing run.
- Hold repair on placement parasitics stopped with RSZ-0064 in grt-3 (-37.6 ps on placement parasitics), and
  hold came out at -9.6 ps at FF on route parasitics.
- The clock tree figures (insertion, skew, macro lead) are from the old floorplan (cts-1); `make signoff`
  measures them again on the final database.
- The cell count is about 74,000 against the plan's 50,000. The filters of the shared interpolation path and the
  registered read data of the band and template memories are most of it.
- Mutant survivors (run at 89ea1a8), each needing a better test: the reset synchronizer's input stuck low, one
  carry bit of an across-line filter, a plan-age clear in the list search, and the writer's ready reset value.
