cts-2: a port buffer and BUFx16f on the clock tree
==================================================

This run repeats grt-7 (flow at 594f39e, RTL 679dc62) from the tree stage, at 4 threads, with three changes to
the clock tree stages: a BUFx24 beside the ``clk`` port, BUFx16f as the builder's buffer, and the M5 clock
wire estimate in the setup repair after the tree. The placement is grt-7's. A second trial (E1) had the port
buffer alone. Every clock figure below comes from ``scripts/clock_tree.sh``, on the stage's database with
placement estimates (clock wire at M5) after cts, and with estimates from the route guides after global routing.

Cause
-----

grt-7's tree, measured on its global route, put the registers between 406.9 and 514.8 ps at SS, a skew of
107.9 ps. Four things in the flow made it so:

- The ``clk`` port is on the west edge at y = 41.5 um, and the builder's root buffer sits at (99.7, 72.9) um.
  The 100 um of wire between them, and the first delay buffer of the ungated registers, hung on the port's own
  driver, which gave the root 150 ps of slew and took 40 to 60 ps at SS.
- The builder's BUFx12 trunk and BUFx8 leaves give the SAD array's 4,958 registers five or six levels
  (``Path depth 5 - 6``, ``Average sink wire length 133.93 um``), and every other unit is padded to match.
- The tree stage estimates clock wire at M5 (19 ohm/um), but the setup repair in cts used the kit's 51 ohm/um,
  so it repaired against a different skew than the tree was balanced for.
- On the route guides, the front ends' trunks come out slower than estimated. Their latest leaf buffers moved
  from 455.9 to 509.9 ps (``u_front_end1``) and from 460.3 to 495.4 ps (``u_front_end0``), while the SAD array's
  moved by 23 ps. The leaf nets themselves are not the cause: their wire adds 1 to 8 ps, with at most 48.5 ps of
  slew at SS.

The clock pins meet the 60 ps slew limit at TT in grt-7 (48.4 ps at ``u_template.u_above.u_macro/rclk``). The
308 ps of signoff-1 came from drt-3, whose tree had clusters of 50 um (grt-4), and is not repeated here.

Fix
---

The tree stage now puts a BUFx24 (``CTS_PORT_BUFFER``) beside the port pin and moves the port's loads onto it,
and builds with BUFx16f (``CTS_ROOT_BUFFER``, ``CTS_BUFFERS``). The builder then uses BUFx16f for all 535 leaf
buffers, 121 trunk buffers and 23 delay buffers. The cts stage estimates clock wire at M5, as the tree stage
does. The tree stage's own lines::

   Clock tree: port buffer BUFx24_ASAP7_75t_L drives 2 loads
   Clock tree: registers' mean arrival 387.8 ps at SS, 244.9 ps at FF
   Clock tree: u_gate_template.u_cell on delaynet_5_clk, registers at 400.1 ps at SS, 249.0 ps at FF
   Clock tree: registers at 359.2 to 435.8 ps, mean 395.5 ps

The port buffer alone (E1) gained little at cts, 470.1 ps latest and 94.8 ps of skew at SS. It left the clock pin
of ``u_gate_front_end0.u_cell`` at 60.7 ps at TT, on ``delaynet_3_clk``, which also drives the long tap wire of
the front end's macros. BUFx16f took 39 ps off the latest arrival and 20 ps off the skew at SS.

Results
-------

