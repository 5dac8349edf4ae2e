eco-5: a second ECO round on eco-4's routed database
====================================================

This run tries the ECO stage's second round (flow at a6beabd: hold buffers kept out of design-rule and setup
repair, round 2 reading the database that round 1 routed) on eco-4's result. Round 1 of eco-4 had run with the
older repair, so the run repeats only round 2's steps, with the stage's own commands and settings, at 14
threads.

The extract step took 75 s (0.74 GB). The repair session's figures before repair equal eco-4's extracted
report in every scene (setup -52.3 ps at SS with 78 endpoints, hold 4.4 ps worst). ``repair_design`` then
resized two instances for the slew and capacitance misses, and setup repair began at -48.4 ps with 71
endpoints, the worst now at ``pair_second[205]`` (which instances were resized was not looked at). It stopped in its first pass::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -48.407 |  -107.5 |  -871.7 |  71 | pair_second\[205\]_reg/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_083626_/Y' and net '_026936_' at grid
   (183255, 131955): found route to 2 pins, expected 12

repair_timing estimates a changed net from the incremental global route, and the global route that the session
rebuilt from eco-4's database reached only 2 of this net's 12 pins. Round 1 on drt-5's database met no such
net. The cause in the router's state was not traced.

The flow's default is now one round (``ECO_ROUNDS = 1``), which keeps the hold buffers out of design-rule and
setup repair; two rounds stay available for a later fix. Not run: a first round with the new repair on drt-5,
the reroute and the report of this round.
