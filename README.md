# Agartala-TMR

Agartala-TMR is the template-matching merge refinement unit of an 8K TV video decoder. For each merge block that
the bitstream flags for template matching, it matches the block's L-shaped template of four reconstructed rows
above and four columns left against the reference picture around each list's initial vector, and returns the
refined vector of least cost (SAD plus a vector-distance term). It runs at 1.188 GHz (842 ps) in ASAP7, holds
12 SRAM macros and about 71,000 synthesized cells, and is implemented flat as the level `agartala_tmr`.

Release 1.0 carries an 8-bit block tag. Release 1.1 widens the tag to 12 bits (command bits 51:48, result bits
55:52) as a functional ECO on 1.0's routed database, with the same ports, pins, outline and budgets. Both were
signed off with the memories' setup and hold checks at the library's 50 ps. The constraints now derate those checks
by 10% as the specification states (960da3d). Release 1.0 built with them is signed off (signoff-11, SIGNOFF PASS),
and so is ECO 1 on that build (signoff-12, SIGNOFF PASS, 257 nets rerouted against the goal of 320). That pair is
release 1.2: the designs of 1.0 and 1.1, with the memories' checks derated. Release 1.2's ECO 1 layout is the
release of the 12-bit tag.

![Routed layout](doc/layout.png)

The picture shows the final layout of release 1.0 in signoff-11 on its 282 x 188 um die, drawn by `make picture`
from the routed database without the supply grid and routing. Each standard cell is coloured by its unit, the top-level instance
that its name starts with. Cells that synthesis renamed take the unit of the nearest cell in the netlist that kept
its name, and clock tree buffers, repair buffers and top-level cells are grey. The 12 SRAM macros are outlined and
labelled with short names (FE0 and FE1 for the two front ends, TPL for the template unit), and the ticks outside
the die mark the signal pins by port prefix. The band memory clusters of list 0 and list 1 sit at the north
corners, the template memories at the south centre and the edge memories at the south-west.

## Status

| Release | What it is | Commit | Sign-off |
|---|---|---|---|
| 1.0 | 8-bit tag, RTL 4fc7820, built from synthesis to GDS | 42ce15e | **signed off** by signoff-6; rebuilt and signed off again at c698536 by signoff-9 |
| 1.1 | 1.0 with ECO 1, the 12-bit tag, on 1.0's routed database | c698536 | **signed off** by signoff-9 (SIGNOFF PASS for both configurations, MAKE SIGNOFF PASS) |
| 1.2, 8-bit tag | 1.0's design, built again with the constraints of 960da3d and the tree stage of 92aee57 | 92aee57 (build), 6df5013 (sign-off) | **signed off** by signoff-11 (SIGNOFF PASS, MAKE SIGNOFF PASS) |
| 1.2, 12-bit tag | ECO 1 on that build, with the restore step of 3714ce1 | 3714ce1 | **signed off** by signoff-12 (SIGNOFF PASS, MAKE SIGNOFF PASS for its configuration) |
| 1.2, both tags, rebuilt | the same designs built with `make -j2 signoff` from an empty build folder, with ECO 1's name lookups fixed | b6c8e7b | **signed off** by signoff-13 (SIGNOFF PASS for both configurations, MAKE SIGNOFF PASS) |

`make -j2 signoff` of 3714ce1 and later commits up to cd27ad5 can stop in ECO 1's first step. On two other
machines it ended there with `invalid command name "NULL"`: the margin step looked up the timer's names of the
drivers near a limit in the database, which escapes the bus brackets in cell names, and a driver with such a
name gave no cell. The 1.0 that signoff-11 built has no bracketed name among those drivers, so signoff-12's
margin step passed. 53c079f looks each name up by the database's rules, b6c8e7b does so for every name that the
ECO stage reads back from its own files, and CI runs the margin repair and the lookups on the placed database
(`make eco1-margin-test`). signoff-13 (`runs/signoff-13.rst`), `SIGNOFF_RECORD=1 make -j2 signoff` from an empty
build folder with the files of b6c8e7b, built a 1.0 on this machine that routes differently from signoff-11's,
and its margin step moved `pair_second[9]_reg`, one such name, to a faster flavour and went on. Both
configurations signed off and make printed MAKE SIGNOFF PASS: ECO 1 SIGNOFF PASS (30 passed), 254 nets rerouted
against the goal of 320, setup 2.5 ps at SS, hold 4.5 ps at FF, worst slew 299.2 ps; 1.0 SIGNOFF PASS (29
passed), setup 17.0 ps, hold 4.5 ps, worst slew 319.1 ps. The machine ran each stage 1.4 to 2 times as long as
in signoff-11 that day, and the whole command took 6 h 4 min 46 s.
`runs/signoff.csv` holds signoff-13's figures of both configurations.

