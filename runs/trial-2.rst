trial-2: logic and gate-level checks of the select copies
=========================================================

The RTL of 679dc62 adds registers named ``*_copy`` and a ``setattr -set keep`` step to synthesis (grt-6). This run
took ``signoff run --only gatesim,size,equiv,rtl,structure,crossings`` over its synthesized netlist and grt-6's
global-route database, with a copy of the configuration whose ``[files]`` named them, at 2 jobs, beside drt-3.
Every check passed::

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  crossings    5 of 5 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  gatesim      22 of 22 items passed, 403 s
   PASS  rtl          7 of 7 items passed, 1134 s
   figures: synth_cells=73799

So every copy keeps its register's name and next state in the netlist, and the bench passes on both netlists.
The branch that this ran on did not yet have the bench's capture run, so gatesim ran 11 bench runs, not 12.
The same RTL passed the bench at RTL level (``--only design,bench``, 14 of 14 items, 233.4 cycles per block,
latency 250).
