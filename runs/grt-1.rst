grt-1: global route clean, hold repair on route parasitics too slow
=====================================================================

This run took cts-1's database through the global route stage of cb334f7, with hold repair after setup repair,
both on global-route parasitics and with SS and FF loaded. It was stopped during hold repair, and the stage was
changed.

Congestion
----------

A scratch global route of the tree database with the first layer adjustments (M2 0.45, M3 0.3, M4 to M7 0.15)
left 4,016 overflow after two extra iterations, 1,352 of it on M4 and 2,243 on M6. The report put it on the
horizontal layers over and beside the band memory clusters, on the memories' read data nets::

   violation type: Horizontal congestion
   srcs: net:u_front_end0.u_band_buffer0_bank0.read_data\[114\] ...
   comment: capacity:7 usage:8 overflow:1
   bbox = (86.6400, 136.2300) - (87.2100, 136.8000)

The macros block M1 to M4, so over them only M6 runs horizontally, and each fakeram7_64x256 has 518 signal pins
on one edge. The adjustments on M4 to M7 were cut to 0.05 (M2 0.35, M3 0.2), which keep their tracks for those
buses. The global route then ended with no overflow after ten extra iterations::

   Total          6947249       1878222           27.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1239524 um

The first run of this stage also stopped in the report after routing, with a segmentation fault in OpenSTA's
fanout check (``sta::CheckFanouts::check``). The SDC sets no fanout limit, so the report no longer counts fanout.

Timing
------

================================  ==========  ===========  ==============
Figure at SS, route parasitics    after GRT   after slew   after setup
                                              repair       repair (25%)
================================  ==========  ===========  ==============
setup WNS (ps)                    -252.6      -253.9       -24.5
setup TNS (ps)                    -89,600     -103,685     -3,445
violating endpoints                           2,294        460
hold WNS at FF (ps)               -69.5                    -83.1
================================  ==========  ===========  ==============

The worst path before repair ran from a front end's buffer status register to the SAD array's pair registers,
through a BUFx2 driving 40 fF and an OA21x2 driving 32 fF (slews of 169 and 269 ps). Setup repair took 22
minutes. Hold repair then found 3,854 violating endpoints, most of them scan inputs, and printed no progress in
48 minutes on one thread. In a trial on placement parasitics, hold repair of 3,761 endpoints took 4 minutes, so
the stage now repairs hold on placement parasitics before routing.

Not run: detailed route, extraction, sign-off.