signoff-11 (`runs/signoff-11.rst`), `SIGNOFF_RECORD=1 make signoff` in a fresh clone of 92aee57 with an empty build
folder, built both releases with the memories' checks derated, in 3 h 7 min up to the end of ECO 1's sign-off;
1.0's sign-off followed on the same build (29 min). The tree stage now moves any register that the tree builder
leaves on a branch net under the nearest buffer of that net. signoff-10 had failed on the one such register,
`pair_first[65]_reg`, whose clock pin reached 62.8 ps of slew at TT. With it on a leaf net the worst register clock
pin has 29.8 ps at TT, and the register skew fell from 78.1 to 45.0 ps at SS (signoff-10 to signoff-11, ECO 1).
ECO 1 in signoff-11 missed only the goal `nets_rerouted`, 321 of 320: besides the 228 nets that the edit touches,
the stock route had moved 79 untouched nets, 36 of them the clock tree's nets with its non-default rule.

signoff-12 (`runs/signoff-12.rst`) ran the ECO stage again at 3714ce1 on signoff-11's build, whose 1.0 stages it
left as they were, and signed it off: `make eco1-final`, then `SIGNOFF_RECORD=1 make -j2 signoff-eco1
eco1-views`, 69 minutes in all. A new step after the route, restore, gives each untouched net that the route
moved its wires of 1.0 back, and keeps the routed wires of any such net that the router's design rule check or
the clock rule's spacing check (`scripts/ndr_spacing.py`) then finds in a new violation. 66 of the 79 nets took
their wires back, among them 35 of the 36 clock nets, and the sign-off counted 257 nets rerouted.

