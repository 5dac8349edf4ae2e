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

Review of the search engine as built
------------------------------------

The search engine as built departs from the plan reviewed above. It has no row queue, and the interpolation
filters sit in ``u_sad``, shared by both lists. It was reviewed once against the specification (sections Units,
Memories, Clocks and clock gating, Reset, Search engine and Cycle budget) and the interface document. The RTL read
was that of the search engine and of the units that feed and use it: ``tmr_front_end``, ``tmr_sad`` with
``tmr_across_filter`` and ``tmr_along_filter``, ``tmr_sequencer`` with ``tmr_list_search``, ``tmr_round_planner``
and ``tmr_round_offset``, ``tmr_writer``, ``tmr_template``, ``tmr_command``, ``tmr_result``, ``tmr_clock_gate``,
``tmr_reset_sync``, ``tmr_pkg`` and the top level. Findings 16 to 30 were written down from these sources alone.
Only then were the testbench, the case generator, the search and schedule functions of the reference model and
findings 1 to 15 read, to find which cases the bench lacked, and the remarks on the project bench in findings
16 and 23 come from that reading. The run records were not read.

Each case was worked through the RTL by hand and then run in the review bench, ``tests/review``. Its expected
results come from its own reading of the interface document's Search and Interpolation sections over a
synthetic picture, not from the reference model. Besides every result beat, it compares the cost of every
position that reaches the compare, in visiting order, and the number of positions that each list search sends
to its front end. It also probes the arbiter, the array's list select, the ports in reset and each list's loop
between rounds. You run it with ``tests/review/run_review.sh`` (iverilog 13). ``tests/review/mutants.sh`` runs
it on copies of the RTL with one deliberate fault each, and the RTL itself is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 40 36 20

   * - #
     - Checked
     - Outcome
     - Test or run
   * - 16
     - Two lists in the same round whose beats would meet at the array. The specification (Search engine) gives
       the beat cycles to the list that did not start the last segment. ``tmr_sequencer`` gives them to the
       list that did (``winner`` is ``favour``, the list granted last), which is what the next sentence of the
       specification, one list running its round through, describes.
     - Real disagreement between RTL and specification. Results are the same under either rule. The
       written rule takes 2 to 6% more cycles (table below), and the Cycle budget figures were measured with
       the RTL's rule. Since the next sentence and the Cycle budget both rest on the RTL's rule, the sentence
       was corrected to it (the list that started the last segment wins), and the RTL is unchanged.
     - Review bench arbitration check. Against the former sentence it failed in 10 of 11 runs (the run at 75%
       stalls had no clash in one round). It now checks the corrected sentence and passes in all 11, and the
       ``arbiter_swap`` fault fails it. The project bench cannot see the arbiter.
   * - 17
     - Pipeline of the Search engine table. Read issued in cycle f, data registered f + 1, window f + 2,
       across-line terms and add f + 3 and f + 4, along-line terms and template read f + 5, rounding f + 6,
       differences f + 7, sums f + 8, accumulation f + 9, compare and next candidate f + 10, first read f + 11.
     - Agrees. From the read that completes a round's last beat to the one that completes the next round's
       first, no loop is shorter than 11 cycles, and 11 and 13 are the most frequent, as the table gives for
       an integer and a fractional first segment. Longer loops wait for the other list.
     - Loop histograms of every review run
   * - 18
     - Filters in ``u_sad``. Each coefficient as shifted terms, with the ones owed by the inverted terms in the
       free low bits, a 16-bit across-line sum, a 22-bit along-line sum, 32 added at bit 6 before the last
       shift, and the clip on bits 21 and 20.
     - Agrees. All 9,349 position costs of the six cases match.
     - ``phases``, ``ranges``, ``edge``, ``ties``, ``stream``, ``reset_*``. Mutant ``phase_swap`` is caught.
   * - 19
     - Phases reached. The search rules visit only 11 of the 16 fraction pairs. (1, 1), (1, 3), (3, 1),
       (3, 3) and (2, 2) are never visited.
     - The 11 pairs are all costed and agree. The other five cannot be reached through the ports and are
       unchecked.
     - ``phases``
   * - 20
     - Lines and windows. First line 7 + a for an integer segment and 5 + a for a fractional one, bank address
       10 s + l div 2, window start 6 + b, with a and b from -6 to 5. At offset -23 a fractional segment's first
       read is line -1, which reads address 63 or the previous segment's address 9.
     - Agrees. Line -1 never enters a beat's window. Positions at 23 quarter samples on both axes are costed
       exactly.
     - ``edge``, ``ranges``, ``phases``
   * - 21
     - Ends of the 16-bit range. The rooms ``room_up`` and ``room_down`` clamped to 31 and -32, the start
       round's filter and the planner's 7-bit checks.
     - Agrees. 201 positions are skipped in the ``edge`` case and every position count matches.
     - ``edge``. Mutant ``range_high`` is caught.
   * - 22
     - Revisit filter. The second diamond's masks for all eight centres, and the cross rounds, which cannot
       reach a visited position.
     - Agrees. A revisit repeats a cost that the strict compare ignores, so only the position count can show a
       broken filter.
     - Every review run. Mutant ``revisit_off`` is caught by the count.
   * - 23
     - Equal costs. Only a strictly lower cost replaces the best, in visiting order, and a round's centre keeps
       its place.
     - Agrees. The project bench had no case built for this. A ``<=`` compare failed ``latency``,
       ``backpressure`` and ``mixed`` only through chance ties. Blocks with flat bands and four-level pictures
       at weight 0 were added to ``vectors``, which now fails on that fault.
     - ``ties``, and ``+test=vectors``
   * - 24
     - Round sequence. ``rounds`` and ``finest`` from 0 to 3, a second diamond only when the first moved the
       best, a second diamond with every point skipped going on to the integer cross.
     - Agrees. Lists visit from 5 to 26 positions.
     - ``ranges``
   * - 25
     - Back-to-back blocks of both streams, with 0, 40 and 75% stalls on every port.
     - Agrees. No cycle carries beats of both lists to the array.
     - ``stream``, ``stream_stall40``, ``stream_stall75``
   * - 26
     - Result port held for 1,500 cycles from the first offered result. The interface document (Requests that
       meet) says that the next block's search waits for a held result.
     - No result is dropped or reordered. ``u_result`` holds one result, so the block after the held one is
       still searched and finishes, and the block after that waits. In the run, two list searches started and
       one block finished while the port was held. The sentence left out that one result of slack, and the
       interface document now says so.
     - ``stream_held``
   * - 27
     - Reset in a search. ``rst_n`` low for 4 cycles while one list searches and while both do, and for 8
       cycles late in a bi-predicted search.
     - Agrees. No beat is taken or offered while the logic is in reset, ``cmd_ready`` and ``rec_ready`` return
       3 cycles after ``rst_n`` rises, and every later block is exact.
     - ``reset_early``, ``reset_search``, ``reset_late``
   * - 28
     - Bi-prediction through the shared filters. The window and the across-line phases follow list 1's beat
       flag copies, and history, accumulators and counts are kept per list while the segments of both lists
       interleave.
     - Agrees.
     - Every review run with bi-predicted blocks
   * - 29
     - Buffer handoff. The sequencer's registered copies of the band and template status see a release before
       the next block can use them. With ``finish`` in cycle t, the next block is taken in t + 2 at the
       earliest and its status is first used in t + 3.
     - Agrees, with one cycle of margin. A result handshake one cycle shorter would let a search start on a
       stale status.
     - Traced by hand only
   * - 30
     - Templates of blocks at CTU columns and rows 240 to 255, which wrap at 256 in the edge memories.
     - Agrees.
     - ``edge``

