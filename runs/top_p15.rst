.. ----------------------------------------------------------------------------
.. top_p15.rst  Top runs E2 and P15: the ECO stage in the chain
.. ----------------------------------------------------------------------------

======================
Top runs E2 and P15
======================

1. ECO stage in the chain
=========================

The final stage now reads the ECO stage's database (``6_3_eco.odb``)
instead of the detailed route. The ECO stage runs in three sessions: it
extracts the detailed route itself (``spef``), repairs on those parasitics
(``repair``) and routes every signal net again from the guides
(``route``). The repair session gained three steps against run E1:

* the driver of every register clock pin over 60 ps of slew at SS takes the
  next size of the tree's buffers. On P14's SPEF the four pins over the TT
  limit read 66.5 to 72.9 ps at SS, each on a leaf buffer with nine loads;
* clock gates whose port registers all take their clock early get delay
  buffers in front of their clock pin, and then each port register that
  stands more than 35 ps from the registers' mean clock latency at SS moves
  its clock pin to a leaf net of the same gate within 40 um whose registers
  are nearer the mean (``flow/top/port_skew.tcl``). The latencies are the
  SDC's own measure behind ``at_mean_arrival``;
* setup repair takes eight passes instead of three, and hold is repaired
  15 ps beyond zero instead of 10.

The hold margin follows from a count of hold slack on P14's extracted
layout at FF, before any repair:

================  ===========  ===========  ===========
Slack below       10 ps        15 ps        25 ps
================  ===========  ===========  ===========
Data inputs       643          1,343        4,277
Scan inputs       125          845          19,639
================  ===========  ===========  ===========

A first trial of the repair at 25 ps added 21,194 cells, most of them on
the scan inputs, and was stopped before its route.

On P14's layout the port-register step measured 1,700 port registers and a
mean of 825.9 ps at SS, the figure that sign-off gave in S17. Its first
pass found 70 registers beyond 50 ps (worst ``core_root_n_reg``, +79.4 ps)
and 57 of them behind one gate, the fill unit's bus gate, whose 128 port
registers stood 46.4 to 53.9 ps early; the tree stage had measured that
gate 12 ps early on its own estimate and left it. Two delay buffers on the
gate and 63 register moves left none beyond 50 ps (worst +38.0 ps) on the
SPEF with the moved nets estimated. Late gates are only reported: six of
the dispatcher's lookahead gates stood 27 to 38 ps late.

2. Run E2: the stage on P14's detailed route
============================================

Run E2 (``build/eco_p14``) ran the stage as committed in ``0113d9f`` on
P14's detailed route and P14's final SPEF, the route on 6 threads (the
flow fixes 12), so its route does not repeat exactly. That version still
loaded the global routes from the guides for repair and routed the changed
nets incrementally (section 5). Figures from the stage's summary and
the final stage on its database:

===========================  ============  ============  ============
Figure                       P14 final     E2 repaired   E2 final
===========================  ============  ============  ============
Setup WNS at SS (ps)         -195.2        -89.9         -91.2
Setup TNS at SS (ps)         -36,132       -10,152       -11,733
Hold WNS at SS (ps)          +2.2          +17.1         -19.6
Hold WNS at FF (ps)          -9.6          +15.0         -5.5
Router markers               0             --            0
Cells (without fill)         137,801       139,916       139,916
===========================  ============  ============  ============

The repair added 2,115 cells, resized or rewired 4,951 and swapped the Vt
of 1,097, in 6.6 minutes. The route destroyed 136,718 wires and took 78.5
minutes for ten iterations (54,187, 8,593, 5,949, 112, 5, 4, 4 and 0
markers). The route lost 36.7 ps of hold at SS and 20.5 ps at FF against
the repaired figures, since every clock net is routed again too. The worst
hold path at FF runs again from ``a_data[45]`` into a lookahead entry
(-5.5 ps), whose clock arrives 92.8 ps after the input's reference.

3. Sign-off of E2 (runs S21 and S22)
====================================

Run S21 (``--only timing``, 64 minutes) read E2's final layout with its
own extraction and ended ``SIGNOFF PARTIAL spgemm_slice (not signed off):
5 passed; open: slack, clocks, electrical``. Its figures against S17 on
P14:

