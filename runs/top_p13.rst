.. ----------------------------------------------------------------------------
.. top_p13.rst  Top runs P12a and P13: resistance-aware route, chains by clock net
.. ----------------------------------------------------------------------------

=======================
Top runs P12a and P13
=======================

1. Where the runs start
=======================

P12n (``runs/top_p10.rst``, section 5) left the committed flow at global
route with setup -506.3 ps, TNS -185,540 ps and hold -241.5 ps. Two reports
of P12n's databases were read before these runs:

* Hold after the tree's repair. An own report of all hold misses on P12n's
  tree database (``report_checks -format end`` at both corners) found 1,911
  endpoints at FF, of which 1,608 are scan inputs (worst -187.3 ps), 111
  functional data pins (worst -142.0 ps) and 192 pins of the partial
  buffers' SRAMs (worst -116.0 ps); at SS 461, of which 325 scan inputs.
  The worst scan link joins ``g_group[3].u_partial.g_queue[2].u_queue.entry[271]_reg``,
  clocked at 515.5 ps at FF, to a collector queue's count register clocked
  at 758.3 ps: the stitch after global placement orders each chain by
  location alone, and of the 26,349 links of chains 4 to 8, 23,338 join
  flops on different clock nets. Hold repair had spent its cap of 10% of the
  cells (about 15,200 buffers) on them.
* Layers at global route. P12n's route used 22.5%, 19.6% and 24.4% of the
  tracks on M2, M3 and M4, and 2.8% on M7: long nets stay on the thin lower
  layers, which the placement estimate does not see (P12's route estimate
  after placement: -371.3 ps against -55.5 ps on the placement estimate).

2. Run P12a: resistance-aware global route
==========================================

P12a routed P12n's tree database (``build/p12a``) with the committed route
stage of its time and one change, ``GRT_RESISTANCE_AWARE=1``
(``global_route -resistance_aware``). Figures after the route, before any
repair, against P12n on the same database:

=============================  ==========  ==========
Figure                         P12n        P12a
=============================  ==========  ==========
Setup WNS at SS (ps)           -506.3      -150.2
Setup TNS at SS (ps)           -185,540    -21,476
Setup WNS at FF (ps)           -249.2      +164.6
Hold WNS, SS / FF (ps)         -241.5 /    -138.2 /
                               -236.5      -134.8
Wire length (um)               3,423,081   3,356,886
M6 / M7 track use              19.5% /     26.2% /
                               2.8%        6.1%
Route time (s)                 841         1,913
=============================  ==========  ==========

Neither route left overflow. The run stopped after these figures, when the
stage script was edited while it ran (``invalid command name "}"`` at the
repair section); the route database ``6_1_grt_route.odb`` was written, the
reports of the stage were not. The committed route stage now assigns layers
so (``GRT_RESISTANCE_AWARE=1``) and repairs design rules and hold on the
routed parasitics (``GRT_REPAIR=1``, ``GRT_REPAIR_STEPS='design hold'``).

3. Run P13: scan chains by clock net
====================================

P13 takes P12's placement (``build/p13``; its stamps equal P12's, so the
placement is the committed flow's) through the committed tree with one
change: once the tree is built, the inner flops of chains 4 to 8 are
regrouped so that flops on one clock net follow each other
(``flow/top/restitch.tcl``, ``SCAN_RESTITCH=1``). Each chain keeps its
flops, its first flop and its last flop, and the groups keep the order in
which the chain met them. A first try placed each group at the mean of its
members' places and lengthened the chains from 119.7 to 292.6 mm, since a
leaf that straddles the middle of a band has members on the way out and on
the way back; it was stopped, and the median is used
(``5_cts_restitch.rpt``):

=====  ======  ======  ============  ============  =========  ========
Chain  Flops   Clock   Links across  Links across  Length     Length
               nets    nets before   nets after    before um  after um
=====  ======  ======  ============  ============  =========  ========
4      6,553   874     5,729         874           21,018     31,060
5      6,552   940     5,915         940           34,776     33,617
6      6,552   911     5,799         912           39,171     32,495
7      6,552   834     5,774         835           23,942     30,691
8      145     16      121           16            799        386
=====  ======  ======  ============  ============  =========  ========

