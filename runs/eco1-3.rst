eco1-3: ECO 1 with the touched nets routed around held wires
==============================================================

The second attempt at the goal ``nets_rerouted`` (320). In eco1-2 the router's stock schedule on the whole
database rerouted 113 nets that the edit had not touched, 39 of them clock nets, while it cleared the markers of
its first passes, and the goal was missed with 341 nets. eco1-1 had found why that route took 37 minutes for so
few nets: each pass builds its windows over the whole die and loads every net into them. Both come from the
router treating every wire of the database as its own to move. This attempt routed the touched nets with every
other net held as a fixed shape. It missed the goal too, for the reasons below, and the stage keeps the stock
route by default (``ECO1_ROUTE = stock``); ``ECO1_ROUTE = held`` runs this attempt's route.

The held route
--------------

The route step writes the edited database as DEF, and ``scripts/hold_nets.py hold`` moves every routed net that
the edit did not touch into SPECIALNETS, each wire and via as a special wire of the same shape (a special path
ends flush with its points, so each segment carries the extensions of its two ends, and each patch becomes a
path of its own width). A session of its own (``flow/eco1_route.tcl``) reads that DEF from the LEF files, takes
the guides that the edit step's incremental global route left in the database, and runs the stock
``detailed_route`` on the listed nets alone. The routed nets' wires are copied into the database with
OpenROAD's wire encoder, and ``hold_nets.py check`` compares the database's DEF with the route's and the edited
one's: each routed net must have the route's wiring and every other net its old wiring. That check was seen to
fail on a DEF with one point of a routed net moved and on one with a point of a held net moved;
``tests/hold_nets/test_hold_nets.py`` (in CI) holds those cases, a lost net, the held shapes of a small DEF and
the blockage of a rule net.

A held clock net is special and has no rule, and a first route on eco1-2's edit put new wires at the default
spacing from the clock tree's rule wires in 24 places (a scan of the result against the non-taper segments of
the 40 rule nets, with a script in a scratch folder, not kept; the same scan found none in eco1-2).
``hold_nets.py`` therefore writes a routing blockage over each such segment, wider on each side by the rule's
spacing less the default, and the scan then found no place closer than the rule.

First run: held route alone
---------------------------

``make -j2 signoff-eco1 eco1-views`` at b207c69 on the build of signoff-6 ran the whole stage::

   eco1: hold: 82441 nets held as special wires, 326 blockages keep the spacing of non-default rules, 228 listed nets to route, 1 other nets without wires
   eco1: route attempt 1: 228 nets, 3 markers left, 3 held nets in them (_004451_, _033034_, _038295_), router peak memory 9.7 GB
   eco1: route attempt 2: 231 nets, 0 markers left, 0 held nets in them, router peak memory 6.6 GB
   eco1: route: 231 nets routed (228 touched by the edit, 3 held nets freed), 0 DRC markers left, in 2 attempts

The route took 944 s instead of 2,226 s, each whole-die pass about a minute instead of 14, and the stage 37.5
minutes (margin 487 s, edit 42 s, route 944 s, report 433 s, swap 345 s). The sign-off command then counted 247
nets rerouted, within the goal, but failed three checks::

   FAIL  lvs          6 of 7 items passed
           fail shorts: 19 shorts: _004250_ to _012736_ to _032961_ to _034010_, _034092_ to _065890_ to the inside of u_command.headers[2][37]_reg, ...
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 23 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  routing      3 of 7 items passed
           fail rules/Corner_Spacing/M2: 15, rules/Corner_Spacing/M3: 36, rules/Short/M2: 40, shorts: 15
   SIGNOFF FAIL agartala_tmr_eco1 (not signed off): 28 passed; failed: routing, drc, lvs

Every one of the routing check's 91 violations had a held net on one side, 76 held nets in all: 26 against a
new cell's shapes (the new scan flops have M2 in their pins and obstructions, and held wires ran over them) and
65 against a routed net's wire or pin. The router does not report a rule between two fixed shapes, and it did not keep the
corner spacing (20 nm on M2 and M3) to a special wire. Timing and the own checks passed: setup 10.7 ps, hold
3.6 ps, worst slew 303.1 ps, port skew 39.6 ps, drop 1.93%.

Second run: held route with a check after each attempt
--------------------------------------------------------

The route step then copied each attempt's result into the database and ran the router's own check
(``drt::check_drc``) with every net regular again, inside a box around the route's guides and the new cells,
against the same check of 1.0's routed database (77 markers there). The held nets in markers that 1.0 does not
have joined the list for the next attempt. ``ECO_STEP=route`` at e6648f1 on the same edit::

   eco1: route attempt 1: 228 nets, 3 markers left by the router, 90 more than 1.0 in the check, 73 held nets in them
   eco1: route attempt 2: 301 nets, 0 markers left by the router, 23 more than 1.0 in the check, 19 held nets in them
   eco1: route attempt 3: 320 nets, 0 markers left by the router, 27 more than 1.0 in the check, 9 held nets in them
   eco1: route attempt 4: 329 nets, 0 markers left by the router, 14 more than 1.0 in the check, 5 held nets in them
   eco1: route attempt 5: 334 nets, 0 markers left by the router, 14 more than 1.0 in the check, 6 held nets in them
   eco1: route: 334 nets routed (228 touched by the edit, 106 held nets freed), 0 router markers and 14 check markers more than 1.0's left, in 5 attempts
   eco1 route: 3393 s, peak memory 0.60 GB, 14 threads

The check found what the sign-off had found (corner spacing and shorts on M2 and M3 between held and routed
shapes, and held wires over the new flops), and each rerouted neighbour brought a few more of the same to its
own held neighbours. After five attempts the list was at 334 nets against the goal of 320, with 14 markers still
left, and the route had taken 57 minutes (the router's own peak 8 to 10 GB), so it no longer saved time either.
This result was not signed off: the route did not end clean, and its count was already over the goal and over
eco1-2's.

Cause and what follows
----------------------

The touched nets are 228 of the 320, and the rest of the goal is what the route may move around them. Two
things move neighbours whichever router schedule is used: new cells whose M1 and M2 shapes sit under existing
wires (50 untouched nets come within 25 nm of the 112 new cells' pin and obstruction shapes, by a scan of the
edited DEF with a script in a scratch folder, not kept), and the corner and end-of-line spacings of the wires
that reach the new pins. Holding the neighbours only hid both from the router.

The stage keeps the stock route as its default (``ECO1_ROUTE = stock``). The route step, now a procedure of the
same commands, ran once more with it on the same edit (``ECO_STEP=route`` at c555e0c, 12 threads, beside CI):
the markers of its passes were 731, 150, 126, 17 and 0, as in eco1-2, in 3,285 s (34.6 GB). A comparison of its
DEF with the edited one found 99 untouched nets with changed wires, 39 of them clock nets, as in eco1-2, and 32
of the 99 are among the 50 nets near the new cells. A third attempt has to place the new cells where no wire
lies over their shapes, so that the edit itself leaves fewer conflicts; that was not tried.