The review runs below are those of ``tests/review/run_review.sh`` at this commit. Cycles count the whole run,
including the initial reset and 200 cycles of drain.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 10 10 12

   * - Run
     - Contents
     - Result beats
     - Position costs
     - Cycles
     - Arbitration
   * - ``edge``
     - 20 bi-predicted blocks next to both ends of the range, 6 blocks at the CTU's edges, 5 of whose
       templates wrap
     - 52
     - 1,145
     - 6,094
     - fails
   * - ``phases``
     - 48 blocks, truths at every fraction pair, weights 0, 4 and 15
     - 96
     - 2,411
     - 9,919
     - fails
   * - ``ranges``
     - 32 blocks of 8x8 and 32x32, every ``rounds`` and ``finest`` code
     - 64
     - 1,160
     - 8,210
     - fails
   * - ``ties``
     - 86 blocks on flat bands and four-level pictures, 335 equal costs
     - 172
     - 4,231
     - 20,042
     - fails
   * - ``stream``
     - 24 mixed blocks with band errors and configurations, no stalls
     - 48
     - 324
     - 1,982
     - fails
   * - ``stream_stall40``
     - as ``stream``, 40% stalls
     - 48
     - 324
     - 2,168
     - fails
   * - ``stream_stall75``
     - as ``stream``, 75% stalls
     - 48
     - 324
     - 3,546
     - passes
   * - ``stream_held``
     - as ``stream``, result port held 1,500 cycles
     - 48
     - 324
     - 3,303
     - fails
   * - ``reset_early``, ``reset_search``, ``reset_late``
     - 6 blocks, a reset, 6 more blocks
     - 12 each
     - 78 each
     - 755, 980, 1,044
     - fails

Every run's results, position counts, costs and port checks pass. Each fault below is applied to a copy of the
RTL by ``tests/review/mutants.sh``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Fault
     - Change
     - Outcome
   * - ``tie_equal``
     - ``cost <= best_cost`` in ``tmr_list_search``
     - caught in ``ties`` at the 10th position of the first list search
   * - ``range_high``
     - 32,768 for 32,767 in ``room_up``
     - caught in ``edge`` at the 3rd position
   * - ``phase_swap``
     - along-line phases 1 and 3 exchanged
     - caught in ``phases`` at the 23rd position
   * - ``revisit_off``
     - no revisit mask in the second diamond
     - caught in ``ranges`` by the position count, with no result changed
   * - ``arbiter_swap``
     - ``winner = ~favour``, the rule of the specification's former sentence
     - caught by the arbitration check; results pass, cycles 6,480 for 6,094 (``edge``), 10,519 for 9,919 (``phases``), 8,524 for 8,210
       (``ranges``), 20,898 for 20,042 (``ties``), 2,020 for 1,982 (``stream``)

The project bench was run through sign-off (``signoff run --only bench``) on this branch, with the equal-cost
blocks in ``vectors``. All 15 items passed, and ``vectors`` checked 17 blocks where it had checked 9. The run
measured 233.4 cycles per block (``workload``) and a latency of 250 cycles (``latency``), the figures of the
Cycle budget section. The same twelve runs also pass in iverilog 13.

Left unchecked: the five fraction pairs that the search never visits, the Cycle budget's split of the 250
cycles (only the total was seen, in the project bench's ``latency`` run), the review cases in Verilator, and
the unknown data that the line -1 read returns in a gate-level simulation. The review bench's own reading of
the rules was not compared with the reference model beyond the results both produce.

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
