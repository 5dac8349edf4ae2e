drt-1: detailed route stops on pins without an access point
============================================================

This run started detailed routing of grt-2's database with the flow of c812234. The first attempt stopped at
once, because this OpenROAD no longer takes the routing layers as options of ``detailed_route`` (DRT-0509); the
stage now sets them with ``set_routing_layers``. The second attempt stopped during pin access, within three
minutes::

   [ERROR DRT-0073] No access point for u_template.u_above.u_macro/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for u_sad.u_template_buffer1.u_macro/rd_out[0] (fakeram7_64x256).

Nine such errors named the lowest read data pin of every memory. The memories' M4 pins sit at 0.048 um pitch
with their centres 0.060 um above the macro's origin, and the M4 tracks lie at 0.012 um plus multiples of
0.048 um. The floorplan put each macro's origin on a track, which left every pin's centre 12 nm off its track.
A query of the placed database counted 5,630 macro signal pins off the M4 tracks. The router reached the others
from off-track points, but not the lowest pin, next to the macro's corner.

The floorplan now snaps each memory so that the centre of its first M4 signal pin lies on a track, and the
layout check now fails on any macro signal pin whose centre is off the tracks. On the new floorplan the same
query counts no pin off the tracks. The placement, clock tree and global route must be run again from the new
floorplan, and this was not done in this run.

Not run: detailed route, ECO, fill, GDS, sign-off.
