place-1: first placement of the full design
===========================================

The first full-size run took the RTL through synthesis (73,898 cells, 10,306 flip-flops), the floorplan of
285 by 190 um, the power grid and placement at 8 threads in 23 minutes.

::

   setup WNS -63.9 ps, TNS -18710 ps at SS (period 842 ps)
   hold WNS 26.1 ps at SS, ideal clocks
   cells 76306, cell area 10230 um2, utilization 51.8%
   LVT 12625, RVT 53638, SLVT 10043 (13.2%)

Every one of the 20 worst paths ran from a search register of list 0 (``u_search.low_y``) into the result
register (``u_result.cost0``, ``cost1`` and ``res_data``). The sequencer offered the result in the cycle of the
block's last compare, so the 17-bit compare, the best-cost select and the result port's capture formed one path.

The result is now offered from the best registers one cycle after the last compare. The bench's latency run
measured 249 cycles before and after the change.

===================  ========  ========
Figure               place-1   place-2
===================  ========  ========
setup WNS (ps)       -63.9     -48.7
setup TNS (ps)       -18,710   -5,170
hold WNS (ps)        26.1      26.0
===================  ========  ========
