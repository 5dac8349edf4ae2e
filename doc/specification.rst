Agartala-TMR specification
==========================

Agartala-TMR refines the merge vectors of the blocks that the bitstream flags for template matching. For each
such block it matches the block's L-shaped template, four reconstructed rows above and four columns left,
against a band of the reference picture around each list's initial vector, and returns the vector of least
cost. The unit runs on one clock of 1.188 GHz (842 ps) in ASAP7 and is implemented flat as the level
``agartala_tmr``. What you see at the ports is specified in the interface document, which this document does
not repeat.

Units
-----

==================  ================  ===============================================================================
Instance            Module            Contents
==================  ================  ===============================================================================
u_reset_sync        tmr_reset_sync    two plain flip-flops that sample ``rst_n``, bypassed in ``scan_mode``
u_gate_*            tmr_clock_gate    enable register and ICG cell, one per unit below
u_command           tmr_command       packet decoder, configuration registers, queue of four block commands
u_writer            tmr_writer        reference stream register, band counting, band buffer status, write bus
u_template          tmr_template      edge packet writer, template points, above and left memories, template assembly
u_front_end0, 1     tmr_front_end     four band memories of one list, line fetch, line order, 19-sample window
u_sad               tmr_sad           shared filters, two template memories, 32 lanes, adder tree, accumulators
u_sequencer         tmr_sequencer     candidate generation, revisit filter, list interleaving, compare, next centre
u_result            tmr_result        result formatting and output register
==================  ================  ===============================================================================

The command queue has three read pointers. The writer and the template builder each take the block commands
that need their work in order, and the sequencer takes every block command in order and frees its entry.
Each entry holds a 38-bit header word and the 64 bits of the second beat. The header word contains the 12-bit
tag, the block's position and sizes, its list and template flags, and the search registers in force when the
header was taken. The sequencer passes the tag of the block it searches to the result unit, which returns it in
beat 1.

Release 1.0 had an 8-bit tag, in command bits 59:52 and result bits 63:56, with command bits 51:48 reserved and
result bits 55:52 zero. Its header word had 34 bits.

Memories
--------

====================  ====================  ======================================================================
Instance              Macro                 Organization
====================  ====================  ======================================================================
u_front_end\ *L*.\    fakeram7_64x256       list *L*, buffer *B*, line bank *K*. Line ``l`` of segment ``s`` is
u_band_buffer\ *B*\                         in bank ``l mod 2`` at address ``10 s + l div 2``, so two consecutive
_bank\ *K*                                  lines are in different macros and one cycle reads both.
u_sad.\               fakeram7_64x256       template of one block. Word ``w`` holds beat ``w`` of a candidate:
u_template_buffer\                          two template rows of 16 samples, the first in bits 127:0.
*B*
u_template.u_above    fakeregfile_128x64    above memory, row ``r`` and column ``c`` at address ``32 r + c div 8``
u_template.u_left     fakeregfile_128x64    left memory, column ``q`` and row ``y`` at address ``32 q + y div 8``
====================  ====================  ======================================================================

A candidate's beats come in template order. For every available above segment, from left to right, there is a
beat of rows 0 and 1 and then a beat of rows 2 and 3. For every available left segment, from top to bottom,
there is a beat of columns 0 and 1 and then a beat of columns 2 and 3. A left-segment "row" is thus a template
column of 16 samples along the picture's vertical axis. A 16x16 block has four beats and a 32x32 block eight. In
a part of 8 samples, samples 8 to 15 of each row are zero in the template and masked in the SAD.

The macros' timing views are typical only. Their read data appears 218 ps after the clock, so a read passes
only the selection between its unit's macros (buffer and line bank) before it is registered. Figures that rest on
these views are estimates.

Each list has two band buffers and the template has two buffers. A buffer is written while the other one is
searched. The writer owns the buffer status of the bands and the template builder that of the templates. Each
sets a buffer full when it has written it, and the sequencer releases it when the block's search ends. A band
with a length error is released earlier, when its block reaches the search.

Clocks and clock gating
-----------------------

Every register is on ``clk``. Each unit has its own clock gate near the root of the tree, and the macros' clock
pins are on the ungated clock. A unit raises ``wake`` in every cycle in which it is not idle or has a request at
its inputs, and the gate's enable register passes that to the ICG for the cycle after. The unit therefore gets
an edge at the end of cycle ``t + 1`` when ``wake`` was high in cycle ``t``. Every ready into a gated unit is the
AND of its own ready register, the unit's ``enable`` and the inverted reset, so a handshake never completes on an
edge that the unit does not see. An input without a handshake, such as a buffer release, may only arrive while
its receiver is not idle. The synchronized reset forces every enable register high, so every gated unit sees the
reset one cycle after the ungated logic does. In scan shift the gates are opened by ``scan_en``.

