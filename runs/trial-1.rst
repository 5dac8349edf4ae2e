trial-1: logic and gate-level checks before the routed database
================================================================

These runs took ``signoff run --only`` over the checks that need no routed database, on a copy of the
configuration whose ``[files]`` named an earlier netlist and database in place of the final ones. They judged
the synthesis and the scan insertion ahead of the long layout runs.

Netlist of 89ea1a8's flow (cts-1's database), ``--only size,equiv,rtl,structure,crossings,placement,macros,grid,gatesim``,
7 minutes at 2 jobs. Size, equiv, structure, placement, macros and grid passed. Three checks failed::

   ERROR gatesim      0 of 2 items passed, 78 s
           error synth/build: the synth netlist lacks the RTL's ports cmd_data, ref_data, rec_data, res_data, scan_in and 1 more
   FAIL  crossings    5 of 6 items passed, 191 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  rtl          5 of 6 items passed, 402 s
           fail registers: 1367 of 10552 registers' next states differ from the RTL: u_sad.across_carry[0][100], ...

Diagnosis:

- gatesim: synthesis split every bus port into one-bit ports (``splitnets -ports``), which the bench cannot bind.
- crossings: the shift and capture modes hold ``rst_n`` by case analysis, so the entry for those modes matched
  no crossing.
- rtl: read_slang turns the unpacked arrays of the SAD array into memories, and the generic memory passes of
  Yosys repacked two of them before mapping them to flops. They dropped the constant lowest carry bit of each
  ``across_carry`` lane and widened ``difference`` by 16, so a flop named after one RTL bit held another
  (``u_sad.across_carry[0][100]_reg`` holds RTL bit 107). The registers downstream of them failed too. The netlist
  itself had passed the bench's workload run at gate level, and equiv against the synthesized netlist.

Changes tried: a synthesis that keeps the bus ports and maps the unpacked arrays to flops before generic
synthesis, with scan scripts and a scan shift bench that read bus ports; and a reset crossing entry for the
functional mode only. The crossing entry went into the configuration at once. The synthesis change needs the
layout run again from synthesis, and the routed run drt-2 still uses the earlier synthesis.

New synthesized netlist, and its floorplan database as the final netlist, ``--only rtl,gatesim``:

- gatesim passed all 22 items: every bench run on both netlists from three random starts and from all ones
  (5 minutes).
- rtl left 28 registers different, all behind the two low bits of ``high_x`` and ``high_y`` in the sequencer.
  The RTL loads these only with 31 or with 32767 minus a multiple of 4, so the bits are 1 after the first load
  and have no reset, and synthesis replaces them with constants. With those eight bits listed under
  ``[[retimed]]``, rtl passed (13 minutes); 119 of 34,166 compare points rest on the random runs.

The new synthesis has 10,307 flops against 10,313 and 73,557 cells against 73,853. At placement its worst setup
slack was -96.4 ps (TNS -1.9 ns) against -11.3 ps, on a new path from ``u_front_end0.held_buffer_reg`` through a
BUFx2 fan-out chain to the top's ``pair_first`` and ``pair_second`` registers, which the later repair stages take up.

Not run here: the layout, timing, power and deck checks, which need the routed database.
