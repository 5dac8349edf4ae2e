Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it.
A second reading of the plan added findings 13 to 15. Each finding below was shown on a failing case. The last
column names the bench run (``+test=NAME``) or the flow run that covers it. A run that is not built yet is
marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the SAD slots alternating strictly between the lists, both lists reach each round change one slot
       apart and neither covers the other's loop. A bi-predicted 16x16 block on the worst path takes 266 cycles
       against the bound of 260.
     - serious
     - A slot goes to a list whose next candidate can stream, the one that has waited longer when both can. The
       loop is held to 12 cycles.
     - ``latency``, which prints the measured figure and the model's schedule figure
   * - 2
     - A horizontal half-phase sum over the samples (0, 255, 255, 0) is 18,360 and wraps in 15 signed bits, so
       the result clips to 0 instead of 255.
     - serious
     - The first pass is a signed 16-bit value and the double sum a signed 22-bit value.
     - ``saturation``, in both the above and the transposed left segment
   * - 3
     - A modulo-256 edge count aliases, so a command accepted far ahead of its edges reads its template early.
     - serious
     - The edge stream carries template points, and the edge port stops at a point until the template is read.
     - ``points``, with over 256 packets between template blocks and commands early and late
   * - 4
     - Gated units never see a synchronous reset while their gates are closed, so their control registers stay
       unknown.
     - serious
     - The synchronized reset forces every gate's enable register high. Its cycle counts in the reset's minimum
       length.
     - ``resets``, with a reset while the units are idle and gated, and the four-state reset simulation
   * - 5
     - A ready register clears only at a clock edge, so a beat offered while the reset begins is counted as taken
       by the sender and lost by the unit.
     - moderate
     - Each ready is the AND of its register, the unit's clock enable and the inverted synchronized reset.
     - ``resets``, with ``rst_n`` falling between edges while every input offers a beat
   * - 6
     - A command with no available template part holds an edge count for ever and stops the edge stream.
     - moderate
     - Such a command has no template point and no band.
     - ``sizes`` and ``points``, with such blocks between normal ones
   * - 7
     - An initial component of 32,760 moved 23 quarter samples right gives 32,783, which wraps in 16 bits.
     - moderate
     - A position outside the 16-bit range is skipped.
     - ``vectors``, at both ends of the range on both axes
   * - 8
     - The port table opened the clock gates with ``scan_mode`` and the clocking section with ``scan_en``, which
       differ in capture.
     - moderate
     - ``scan_en`` drives the gates' test enable, and ``scan_mode`` bypasses the reset synchronizer.
     - the capture-mode constraints, and the scan shift simulation (planned)
   * - 9
     - With both segments on even lines, a candidate fractional on both axes reads four lines from one bank in
       each segment and takes 8 fetch cycles, not 7.
     - moderate
     - Fetch times are 4, 6 and 8 cycles, and the schedule uses 8.
     - ``latency``
   * - 10
     - On a 270 by 180 um die the VDD bump row at y = 175 has no room for its landing pad, which leaves no VDD
       bump above y = 125 near the north clusters.
     - moderate
     - A bump site counts only with its pad inside the die, and an M8 VDD strap near the north edge carries the
       clusters' current.
     - the bump placement file, and the sign-off drop at peak load (planned)
   * - 11
     - The drop bar was read at TT, where the macros' fixed power draws 11% less current than at SS.
     - moderate
     - Power and drop are read at SS.
     - the sign-off power and drop checks (planned)
   * - 12
     - The size left out the hold delay at the 2,928 macro inputs, which can take 5,900 to 14,600 cells.
     - moderate
     - The write bus is registered once ahead of its eight-way fan-out, so hold delay goes on one trunk, and the
       size counts these cells.
     - the cell count after hold repair (planned)
   * - 13
     - With a fractional initial vector of (1/4, 1/4) on both lists, every integer-step candidate needs 14 lines
       instead of 8, and the worst block takes about 266 cycles.
     - serious
     - The search starts at the integer part of the initial vector, and the band is anchored there, so every
       integer step fetches 8 lines.
     - ``vectors`` and ``latency``, with fractional initial vectors
   * - 14
     - The synchronizer's asynchronous clear reaches synchronous resets, clock gate enables and readies at any
       time, so a neighbour can sample a ready that changes and a closed gate can pass a short pulse.
     - serious
     - The synchronizer is two plain flip-flops that sample ``rst_n``, so the reset both asserts and releases on
       a clock edge.
     - ``resets``, and the synchronizer's structure in the sign-off crossing check
   * - 15
     - The reference stream's content for a command with no available template part is undefined, so sender and
       unit can disagree by a whole band and every later search uses the wrong reference with no length error.
     - serious
     - Only available parts have segments, and a block that is not searched has no band and no ``ref_last``.
     - ``sizes`` and ``bands``, with such blocks between normal ones
