Interface
=========

Agartala-TMR takes block commands on its command port, the reference band of each list on the reference port
and the reconstructed picture edges on the edge port, and returns one result for every block command on the
result port. Every port is a valid/ready channel on the rising edge of ``clk``. A beat is transferred in a cycle
in which both valid and ready are high. Once you raise a valid, you must hold it and the data until the beat is
taken. The unit never makes a ready depend combinationally on a valid. Raise valid without waiting for ready,
because an idle command or edge port raises its ready only in the cycle after it sees valid.

All vectors are two's complement in quarter samples. Samples are 8-bit luma. Sample ``i`` of a multi-sample
word sits in bits ``8i+7`` to ``8i``.

Ports
-----

============  =====  =====  ===================================================================
Port          Width  Dir    Use
============  =====  =====  ===================================================================
clk           1      in     core clock, 842 ps in operation, 5 ns in scan shift
rst_n         1      in     reset, active low, synchronized inside the unit
cmd_valid     1      in     command beat offered
cmd_ready     1      out    command beat taken
cmd_data      64     in     command packet beat
ref_valid     1      in     reference line offered
ref_ready     1      out    reference line taken
ref_data      256    in     one reference line of 32 samples
ref_last      1      in     last line of one list's band
rec_valid     1      in     edge beat offered
rec_ready     1      out    edge beat taken
rec_data      64     in     edge packet beat, 8 samples for data beats
rec_last      1      in     last beat of an edge packet
res_valid     1      out    result beat offered
res_ready     1      in     result beat taken
res_data      64     out    result beat
scan_en       1      in     scan shift enable, also the clock gates' test enable
scan_mode     1      in     test mode, which takes the reset straight from ``rst_n``
scan_in       16     in     scan chain inputs
scan_out      16     out    scan chain outputs
============  =====  =====  ===================================================================

Hold ``scan_en`` and ``scan_mode`` low in operation.

Command port
------------

Each packet starts with a header beat whose bits 63 to 60 give its kind.

=====  =====================  =====  ======================================================
Kind   Packet                 Beats  Effect
=====  =====================  =====  ======================================================
1      block command          2      queues one block, answered by one result
2      configuration          1      sets the search registers for the commands that follow
other  unknown                1      taken and ignored
=====  =====================  =====  ======================================================

Block command, beat 0:

=======  ===========  ==================================================================
Bits     Field        Meaning
=======  ===========  ==================================================================
63:60    kind         1
59:52    tag          bits 7:0 of the tag
51:48    tag          bits 11:8 of the tag
47:40    x            block column in the CTU, in samples; bits 42:40 are ignored
39:32    y            block row in the CTU, in samples; bits 34:32 are ignored
31:30    width        0 for 8, 1 for 16, 2 for 32 samples; 3 is taken as 32
29:28    height       coded as width
27       use0         the block uses list 0
26       use1         the block uses list 1
25       above        the template rows above the block are available
24       left         the template columns left of the block are available
=======  ===========  ==================================================================

Bits 23 to 0 are reserved. Write them as zero. The unit ignores them.

The tag has 12 bits. The unit returns it unchanged in beat 1 of the block's result and does not otherwise use it.

Block command, beat 1:

=======  ===========  ========================================
Bits     Field        Meaning
=======  ===========  ========================================
15:0     vector0_x    initial vector of list 0, horizontal
31:16    vector0_y    initial vector of list 0, vertical
47:32    vector1_x    initial vector of list 1, horizontal
63:48    vector1_y    initial vector of list 1, vertical
=======  ===========  ========================================

A block is searched when it uses at least one list and at least one template part is available. Only a
searched block has a template point on the edge port and bands on the reference port. Every other block is
answered with its vectors unchanged.

Configuration, one beat:

=======  ===========  =====  ==========================================================
Bits     Field        Reset  Meaning
=======  ===========  =====  ==========================================================
63:60    kind         \      2
3:0      weight       4      weight of the vector-distance term, 0 to 15
5:4      rounds       2      diamond rounds, 0 to 2; 3 is taken as 2
7:6      finest       2      finest cross step: 0 integer, 1 half, 2 quarter; 3 is taken as 2
=======  ===========  =====  ==========================================================

The other bits are reserved. A configuration packet applies to every block command taken after it. A block that
was taken before it keeps the values that were in force when its header was taken.

A block command is taken with its second beat. The unit queues up to four block commands. ``cmd_ready`` is low
while the queue is full, and a command never waits for the reference or edge stream. Up to six block commands can
be taken and not yet answered: four in the queue, one in the sequencer and one at the result port.

Search
------

Each searched list starts at the integer part of its initial vector, ``S = (vx & ~3, vy & ~3)``. The search
then visits positions ``S + p``, where the offset ``p = (px, py)`` is in quarter samples. For each position the
cost is

``cost(p) = SAD(p) + weight * (|px| + |py|)``

where ``SAD(p)`` is the sum of absolute differences between the template and the interpolated reference over
every available template sample.

