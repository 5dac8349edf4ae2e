Integration notes
=================

Agartala-TMR is delivered as one hard block, ``agartala_tmr``, for the video decoder's top level. This document
tells you what the block expects of its neighbours and what you receive with it. The ports and their protocol
are in the interface document.

Neighbours
----------

===================  ========  ===================================================================================
Neighbour            Port      What the block expects
===================  ========  ===================================================================================
merge decoder        cmd\_     block commands in decoding order, configuration packets between them
reference prefetch   ref\_     one band per used list of every searched block, in command order, with ``ref_last``
reconstruction       rec\_     edge packets of every reconstructed block and a template point ahead of each
                               searched block's template read
motion compensation  res\_     two beats per block command, in command order
===================  ========  ===================================================================================

The streams are independent. The block never needs the edge stream to take a command, and it can queue four
commands ahead of their bands and templates. The prefetcher can run one band per list ahead of the search. The
reconstruction loop must place each template point after the edges that the template needs, since the block
reads the template at the point and not at the command.

Clock and reset
---------------

``clk`` is the core clock of 1.188 GHz, twice the 594 MHz display pixel clock. It is the only clock. Scan shift
uses the same pin at 200 MHz. ``rst_n`` may fall and rise at any time and is synchronized inside the block. Hold
it low for at least 4 cycles of ``clk``. In ``scan_mode`` the reset is taken straight from the pin, so hold
``rst_n`` high while you shift and capture.

Test
----

The block is full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects shift and also
opens every clock gate. ``scan_mode`` bypasses the reset synchronizer, whose two flip-flops are the only ones
outside the chains. Every stage of a chain inverts, because the scan flip-flop of the library has only an
inverted output, so a chain of odd length inverts its data and one of even length does not. The chain lengths
follow the placement (645 flip-flops on chains 0 to 14 and 636 on chain 15 in the current layout), and the
scan shift check reads them from the netlist.
Hold ``scan_en`` and ``scan_mode`` low in operation.

Timing at the boundary
----------------------

Every input and output is registered inside the block. The port budgets are the specification's and count from
the mean clock arrival at the block's registers.

===========  =============  ==============
Ports        Input budget   Output budget
===========  =============  ==============
ref\_        300 ps         300 ps
rec\_        420 ps         420 ps
cmd\_        380 ps         380 ps
res\_        400 ps         400 ps
scan\_       1.0 ns         1.0 ns (shift only)
===========  =============  ==============

The block was timed with every port driven by BUFx4_ASAP7_75t_R and loaded with 10 fF, at SS (0.63 V, 100 C)
with 5% on-chip variation and at FF for hold.

Pins
----

The reference stream's 259 pins are on the north edge between the two band memory clusters. Every other pin is
on the west edge, south of the list 0 cluster. The hand-off LEF gives their exact places.

Power
-----

The block takes VDD and VSS from the package bumps directly on its own M8 and M9 grid. Signals use M1 to M7
only, so you can run nothing over the block on M8 and M9.

Hand-off views
--------------

The block is handed off as the GDS, the LEF abstract, the Liberty timing views at SS and FF, the final netlist,
the extracted SPEF and the SDC of each mode. ``make gds`` writes ``build/flow/final.gds`` and ``make views``
writes the rest into ``build/views``: ``agartala_tmr.lef``, ``agartala_tmr.v``, ``agartala_tmr_SS.lib`` and
``agartala_tmr_FF.lib`` (each written in a session of its own, from the functional mode's constraints without the
driving cell), the SPEF of each corner and the five SDC files. The macros have no layout in the kit, so they are
empty cells of the right name in the GDS, and the timing views rest on the macros' typical-only models.
