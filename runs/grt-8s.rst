grt-8s: hold in every mode, and the scan ports
==============================================

signoff-1 failed hold in all three modes and the ports check: the 16 ``scan_in`` ports drove their chains' first
flip-flops with no buffer, and in shift the worst path ran from ``scan_in[12]`` (-66.4 ps at SS). grt-7 then
ended global route with scan links between gated clock branches short of hold (-57.4 ps at FF), after a hold
repair that logged 17 buffers and stopped on one endpoint (RSZ-0064). This run takes grt-7's database from the
power grid (RTL 679dc62, same synthesis, floorplan and grid) and runs placement to global route with the flow of
b76ff61, at 4 threads: ``make THREADS=4 grt``.

Causes
------

``buffer_ports`` passes over inputs that case analysis holds, and the functional constraints hold ``scan_in`` at
0. Placement now releases ``scan_in`` and ``scan_mode`` for the port buffering and holds them again after it.

The flow's timing never saw a shift path from a port, for the same reason. The procedure that frees
``scan_en`` in the flow's session now frees ``scan_in`` too, with the shift mode's hold budget (0 ps after the
registers' mean clock arrival), so hold repair covers them in the slow and the fast corner.

The stall and the swinging buffer counts have two causes. The hold repair before routing ran on placement
parasitics with the platform's clock wire estimate, which is for M2, while the tree's trunks run on M5. It put
the gated branches' registers up to 70 ps later at FF than global route does (``u_writer.pending[1]_reg/CLK``
at 355.0 ps, against 284.1 ps on an M5 estimate and 294.2 ps on route parasitics), so the repair chased 5,854
endpoints from -124.5 ps. Second, OpenROAD's ``repair_timing -hold`` sets its count of inserted buffers to zero
whenever it takes a buffer back for setup or slew, and judges each pass's progress by that count. Its log
therefore shows only the buffers since the last take-back, and the repair ends after a pass that took one back,
leaving the endpoints that need a buffer in each of several passes. grt-7's log says 17 buffers, and its
netlist holds 5,376 hold buffers. A trial of the new repair, one call on grt-7's tree database with
the M5 estimate, met the 15 ps margin with 4,297 hold buffers in the design while its log said 523. In this
run's repair on route parasitics the log says 244, and 382 were added.

The scan links between gated branches came from stitching by location: 1,449 of the 10,324 links changed clock
domain.

Fixes
-----

- The chains are stitched by clock domain, each domain in rows of half a chain, and the whole order is cut into
  16 chains of 647 (the last 635). 8 links change domain, and hold repair pads them. The specification's scan
  section gives the reasons against lock-up latches.
- Placement buffers ``scan_in`` and ``scan_mode`` like the other ports. ``scan_in[0]`` now meets a hold buffer,
  which leads to its input buffer.
- Hold repair before routing estimates clock wires on M5, as the tree stage does. It repeats
  ``repair_timing -hold`` while that adds buffers, counts the buffers in the design, and runs again after
  global route and setup repair, on route parasitics, to the same 15 ps margin.

Tool lines::

   Scan flops: 10340 in 9 clock domains
   Scan chain 2: 647 flops, 3 changes of clock domain
   [INFO RSZ-0046] Found 4332 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -76.158 | -11818.260 | u_template.stream_data[25]_reg/SI
       final |       0 |    4031 |            0 |    +1.5% |  15.000 |   0.000 | u_sad.template_data[1][158]_reg/SI
   Hold repair round 1: 4031 hold buffers added, worst hold slack 15.0 ps
   worst slack min 2.4                                  (after global route, before its repairs)
   [INFO RSZ-0046] Found 384 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 244 hold buffers.
   Hold repair round 1: 382 hold buffers added, worst hold slack 15.0 ps

Results
-------

The flow's own figures, at SS for setup and at both corners for hold, in the functional session with the scan
ports free (grt-7's -63.4 ps, which its record gives at FF, is at SS):

=====================================  ============  ============
Figure                                 grt-7         grt-8s
=====================================  ============  ============
setup WNS, cts (ps)                    -7.4          -3.1
hold WNS after global route (ps)       -63.4         2.4
hold WNS, grt end (ps)                 -63.4         15.0
hold TNS, grt end (ps)                 -232          0
setup WNS, grt end (ps)                -22.0         -32.9
setup TNS, grt end (ps)                -1,675        -673
hold buffers (HB*xp67)                 5,376         4,352
links that change clock domain         1,449         8
cells in the netlist                   88,367        87,313
wire (um), no overflow                 1,084,673     1,098,094
=====================================  ============  ============

Hold with OpenSTA on each stage's global-route database, one corner's views a session, with the committed mode
constraints and clocks propagated (``scripts/mode_hold.sh``), as worst slack in ps and endpoints below 0:

=======  ======  ================  ================
Mode     Corner  grt-7             grt-8s
=======  ======  ================  ================
func     SS      -63.4 (19)        16.1 (0)
func     TT      -57.5 (20)        22.3 (0)
func     FF      -57.4 (19)        15.0 (0)
capture  SS      -63.4 (19)        16.1 (0)
capture  TT      -57.5 (20)        22.3 (0)
capture  FF      -57.4 (19)        15.0 (0)
shift    SS      -90.0 (33)        26.7 (0)
shift    TT      -72.1 (26)        15.7 (0)
shift    FF      -62.0 (20)        10.5 (0)
=======  ======  ================  ================

Every mode meets hold at every corner. The least is 10.5 ps, in shift at FF, 4.5 ps under what the flow's own
session reads for the same paths, which has not been traced. TT, whose views the flow's repair does not load,
has 15.7 ps at least. Capture equals func at every corner, as in grt-7.

Setup is 10.9 ps worse than grt-7's at the end. Before the hold repair on route parasitics it was -25.6 ps, and
that repair's buffers took it to -32.9 ps. The worst path, ``u_sequencer.width[0]_reg`` to the address of
``u_front_end0.u_band_buffer1_bank0``, has no hold buffer, but the next ones run from ``pair_first`` registers
through a hold buffer at the register's output (150 ps at SS) to the SAD's ``across_sum`` registers (-31.6 ps).
The repair puts one buffer ahead of all the loads of a driver that miss hold, and OpenROAD's source takes the
setup room of those loads from the one with the most.

The scan shift simulation (``scripts/scan_shift.sh``) passed on the placed netlist and on this run's global
route netlist, 16 chains and 10,340 flip-flops, no errors in the chain trace. The floorplan and scan check
(``scripts/check_floorplan.tcl``) passed all 6 items on this placement, among them 16 scan chains that hold all
10,340 scan flip-flops.

Stage times at 4 threads: placement 7 minutes, tree 10, cts 4, grt 44. Since the chains no longer start and end
by the west pins, ``scan_in`` and ``scan_out`` nets cross the die. They carry shift timing only, which has 3.6 ns
of setup to spare in signoff-1. They and the hold buffers make the wire 1.2% longer.

Not checked: a 5 ps margin for the repair on route parasitics, which would add fewer buffers on setup paths,
was committed and then taken back, since no run of it could end in time. Detailed routing, extraction and the
sign-off timing of this database were not run. The ECO stage's hold repair on the routed parasitics is the
next step. ``scan_en`` and ``scan_mode`` are constant in every mode and were not timed.