The search is a sequence of rounds. Each round has a centre and a list of offsets from it, visited in the order
below, which also breaks ties.

=============  ================================================  ===================================
Round          Offsets from the centre                            Runs
=============  ================================================  ===================================
start          (0, 0)                                             always, with centre (0, 0)
diamond        (0,-8) (4,-4) (8,0) (4,4) (0,8) (-4,4) (-8,0)      up to ``rounds`` times; a second
               (-4,-4)                                            round only if the first moved the
                                                                  best position
integer cross  (0,-4) (4,0) (0,4) (-4,0)                          always
half cross     (0,-2) (2,0) (0,2) (-2,0)                          if ``finest`` is 1 or 2
quarter cross  (0,-1) (1,0) (0,1) (-1,0)                          if ``finest`` is 2
=============  ================================================  ===================================

A round's centre is the best position after the round before it. Within a round, a position replaces the best
only if its cost is strictly lower. A position is skipped, without changing the best, when it was already
visited in this search, or when a component of ``S + p`` lies outside -32,768 to 32,767. The result of a
searched list is ``S + best`` with the cost of ``best``.

Note that the result of a searched list is always relative to the integer part of the initial vector, also
when the best position is the start. The search visits at most 26 positions per list, and every offset lies
within 23 quarter samples of the start on each axis.

Interpolation
-------------

The reference sample at a position with integer part ``(ix, iy)`` and fraction ``(fx, fy)`` of a quarter-sample
position is

``pred = clip(( sum(i, k = 0..3) C[fy][i] * C[fx][k] * ref(iy + i - 1, ix + k - 1) + 2048 ) >> 12, 0, 255)``

with the arithmetic shift and the coefficients

========  =====================
Phase     Coefficients
========  =====================
0         0, 64, 0, 0
1         -4, 54, 16, -2
2         -4, 36, 36, -4
3         -2, 16, 54, -4
========  =====================

This is the separable four-tap filter with a full-precision first pass. The first pass over four samples lies
in -2,040 to 18,360, so it needs a signed 16-bit value, and the double sum needs a signed 22-bit value. Because
no rounding happens between the passes, the order of the passes does not change the result, and a position that
is integer on both axes returns the sample itself.

Reference port
--------------

The reference stream carries, in command order, a band for every list that a searched block uses, list 0 before
list 1. A band is the lines of its segments in order: every above segment from left to right, then every left
segment from top to bottom. A segment covers 16 template samples of one part and has 19 lines of 32 samples,
sent one line a beat. Set ``ref_last`` on the last line of each band.

=======  =====================  ===========================================================================
Part     Segments               Line ``l`` (0 to 18), sample ``j`` (0 to 31)
=======  =====================  ===========================================================================
above    1 for width 8 or 16,   picture row ``y0 + (vy >> 2) - 11 + l``, column
         2 for width 32         ``x0 + (vx >> 2) + 16 s - 7 + j`` of above segment ``s``
left     1 for height 8 or 16,  picture column ``x0 + (vx >> 2) - 11 + l``, row
         2 for height 32        ``y0 + (vy >> 2) + 16 t - 7 + j`` of left segment ``t``
=======  =====================  ===========================================================================

Here ``(x0, y0)`` is the block's position in the picture and ``(vx, vy)`` is the list's initial vector. A left
segment is sent transposed, so both parts use the same data path. Only available parts have segments, so a band
has 19, 38, 57 or 76 lines.

A band whose number of lines up to ``ref_last`` differs from that count has a length error. Its lines past the
count are dropped, that list is not searched, and the result flags the error. The next band starts after
``ref_last``.

The unit holds two bands per list, so the band of the next block that uses a list is written while the block
before it is searched. ``ref_ready`` is low while the list of the band at the head of the stream has no free
buffer, and while no taken command is waiting for a band.

Edge port
---------

The edge stream keeps two memories of the current CTU up to date. The above memory holds four rows by 256
columns, the reconstructed rows above the blocks still to come. The left memory holds four columns by 256 rows,
the reconstructed columns left of them. Each packet starts with a header beat whose bits 63 to 60 give its kind.

=====  ===============  =====================================================================================
Kind   Packet           Header fields and data beats
=====  ===============  =====================================================================================
1      above rows       ``x`` in bits 55:48 (bits 50:48 ignored), ``length`` in bits 37:32 (1 to 32 words of
                        8 samples, 0 for 32). Then 4 rows of ``length`` beats each, the top row first, and
                        each row from left to right. Word ``k`` of row ``r`` holds columns ``x + 8k`` to
                        ``x + 8k + 7`` of the row ``4 - r`` above the block row.
2      left columns     ``y`` in bits 47:40 (bits 42:40 ignored), ``length`` in bits 37:32. Then 4 columns of
                        ``length`` beats each, the leftmost column first, and each column from top to bottom.
3      template point   the header alone
other  unknown          dropped with its beats up to ``rec_last``
=====  ===============  =====================================================================================