================================  ==============  ==============
Item                              S17 (P14)       S21 (E2)
================================  ==============  ==============
setup, func, SS (ps)              -195.2          -91.2
endpoints missing setup, SS       741             492 of 57,095
output setup, func, SS (ps)       -80.3 (18)      -75.6 (19)
hold, func, SS (ps)               -17.5 (202)     -9.9 (5)
hold, func, TT (ps)               -14.3 (196)     +1.7
hold, func, FF (ps)               -15.8 (295)     +4.2
slew, SS (pins over)              3,717           122
capacitance, SS (pins over)       21              1
port skew, SS (ps)                79.0 (66)       54.1 (1)
clock slew, TT (ps)               62.5 (4)        59.3
================================  ==============  ==============

The worst setup path now runs from ``u_cache.answer_data[417]_reg`` into
``u_tile_1/rsp_data[1]``, the answer select across the spine, as in P14.
The five hold misses lead from ``fill_rsp_data`` into the bus data
registers (worst -9.9 ps at SS), whose gate took two delay buffers in the
stage; the repair had left them 15 ps clear on the estimate. The worst
slew is at the input of a port buffer of ``fill_rsp_data[119]``
(362.5 ps against 320 ps): the port nets are held during repair. One port
register is left beyond the skew limit, a collector queue entry 54.1 ps
early.

Run S22 (``--only lvs``) found the one short that S18 found on P14, whose
pin stage E2 shares::

  fail shorts: 1 shorts: VSS to scan_in[2]

Its first attempt, beside P15's detailed route and S21, was ended by the
out-of-memory killer (its main process at 26.6 GB); the second ran beside
P15's ECO stage alone. DRC, IR drop, power and the other groups were not
run on E2.

4. The rtl check's register (run S20)
=====================================

A run of the ``rtl`` check alone on P14 (S20, ``--only rtl``, 384 s)
repeated S8's and S13's finding::

  fail registers: 1 of 26310 registers' next states differ from the RTL: req_wdata
  note: compared only with scan_en = 0, test_mode = 0

The core reads only bits 1:0 of ``u_regs.command_data`` (the CONTROL and
REGION_SIZE fields), which ``u_apb.req_wdata`` loads. The check's reading
of the RTL removes the unread bits 31:2 of both registers and leaves
``req_wdata[31:2]`` undriven, which it reads as 0, while synthesis keeps
every flop, because the flow marks them all to keep equal registers apart,
and the final netlist loads those bits from ``apb_pwdata``. The 60 flops
are dead and no port sees them. Narrowing ``req_wdata`` and
``command_data`` to bits 1:0 removes them; the change is not made, because
it needs the top's flow again.

5. Run P15
==========

P15 (``build/p15``) is the committed flow from synthesis, with the pin
stage that keeps side pins clear of the straps and the ECO stage in the
chain. Synthesis took 86 s and gave a netlist equal to P14's (the RTL
change since P14 touches simulation code only). The pin change moved
P15's placement off P14's, and the tree and global route came out worse
than P14's. Figures at the slow corner, from the stage summaries:

==========================  ==============  ==============
Stage and figure            P14             P15
==========================  ==============  ==============
Placement, setup WNS (ps)   -55.5           -56.8
Tree, setup WNS (ps)        -188.6          -219.4
Tree, setup TNS (ps)        -56,308         -77,089
Tree, hold SS / FF (ps)     +10.1 / +8.8    +11.3 / -5.2
Route, after repair (ps)    -95.7           -157.6
Route, hold SS / FF (ps)    +12.9 / +0.2    +14.1 / -2.4
Route, overflow             0               0
Detailed route, markers     0 (8 iter.)     0 (8 iter.)
Extracted, setup WNS (ps)   -195.2          -192.4
Extracted, setup TNS (ps)   -36,132         -55,843
==========================  ==============  ==============

The worst classes after the global route are the partial buffers' region
and tag registers (``g_group[].u_partial``, -157.6 ps) and the fill unit's
arbiter, where P14's were the fill request address and the partial
buffers' write data. The detailed route took 43.8 minutes (52,176, 8,494,
5,359, 153, 10, 3, 3 and 0 markers).

The ECO stage needed five attempts. The first stopped at once on a
setting that the running make command lacked: make had read the Makefile
when P15 started, before the stage's settings were written, so the stage
is run by a new make command after any change to them. The next three
stopped in setup repair with::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

on the first move for the worst endpoint (``u_tile_15/rsp_data[8]``), with
the global routes read back from the guides by an incremental route
started ahead of repair. Giving the moved clock nets new global routes
first, and then destroying every detailed wire before repair, did not
change it. The stage now loads no global route during repair, so that
changed nets take the placement estimate, and routes the whole design
globally after legalization, as the global route stage does. The fifth
attempt repaired setup from -176.4 to -78.4 ps (after design repair) and
hold to +15.8 ps (SS) and +11.9 ps (FF), adding 2,414 cells and
removing 2. The global route that followed took 22.0 minutes and left no
overflow, and on it the stage read setup -89.4 ps and hold +9.9 ps (SS)
and -3.6 ps (FF). Its port
step found the dispatcher's fifteen lookahead gates late by 30.4 to
44.5 ps, which it cannot move, and put two delay buffers on each of the
collector's first two port gates (-52.6 to -27.1 ps early).

