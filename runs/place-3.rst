place-3: placed timing within 5% of the period
==============================================

This run took the RTL of 89ea1a8, with the registered buffer status of place-2, through the flow of 86562bd. The
flow had changed beside the RTL: the die now follows the synthesized area with the scan flops counted (282 by
188 um instead of 285 by 190 um), and the macro and power grid checks moved into their own script.

::

   setup WNS -27.8 ps, TNS -466 ps at SS (period 842 ps)
   hold WNS 24.2 ps at SS, ideal clocks
   cells 76251, cell area 10211 um2, utilization 52.8%
   LVT 12481, RVT 52590, SLVT 11180 (14.7%)

The worst paths now end at ``u_sad.pair_first`` and start at ``u_front_end0.held_buffer``, a register whose name was lost in
synthesis. They are within the 42 ps that the placement target allows, so the clock tree and routing can start
from here. Because the RTL and the flow changed together, the gain from place-2 cannot be split between them.

===================  ========  ========
Figure               place-2   place-3
===================  ========  ========
setup WNS (ps)       -48.7     -27.8
setup TNS (ps)       -5,170    -466
hold WNS (ps)        26.0      24.2
die (um)             285x190   282x188
===================  ========  ========

Not run: clock tree, routing, extraction, hold at FF.

The CI script repeated this run from a clean clone of 86562bd with an empty home folder (row ci-1). It gave the
same figures to the last digit in 31 minutes, with the function checks beside it, and ended in CI PASS.
