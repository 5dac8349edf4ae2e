grt-13: memories clocked after their drivers
============================================

grt-12 ended at -61.3 ps on five endpoints, all from ``u_front_end0.segment[0]_reg`` into address pins of the
first front end's band memories. The path report shows where the time goes::

   441.7 ^ clkbuf_leaf_1_clk_front_end0/Y (BUFx16f_ASAP7_75t_L)
   444.3 ^ u_front_end0.segment[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
  1014.6 ^ _089091_/Y (AOI21x1_ASAP7_75t_SL)
  1054.9 ^ wire522/Y (BUFx10_ASAP7_75t_SL)
  1155.6 ^ u_front_end0.u_band_buffer0_bank0.u_macro/addr_in[4] (fakeram7_64x256)
  1163.7 ^ u_front_end0.u_band_buffer0_bank0.u_macro/clk (fakeram7_64x256)
   -50.0 1094.3   library setup time
   -61.3   slack (VIOLATED)

The register is clocked on the gated front end branch at 444 ps, and the memory at 322 ps. The tree stage tapped
every macro group 40 ps ahead of the mean clock of the registers that drive it, a choice made when the read
paths out of the memories were the critical ones. Since grt-10 every line of read data goes into a register
first, and on grt-12's placement the read paths out of the memories keep 158 ps at SS (placement parasitics),
while the address arithmetic still crosses the memory cluster on a 100 ps wire. The memories can therefore
be clocked late.

Two offsets were built side by side from grt-12's placement (the tree, cts and global route stages at 8 threads,
in build folders of their own): the memories at the drivers' mean (``CTS_MACRO_LEAD_PS = 0``) and 40 ps after it
(``-40``). Nothing else changed.

==============================  ============  ============  ============
Figure at global route end      grt-12 (+40)  offset 0      grt-13 (-40)
==============================  ============  ============  ============
setup WNS at SS (scaled est.)   -61.3 ps      -3.0 ps       -0.2 ps
setup TNS at SS                 -170 ps       -3 ps         -0 ps
failing setup endpoints         5             1             1
worst endpoint                  band memory   band memory   SAD across sum
hold WNS (flow session)         5.0 ps        5.0 ps        5.7 ps
hold buffers in the design      3,709         4,054         4,396
slew / capacitance violations   8 / 0         5 / 0         5 / 0
overflow                        0             0             0
wire                            940,692 um    943,983 um    951,838 um
read paths out of the memories  158.5 ps      -             110.6 ps
registers, earliest to latest   326.0-420.5   330.3-418.7   326.0-414.4
tree, cts, global route time    387, 87,      440, 75,      437, 80,
                                1,411 s       1,433 s       1,504 s
==============================  ============  ============  ============

The memory groups were tapped at 420.6 ps (front end 0), 415.6 ps (front end 1), 473.1 ps (SAD array) and
428.2 ps (template) at SS in grt-13, against 339.1, 371.4, 345.6 and 362.3 ps in grt-12. With the memories at
the mean, the worst endpoint was still ``segment[0]`` into a band memory address, so 40 ps was not enough
there. At -40 ps it moved to the SAD array's sums, a class that the ECO stage repairs on the routed database::

   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   final |  0 | 14 | 7 | 0 | 3 | +0.0% | -0.217 | -0.2 | -0.2 | 1 | u_sad.across_sum\[0\]\[146\]_reg/D

The port units' branches came out within 9 ps of the registers' mean at the tree stage (command 379.8, result
375.9, template 388.7, writer 377.3 ps against a mean of 385.4 ps). The read path figure is OpenSTA at SS on
placement parasitics over every path out of a memory (grt-13's 110.6 ps ends at
``u_front_end1.line_second[108]_reg``). The cost is about 690 hold buffers and 11,000 um of wire, with no
overflow. grt-13 became the flow at 6939c08 and the database of the next detailed route.

Not run on these databases: the clock tree check, the per-mode hold report and the port register measurement.
