latency-1: latency of lone bi-predicted blocks of every size, by search path
============================================================================

This run measures, on the project's bench, the latency of lone bi-predicted blocks with both template parts in the
configuration weight 4, rounds 2, finest 2. Rounds 2 allows two diamond rounds and finest 2 takes the search down
to the quarter cross. These are the reset values, and every case sends them as its first command. Latency is
counted as the interface document defines it and the bench measures it ("latency of block N"): from the edge at
which the last data beat ahead of the block's template point is taken, to the first cycle in which beat 0 of its
result is offered. The run used the RTL of release 1.0 (unchanged since 4fc7820) with the bench, model and case
generator of 960da3d, and the script ``tests/review/latency_survey.py`` as committed with this record. The command,
from the repository root, was (every block is listed in ``build/latency_survey/blocks.csv``)::

   python3 tests/review/latency_survey.py

It ended in ``LATENCY SURVEY PASS`` after 6 min 41 s of wall time at 2 processes, with 20,432 blocks in 496
cases. Every bench run ended in BENCH PASS with every result checked against the model. Together the bench runs
took 75 s, and building the cases with the model took most of the rest.

Method
------

The script builds the top-level bench with Verilator (``--binary --timing``) from the design file's RTL, the
macro models and the clock gate cell model of ``formal/mutant90``, and runs it once per case with
``+verilator+seed+1 +test=<case> +period_ns=0.842``, from the case's own folder, which holds
``tests/cases/<case>_*.hex``. The cases come from ``model/make_cases.py``: ``Case``, ``BlockSpec``,
``smooth_scene`` with targets within 20 quarter samples as in ``latency()``, random vectors of up to 4,000
quarter samples, and ``preview()`` to classify each block's search path. The run flag is ``RUN_LATENCY``, and
every block is marked.

The blocks are lone in the same way as in ``latency()``: all commands and bands go ahead, and block ``i``'s edges
wait until ``i`` results have returned (``edge_wait=i``), then a gap (``edge_gap``). The gap is the next block's
band lines plus 40 cycles, for example 116 for 16x16 and 192 for 32x32. That way the next block's band is also
written before the template comes, and nothing else is in flight. Runs of the same cases with gaps of 24 (as in
``latency()``) and 400 gave the same latency for every block: 322 blocks of ``--set 16x16:full:4:1040 --set
32x16:random:2:1392 --set 32x32:full:2:1456``.

``random`` cases keep every block as drawn. ``full`` cases keep only blocks in which both lists visit 26 positions,
that is 1, 8, 5, 4, 4, 4 per round. A case holds 50 blocks, or as many as the bench's 4,096 reference entries
allow (26 for 32x32). Seeds, one per case, with the case named ``lat_<size>_<mode>_<seed>``:

======  ===================  =================  ======  ====
Size    random seeds         full seeds         random  full
======  ===================  =================  ======  ====
16x16   1000-1039            1040-1079          2000    2000
8x8     1080-1091            1092-1131          600     2000
8x16    1132-1143            1144-1183          600     2000
8x32    1184-1195            1196-1235          420     1400
16x8    1236-1247            1248-1287          600     2000
16x32   1288-1299            1300-1339          420     1400
32x8    1340-1351            1352-1391          420     1400
32x16   1392-1403            1404-1443          420     1400
32x32   1444-1455            1456-1495          312     1040
======  ===================  =================  ======  ====

``tests/review/latency_survey.py --set SIZE:MODE:1:SEED`` writes and runs one case again. A block's latency can
depend on the blocks before it (see below), so a block is rerun with its whole case.

Figures
-------

The worst_path column counts the blocks in which both lists take ``make_cases.worst_path()``: 1, 8, 5, 4, 4, 4
positions with a quarter cross fractional on both axes, which is the path of ``latency()`` and of the
specification's cycle budget.

======  ======  ===  =====  ===  ==========================  =============  =================================
Size    Blocks  Min  Mean   Max  Path of the max              worst_path     Block at the max
                                 (list 0 / list 1)            blocks, max    (case, block, tag)
