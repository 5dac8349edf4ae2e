pdn-1: the supply grid at the south-west edge memories
======================================================

signoff-1 failed the static drop on both rails at the same memory::

   fail drop/VDD: 5.8348 % (at most 2.4), 36.8 mV at u_template.u_above.u_macro (40.576, 20.208)
   fail drop/VSS: 13.024 % (at most 2.4), 82 mV at u_template.u_above.u_macro (40.576, 19.824)

The drop maps drawn from that run's ir outputs (``scripts/drop_map.py``, in the power report) show a VSS
hotspot over the two register files of ``u_template`` at the south-west corner that spreads along the whole
south band below y = 50 um, and a weaker VDD one at the same place. Away from it the drop was still 11 to
33 mV on VSS and 11 to 31 mV on VDD, so 38% of the VSS and 14% of the VDD instance pins were over the limit
(15.1 mV).

Cause
-----

The register file is not a 1.2 mW load. The command counts its Liberty power (6.52 mW, nearly all internal)
plus the specification's 1.2 mW, 7.72 mW for each of the two, in 8.4 by 33.6 um. Three things then add up:

- The memory grid had no straps of its own (only ``add_pdn_connect M4 M5``), so each memory got whatever core
  M5 straps happened to cross it. ``u_template.u_above`` (8.36 um wide) is crossed by one pair, at x = 41.064
  (VSS) and 41.256 um (VDD), and its 12 mA leave through 7 two-cut V5 vias. In the command's current file the
  top one carries 2.47 mA (``M5,41.1240,36.1530,M6,...,2.469e-03``), 15 mV across its 5.9 ohm.
- The first VSS M8 strap was at y = 50 um, and no VSS bump lies south of y = 50 or west of x = 50. The
  memories' VSS current climbed 30 um of 0.544 um M7 straps to reach it. The strap at x = 47.224 carries
  5.8 mA just below M8 and drops about 55 mV between y = 20 and 49 um, most of the 82 mV.
- M8 and M9 were single 1.6 um straps 50 um apart, about 12 ohm a square for each rail seen from a bump.

The 13 PDN-0195 warnings of the pdn stage (``Removing 3 via(s) between M2 and M5 at (46.7700 um, ...) for
VDD``, y = 7.29 to 38.61 um) are the VDD M5 strap at x = 46.656 to 46.776 um, which straddles the east edge of
``u_above``'s halo (46.756): its stacks to the row rails go, and those rows take VDD from the next strap 5.4 um
away. They are not the cause of the VSS drop. The 122 PDN-0110 warnings are a core M5 strap that only touches
the ends of the M4 pins of ``u_front_end1.u_band_buffer0_bank0``.

Fix
---

- The memory grid has its own M5 straps, a VDD and VSS pair every 1.08 um across each memory
  (``STRAP_M5_MEMORY_PITCH``), joined to the M4 pins and up to the core M6 straps. The register file now has
  seven or eight pairs instead of one. The PDN-0195 warnings are gone; the last strap of each memory now only touches
  the ends of its M4 pins (586 PDN-0110 warnings, at 2.16 um none).
- M8 and M9 carry both rails alternately across the whole die: M8 2.0 um straps every 3.125 um
  (``STRAP_M8_PITCH`` 6.25 per pair), M9 2.0 um straps every 5 um (``STRAP_M9_PITCH`` 10), aligned so that a
  VDD M9 strap lies under every VDD bump and a VSS one under every VSS bump. No M7 strap now carries more than
  3 um to an M8 strap of its rail. The kit limits one M8 strap to 2 um (LEF ``MAXWIDTH``, deck rule M8.W.5),
  so the straps could not simply be widened. Groups of M9 straps of one rail 3.2 um apart under each bump were
  tried first: pdngen kept only every other strap of such a group, none of them under the bump, and the
  command's ir check on that grid stopped with ``power.sources: ['M9', 25.0, 19.0] lies on no wire of VDD``.

- The memory grid's halo is 1 um shorter above and below each memory than the placement halo, so that the
  first row of cells keeps the via stacks of its rail (see below).