=============================================  ===============  ===============  ===============
Figure                                         grt-7            E1, port buffer  cts-2
=============================================  ===============  ===============  ===============
After cts, placement estimates
latest register at SS (ps)                     478.3            470.1            431.2
skew at SS / TT / FF (ps)                      90.9/66.2/53.8   94.8/65.5/51.3   74.9/52.3/40.5
worst clock pin slew at TT (ps)                46.2             60.7             46.2
setup WNS / TNS at SS (ps)                     -7.4 / -62       -3.2 / -24       -4.1 / -24
After global routing, route guides
latest register at SS (ps)                     514.8            492.5            470.1
skew at SS / TT / FF (ps)                      107.9/83.4/73.0  96.8/77.7/67.4   93.8/83.3/79.0
worst clock pin slew at TT (ps)                48.4             69.7             48.4
setup WNS / TNS at SS (ps)                     -22.0 / -1,675   -15.5 / -172     -9.1 / -114
hold WNS / TNS at FF (ps)                      -63.4 / -232     -23.6 / -54      -29.3 / -234
=============================================  ===============  ===============  ===============

grt-7's cts figures were timed with clock wire at 51 ohm/um, E1's and cts-2's at M5. The clock figures are for
the func mode. cts-2's cts database was also measured in capture and shift, with the same
figures as in func. Global routing ended with no overflow and 1,093,307 um of wire (grt-7: 1,084,673), in
33 minutes at 4 threads.

On the route guides the gain shrinks. The latest register is 45 ps earlier than in grt-7, and the skew is
14 ps lower at SS, the same at TT and 6 ps higher at FF. The first front end's own skew grew from 60.5 to
81.7 ps at SS. Three of its leaf buffers (``clkbuf_leaf_59_clk_front_end1`` to ``clkbuf_leaf_61_clk_front_end1``)
get 192 ps of slew from the trunk net that drives them, and its macros' group buffer input gets 302 ps from its
tap wire. Setup and the
worst hold path at the end of global routing are better than grt-7's, and the hold TNS is 2 ps worse.

The macros' lead on the registers' mean moved with the tree. On the route guides in func it is 33 to 35 ps at SS
and 15 to 16 ps at FF for the first front end, 5 ps and -21 ps for the second, 54 ps and 43 ps for the SAD
array's template memories, and 26 to 29 ps and 31 to 33 ps for the template builder's (grt-7: 77 to 79 ps and
32 to 33 ps, 31 to 32 ps and -11 ps, 28 to 29 ps and 15 to 16 ps, 8 to 11 ps and -3 to -1 ps). The second front
end's memories thus come 21 ps after its writers at FF, and their inputs need more hold buffers.

E1 was also routed (1,088,137 um of wire). It holds better than cts-2 (-54 ps of hold TNS), but its front end
gate's clock pin reaches 69.7 ps at TT, over the limit, and its latest register is 22 ps later, so cts-2's
settings are the ones committed.

Units
-----

The units with port registers are not yet centred on the registers' mean. At cts, in func at SS::

   u_gate_command.u_cell     +25.3 ps     u_gate_result.u_cell      +24.1 ps
   u_gate_template.u_cell    +35.4 ps     u_gate_writer.u_cell       -9.3 ps

The gate move had left ``u_template`` 12.3 ps after the mean (the log line above), so about 23 ps came from the
steps after it: the macro group buffers tapped on the same delay chains, the scan enable tree and the
legalization. Which of these it was is not traced. The template registers still end within 42 ps of the mean
(35.4 ps plus half of their 6.6 ps skew), but the specification's target of 10 ps is missed for all four units.
Moving the gates again after the macro taps is the next step.

Checks of the check
-------------------

The clock check now reports the slew at every clock pin of a register, clock gate or macro, at every corner and
mode, and fails on any pin over 60 ps at TT. Run on E1's cts database it failed on that database's own
60.7 ps pin. Run on the same database with ``--slew-limit 20``, it failed with ``4932 of 10364 clock pins at TT
func are over the clock pin slew limit of 20 ps, worst 60.7 ps at u_gate_front_end0.u_cell/CLK`` and exit
status 1.

Not run or unchecked
--------------------

The tree stage of cts-2 was run a second time from the committed settings, at 8 threads, and gave a database
with the same content.

Detailed routing, extraction and the sign-off command were not run, so the port skew and clock slew items of
signoff-1 are not judged on this tree. BUFx16f adds clock power, and the idle power check was not run.
