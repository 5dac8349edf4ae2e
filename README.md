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

The design is **not signed off**. It has been built through placement only. Clock tree, routing, GDS and the
full `signoff` run have not been done yet, so no timing, power, drop, DRC or LVS figure below is a sign-off
figure. The RTL is not frozen.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period at SS, 5% OCV, 25 ps uncertainty | 842 ps | placed: -27.8 ps worst slack, -466 ps total | place-3, flow at 86562bd; repeated by CI from a clean checkout |
| Placed slack within 5% of the period | -42 ps | -27.8 ps | place-3 |
| Sustained rate, bi-predicted 16x16 blocks | 300 cycles per block | 233.4 | bench `workload`, 89ea1a8 |
| Latency from the last template sample | 260 cycles | 250 | bench `latency`, 89ea1a8 |
| SLVT share of cells | 35% | 14.7% placed, 13.2% synthesized | place-3 |
| Starting utilization | 52% | 51.7% at the floorplan, 52.8% placed | place-3 |
| Outline | 1.5:1 rectangle | 282 x 188 um | place-3 |
| Cells (planned size in the locked limits: 100,000) | 150,000 synthesized | 73,853 synthesized, 76,251 placed | place-3 |
| RTL line and branch coverage | 90% | 100% lines, 99.7% branches | `signoff --only coverage,mutants`, 89ea1a8 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 85% | same run |
| Hold at FF, static IR drop, idle power, scan shift | see the specification | not run | open |

## Using it

You need the installed tools of this machine: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
Python 3 with NumPy, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is
the project's sign-off. ImageMagick is needed only to redraw the README picture.

The test command, which CI runs through `.ci/run`, is

    make ci

It took 31 minutes on this 15-core machine from a clean checkout of 86562bd, and gave the same placed figures
as place-3. It starts `signoff run signoff/agartala_tmr.toml --only
lock,design,bench,coverage,mutants`, builds the flow through placement (`make place`, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the
placed design to the floorplan and scan targets (`make check-floorplan`), runs `signoff run --early` on the placed
database, and runs the four-state reset check in Icarus (`scripts/reset_xcheck.sh`).

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place` (each stage saves its database in
`build/flow`, and reruns only when the content of its inputs changes), and `make picture`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | RTL, one module per file, and the behavioural models of the two macros |
| `model/` | reference model and the generator of the test cases |
| `tb/`, `tests/cases/` | top-level testbench, reset check bench, generated cases |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/`, `scripts/` | synthesis, floorplan, power grid and placement scripts, bump placement, checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table and the records of the runs that decided something |

## Open items

- Clock tree, routing on M1 to M7, ECO stage, fill, GDS and the hand-off views.
- The full `signoff` run, with gate-level simulation, equivalence, crossings, timing in every mode at SS and FF,
  power, static drop at the bumps, DRC and LVS.
- Own scripts still to write: scan shift simulation through every chain, clock skew, insertion delay and clock
  slew, idle power against full load, and the SLVT share on the final netlist.
- The cell count is about 74,000 against the plan's 50,000. The filters of the shared interpolation path and the
  registered read data of the band and template memories are most of it.
- Mutant survivors (run at 89ea1a8), each needing a better test: the reset synchronizer's input stuck low, one
  carry bit of an across-line filter, a plan-age clear in the list search, and the writer's ready reset value. The
  fifth, the reset term of `res_valid`, is caught since the bench holds `res_valid` low for the whole reset
  window (a scratch run of that mutant failed the `resets` run).