The bumps and the feed points are unchanged.

How it was measured
-------------------

Each grid was rebuilt by ``flow/pdn.tcl`` on a copy of signoff-1's routed database (its supply wires removed
first), and analyze_power_grid read it with the instance power of signoff-1 (``power/instances.tsv`` plus the
specification's estimate per memory), sheet and cut resistances from the kit's extraction figures (M1 1.268
to M7 0.401 ohm a square, 0.4 on M8 and M9, V1 17.2 to V8 6.3 ohm a cut) and the same 175 feed points. On the
rebuilt signoff-1 grid this gives exactly the command's figures. Two first attempts, one with the flow's
``set_layer_rc`` values and one with the sheet resistances, both after reading a Liberty file for its units,
gave 84 to 118% on both rails; the cause was not examined. The measure leaves out any change that the new grid
would bring to the signal routing and the extraction.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst (mV, %)
     - VSS worst (mV, %)
     - Measure
   * - signoff-1
     - 36.8, 5.83
     - 82.0, 13.02
     - the command, signoff-1
   * - signoff-1, rebuilt
     - 36.7, 5.83
     - 82.0, 13.02
     - analyze_power_grid on the rebuilt grid
   * - memory straps only
     - 31.7, 5.04
     - 82.7, 13.13
     - same
   * - memory straps every 2.16 um
     - 31.7, 5.04
     - 82.7, 13.13
     - same
   * - memory straps every 1.08 um, interleaved M8 and M9
     - 17.1, 2.72
     - 24.6, 3.91
     - same
   * - the same, memory grid halo 1 um shorter above and below (final)
     - 10.4, 1.65
     - 24.6, 3.90
     - same

With the memory straps the core M5 straps stopped at the edge of each memory's halo, and the first row of cells
above and below a memory lost the via stacks of its rail: VDD then read 17.1 mV at ``clkbuf_5_6__f_clk_sad``
(113.0, 52.1), in a strip one row high along the top of the template memories' halos, where the rail at
y = 52.11 um had stacks only at x = 95.3 and 138.5 um. The memory grid's halo is now 1 um shorter above and
below the memory (the placement halo is unchanged), which brought VDD to 10.4 mV.

One place is left over the limit: VSS at the south-west corner, 24.6 mV at ``u_template.u_left`` (32.2, 19.8)
and 20 to 24 mV in the cells around it, 2.7% of the VSS pins. The current of the two register files (24.5 mA)
must still rise about 30 um to the nearest VSS bumps at (50, 50) and (100, 50), now mostly on M9, whose VSS
straps cover 20% of the area. With M9 straps limited to 2 um and a VDD strap between every two VSS straps, the
grid cannot carry much more there.

What follows: either a VSS bump site nearer the south-west corner, which changes the specification's bump
arrays, or the register files moved away from the corner (floorplan).

What failed or went unchecked
-----------------------------

- VSS stays over the limit of 2.4% by this measure (3.90%); VDD meets it (1.65%).
- The command's own ir check on the new grid gave no figure. ``signoff run --only ir -j 1`` on a copy of the
  configuration pointing at the rebuilt database (memory straps every 1.08 um, before the halo change) reached
  the solver, which was killed by the 5 GB memory limit of the shared slot on both nets (``openroad exited
  with -9``); at ``-j 4`` on the grouped grid the power step was killed the same way. The finer grid has more
  resistors than signoff-1's 1.1 million, and the whole check needs a run outside that limit.
- The rebuilt databases keep signoff-1's signal routing, which the new memory straps on M5 may cross, so
  they were neither checked for shorts nor for DRC; the drop figures hold for the grid alone.
- The pdn stage of the flow (``make pdn``) ran with the final settings on the current floorplan (grt-7's) in
  119 s: no PDN-0195 warning, 610 PDN-0110 warnings at the memories' pin ends, both nets connected
  (``pdn: 119 s, peak memory 1.42 GB, 4 threads``). Placement and later stages have not run on it.
- The new straps have not been through placement, routing or the kit's DRC deck.
