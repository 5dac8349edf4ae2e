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

Surviving mutant 90
-------------------

The sign-off's mutant check catches 19 of the 20 control mutants. The one that survives, mutant 90, holds ``push``
at 0 in ``reset | start | push``, the clear of ``last_plan_age`` in the second list search
(``u_sequencer.g_list[1].u_search``, line 313 of ``tmr_list_search.sv``). The sign-off's own equivalence proof
does not finish on it, so that check still lists it as a survivor.

With the mutant, ``last_plan_age`` is no longer cleared when a candidate is pushed, so ``last_plan_good`` can be
high while the last planner still works on an older candidate. The flag is read only when a round ends, and a
round ends on the cost of its last candidate, which comes back through the front end and the SAD array many
cycles after the push. By then the counter has reached 2 in both designs. This is proved in two parts:

1. A miter of ``tmr_list_search`` and its mutated copy compares every output in every cycle, from a start of
   zeros and with all inputs free. It assumes only that the unmutated copy's ``last_plan_good`` is high whenever
   ``round_end`` is. ABC's PDR proves the miter without a bound.
2. The whole design (``agartala_tmr``) meets that assumption in both list searches in every cycle of ``clk``,
   whether the sequencer's gate is open or not, from a start of zeros and with every port input free, ``rst_n``,
   ``scan_en`` and ``scan_mode`` included. A k-induction of depth 4 proves it together with these invariants
   (``formal/mutant90/search_lemmas.sv``):

   - ``in_flight`` equals the list's candidates in its front end's queue plus its last beats in the stages of
     the front end and the SAD array, or exceeds that by one in a list that holds no candidate and does not
     search yet.
   - Every beat in a stage follows the last beat of its own candidate, which is in the same or an earlier stage
     or still queued.
   - The beats that a front end owes in mid-segment are reserved, so the two front ends never deliver a beat in
     the same cycle.
   - A unit that holds candidates is clocked, and a list holds them only while it searches, except for its
     primed start candidate.
   - While ``last_plan_age`` is below 2, the list has a queued candidate or no cost in the last stage.

The RTL has no hierarchical references, so the list search acts on the rest of the design only through its
outputs. The two parts together show that the mutated design drives every port exactly as the original does, in
every cycle and for every input sequence, from a start of zeros.

The second part turns these signals into free inputs, which can only add behaviour:

- the read data of all twelve memories
- ``cost``, ``cost_x`` and ``cost_y`` of the SAD array
- the outputs of the command, writer, template and result units to the search engine
- the candidates' positions and the planners' results

Each gated unit is clocked by ``clk`` with its gate as an enable (Yosys ``formalff -declockgate``), and the script
fails if any flip-flop is left on a gated clock. The clock gate cell is modelled from the state table of its
Liberty view, a latch that is open while ``CLK`` is low.

Run ``formal/mutant90/run.sh``. It makes the mutated copies in ``build/formal/mutant90`` with
``formal/mutant90/make_mutant.py`` and never touches ``rtl/``. It runs each task below, compares its status with
the expected one and ends with ``MUTANT 90 PROOF PASS``. A task that times out or is undecided fails the script.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Task
     - Checks
     - Expected and found
     - Time (s)
   * - ``list_search mutant94``
     - the miter on mutant 94 (``best_plan_age + 2'd0``), which ``test=vectors`` kills
     - FAIL, step 3
     - 6
   * - ``list_search mutant99``
     - the miter on mutant 99 (``best_plan_good`` held at 1 in the increment), which ``test=vectors`` kills
     - FAIL, step 4
     - 6
   * - ``list_search mutant90_free``
     - the miter on mutant 90 without the assumption
     - FAIL, step 4
     - 6
   * - ``list_search mutant90_cover``
     - a round's end under the assumption
     - reached, step 3
     - 1
   * - ``list_search mutant90``
     - the miter on mutant 90 (abc pdr)
     - PASS, no bound
     - 45
   * - ``environment free_cost``
     - the plan age at a round's end with ``cost_valid`` free as well
     - FAIL, step 17
     - 22
   * - ``environment free_cost_lemmas``
     - the invariants with ``cost_valid`` free as well (k-induction)
     - FAIL, base case step 1
     - 5
   * - ``environment reach_lemmas``
     - a round's end with the signals of the next task free
     - reached, step 15
     - 12
   * - ``environment lemmas``
     - the plan age at a round's end and the invariants (k-induction)
     - PASS, induction closes at depth 4
     - 7
   * - ``environment bounded``
     - the plan age at a round's end with only the memories and costs free (abc bmc3)
     - PASS, steps 0 to 59
     - 233
   * - ``environment reach``
     - a round's end with only the memories and costs free
     - reached, step 41
     - 144

The figures come from one run of ``formal/mutant90/run.sh`` at the commit that added them, which took 8
minutes in one thread. Its logs are in ``build/formal/mutant90``. The step of a failed check is the length of the
trace that the engine found, not necessarily the shortest.

The proofs are two-valued and start from zeros, as the sign-off's own mutant proofs do, so an unknown value at
power-up is left to the four-state reset check. ABC's PDR alone, without the invariants, did not finish the plan
age property in 35 minutes on the same free signals (task ``environment lean``, a separate run stopped at frame
18).
