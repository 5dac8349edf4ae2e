drt-3: detailed route of grt-4
==============================

This run routes grt-4's database (the bus-port synthesis, flow at 0bdbf17) with the detailed route stage: M2 to
M7, vias into pins from M2 up, 64 iterations at most, 8 threads. It ended normally after 4 hours 23 minutes
(15,782 s) with a peak of 33.7 GB, and wrote ``drt.odb``. Pin access found every pin; the antenna check found no
violation (the kit's technology LEF has no antenna rules, so it has nothing to judge).

Violations after each iteration:

=========  ==========  =========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========  =========  ==========
0          37,506      7          419         14         94
1          13,575      8          324         21         21
2          12,870      9          287         27         6
3          2,421       10          200        32 to 64   4
4          1,208       11          122
5          877         12          121
6          671         13          114
=========  ==========  =========  ==========  =========  ==========

The first three iterations took about 2 hours 10 minutes, as in drt-2; iterations 3 to 14 took about an hour,
and the last 50, each under 3 minutes, about 50 minutes. Iterations 32 to 64 left the same four markers, all
M4 metal spacing, one at each of the four upper band memories (``buffer0`` of each bank)::

   violation type: Metal Spacing
      srcs: inst:u_front_end0.u_band_buffer1_bank1.u_macro net:u_front_end0.u_band_buffer0_bank1.read_data\[0\]
      bbox = (56.2680, 138.1440) - (56.3040, 138.1920) on Layer M4

Each is the wire of the lowest read data pin of an upper band memory (``buffer0``) against the M4 obstruction
of the memory below it (``buffer1``). The two memories of each bank are stacked with no gap: for the first
list's bank 1, ``buffer1`` spans y = 91.344 to 138.144 um and ``buffer0`` 138.144 to 184.944 um, both from
x = 56.268 um. The pin ``rd_out[0]`` of ``buffer0`` lies at y = 138.192 to 138.216 um, 48 nm above the shared
edge, and the marker fills the space between the pin's wire and that edge.

What follows: the ECO stage, fill, GDS and sign-off on this database (signoff-1). For the next routing run,
leave a gap of a few M4 tracks between the stacked band memories, so that the lowest pin's wire keeps its
spacing to the memory below. This was not tried.