68 buffers that had fed only a moved scan input were removed. The tree
step's figures (``5_cts_summary.rpt``), against P12:

=====================  ==========  ==========
Figure                 P12         P13
=====================  ==========  ==========
Setup WNS at SS (ps)   -172.5      -172.5
Setup TNS at SS (ps)   -63,874     -67,132
Hold WNS at SS (ps)    -186.4      +10.3
Hold WNS at FF (ps)    -187.3      +8.3
Hold buffers           15,192      7,217
Cells                  145,068     137,085
Hold repair time (s)   528         234
=====================  ==========  ==========

Hold is met after the tree for the first time at the top, with fewer than
half the buffers.

4. Global route of P13
======================

P13's tree went through the committed route stage: resistance-aware global
route (1,982 s, no overflow), then design repair and hold repair on the
routed parasitics. The first run stopped in hold repair: it put a buffer on
the input net ``fill_rsp_data[10]``, and the incremental route of that net
ended the run with ``GRT-0183`` (heap underflow in 3D maze routing). The
stage now holds the ports' nets during hold repair (each input has its port
buffer, after which repair may add delay), and the repair was repeated on
the saved route (``GRT_REUSE_ROUTE=1``; the reread route gave the same
figures to 0.1 ps). A first repeat stopped on a script error
(``get_nets -of_objects`` takes no ports), fixed before the second.

==========================  ==========  ==========  ==========
Figure                      P12n route  P13 route   P13 repair
==========================  ==========  ==========  ==========
Setup WNS at SS (ps)        -506.3      -144.4      -118.5
Setup TNS at SS (ps)        -185,540    -21,613     -22,160
Hold WNS at SS (ps)         -241.5      -40.3       +10.4
Hold WNS at FF (ps)         -236.5      -34.7       +5.8
Failing endpoints (SS)      1,852       --          935
Cells                       145,068     137,085     138,508
==========================  ==========  ==========  ==========

Design repair found 344 slew, 5 capacitance and 161 long-wire violations
and inserted 730 buffers on 462 nets; hold repair found 1,942 endpoints and
inserted 562 delay cells; both took 511 s. The registers' clock arrivals at
SS span 802 to 868 ps from the 10th to the 90th percentile, and 959 ps at
most (P12n: 857 to 957 ps, and 1,159.8 ps). Of every fifth flip-flop, 15
reach their clock more than 100 ps after the median: 12 of ``u_regs`` and 3
in the banks.

The 935 failing endpoints fall in 48 classes (``6_grt_endpoint_classes.rpt``).
The worst are the dispatcher's send data (49 endpoints, -118.5 ps), the
clock gates of its lookahead entries (16, -115.5 ps), the data SRAM inputs
(85, -65.0 ps), the partial buffers' write data (33, -64.4 ps), the fill
unit's order registers (52, -62.8 ps) and the collector's lane entries
(402, -55.9 ps). The worst path leaves ``u_dispatcher.read_ptr[0]``, whose
output drives the lookahead's read multiplexer (116 ps from the flop into
its first buffer), and is launched 92 ps after its capture. The second,
``a_valid`` into a lookahead entry's clock gate, passes a delay cell of
hold repair (``hold65947``, 109.6 ps).

5. Detailed route and final layout of P13
=========================================

P13's global route went through the committed detailed route: six
iterations on 12 threads (``ROUTE_ITERATIONS=5``) in 52.5 minutes at a
peak of 16.6 GB (P5: four iterations in 127.7 minutes at 31.3 GB). Markers
after each iteration (``DRT-0199`` and ``DRT-0267`` lines of the route log):

=========  ========  ========
Iteration  Markers   Minutes
=========  ========  ========
0          66,429    15.4
1          16,716    15.1
2          13,878    7.9
3          3,737     5.2
4          2,802     2.9
5          2,321     2.5
=========  ========  ========

