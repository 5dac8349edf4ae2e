pdn-2: the VSS path of the south-west register files
====================================================

With the grid of pdn-1, OpenROAD's analyze_power_grid reads both rails on grt-9's placed database as follows
(VDD first)::

   Worstcase IR drop: 1.02e-02 V
   Percentage drop  : 1.63 %
   Worstcase IR drop: 2.41e-02 V
   Percentage drop  : 3.82 %

The worst VSS points are the two register files of ``u_template`` at the south-west corner, and the cells around
them read 16 to 19 mV::

   u_template.u_left.u_macro,VSS,M1,32.2060,19.8240,0.024078
   u_template.u_above.u_macro,VSS,M1,40.5760,19.8240,0.023045

This run finds where those 24 mV fall and removes the cause in ``flow/pdn.tcl``. VSS is now 11.8 mV (1.88%) and
VDD 8.0 mV (1.26%) on the placed database that the flow builds with the new grid, and with the clock tree's load as
well, on grt-9's global-route database, VSS reads 12.1 mV (1.91%) and VDD 8.4 mV (1.34%).

How it was measured
-------------------

Every figure here comes from analyze_power_grid on a placed database of the current flow: grt-9's, with its grid
as built or rebuilt by a variant of ``flow/pdn.tcl`` after its supply wires were removed, and finally the
database of ``make pdn place`` on this branch. One row uses grt-9's global-route database instead, which carries
the clock tree. The load, resistances and feed points follow pdn-1: signoff-2's
instance power (``power/instances.tsv``) plus the specification's estimate for each memory (2.5 mW a RAM, 1.2 mW
a register file), 102.1 mW on the 80,891 instances that the placed database shares with signoff-2, the kit's
sheet and cut resistances (M1 1.268 to M7 0.401 ohm a square, 0.4 on M8 and M9, V1 17.2 to V8 6.3 ohm a cut),
and a 1.6 um square on M9 at each feed point that the grid stage writes. The clock tree is not yet in a placed
database, so 7.6 mW of signoff-2's load (6.1 mW of it clock buffers) is left out there, and the global-route
database takes 109.2 mW on 86,347 instances.

To follow the current, the voltage of every node of the VSS network was recovered from the solver's own output:
the resistor network from ``write_pg_spice`` and the branch currents from ``-em_outfile``. Since every load sinks
current into VSS, a node's voltage is the least sum of current times resistance over any path to a feed point,
and that path is the one the current takes. These voltages match the solver's pin voltages to 2 uV.

Cause
-----

The register file's supply pins are 44 VSS and 44 VDD stripes on M4 across its whole width, alternating every
0.384 um, so its orientation (``u_left`` R0, ``u_above`` MY) changes nothing. Its memory grid gives VSS at least
as many vias as VDD up to M6, and the M8 and M9 straps run from edge to edge of the die, past the bumps. The connections
that the solver sees inside each register file's outline are:

.. list-table::
   :header-rows: 1

   * - Layers
     - ``u_left`` VSS
     - ``u_left`` VDD
     - ``u_above`` VSS
     - ``u_above`` VDD
   * - M4 to M5
     - 264
     - 264
     - 264
     - 220
   * - M5 to M6
     - 42
     - 42
     - 42
     - 35
   * - M6 to M7
     - 0
     - 7
     - 7
     - 7
   * - M7 to M8
     - 0
     - 102
     - 96
     - 102

The core M7 straps (0.544 um, a pair every 10.8 um) put VDD over the middle of each register file (x = 31.0 and
41.8 um) and VSS at x = 25.6, 36.4 and 47.2 um, that is 2.4 um west of ``u_left``, on the edge that the two
files share and 2.5 um east of ``u_above``. So the VSS current of ``u_left`` has no M7 strap above it, and both
files send 24.5 mA sideways along 0.288 um M6 straps (1.3 ohm/um) to reach M7. Above M7, all of it must rise
about 30 um to the VSS bump at (50, 50), and under that 16 um pad lay only one 2 um VSS strap, since the rails
took turns every 5 um on M9. The five feed points sat on that one strap.

