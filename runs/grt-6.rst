grt-6: copies of the high-fanout selects, from synthesis to global route
========================================================================

grt-4 and grt-5 missed setup on paths that start at four registers, each with hundreds of loads reached through
six to eight levels of fan-out buffers (grt-5). This run takes the RTL of 679dc62, which gives each of them copies
near its loads, with grt-5's clock tree clusters of 20 um, from synthesis to global route at 8 threads, beside
drt-3:

===================================  =======================================  ======
Register                             Copies                                   Loads
                                                                              a copy
===================================  =======================================  ======
``pair_beat`` of the second front    9: one for each of the 5 SAD window      152
end (the SAD's list select)          lines, one for each half row of
                                     across-line filters
``b_along_phase``                    4: one for each half row of along-line   8
                                     filters                                  filters
``d_template_buffer``                4: one for each quarter of the template  64 bits
                                     word
front ends' ``held_buffer`` and      4 each: one for each quarter of a line   64 bits
``held_odd``
===================================  =======================================  ======

Synthesis keeps the registers named ``*_copy``, which its generic passes would otherwise merge (``setattr -set
keep`` on their drivers before ``synth``). The netlist has 73,799 cells; the bench passed all 14 items at 233.4
cycles per block and a latency of 250 cycles, as before.

=====================================  ==========  ==========  ============  ===========
Figure, at SS for setup, FF for hold   placement   cts         after GRT     grt end
                                       (ideal)     (placement  (route
                                                   parasitics) parasitics)
=====================================  ==========  ==========  ============  ===========
setup WNS (ps)                         -4.9        -0.3        -257.9        -19.6
setup TNS (ps)                         -28         -1          -58,920       -290
hold WNS (ps)                          24.1 (SS)               -22.3         -22.3
hold TNS (ps)                                                  -72           -70
slew violations                                                5,658         63
=====================================  ==========  ==========  ============  ===========

Against grt-4 at the end of global route: setup WNS -19.6 ps (was -70.4), TNS -0.3 ns (was -29.3), hold -22.3 ps
(was -43.0). Global routing ended with no overflow and 1,106,757 um of wire (grt-4: 1,243,778). Stage times:
placement 4 minutes (was 12), tree 7, cts 3 (was 9), grt 28 (was 77). Hold repair inserted 931 buffers on
placement parasitics.

The worst setup paths now run from ``u_sequencer.width[1]_reg`` to the address pins of the band memory
``u_front_end0.u_band_buffer1_bank0`` (-19.6 ps), and from a template buffer select copy to the SAD's
``difference`` registers (-14.6 ps). The worst hold slack at FF is -22.3 ps; the worst path in the stage's hold
report, which lists the ten worst endpoints, is a scan path, ``u_front_end1.data[0][137]_reg`` to
``data[0][160]_reg`` (-18.0 ps). Which check gives the -22.3 ps has not been read.

What follows: detailed routing of this database, then the ECO stage with hold repair on the routed parasitics.
