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

The design is **not signed off**. The flow is written to GDS (clock tree, global and detailed routing, an ECO
stage on the routed database, fill, GDS stream-out and hand-off views), and `make signoff` runs the `signoff`
command with the project's own checks. The figures below come from runs up to global routing (the run table is
in `runs/runs.rst`); no run has yet reached a routed database, so no `signoff` figure for timing, power, drop, DRC or LVS exists, and
`signoff/pending` is not written yet. The RTL is frozen at 89ea1a8 (see below).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period at SS, 5% OCV, 25 ps uncertainty | 842 ps | after the clock tree: -45.0 ps worst slack, -10.3 ns total (placement parasitics) | cts-1, flow at 5053556 |
| Same, on global-route parasitics | 842 ps | -69.3 ps worst slack, -6.6 ns total | grt-2, flow at e2b3e2b |
| Global route overflow | 0 | 0 on M2 to M7 | grt-2 |
| Hold at FF | 0 ps | -11.5 ps worst, -0.3 ns total, on route parasitics after 2,326 hold buffers | grt-2 |
| Sustained rate, bi-predicted 16x16 blocks | 300 cycles per block | 233.4 | bench `workload`, 89ea1a8 |
| Latency from the last template sample | 260 cycles | 250 | bench `latency`, 89ea1a8 |
| SLVT share of cells | 35% | 14.7% placed | `scripts/slvt_share.tcl` on place-3's database |
| Idle standard-cell power against full load | 15% | 7.6% after the clock tree (2.48 of 32.59 mW, placement parasitics) | `scripts/idle_power.sh` on cts-1's netlist |
| Clock insertion delay at SS, skew at every corner (specification) | 550 ps, 120 ps | 471 ps, 69 ps at SS, 53 ps at FF | `scripts/clock_tree.sh` on cts-1 |
| Starting utilization | 52% | 51.7% at the floorplan, 52.8% placed | place-3 |
| Outline | 1.5:1 rectangle | 282 x 188 um | place-3 |
| Cells (planned size in the locked limits: 100,000) | 150,000 synthesized | 73,853 synthesized, 76,251 placed | place-3 |
| RTL line and branch coverage | 90% | 100% lines, 99.7% branches | `signoff --only coverage,mutants`, 89ea1a8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 85% | same run |
| Static IR drop at 1.25 times peak, scan shift, four-state reset | see the specification | drop not run; scan shift and reset see below | open |

The scan shift simulation (`scripts/scan_shift.sh`) found that placement left the scan outputs' tie buffers
driving the ports in the written netlist. Placement now removes them, and the check passed all 16 chains on a
netlist with the buffers taken out; it has not yet been run on a netlist of the corrected flow. The four-state
reset check passes in CI.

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

- A routed database: detailed routing, the ECO stage, fill and GDS have not run to completion yet, so the full
  `signoff` run, the hand-off views and `signoff/pending` are still to come.
- Hold repair (both corners) runs on placement parasitics at the start of the global route stage, after it did
  not end on route parasitics in grt-1. It inserted 2,326 hold buffers, mostly on scan paths, in grt-2.
- Setup at SS is -69.3 ps at the end of grt-2, 48 ps worse than right after setup repair, because of the
  incremental reroute. The worst paths end at the SAD array's sum registers.
- The ECO stage is written but set to pass the routed database through (`ECO_REPAIR = 0`) until a routed database
  exists to judge it on.
- The macro lead came out at 25 to 51 ps at SS against the planned 40 ps.
- Detailed routing of grt-2 stopped in pin access (drt-1): the floorplan had put every memory's pins 12 nm off
  the M4 tracks, and the lowest read data pin of each memory had no access point. The floorplan now puts the pin
  centres on the tracks, and the layout check fails on an off-track macro pin. The flow must be run again from
  the floorplan; the figures above are from the old floorplan. The CI run of b89167f placed the new floorplan
  at -11.3 ps worst setup slack, -320 ps total, with ideal clocks, and passed.
- Each fakeram7_64x256 has 518 signal pins on one edge at every M4 track and blocks M1 to M4. A scratch detailed
  route of the old placement without a clock tree stopped on DRT-0255 (maze route cannot find a path) next to
  seven of the memories, which may share the same cause.
- The cell count is about 74,000 against the plan's 50,000. The filters of the shared interpolation path and the
  registered read data of the band and template memories are most of it.
- Mutant survivors (run at 89ea1a8), each needing a better test: the reset synchronizer's input stuck low, one
  carry bit of an across-line filter, a plan-age clear in the list search, and the writer's ready reset value.