The 2,321 markers left (``6_route_drc.rpt``) are end-of-line keep-outs
(1,029), shorts (588, 119 of them on nets of the scan enable tree), cut
spacing (237), end-of-line spacing (227), metal spacing (197), cut shorts
(34) and 9 to be checked again; 1,732 lie on M2 to M4. Signal wire is
3.03 m, of which 0.54 m on M6 and 0.10 m on M7 (P5: 3.27 m and 67 mm on
M7). The last iterations still removed markers, each in under three
minutes; the cap of six iterations was set before this was known.

The final stage (6 minutes) filled the rows, extracted both corners and
wrote the GDS (51 s). On the extracted layout the flow reads
(``6_final_summary.rpt``):

=====================  ==========  ==========
Figure                 SS          FF
=====================  ==========  ==========
Setup WNS (ps)         -214.0      +137.2
Setup TNS (ps)         -53,004     0
Hold WNS (ps)          -15.5       -22.1
=====================  ==========  ==========

Setup is 95.5 ps worse than at global route after repair. The worst path
leaves ``u_cache.answer_data[486]_reg`` (174.5 ps from clock to output into
an inverter that takes 144.4 ps) and ends at ``u_tile_0/rsp_data[6]`` after
a last wire of 132.0 ps; no repair runs on the extracted parasitics yet.
The stage's reports of the global route (``6_grt_summary.rpt`` and the
stage log) were overwritten by a make command that restarted the stage by
mistake and was stopped within a minute; the summary was written again from
the figures that the run had printed, and the database was not touched.

.. image:: pictures/spgemm_slice_p13_routed.png

6. Sign-off timing of P13 (run S12)
===================================

``signoff run signoff/spgemm_slice.toml --only timing`` read P13's final
layout (``--out`` of its own; a partial run, so no verdict). Figures from
its lines, against S8 on P5:

================================  ==============  ==============
Item                              S8 (P5)         S12 (P13)
================================  ==============  ==============
setup, func, SS (ps)              -475.6          -214.0
endpoints missing setup, func SS  --              1,126 of 57,095
output setup, func, SS (ps)       --              -34.1 (8 ports)
hold, func, SS (ps)               -252.6          -3.3 (1 endpoint)
hold, func, FF (ps)               -209.7          -22.1 (114)
slew, SS (pins over)              3,518           3,262
capacitance, SS (pins over)       66              20
port skew, SS (ps)                141.4           107.0
clock slew, TT (ps, pins over)    258.7, 138      66.2, 5
================================  ==============  ==============

Sign-off's setup and hold equal the flow's own final report to 0.1 ps. The
worst setup path is the flow's (``u_cache.answer_data[486]`` to
``u_tile_0/rsp_data[6]``); the worst hold at FF is ``u_tile_1``'s
``par_region_release`` into the first partial buffer's region register,
and at SS a scan input. The slew misses are led by the cache's answer data
registers (472 ps against 320 ps at their D pins). The run ended
``SIGNOFF PARTIAL spgemm_slice (not signed off): 5 passed; open: slack,
clocks, electrical`` after 62 minutes: ``parasitics``, ``corners``,
``exceptions``, ``constrained`` and ``sdc`` passed; ``slack`` (28 of 36
items), ``clocks`` (11 of 16) and ``electrical`` (1 of 13) are open. The
worst port register for skew is the core reset synchronizer's first stage
(938.3 ps against a mean of 831.3 ps at SS); 768 of 1,622 port registers
are over the 50 ps limit at SS, 37 at TT and 1 at FF.

A whole sign-off run started beside S12 was ended by the kernel's
out-of-memory killer 13 minutes in (its main process at 16.6 GB), while
S12, the scan shift simulation (9.9 GB) and a second detailed route of
P13's global route with twenty iterations (P13r, 13 GB) ran beside it.
P13r was stopped in its first iteration to leave memory, and the whole run
was started again beside S12 alone (S13).

7. Whole sign-off run S13
=========================