Clock tree
----------

The tree is timed with the 5% derates of the constraints, late on the launch clock and early on the capture
clock, below the point that the two share. A path whose clocks split at latency ``c`` therefore loses
``0.05 (La + Lb) - 0.1 c`` of its period, where ``La`` and ``Lb`` are the latencies at its two ends, on top of
the skew between them. The clock gates sit at the root, so two units share only the port's wire and the first
buffers (``c`` of about 40 ps at SS in grt-7), and every path between units loses about a tenth of the insertion
delay. The targets below follow from that and from the enable paths.

An enable path runs from a gate's enable register, clocked like every other register at the insertion delay
``L``, to the ``ENA`` pin of its ICG, which is clocked at the root at ``g``. It is the one register path whose
capture clock does not see the insertion below the gate, so at SS it must meet::

   1.05 L - 0.95 g <= T - U - t_cq - t_enable - t_setup

The period ``T`` less the setup uncertainty ``U`` is 817 ps. In grt-7 the enable register's clock-to-output delay
is about 60 ps, and the ICG's setup time is about 95 ps with the slow edge that its enable has. Allow 240 ps for
``t_enable``, which covers the inverter that also drives the unit's ready logic and one hold buffer. That leaves
422 ps. The earliest gate is clocked at about 170 ps at SS, so ``L`` must stay under 556 ps, and the limit
below is 550 ps at SS.

The derates set the target. At 550 ps a path between units would lose 51 ps to them, twice the setup
uncertainty. The tree is built so that they cost at most 5% of the period (42 ps), which puts the latest register
at no more than 421 ps plus ``c``, about 450 ps, at SS.

Skew is judged against the registers' mean arrival, from which the port budgets count. Every register on a port
path must stay within 5% of the period (42 ps) of that mean at every corner. These registers are in
``u_command``, ``u_writer``, ``u_template`` and ``u_result``, so the mean of each of those units must lie within
about 10 ps of the overall mean, and their own skew must stay under 60 ps. The enable paths and the derates do
not call for a tighter limit between any two registers, and 120 ps is kept.

==============================================================  ========  ========
Figure                                                          Limit     Target
==============================================================  ========  ========
Latest register clock arrival at SS                             550 ps    450 ps
Skew between any two registers, at every corner                 120 ps
Mean of a unit with port registers, from all registers' mean              10 ps
Skew inside a unit with port registers                                    60 ps
Clock pin slew at TT                                            60 ps
==============================================================  ========  ========

The tree is built in this order:

1. The macros' clock pins are taken off ``clk``, because the builder would give them a tree of their own that
   reaches them far from the registers' arrival.
2. The builder treats each clock gate as one sink with the latency of the subtree below it and pads the gates
   with delay buffers, so that every gated register and the ungated ones see about the same latency. It builds
   with BUFx16f throughout, and its clusters hold at most 20 registers within 20 um. The global router keeps only
   the upper nets of the tree on M4 to M7, and a leaf net takes M2 and M3 and goes round any memory in its way,
   so leaf nets must be short.
3. A register that the builder leaves on a branch net, one that also drives buffers of the tree, is moved under
   the nearest of those buffers. On a branch net it shares the long, heavily loaded wire to the buffers, whose
   edge is slow at its clock pin, and it is clocked early by the delay of one buffer.
4. A BUFx24 beside the ``clk`` pin on the west edge drives the 100 um of wire to the root buffer.
5. The builder balances at one corner, and the subtrees' wires do not scale with the corner, so each gate is then
   moved along its delay chain to where its registers come nearest the mean latency of all registers at both SS
   and FF.
6. Each macro clock pin gets its own buffer beside the pin, and the macros of one unit (``u_front_end0``,
   ``u_front_end1``, ``u_sad``, ``u_template``) share a group buffer at the centre of their pins. Each group buffer
   is tapped on the ungated tree where the macros are clocked 40 ps after the mean latency of the registers
   that drive their inputs, at SS.
7. The gates are balanced again as in step 5, twice, because the group buffers' taps hang up to 240 um of wire on
   the delay chain nets above some gates and make their registers late (grt-11).

The tree stage and the setup repair after it estimate every clock wire with the resistance of M5 (19 ohm/um),
where the kit's default for clock wire is 51 ohm/um. The upper nets are routed on M4 to M7, and the short leaf
nets on M2 and M3 add only 1 to 8 ps (grt-7, on its route guides). Note that the hold repair at the start of
global routing still times the clock with the kit's default.

