.. ----------------------------------------------------------------------------
.. throughput_b.rst  Workload throughput runs B1 to B6
.. ----------------------------------------------------------------------------

=============================
Workload throughput, B1 to B6
=============================

1. Result
=========

The workload (C = A x A, symmetric R-MAT, scale 8, edge factor 4, seed 1,
187 A rows, 1,518 elements, 34,290 products) is run twice by the bench, and
the second, warm run is timed. The figure rose from 1.489 to 2.912 B elements
a cycle over six runs, against the specification's 8. The target is missed
and stays open. The figures are those of ``signoff run --only bench`` on the
commit of each change; the project's own ``tb/run_bench.sh`` prints figures
within 1% of them.

=====================================================  ======  ======
Change                                                 Figure  Cycles
=====================================================  ======  ======
B1  first complete RTL, 256-entry regions              1.489   23,024
B2  region-aware dispatch                              1.877   --
B3  fetch serves the emptiest way first                1.967   --
B4  next pass launched before the running one ends     2.014   --
B5  workload at 128-entry regions                      2.212   15,504
B6  line hash that spreads long rows over the sets     2.912   11,776
=====================================================  ======  ======

2. Causes and fixes
===================

B1. With 256-entry regions each group buffer holds one region, so four
multi-pass rows run at once. A long row sent to a tile whose group had no
free region stalled that tile's intake; its element credits ran out and the
whole A link waited behind it.

B2. The dispatcher now sends a long row only to a group with a free region
and a tile with a row credit, the group with the fewest held regions first.

B3 and B4. A pass cost about 68 cycles from its last output to the next
pass's first. The fetch unit now serves the way with the fewest FIFO entries
first, and the next pass is launched early when the running pass provably
cannot fill its ring (an assertion checks the condition). The gap fell to 36
cycles.

B5. At 128-entry regions there are eight regions, and the workload's largest
row (80 elements, 73 stored) still fits, so nothing is abandoned. The
workload sets REGION_SIZE to 128; this is a software setting.

B6. The warm run of B5 made 3,420 fills for 461 distinct lines, 93,122
requests answered RETRY or NACK against 41,903 hits, and banks 4 and 5 kept
their miss register busy 67% of the run. The hash put later segments of the
hub rows on the sets of other rows' first segments. The new hash
(specification section 4.3) halves the lines that share a set.

3. What remains
===============

At B5 the A link waited for a free region for 10,326 of 15,504 cycles. A
multi-pass row held its region 2,222 cycles on average, 27% of it in passes
that ran again after the 41 column-window cuts, which fetch every word up to
the cut column again. Reaching 8 needs about 730 cycles of hold per row. The
remedies not tried are: skipping whole segments below a window's lower column
instead of fetching every word, more than one miss register per bank, and
the split of a multi-pass row over two tiles of a group with the partial row
passed directly (second review, case S3). Delaying repeated requests by 4 to
16 cycles lowered the figure (1.877 to 1.858, 1.795, 1.673) and was dropped.