``signoff run signoff/spgemm_slice.toml`` on P13 (started again after the
first attempt ran out of memory) ended after about 3 hours 30 minutes:
``SIGNOFF FAIL spgemm_slice (not signed off): 18 passed; failed: ir, record;
open: size, rtl, routing, drc, lvs, slack, clocks, electrical, levels,
goals; not applicable: frozen, antenna, rebuilt, faults``. ``record`` failed
on figures that moved from S8's (setup -214.0 ps, hold -22.1 ps, power
269.44 mW against 192.03 mW), since the run was not made with ``--record``;
``levels`` found the tile's S11 report older than ``rtl/core_regs.sv`` and
``rtl/spgemm_slice.sv``, which its inputs list; ``drc`` passed 3 of 14
items, its markers at the same spot as the router's. Groups, from its lines:

* passed: ``lock``, ``design``, ``structure``, ``equiv``, ``grid``,
  ``bench``, ``coverage``, ``placement``, ``crossings``, ``gatesim``
  (24 runs), ``mutants``, ``power``, ``parasitics``, ``corners``,
  ``macros``, ``exceptions``, ``constrained``, ``sdc``;
* ``ir``: failed only on the pending row that still stood for it (``nothing
  fails under the pending row``). Static drop is 8.84 mV on VDD (1.26%) and
  7.27 mV on VSS (1.04%) against 2% (``VDD.log`` and ``VSS.log``), with the
  committed grid and the bumps of the integration notes. The row is removed;
* open: ``size`` (about 105,190 cells without buffers and ties against
  57,000), ``lvs`` (121 shorts), ``rtl`` (``req_wdata``, as in S8),
  ``slack``, ``clocks`` and ``electrical`` (as in S12), ``routing`` (4 of 36
  items; 2,318 markers);
* open at the end: ``drc`` (3 of 14 items), ``levels``, ``goals``
  (2.819 B elements a cycle); failed: ``record``.

Of the 2,318 markers that ``routing`` lists, 2,273 lie in one window of
the spine, x = 400 to 500 um and y = 120 to 140 um; their nets are mostly
the dispatcher's (571 names) and the clock gates' (485, the dispatcher's
lookahead gates among them) and the scan enable tree's. The route's
markers are thus one crowded spot, where the placer packed the dispatcher's
lookahead and its sixteen gated clocks, rather than spread over the spine.

8. The tree's far ends
======================

The worst path after P13's tree (-172.5 ps, as in P12) runs from
``u_regs.group_first[51]_reg`` at x = 1,003 um to ``overflow_index[3]`` at
x = 133 um, launched at 1,092.1 ps against a capture at 793.5 ps. Its clock
passes the last branch buffer ``clkbuf_7_95_0_clk_regs`` at x = 847 um and
then two buffers of the builder's own wire repair (``wire57652`` with 12
loads, ``wire57651`` with 9 loads, 79.5 ps) before its leaf (99.8 ps). An
own listing of the register tree on ``5_cts_tree.odb`` (each leaf buffer
traced to the buffer above it that is not a wire buffer) finds that the
tree's 128 last-level branch buffers all stand between x = 152 and 849 um
of the 1,192 um strip. The leaves beyond hang on long nets from the
outermost ones, which the builder's wire repair buffered: 82 leaves under
six branch buffers and one of its length buffers, 65 of them behind one or
more wire buffers, reaching x = 1,151 um in the east and x = 6 um in the
west.

A probe on the same database moved each leaf behind a wire buffer to the
net of the nearest leaf that is not (at most two to a net); it moved 42
leaves. The nearest such leaves lie 117 to 286 um away, and the probe made
things worse: the latest arrival of every seventh register rose from
1,030.3 to 1,057.3 ps, ``group_first[51]`` from 1,028.8 to 1,055.8 ps, and
hold before repair from -197.8 to -241.9 ps. It was not taken into the
flow.

A second probe gave the leaves behind each wire buffer (51 leaves in nine
groups) a tree buffer of their own (BUFx12) at their centre, fed from the
branch buffer two levels above the one they hung on, and then four levels
above it. ``group_first[51]`` then took its clock at 1,037.5 ps and
1,045.7 ps (from 1,028.8 ps), and hold before repair fell to -217.3 and
-232.0 ps: one buffer with an unbuffered net of 170 to 300 um in front of
it is slower than the builder's wire buffers. Neither was taken into the
flow. What the ends need is branch buffers of the tree's own levels near
them, with buffered trunks to reach them, which the builder's options used
so far do not give.