The macro clock's offset trades the write and address paths into the memories against the read paths and the
memories' hold time. The address paths of the band memories start at the front ends' gated registers and cross
the memory cluster, and with the macros 40 ps early they missed by 61 ps at global route (grt-12). With the
macros 40 ps late the read paths out of the memories keep 110 ps at SS (grt-13, placement parasitics), so the
macros are clocked late. Their views ask for 50 ps of hold at every input, which becomes 55 ps with the 10%
derate and 63 ps with the hold uncertainty. At FF the offset is about 20 ps, which every input must cover on top
of that. Hold repair meets it with 4,460 hold buffers at global route (signoff-11). The late clock costs about
690 of them (grt-12 and grt-13).

The project's own clock check, ``scripts/clock_tree.sh``, measures the tree at SS, TT and FF in every mode. It
extracts a routed database, estimates a globally routed one from its route guides, and estimates a placed one
from placement. It fails on an insertion delay over 550 ps at SS, on a skew over 120 ps at any corner, and on any
clock pin of a register, clock gate or macro with over 60 ps of slew at TT.

Reset
-----

The reset is active high and synchronous inside the unit. Every control register has a reset value. Data
registers that are always written before they are read have none.

Scan and test
-------------

Every flip-flop but the two of the reset synchronizer is replaced by SDFHx1 after the floorplan, and the scan
flip-flops are stitched into 16 chains after global placement. SDFHx1 has only an inverted output, so each chain
inverts its data at every stage. The scan ports stand in the RTL, with ``scan_out`` tied low, and the flow
reconnects them. Each ``scan_in`` port drives its chain through an input buffer, and each chain drives its
``scan_out`` port through an output buffer, as every other port does.

===========  =========  ==========  ===========
Mode         scan_mode  scan_en     Clock
===========  =========  ==========  ===========
func         0          0           842 ps
shift        1          1           5 ns
capture      1          0           842 ps
===========  =========  ==========  ===========

``scan_en`` drives the test enable of every clock gate, so every gated register shifts. In both test modes the
synchronizer is bypassed and ``rst_n`` drives the reset directly; the tester holds it high while it shifts and
captures.

The chains are stitched by clock domain. The flip-flops of each clock gate, and those on the ungated clock, are
taken together and ordered in rows of half a chain from south to north, alternately east and west. The domains
follow one another from south to north, and the whole order is cut into 16 chains of 570 flip-flops (the last
has 568; 9,118 scan flip-flops in 9 clock domains). A chain therefore changes domain only where one domain ends
and the next begins, which happens 8 times over all chains. On the RTL before grt-10, stitched by location
alone, 1,449 of 10,324 links changed domain.

In shift, a link from one gated branch of the tree to another sees the skew between the branches as hold. The
tree puts each gate's registers near the mean latency, but their leaves still spread, and in grt-7 a link from
the sequencer's branch to the writer's missed hold by 57 ps at FF on route parasitics. Hold repair pads the 8
remaining links with hold buffers, as it pads every other short path. Lock-up latches (DLLx1, open while the
clock is low) would give each link half a shift cycle of hold instead. Each would add a latch that the capture
mode times at speed, a cell that sign-off must allow, and a stage that the chain tracer and the shift bench must
model, so with 8 links the buffers cost less.

The flow repairs hold in all three modes at once. Its timing session reads the functional constraints and then
frees ``scan_en`` and ``scan_in``, so that the shift paths are timed beside the functional ones. The scan inputs
get the shift mode's hold budget (0 ps after the registers' mean clock arrival). The capture mode differs from
the functional mode only in ``scan_mode``, which selects the reset that the tester holds high, so its paths are
among the functional mode's.

Search engine
-------------

No published video coding standard contains template-matching merge refinement. It is found only in the JVET's
exploration software beyond H.266/VVC, and the unit has not been compared with that software. The search
pattern, the cost, the interpolation filter and its rounding are therefore the ones given in the interface
document (Search, Interpolation), and bit-exact means equal, for every block, to the reference model that
implements them.

The two front ends and the SAD array form one pipeline. A front end issues two line reads in a cycle, one in each
bank of the list's current buffer, puts the two lines in order as it registers them and cuts the 19-sample window
that the candidate's integer offset selects. The filters sit in ``u_sad`` and are shared by both lists, because
the array takes one beat a cycle whichever list sends it. The across-line pass runs first, over a window of
three lines that each list keeps plus the lines just read, and the along-line pass second. Since no rounding
happens between the passes, the order gives the same result as the separable filter of the interface document.

==========  ===========================================================================
Cycle       Stage
==========  ===========================================================================
f           read of two lines issued, address formed from the candidate
f + 1       read data in line order, registered
f + 2       19-sample window, registered
f + 3, 4    across-line filter: carry-save terms, then the 16-bit add
f + 5       along-line filter terms; template word read issued
f + 6       rounding, shift and clip; template word registered
f + 7       32 absolute differences with the lane mask
f + 8       four sums of 8 lanes
f + 9       accumulation of the list's candidate, started from the distance term
f + 10      compare and next-round select; first candidate of the next round issued
f + 11      first read of the next round
==========  ===========================================================================