The route of every signal net took 39.8 minutes on 12 threads and left
no marker after eight iterations (53,759, 9,362, 6,742, 306, 22, 3, 3 and
0). Figures of the final stage on its database, against E2:

===========================  ============  ============  ============
Figure                       P15 routed    P15 final     E2 final
===========================  ============  ============  ============
Setup WNS at SS (ps)         -192.4        -145.0        -91.2
Setup TNS at SS (ps)         -55,843       -16,503       -11,733
Hold WNS at SS (ps)          -7.8          +8.2          -19.6
Hold WNS at FF (ps)          -21.1         -8.4          -5.5
Router markers               0             0             0
===========================  ============  ============  ============

The worst path is again the answer select, from
``u_cache.answer_data[328]_reg`` into ``u_tile_1/rsp_data[8]``::

  160.16 1032.59 ^ u_cache.answer_data[328]_reg/QN (SDFHx1_ASAP7_75t_L)
   65.94 1257.45 v _191966_/Y (OR5x2_ASAP7_75t_SL)
   43.38 1587.63 v wire42570/Y (BUFx24_ASAP7_75t_SL)
  113.28 1700.91 v u_tile_1/rsp_data[8] (merge_tile)
        -144.98   slack (VIOLATED)

with eight wire buffers between the select and the tile's pin and 113 ps
on the last net alone. The worst hold path at FF is a scan hop between two
lookahead entries (-8.4 ps).

6. Sign-off of P15 and what was not run
=======================================

Run S23 (``--only lvs``, 13 minutes) read P15's GDS and passed 7 of its
8 items: no short, no open among 145,597 nets, every port labelled, every
well tapped and the GDS equal to the database. Its one failure was the pending row that still stood for the
group, which is removed::

  fail pending/*: nothing fails under the pending row spgemm_slice:lvs: remove the row

P15 is thus the first top layout that sign-off's layout comparison
passes; with the pin stage's change, the short that S18 found on P14 is
gone.

The project's own checks on P15: the floorplan and scan check (``make
top-check``) ended ``TOP FLOORPLAN PASS`` with 16 tiles, 36 SRAMs, 600
ports and 26,354 scan flops, the SLVT share is 6.2% (``VT PASS``), and
the scan shift simulation of the final netlists (``make top-scan-sim``)
ended ``SCAN PASS``, with 0 mismatches on all nine chains.

DRC, IR drop, power and the other sign-off groups, and the project's flat
timing, were not run on P15 in this session: the ECO stage's five attempts
took the time that they needed. Run S24 (``--only timing``) read P15's final layout last. Its slack and
electrical groups, against S21 on E2:

================================  ==============  ==============
Item                              S21 (E2)        S24 (P15)
================================  ==============  ==============
setup, func, SS (ps)              -91.2 (492)     -145.0 (587)
output setup, func, SS (ps)       -75.6 (19)      -43.6 (20)
hold, func, SS (ps)               -9.9 (5)        -9.4 (7)
hold, func, TT (ps)               +1.7            -8.6 (9)
hold, func, FF (ps)               +4.2            -9.6 (20)
slew, SS (pins over)              122             847
capacitance, SS (pins over)       1               10
port skew, SS (ps)                54.1 (1)        78.2 (56)
clock slew, TT (ps)               59.3            110.2 (14)
================================  ==============  ==============

Setup equals the final stage's figure, on the same answer select path.
The hold misses lead from the A inputs into the lookahead entries, whose
gates the port step found late and could not move. The worst slew is at
the D pins of answer data registers (488.1 ps against 320 ps). The clock
group lost what the ECO stage's clock steps had gained on E2: the worst
port register (``dsp_data[64]_reg``) takes its clock 78.2 ps before the
mean, and 14 register clock pins are over the slew limit at TT (worst
110.2 ps at ``u_regs.overflow_row_arrive[214]_reg``). Unlike E2, P15's
stage routed the whole design globally again after its clock steps, so
the clock nets took new routes that the steps had not measured. The run
ended ``SIGNOFF PARTIAL spgemm_slice (not signed off): 5 passed; open:
slack, clocks, electrical`` after 57 minutes.