Set ``rec_last`` on the last beat of every packet, and on the header of a template point. Columns and rows wrap
at 256. Beats beyond ``4 * length`` up to ``rec_last`` are dropped, and a packet that ends early leaves the rest
of its words unchanged.

After reconstructing a block, send its four bottom rows as above rows at its column and its four right columns
as left columns at its row. At the start of a CTU, send the bottom rows of the CTU above it as above rows of
length 32.

A template point marks where the next searched block reads its template. The template of a block at CTU
position ``(x, y)`` is rows 0 to 3 of the above memory at columns ``x`` to ``x + W - 1`` and columns 0 to 3 of the
left memory at rows ``y`` to ``y + H - 1``, as they stand at its point. The unit takes no edge beat after a
template point until that template has been read.

Result port
-----------

The unit returns two beats for every block command, in command order.

=======  ===========  ========================================================================
Beat     Bits         Field
=======  ===========  ========================================================================
0        15:0         list 0 vector, horizontal
0        31:16        list 0 vector, vertical
0        47:32        list 1 vector, horizontal
0        63:48        list 1 vector, vertical
1        16:0         list 0 cost
1        33:17        list 1 cost
1        40           list 0 refined
1        41           list 1 refined
1        42           list 0 band length error
1        43           list 1 band length error
1        55:52        tag, bits 11:8
1        63:56        tag, bits 7:0
=======  ===========  ========================================================================

The other bits of beat 1 are zero. A refined list returns its search result. A list that is not refined returns
its initial vector as given and the cost 131,071. That is every list that the block does not use, every list of
a block that is not searched, and every list with a band length error.

Release 1.0 had an 8-bit tag, in command bits 59:52 and result bits 63:56. Its command bits 51:48 were
reserved, and its result bits 55:52 were zero. If you write zeros in command bits 51:48, the unit behaves as
release 1.0 did, cycle for cycle.

Requests that meet
------------------

===========================================  =====================================================================
Requests                                     Outcome
===========================================  =====================================================================
an edge write and a template read of the     They never meet. The edge port stops at the template point until
same word                                    the read is done, so the read sees every packet ahead of the point
                                             and none behind it.
a template point and a command that          The point itself is taken. The edge port then stops, with
arrives late                                 ``rec_ready`` low, until the next searched command is taken and its
                                             template is read.
a command that arrives early                 It waits in the command queue until its point arrives.
a band write and a search of the same list   The band goes to the list's other buffer. With both buffers full,
                                             ``ref_ready`` stays low until the older search ends. A band with a
                                             length error frees its buffer when its block reaches the search.
a configuration packet and a block in        The block keeps the values in force when its header was taken.
flight
result back-pressure and a finished search   The result is held. The next block is still searched, and the
                                             search of the block after it waits. No result is dropped or
                                             reordered.
a reset and a beat in flight                 Everything taken and not yet answered is discarded. No beat is taken
                                             in the cycle in which the reset reaches the logic.
===========================================  =====================================================================

Reset
-----

``rst_n`` passes through a two-stage synchronizer of plain flip-flops, so the reset both asserts and releases
on a clock edge. Hold ``rst_n`` low for at least 4 cycles of ``clk``. That covers one cycle for a sample that
resolves late, the second synchronizer stage, the clock-gate enable register that opens every gated unit in
reset, and the gated edge that then clears it. Every pipeline and handshake clears on that edge.

While the logic behind a port is in reset, its ready is low and ``res_valid`` is low. Each ready is the AND of
its register and the synchronized reset, so no beat is taken on the edge at which a reset begins. The ports
take beats again at most 4 cycles after ``rst_n`` rises, and a beat that you offer earlier is taken once its ready
is high. A reset returns the configuration registers to their reset values and empties every queue, buffer and
memory pointer. It leaves the above and left memories as they are, so a template point after a reset reads the
words written before it. Of an edge packet that the reset cuts short, the data beat taken in the last cycle
before the reset reaches the logic is dropped and every earlier beat is written. Send such a packet again.

In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` drives the reset directly.

Timing at the ports
-------------------

The budgets are the specification's, counted from the mean clock arrival at the registers.

=================  ============  ============
Ports              Input delay   Output delay
=================  ============  ============
ref\_              300 ps        300 ps
rec\_              420 ps        420 ps
cmd\_              380 ps        380 ps
res\_              400 ps        400 ps
=================  ============  ============

Every input and output is registered at the boundary.

Throughput and latency
----------------------

With back-to-back bi-predicted 16x16 blocks, both template parts available, the full fractional search and
both streams kept ahead, the unit returns one result every 300 cycles or fewer. A block's latency is counted
from the edge at which the last data beat ahead of its template point is taken to the first cycle in which
beat 0 of its result is offered. Without contention, with its bands and command already in the unit and
``res_ready`` high, a block of up to 16 by 16 samples takes at most 260 cycles. Blocks with a side of 32 samples
have no latency bound. Lone bi-predicted blocks took up to 363 cycles for 32x8 and 32x16, 376 for 8x32 and 16x32,
and 482 for 32x32 (latency-1).