The loop from a round's last SAD beat to the next round's first beat is therefore 11 cycles when the next round's
first segment is integer across its lines, and 13 cycles when it is fractional across them, since its first beat
needs three reads.

There is no row queue. A segment starts only when its beats cannot meet the other list's beats at the array. An
integer segment delivers its two beats in its first two cycles and a fractional one in its last two, and the
sequencer keeps a three-cycle reservation of the array's beat cycles. When both lists can start in one cycle and
would meet, the list in the earlier round wins, and in the same round the list that started the last segment.
One list then runs its round through while the other list's loop is hidden behind it.

The revisit filter needs no table. Only the second diamond round can return to a visited position, and such a
position has ``|px| + |py|`` of 0 or 8 in quarter samples, which is every position of the start and the first
diamond. Half and quarter positions are never visited twice.

Cycle budget
------------

The latency bound is 260 cycles from a bi-predicted 16x16 block's last template sample to its result, without
contention. The longest path measured takes 254 cycles (latency-1). Both lists visit 26 positions (1, 8, 5, 4, 4
and 4 per round). In one list the half cross moves the centre vertically to a half-sample position, so two
quarter-cross positions are fractional on both axes, and in the other list the quarter cross is centred on a
whole sample. The same block can take 248 cycles instead, because the sequencer's tie-break between lists in
the same round is the list that started the last segment, which a block inherits from the block before it. With
both quarter crosses fractional on both axes a block takes 250 cycles, and with both centred on whole samples
252.

==============================================  ==========
Part                                            Cycles
==============================================  ==========
last data beat to the template point            1
template point to template ready                13
template ready to the block's last compare      237
result register and beat 0 at the port          3
Total                                           254
==============================================  ==========

The template builder reads the above and left memories in parallel, eight words each for a 16x16 block. The
search part is the measured total less the fixed parts. The bench's latency run measures 250 cycles on blocks
whose quarter crosses are both fractional on both axes, and the reference model's schedule estimate for the same
blocks is 257 to 259 cycles. Each cycle added to the loop costs about five
cycles of latency, since a list waits for its loop four times and the other list covers only part of each wait.

The sustained rate is set by the search alone, because the next block's bands and template are written into
the other buffers while a block is searched. The bench's workload run measures 233.4 cycles per block against
the bound of 300.

Floorplan
---------

The die follows from the first synthesis. The standard cells take 9,116 um2 and scan adds 752 um2 for 10,311
flip-flops. With the macros' 16,123 um2 that is 25,991 um2, which needs a core of 49,982 um2 at 52% utilization.
At 1.5:1 with the core 3 um inside the die, the die is 282 by 188 um.

The band memories form two clusters at the north corners, flush with the core edge, list 0 at the north-west and
list 1 at the north-east. The macros have their pins on their left edge, so in a cluster the two line banks of a
buffer face each other across a 20 um channel, the west macro mirrored (MY) and the east macro as drawn. Buffer 0
sits above buffer 1. The reference pins are on the north edge between the clusters, over the writer, and the
256-bit write bus runs from there into both channels. The template memories face each other across their own
channel at the south centre, under the SAD array, and the edge memories sit at the south-west next to the west
pins. Soft blockages cover the channels between the macros, and every macro has a 2 um halo.

Power grid and bumps
--------------------

Supply comes from the package bumps on a staggered 50 um array, VDD at (25 + 50 i, 25 + 50 j) um and VSS at
(50 + 50 i, 50 + 50 j) um from the die's lower-left corner. A site counts only where its 16 um landing pad lies
wholly inside the die, which on 282 by 188 um gives 20 VDD and 15 VSS bumps. The placement file lists each one.

M9 runs vertically and M8 horizontally, for power only. M8 has 2 um straps of both rails in turn, a pair every
6.25 um. M9 has 1.75 um straps in turn, a pair every 50/9 um, so that one strap of each rail is centred on
every bump of that rail and three run under each 16 um pad. A single strap is limited to 2 um by the kit's
rules, so the rails are interleaved rather than widened. Via stacks take the supply down to M7 straps of
0.544 um, M6 and M5 straps at 5.4 um pitch, and the M1 and M2 rails. Each memory has M5 straps of its own every
1.08 um across its M4 supply pins, joined to M6, because a memory crossed by only the core's M5 pair fed its
whole load through one via stack. The register files also have M6 and M7 pairs of their own every 2.16 um,
joined up to M8, because the core's M7 straps put only one rail over each of them and the other rail's current
had to run sideways on M6. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um,
because the kit's default via arrays break the cut spacing rules there. The bump feeds nine points along each
of the three straps under its pad. Signals route on M1 to M7 only.
