cts-1: clock tree with balanced gates, macro taps and a scan enable tree
=========================================================================

This run took placement of the flow at dbd2bd0 (RTL 89ea1a8) through the stages ``tree`` and ``cts`` of 5053556.
It is the first run with a clock tree. Three trials on the same placed database came before it, and each one
changed the script.

Trials
------

The first trial left the macros on ``clk``. The tree builder then put the eight clock gates and the twelve
macros on one "macro tree" and the ten ungated registers on another, and the registers' arrival spread from 452
to 642 ps at SS. The macros' clock pins are now taken off the net before the tree is built.

The second trial built a tree for the macros with a second call of the builder. Its two levels had
153 um of wire to each sink on average, and the macros came 527 ps after the tap. The macros now get one buffer
each beside the pin and one group buffer for each unit, tapped on the ungated tree.

The third trial freed ``scan_en`` in the flow, so that the scan paths get hold repair, and ``repair_design``
then buffered its 10,320 loads as one chain 55 buffers deep (2.8 ns). The tree stage now builds the scan
enable's tree by hand (200 leaf and 20 branch buffers), and the flow holds the paths from ``scan_en`` false,
since no mode of the sign-off constraints times them.

The same trial showed that the builder balances the gated subtrees at one corner only. The writer's registers
came 35 ps after the mean at SS and 84 ps after it at FF, which would break the port hold budgets at FF. Each
clock gate is now moved along its delay chain to the tap that puts its registers nearest the mean at both
corners::

   Clock tree: u_gate_sad.u_cell on clknet_1_1__leaf_clk, registers at 431.4 ps at SS, 254.8 ps at FF
   Clock tree: u_gate_writer.u_cell on delaynet_1_clk, registers at 440.2 ps at SS, 258.1 ps at FF
   Clock tree: u_front_end0 macros planned at 398.1 ps
   Clock tree: u_front_end0 macros on delaynet_11_clk, at 415.8 ps
   Scan enable: 200 leaf buffers, 20 branch buffers
   Clock tree: registers at 404.0 to 474.0 ps, mean 439.0 ps

Repair
------

Setup repair with both corners loaded printed no progress in 20 minutes. With the slow corner alone it took 15
minutes for the worst 25% of the violating endpoints. Hold repair with both corners took 4 minutes in a trial,
so it moved to the global route stage.

=================================  ===============  ============
Figure at SS, placement parasitics  after the tree   after repair
=================================  ===============  ============
setup WNS (ps)                     -94.4            -45.0
setup TNS (ps)                     -84,792          -10,320
violating endpoints                2,260            705
=================================  ===============  ============

The worst paths end at the band memories' address inputs and at the SAD array's sum registers. The scripted
clock measurement on this database (placement parasitics, all three modes alike) gave:

======  ===============  ===============  ==========  ============
Corner  insertion (ps)   register skew    macro lead  worst slew
======  ===============  ===============  ==========  ============
SS      401.6 to 471.0   69.4 ps          25 to 51    140.5 ps
TT      288.4 to 346.9   58.6 ps          12 to 46    133.1 ps
FF      226.1 to 279.5   53.3 ps          5 to 43     130.6 ps
======  ===============  ===============  ==========  ============

The worst slews are on the long tap wires (``u_front_end1_macro_clock_buffer/A``) and on the port net into the
root buffer, not at register clock pins. The macro lead came out below the planned 40 ps for ``u_front_end0``,
so its inputs need more hold buffers at FF.

Not run: hold repair, routing, extraction.