| Figure | Limit or goal | 1.2, 8-bit tag (signoff-11) | 1.2, 12-bit tag (ECO 1, signoff-12) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, MAKE SIGNOFF PASS | **SIGNOFF PASS**, MAKE SIGNOFF PASS |
| Setup at SS (sign-off command) | 0 ps | 16.8 ps (`band_write_bank_reg` to a band memory's `addr_in[0]`) | 1.7 ps (`res_ready` to `res_data[53]_reg`) |
| Hold at FF | 0 ps | 4.0 ps | 4.0 ps |
| Worst setup at the memories' inputs, SS (`make macro-checks`) | 0 ps | 16.8 ps (21.8 ps without the derate) | 17.1 ps (22.1 ps) |
| Worst hold at the memories' inputs, FF, every mode | 0 ps | 9.8 ps (14.8 ps) | 9.7 ps (14.7 ps) |
| Clock pin slew at TT: registers; any pin (`scripts/clock_tree.sh`) | 60 ps | 29.8 ps; 46.8 ps at a memory | 29.8 ps; 46.8 ps |
| Register skew at SS, TT, FF; insertion delay at SS | 120 ps; 550 ps | 45.0, 47.1, 51.1 ps; 407.2 ps | 45.0, 47.2, 51.2 ps; 407.2 ps |
| Worst slew at SS | 320 ps | 319.9 ps | 303.6 ps |
| Own checks: scan shift, reset, SLVT, idle power, clock tree | pass | pass (9.7%, 5.8%) | pass (9.7%, 5.8%) |
| Nets rerouted, cells added, removed, moved | 320, 160, -, 0 (goals) | - | 257, 112, 16, 0 |
| Synthesized cells | 75,000 (1.5 times the planned 50,000) | 71,260 | 71,695 |
| Power at SS, workload; IR drop | -; 2.4% | 108.4 mW; 1.93% | 108.4 mW; 1.93% |

The derate costs 5 ps of slack at the memories' inputs, setup and hold alike. The hold slack of releases 1.0 and
1.1 at the memories' inputs was never reported, and their databases are not on this machine. Their worst setup
there was 16.2 ps without the derate (eco-7).

Release 1.1 was the release until release 1.2 (see Status). It was signed off by signoff-9 (`runs/signoff-9.rst`), `SIGNOFF_RECORD=1 make signoff`
in a fresh clone of c698536 with an empty build folder: the one command built release 1.0 from synthesis to GDS
and views, applied ECO 1 to 1.0's routed database, and signed off both configurations with every check of the
project's own, in 4 h 22 min 46 s on this 15-core, 48 GB machine with nothing else running. Release 1.0's stages
up to its ECO database took 2 h 8 min of it (detailed routing 50 min), the ECO stage 51 min and the two
sign-offs one after the other 84 min, where the ECO's idle power check (50 min) sets the time. Its figures are in
the Release 1.1 section.

The release 1.0 run, signoff-6, was `SIGNOFF_RECORD=1 make -j2 signoff` in a fresh clone of 42ce15e (RTL 4fc7820)
with an empty build folder, so every stage from synthesis to the hand-off views was built in the run. It ended in
SIGNOFF PASS with 29 of the `signoff` command's checks passed and five not applicable, and every check of the
project's own passed as well (MAKE SIGNOFF PASS). No pending row is left. The run took 4 hours 2 minutes on this
15-core, 48 GB machine, detailed routing 61 minutes of it:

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

Release 1.0 is the block at commit 42ce15e as signed off by signoff-6. It contains the RTL
(frozen, with the two changes listed under RTL freeze), the constraints of the three modes, the flow from
synthesis to GDS and the hand-off views, the project's checks, and these documents: the specification, the
interface document, the integration notes (`doc/integration.rst`, with the port timing, clock, reset, scan and
supply figures of this run), the power and drop report (`doc/power.rst`) and the design review. `make signoff` and
`make views` rebuild the GDS, the netlists, the LEF abstract, the Liberty models at SS and FF, the SPEF and the
standalone SDC of each mode from these files. Its RTL, constraints and stage scripts are unchanged at every later
commit up to c698536. The commits after 42ce15e add ECO 1 and change documents, run records, the thread counts of
the flow's stages (b0ec25c), the order of the jobs in `make signoff` and the stage keys, and 960da3d derates the
memories' timing checks in the constraints. A rebuild at c698536 routes a little differently from signoff-6 and
signs off with the figures of signoff-9 (see Release 1.1). 92aee57 changes the tree stage (a register on a branch net moves under a leaf buffer), and a rebuild from there on is the layout of signoff-11.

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
| Latency from the last template sample, 16x16 | 260 cycles | 254 on the longest path (one quarter cross fractional on both axes after a vertical half step, the other on a whole sample); the bench's `latency` run, on another path, 250 | `tests/review/latency_survey.py` (`runs/latency-1.rst`); bench `latency`, signoff-6 |
| RTL line and branch coverage | 90% | 100% lines (908), 100% branches (351) | signoff-6 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95%; the survivor is proved equivalent at every port (`formal/mutant90/run.sh`) | signoff-6 |
| Outline, starting utilization | 282 x 188 um (locked), 52% | 282 x 188 um, 53.4% | signoff-6 |
| Cells | about 50,000 planned, synthesis bar 1.5 times that | 71,260 synthesized, 79,586 in the final layout without fill and taps | signoff-6 |

## Release 1.1 (ECO 1)

ECO 1 widens the block tag from 8 to 12 bits, so that a decoder can keep more blocks in flight before a tag comes
round again. Command beat 0 carries tag bits 11:8 in bits 51:48, and result beat 1 returns them in bits 55:52.
A sender that writes zeros in command bits 51:48 sees release 1.0's behaviour exactly, cycle for cycle. No pin,
pin order, outline or port budget changes (`doc/interface.rst`, `doc/integration.rst`).

The change is made as an ECO. Release 1.0's RTL and stage scripts stay as they are, so `make`
rebuilds 1.0's database as before, and `signoff/agartala_tmr.toml` still signs it off. The RTL, reference model,
case generator and bench changes are a patch, `eco/eco1.patch`, which `make eco1-source` applies to a copy in
`build/eco1` (and then writes the patched generator's cases there). `make eco1-synth` synthesizes the copy with
1.0's synthesis script, and that netlist is the reference for equivalence. `make eco1` runs the ECO stage
(`flow/eco1.tcl`) on 1.0's routed database in six sessions:

1. margin: every pin within 5% of its slew limit or 10% of its capacitance limit, at SS, TT and FF in every mode,
   gets a faster flavour of its driver (or a larger cell where the row has room in place), so that a rebuild
   that routes a little differently stays within the limits;
2. edit: finds the registers that carry tag bits 7:0, adds the 24 registers for bits 11:8 beside them with copies
   of their input cones, reloads result bits 55:52 like bits 63:56, stitches each new register into the scan
   chain after its template and onto the nearest leaf of its unit's gated clock, legalizes the new cells alone,
   moves each new cell to the nearest free site within 5 um that no M1 or M2 wire of an untouched net comes
   within 25 nm of (`scripts/eco_sites.py`; `ECO1_SITE_WINDOW`, `ECO1_SITE_MARGIN`), and drops the wires of the
   nets whose pins changed;
3. route: routes those nets, by default with the router's stock schedule on the whole database
   (`ECO1_ROUTE = stock`); `ECO1_ROUTE = held` routes them alone with every other net held as fixed shapes and
   checks each result (`runs/eco1-3.rst`);
4. restore: gives each net that the edit did not touch but the route moved (the clock tree's nets with their
   non-default rule above all) its wires of 1.0 back; where the router's design rule check, run in the tiles
   where restored wires come near changed shapes (`scripts/hold_nets.py near`), or the spacing check of the
   clock tree's rule (`scripts/ndr_spacing.py`) finds a new violation that names a restored net, that net keeps
   its routed wires and the checks run again (`ECO1_RESTORE_ATTEMPTS`, `runs/signoff-12.rst`);
5. report: extracts the result and times it in the nine scenes;
6. swap: moves the cells of any path that misses setup to a faster flavour, which keeps their wires.

`make eco1-views` then builds fill, the final database, the GDS and the views by 1.0's rules in `build/eco1/flow`
and `build/eco1/views`, with timing models taken from the block's own timing with its drivers
(`MODEL_ARCS=driven`, `runs/views-3.rst`), and `signoff/agartala_tmr_eco1.toml` signs the result off, with the locked limits of
1.0, the function checks on the patched copy (release 1.0's bench and cases run on it as a second bench), a
`[frozen]` table against 1.0's routed database (ports, pins, pin order, outline and placement, with the 16 removed
gates of the old result load logic listed) and the ECO's own goals. `make signoff` builds and signs off both
releases: 1.0 alone up to its routed database, then the ECO stage to its GDS beside 1.0's fill, GDS and views,
then the ECO's sign-off beside its views, and 1.0's sign-off last (`make eco1-final` builds the ECO's GDS). `make
signoff-release` rebuilds and signs off 1.0 alone.

The ECO's runs, each on signoff-6's build, are recorded in `runs/eco1-2.rst` to `runs/eco1-4.rst`:

- eco1-2: the new cells where the legalizer put them and the router's stock schedule. Every check passed but
  the goal `nets_rerouted`: 341 nets against 320, 228 touched by the edit and 113 that the router moved while it
  cleared its markers.
- eco1-3: the touched nets routed alone with every other net held as fixed shapes. The sign-off counted 247
  nets but failed routing, DRC and LVS where held wires ran over new scan flops' M2 shapes or within the 20 nm
  corner spacing of new wires; with the router's rule check after each attempt, 334 nets and 14 markers after
  five attempts. `ECO1_ROUTE = held` keeps this route; the stock route stays the default.
- eco1-4: the cause that both found, new cells under existing wires (50 untouched nets within 25 nm of them),
  removed in the edit step: each new cell moves to the nearest free site within 5 um that no M1 or M2 wire of an
  untouched net comes within 25 nm of (`scripts/eco_sites.py`, `ECO1_SITE_WINDOW`, `ECO1_SITE_MARGIN`). 96 of
  the 112 cells moved, 2.4 um on average; the neighbours near new cells fell from 50 to 8 nets, the stock route
  changed 66 untouched nets instead of 99, and `make signoff-eco1` gave SIGNOFF PASS with 306 nets rerouted.

The clean run signoff-9 (`runs/signoff-9.rst`) built 1.0 from an empty build folder at c698536, applied the
ECO to that database and signed off both. Its figures, with release 1.0's sign-off beside them:

| Target | Limit or goal | 1.0 (signoff-6) | 1.0 rebuilt (signoff-9) | 1.1 (signoff-9) |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 30 passed, 4 not applicable |
| Cells added, removed, moved | 160, -, 0 (goals) | - | - | 112, 16, 0 |
| Cells resized (faster flavour) | - | - | - | 21 start cells for the slew margin, 1 start cell and 3 new cells for setup |
| Nets rerouted | 320 (goal) | - | - | 320, met with nothing to spare (eco1-4 on signoff-6's build: 306) |
| Setup at SS | 0 ps | 10.7 ps | 13.5 ps | 12.2 ps (`res_ready` to `res_data[54]_reg`) |
| Hold, every mode and corner | 0 ps | 3.6 ps (FF) | 6.7 ps (FF) | 6.7 ps (FF) |
| Worst slew at SS | 320 ps (5% margin 304 ps) | 319.1 ps | 319.8 ps | 301.2 ps |
| Worst load | Liberty | 15.8 of 23.04 fF | 17.1 of 23.04 fF | 17.1 of 23.04 fF |
| Port skew in func (shift) mode | 42.1 ps (250 ps) | 26.2 ps (39.6 ps) | 26.3 ps (36.4 ps) | 26.2 ps (36.3 ps) |
| Static IR drop, worst rail | 2.4% | 1.93% | 1.93% | 1.93% |
| Power at SS, peak workload | none set | 108.4 mW | 108.4 mW | 108.5 mW |
| DRC, LVS, routing | clean | pass | pass | pass |
| Equivalence with the resynthesized RTL, RTL check | proved | pass | pass | pass |
| Bench, gate simulation, coverage, mutants | bars | pass | pass | pass (lines and branches 100%, mutants 100% and 95%) |
| Register skew at SS, TT, FF; insertion at SS | 120 ps; 550 ps | 98.0, 83.3, 75.7; 424.5 ps | 95.0, 80.6, 73.2; 420.5 ps | 95.0, 80.6, 73.3; 420.6 ps |
| Scan shift through every chain, reset check, SLVT share | own checks; 35% | pass; 9.7% | pass; 9.7% | pass; 9.7% |
| Idle power against full load | 15% | 5.8% (1.9471 of 33.7711 mW) | 5.8% (1.9439 of 33.7689 mW) | 5.8% (1.9452 of 33.7970 mW) |
| Hand-off views read back at every port, model no better than the block; LEF against 1.0 | match | models up to 5.3 ps better at outputs (and more at `rst_n`, `scan_out`) | - | VIEWS READBACK PASS, no model figure better than the block's; LEF outline and 496 pins equal to 1.0's |
| ECO stage time, 1.0's routed database to the ECO's GDS | under an hour (aim) | - | - | 51 min (route 33 min), beside 1.0's fill, GDS and views |
| Whole `make signoff`, empty build folder | under 6 h | - | - | 4 h 22 min 46 s |

signoff-9 gave every figure of signoff-8, the earlier run of the same flow from an empty build folder, which ran
out of memory twice where the ECO stage and the sign-offs overlapped and was resumed (`runs/signoff-8.rst`); the
Makefile has kept those jobs apart since. The route sets the ECO stage's time: the router makes two passes over
the whole die whatever the change (`runs/eco1-1.rst`). In eco1-4, beside other runs, the stage took 69 minutes; in
signoff-8 and signoff-9 it took 50 and 51. The stage runs no repair round after the route, so it does not meet
1.0's second-round stop (RSZ-0074).

![ECO 1 final layout](doc/layout_eco1.png)

The ECO's final layout from signoff-12, drawn by `make eco1-picture` like the picture at the top, with the 112
new cells circled. They form one cluster on the west side, between the command unit and the sequencer and
near the `cmd_` and `res_` pins, beside the registers that carry the tag's low bits.

A rebuild can route differently from signoff-6. A clean `make signoff` of f63a117 on another machine with 15 cores
and 48 GB passed with 23,490 markers after the first detailed-route pass (23,861 in signoff-6), setup 13.5 ps,
hold 6.7 ps and a worst slew of 319.8 ps (limit 320 ps) at `_084039_/A2`. signoff-7, signoff-8 and signoff-9 on
this machine give the same: the cts stage's cell mirroring (`optimize_mirroring`) ends 0.2 um of wire length away
from signoff-6's on the same inputs, and from there the route starts at 23,490 markers, and the rebuilt 1.0 of
signoff-8 and signoff-9 signs off with exactly the other machine's setup, hold and slew. signoff-6's build is the
one that differs. That is why the ECO repairs slew and capacitance to a margin, and why 1.1's figures come from
one run that builds both releases.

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

From a clean clone of b6c8e7b with an empty home folder, `.ci/run` ended in CI PASS in 31 minutes 58 seconds on
this 15-core machine, beside the ECO stage of 1.0 in signoff-13, on a day when the machine ran each stage 1.4 to 2
times as long as in signoff-11 (at 3714ce1, beside ECO 1's views read-back: 8 minutes 41 seconds). The commits
after b6c8e7b change documents and run records only. It starts `signoff run
signoff/agartala_tmr.toml --only lock,design,bench,coverage,mutants` and the same checks of
`signoff/agartala_tmr_eco1.toml` on the patched copy, runs the tests of the ECO route's DEF script
(`tests/hold_nets/test_hold_nets.py`), of the clock rule's spacing check (`tests/ndr_spacing/test_ndr_spacing.py`)
and of the ECO's site search (`tests/eco_sites/test_eco_sites.py`), builds
the flow through placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), holds the placed design to the floorplan and scan targets
(`make check-floorplan`), runs `signoff run --early` on the placed database, runs ECO 1's margin repair and its
name lookups on the placed database at one thread (`make eco1-margin-test`, `tests/eco_names/`; 15 minutes in
that run), and runs the four-state reset check
in Icarus (`scripts/reset_xcheck.sh`) on both RTL copies.

`make signoff` builds release 1.0 to GDS and the hand-off views, applies ECO 1 and builds its views, then runs
`scripts/signoff.sh` for each: the full `signoff run` of its configuration, the scan shift simulation through
every chain, the clock tree measurement at SS, TT and FF in every mode, the SLVT share, the idle power check
(78 minutes of gate-level simulation and power analysis in signoff-6, beside the command's checks) and the
four-state reset check. It fails where any of them fails, and only SIGNOFF PASS from the command counts as
signed off. The sign-offs wait for the ECO stage and run one after the other, because the router's 36 GB and a
sign-off run, or two sign-off runs side by side, filled the machine's 48 GB in signoff-8 (`runs/signoff-8.rst`).
`make signoff-release` and `make signoff-eco1` run one of them.

Other checks of the project, run by hand:

| Command | What it does |
|---|---|
| `make views-check` | reads the hand-off views back in OpenSTA, OpenROAD and KLayout (`doc/integration.rst`) |
| `make worst-paths` | the 20 worst routed setup paths, grouped by start point |
| `scripts/mode_hold.sh` | hold in every mode at SS, TT and FF, one corner a session |
| `formal/mutant90/run.sh` | the proof that the surviving mutant is equivalent at every port (8 minutes) |
| `tests/review/run_review.sh`, `mutants.sh` | the search engine review bench and its fault copies (`doc/design_review.rst`) |
| `make picture` | redraws `doc/layout.png` from the final database |
| `make eco1-picture` | draws `doc/layout_eco1.png`, the ECO's final layout with its new cells circled |
| `make eco1-views-check` | reads the ECO's views back, and holds its LEF's outline and pins to 1.0's (`scripts/lef_compare.py`) |
| `make eco1-port-paths` | slack of the tag fields' port paths in the ECO's final layout at SS and FF |
| `make macro-checks` | worst setup and hold slack at the memories' inputs of both final layouts, every mode at SS and FF (`MACRO_CHECK_DERATE=1.0` without the check derate) |
| `tests/review/latency_survey.py` | latency of lone bi-predicted blocks of every size by search path, on the top-level bench (7 minutes, `runs/latency-1.rst`) |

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
| `signoff/` | sign-off configurations of 1.0 and of ECO 1, the specification's locked limits |
| `eco/` | ECO 1: the patch of RTL, model, case generator and bench, its design file and settings |
| `formal/` | the equivalence proof of the surviving mutant |
| `tests/review/` | the search engine review bench |
| `tests/hold_nets/` | test of the ECO route's DEF script (`scripts/hold_nets.py`), run by CI |
| `tests/ndr_spacing/` | test of the clock rule's spacing check (`scripts/ndr_spacing.py`), run by CI |
| `tests/eco_sites/` | test of the ECO's site search for new cells (`scripts/eco_sites.py`), run by CI |
| `tests/eco_names/` | test of ECO 1's margin repair and name lookups on the placed database (`make eco1-margin-test`), run by CI |
| `runs/` | run table and the records of the runs that decided something |

## Open items

Release 1.2 (memory checks derated, 960da3d; 1.0 of signoff-11, ECO 1 of signoff-12):

- Setup of ECO 1 is 1.7 ps at SS on the `res_ready` port path into `res_data[53]_reg` (12.2 ps in release 1.1,
  signoff-9).
- The worst slew of the 8-bit layout is 319.9 ps against 320 ps (signoff-11).
- The ECO's route still moves 79 untouched nets, and the restore step gives 66 of them their wires back
  (`runs/signoff-12.rst`). Its design rule check is the router's, run only in the 30 um tiles where restored
  wires come within 1 um of changed shapes (the rest of each restored net lies among 1.0's own shapes), and the
  clock rule's spacing is held by the project's `scripts/ndr_spacing.py`, which reads regular wiring only, not
  cell pins. The sign-off's DRC, LVS and routing checks passed on the result.
- `make -j2 signoff` at b6c8e7b from an empty build folder (signoff-13) took 6 h 4 min 46 s on this machine on a
  day when it ran each stage 1.4 to 2 times as long as in signoff-11: the whole command from an empty build
  folder no longer fits a working session of six hours at that pace. The 1.0 of signoff-13, which differs from
  signoff-11's, has a worst slew of 319.1 ps against 320 ps. The views read-back, port paths, memory input
  checks and pictures were not run on signoff-13's build; the pictures and their figures are signoff-11's and
  signoff-12's.
- `make views-check` on 1.0's views fails, as below; 1.0's views of signoff-11 were not rebuilt with
  `MODEL_ARCS=driven`.

Releases 1.0 and 1.1 (signoff-6, signoff-9) were signed off with 5 ps less hold and setup requirement at every
memory input than the specification states; release 1.2 meets the derated checks. Nothing else that the
`signoff` command judges is open in any release. Release 1.1:

- The goal `nets_rerouted` was met with nothing to spare (320 of 320 in signoff-8 and signoff-9): its ECO stage
  had no restore step, and the neighbours that the route moves follow 1.0's routed database.
- The ECO's views are written with `MODEL_ARCS=driven` (`runs/views-3.rst`). signoff-9's passed the read-back of
  every port in every mode and corner, with no model figure better than the block's, and the LEF's outline and
  all 496 pins equal to 1.0's (VIEWS READBACK PASS, LEF COMPARE PASS), by the recipe of `make eco1-views-check`
  on signoff-9's build, and so did signoff-11's and signoff-12's.
- A whole `make signoff` takes 4 h 23 min (signoff-9), so a change to 1.0's stages, or a second ECO, needs a
  working session of its own for its sign-off run.

All releases:

- Margins: setup holds 10.7 ps at SS, on the SAD array's across sums from the across-line phase and the beat
  copies; hold 3.6 ps at FF; the worst slew 319.1 ps against 320 ps, at a wire buffer (signoff-6; the rebuild in
  signoff-8 and signoff-9: 13.5 ps, 6.7 ps and 319.8 ps; with the derate in signoff-11: 16.8 ps, 4.0 ps and
  319.9 ps). A change near
  those paths needs the full run again.
- ECO turnaround: the ECO reroute took 31 minutes for 46 touched nets in signoff-6 (and in eco-7), most of it
  in the router's first two passes over the whole die. A second ECO round, repairing the first round's routed
  result, stopped in setup repair on an incremental global route that missed a net's pins (RSZ-0074, eco-5), so
  the flow runs one round.
- Hand-off views of 1.0: their timing models start from an ideal edge at `clk`, so the SS model reads output
  setup 3.5 to 5.3 ps better than the block (`doc/integration.rst`, Hand-off views). The read-back now compares
  every port and fails there, and also finds the `rst_n` arc 362 ps and the `scan_out` arcs up to 55 ps better
  than the block (`runs/views-3.rst`). Release 1.0's views stay as they were signed off; release 1.1's are
  written with `MODEL_ARCS=driven`, which removes these differences.
- The specification's clock targets for units with port registers (mean within 10 ps of all registers') are
  missed at TT and FF by the command registers (-15.1 and -18.6 ps) and at FF by the template's (-13.2 ps),
  while the port skew that the sign-off limits is 26.2 ps against 42.1 ps (signoff-6).
- The cell count is about 71,000 synthesized against the plan's 50,000, within the sign-off's bar of 1.5 times the
  plan (75,000). The filters of the shared interpolation
  path and the registered read data of the band and template memories are most of it.