The voltage along the path of ``u_left`` at y = 20 um:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - VSS (mV)
   * - the file's M4 pins
     - 20.1 to 24.1
   * - its own M5 straps
     - 19.5 to 23.8
   * - core M6 over its middle, then at the M7 strap x = 36.4
     - 22.8, then 19.4
   * - M7 straps x = 25.6, 36.4, 47.2
     - 17.0, 17.5, 14.8
   * - M8 VSS strap y = 21.9 over the files
     - 16.3
   * - M9 VSS strap x = 40 at y = 21, 41 and 49
     - 15.5, 8.8, 4.8
   * - M9 VSS strap x = 50 (the bump's) at y = 21, 41 and the feed points
     - 13.4, 5.9, 0

About 1.5 mV fall inside the file's own grid, 5 mV on the sideways M6 run and its vias, 1 mV on M7, and 16 mV
on M8 and M9 between the files and the bump, of which 6 mV in the last 4 um of the single strap ahead of its feed
points. VDD has its bump at (25, 25) beside the files and M7 straps over them, so it stays at 10 mV.

Fix
---

- The register files have a macro grid of their own (``register_files``), with the M5 straps of the other
  memories plus M6 and M7 pairs every 2.16 um (``STRAP_REGISTER_FILE_PITCH``), joined M6 to M7 at the cut pitch
  of the core grid and M7 to M8. At 2.7 um, where the two files' grids meet, pdngen kept only two M7 pairs over
  each file, and each file had 26 VSS vias from M6 to M7 and 200 from M7 to M8 in the solver's network.
- M9 pairs are 50/9 um apart with 1.75 um straps (``STRAP_M9_PITCH`` 5.555556, ``STRAP_M9_WIDTH``), so a strap
  of each rail is still centred on every bump of that rail and three run under every pad. The gap between
  neighbours is 1.03 um, over the 1.0 um that the kit's spacing table asks for straps over 1 um wide.
- The grid stage writes feed points on every M9 strap of the bump's rail that runs under its pad, nine along
  each strap every 1.8 um, so that their 1.6 um squares cover the pad's whole 16 um length: 27 a bump in place
  of 5.

The RAMs keep their grid, the M8 straps are unchanged, and signals still route on M1 to M7 only. The pdn stage
prints the same 610 PDN-0110 warnings as before, at the ends of the memories' M4 pins, and no other warning.

.. list-table::
   :header-rows: 1

   * - Grid (on grt-9's placed database unless named)
     - VDD worst (mV, %)
     - VSS worst (mV, %)
   * - as built (pdn-1)
     - 10.24, 1.63
     - 24.08, 3.82
   * - M9 pairs every 50/7 um, 2.0 um, feed points on the three straps under each pad
     - 7.70, 1.22
     - 19.3, 3.07
   * - register-file M7 pairs only
     - 9.34, 1.48
     - 20.3, 3.22
   * - both
     - 7.46, 1.18
     - 15.5, 2.46
   * - both, M9 pairs every 50/9 um at 1.75 um
     - 8.01, 1.27
     - 15.5, 2.45
   * - the same with register-file M6 pairs, five feed points a strap
     - 8.01, 1.27
     - 14.87, 2.36
   * - the same, from ``make pdn place`` at 77214ee
     - 8.01, 1.27
     - 14.87, 2.36
   * - the same, on grt-9's global-route database (clock tree in, 109.2 mW)
     - 8.46, 1.34
     - 15.20, 2.41
   * - final: register-file pairs every 2.16 um, nine feed points a strap, on the global-route database
     - 8.42, 1.34
     - 12.06, 1.91
   * - final, from ``make pdn place`` on this branch
     - 7.96, 1.26
     - 11.82, 1.88

The worst VSS point is still ``u_left`` (32.2, 19.8), now 11.8 mV, with ``u_above`` at 10.4 mV and the cells west
of the files at up to 10.1 mV. The worst VDD point moved to the north-east RAM ``u_front_end1.u_band_buffer0_bank1``
(262.3, 161.6). On the placed database no point of either rail is over 15.1 mV.

.. figure:: ../doc/power_drop_pdn2_VDD.png

   Static drop of VDD on the placed database of ``make pdn place`` with the new grid, pdn-2.

.. figure:: ../doc/power_drop_pdn2_VSS.png

   Static drop of VSS on the same database, pdn-2.

The maps were drawn by ``scripts/drop_map.py`` from that run's voltage files and the DEF of the same database.
The grid stage took 155 s (peak 1.52 GB) and placement 316 s at 4 threads, and the placement checks passed
(macros legal, supplies connected, every mode's constraints matching the design). Placement reads as grt-9's did (setup
-12.4 ps and -48 ps TNS, hold 23.4 ps at SS with ideal clocks, 10,177 um2). ``make check-floorplan`` passed
6 of 6 on the new placed database.

Signals see the change only as M6 and M7 over the two register files. The global router's resource table,
read on grt-9's clock-tree database with the grid as built and rebuilt by ``flow/pdn.tcl`` at 77214ee
(register-file pairs every 2.7 um, same layer adjustments as the flow), goes from 6,818,662 to 6,816,315
derated resources (-0.03%): M7 loses 2,659 and M6 gains 312. The table was not read again for the final 2.16 um
pairs, and the routing stages were not run again.

What failed or went unchecked
-----------------------------

- The grid at 77214ee met the limit by 0.25 mV on the placed database only, and read 15.20 mV (2.41%) on the
  global-route database, which carries the clock tree's 7.6 mW. The two last changes (register-file pairs every
  2.16 um and nine feed points a strap) were measured together, not apart.
- The sign-off command's own ir check was not run: it needs a routed database, and its configuration still
  lists the five feed points a bump of the old grid. Those points still lie on a strap of the right rail, so the
  check would run, but it would not see the new points until ``[power] sources`` is written again from the grid
  stage's ``feed_points.toml``.
- ``make grt``, detailed routing and the kit's DRC deck have not run on the new straps; only the global router's
  resource table was read.
- A grid with VSS straps of 2.0 um and VDD straps of 1.5 um on M8 and M9 (each rail with ``add_pdn_stripe
  -nets``) was tried to give VSS more metal. The grid stage stopped with ``no VSS strap on M9 under the bump at
  (50, 50)``, and the cause was not examined.