======  ======  ===  =====  ===  ==========================  =============  =================================
8x8     2600    208  248.5  254  half-y / whole, either way  1411, 250      lat_8x8_random_1080 23 0x18
8x16    2600    208  248.5  254  half-y / whole, either way  1453, 250      lat_8x16_random_1132 26 0x1b
16x8    2600    220  248.6  254  half-y / whole, either way  1405, 250      lat_16x8_random_1236 2 0x03
16x16   4000    220  247.3  254  half-y / whole, either way  1882, 250      lat_16x16_random_1000 24 0x19
8x32    1820    324  368.1  376  half-x / half-x             973, 376       lat_8x32_random_1184 8 0x09
16x32   1820    324  368.4  376  half-x / half-x             1023, 376      lat_16x32_random_1288 8 0x09
32x8    1820    315  358.3  363  half-y / half-y;            990, 363       lat_32x8_random_1340 13 0x0e
                                 half-x / whole
32x16   1820    315  358.2  363  half-y / half-y;            1014, 363      lat_32x16_random_1392 1 0x02
                                 half-x / whole
32x32   1352    396  468.7  482  half-y / half-x             784, 482       lat_32x32_random_1444 5 0x06
======  ======  ===  =====  ===  ==========================  =============  =================================

In every path named in the table, each list visits 1, 8, 5, 4, 4, 4 positions. "half-x" or "half-y" means the half
cross moved the centre by two quarter samples along that axis, which puts two quarter-cross positions on
fractional positions on both axes. "whole" means the quarter cross is centred on a whole sample, so none of its
positions is fractional on both axes. The random and the full cases gave the same maximum for every size. Every
16x16 path in which both lists visit 26 positions:

==========================  ======  ========================================
Path (list 0 / list 1)      Blocks  Latency
==========================  ======  ========================================
half-y / whole              262     248 (141 blocks) or 254 (121)
whole / half-y              269     248 (127) or 254 (142)
whole / whole               152     252
half-x / half-y             461     250
half-y / half-x             459     250
half-y / half-y             475     250
half-x / half-x             487     248
half-x / whole              259     248
whole / half-x              244     248
==========================  ======  ========================================

Paths with fewer positions take 220 to 246 cycles. The model's latency estimate is 253 to 262 for 16x16 blocks,
but it falls short of the bench for blocks with a side of 32, for example 447 against 482 for 32x32.

Findings
--------

- The longest lone 16x16 block takes 254 cycles. In that block both lists visit 26 positions (1, 8, 5, 4, 4, 4).
  In one list the half cross moves the centre vertically, so two quarter-cross positions, (+1, 0) and (-1, 0), are
  fractional on both axes. In the other list the quarter cross is centred on a whole sample. Neither of the
  following reaches 254: the same path with the half cross moving the centre horizontally (248), or the same
  path in a different state of the unit (248). The path of ``latency()`` and of the specification's budget, both
  lists on ``worst_path()``, takes 248 to 250 (1,882 blocks, largest 250). Both lists with a quarter cross on a
  whole sample take 252, which is also longer than that path. All of these are within the interface's 260
  cycles.
- 8x8, 8x16 and 16x8 behave exactly like 16x16 (largest 254). A side of 32 adds a segment to the part along it.
  For 8x32 and 16x32 the largest is 376, for 32x8 and 32x16 363, and for 32x32 482.
- A block's latency depends on more than its path. Take block 23 of ``lat_16x16_full_1040`` (tag 0x18, whole /
  half-y). It takes 248 in its case, 254 as the only block after a reset, 248 after block 22 alone, and 254 after
  block 22 twice. The likely cause is the sequencer's ``favour`` register (``rtl/tmr_sequencer.sv``). That
  register breaks ties between lists in the same round by the list that started the last segment, and it is not
  cleared between blocks. This was read from the RTL and was not probed. The experiment used a scratch script
  that builds cases of chosen blocks with ``Case.block(..., edge_wait=i, mark=True)``, and that script is not
  kept.

Not covered
-----------

- Other configurations (weights other than 4, fewer rounds or a coarser finest step).
- Blocks with one list or one template part.
- Vectors near the ends of the range, where positions are skipped.
- Blocks with contention, back-pressure (``res_ready`` was always high), resets, or bands and edges arriving late.
- The ECO 1 copy (release 1.1), which the interface says behaves cycle for cycle like 1.0 when tag bits 11:8
  are zero.
- Gate-level simulation.

The maxima are the largest values measured over random scenes, not a proof of the worst case. In each size a few
hundred blocks took the path of the maximum, in both states of the unit.

A bad input fails the run. After a case's ``_rec.hex`` was deleted, ``--rerun`` of that case folder gave
``BENCH FAIL: edge case file missing or cut``, then ``LATENCY SURVEY FAIL`` with exit status 1. A folder with the
project's ``workload`` case, which passes the bench but prints no latency line, also failed with exit status 1.
