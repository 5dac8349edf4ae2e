grt-12: the merged flow to global route
=======================================

This run builds the flow at ca0b683 from an empty build folder to global route at 8 threads: the RTL of grt-10
(with the SAD array's list choice written as a conditional, 4fc7820), the supply grid of pdn-2 and the clock
tree of grt-11. It ran beside a CI run for its first 15 minutes.

==============================  ============  ============  ============
Figure at global route end      grt-10        grt-11        grt-12
==============================  ============  ============  ============
setup WNS at SS (scaled est.)   -17.6 ps      -4.1 ps       -61.3 ps
setup TNS at SS                 -33 ps        -4 ps         -170 ps
failing setup endpoints         4             -             5
hold WNS (flow session)         5.2 ps        5.2 ps        5.0 ps
slew / capacitance violations   12 / 0        12 / 0        8 / 0
overflow                        0             0             0
wire                            941,023 um    -             940,692 um
==============================  ============  ============  ============

Placement read -7.1 ps and -16 ps in all (9,670 um2, 51.8% utilization, SLVT 9.7%). Stage times: synthesis
123 s, grid 142 s, placement 262 s, tree 387 s, cts 87 s, global route 1,411 s (3.11 GB); 44 minutes in all.

Every failing endpoint starts at one register, ``u_front_end0.segment[0]_reg``, and ends at an address pin of
the first front end's band memories::

   u_front_end0.segment[0]_reg  ->  u_front_end0.u_band_buffer0_bank0.u_macro   -61.3 ps
   u_front_end0.segment[0]_reg  ->  u_front_end0.u_band_buffer0_bank0.u_macro   -49.1 ps
   u_front_end0.segment[0]_reg  ->  u_front_end0.u_band_buffer1_bank0.u_macro   -37.6 ps

The register is clocked at 444 ps behind the first front end's gate, and its output passes through a buffer
tree of fan-out 8 into the address arithmetic. grt-10 and grt-11 ended on the same kind of path, from
``u_sequencer.width[0]`` into a band memory's address pin, at -17.6 and -4.1 ps, so this class moves by tens of
picoseconds with the placement, and the grid change of pdn-2 was enough to move it. Setup repair stopped on it
(RSZ-0062) at -52.1 ps, and the hold pass after it cost 9 ps more.

What follows: give the address arithmetic of each band memory its own copy of the segment and width registers,
or place it between its inputs and its memory, before routing. Not run: detailed routing, the per-mode hold
report, the clock tree check and the port register measurement.
