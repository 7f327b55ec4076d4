.. ----------------------------------------------------------------------------
.. top_p16r.rst  Run P16r: P16's fix stage routed in full, and its sign-off
.. ----------------------------------------------------------------------------

====================================================
Run P16r: the fix stage routed in full, and sign-off
====================================================

Run P16r is run P16 (the run record of P16, sections 6 and 7) from its
ECO stage's routed database on, with the fix stage's detailed route changed
from the changed nets alone to every signal net. Every stage before the fix
stage is P16's own database: the content stamps of synthesis to the ECO
stage equal P16's, so the flow rebuilt only the fix stage, the final stage
and the GDS.

1. Why P16's fix stage route stayed at 1,540 markers
====================================================

P16's fix stage changed 593 nets (hold buffers, clock leaf drivers, design
repair) and routed only those incrementally; the other 144,000 nets kept
their wires. From its log (``6_4_fix_route.log`` of P16):

* the first iteration began with 1,556 markers at 10% and ended with 4,113;
  the tenth ended at 1,540, and iterations 8 to 10 each took under one
  second, so the router found nothing left that it could rip up;
* of the 1,540 markers, 1,037 are shorts, 934 lie on M6 and 1,258 lie
  between x = 400 and 800 um of the spine (an own count of the marker
  report's boxes, not committed); the nets most named are the new nets of
  hold buffers (``net68795``, ``net68799``, ``net68864``) and kept tile
  input nets beside them. One short on M6 at (231.40, 128.00) um joins
  ``net42748`` (a kept net from wire buffer ``wire42771`` to
  ``u_tile_0/rsp_data[27]``) and ``net68935`` (from the new hold buffer
  ``hold68958`` to ``_164119_/A``);
* the marker round destroyed the wires of the 679 nets that the markers
  name and routed them again, and ended at exactly 1,540. The route runs
  with ``-save_guide_updates``, so the guides of those nets were by then
  the shorted routes of the first pass; routed again from them, the nets
  came back where they were. This reading fits the unchanged count but was
  not tested by a run of its own.

F1 (the fix stage on P15, 424 changed nets) had left eight markers to its
marker round, which cleared them. P16's changes fall where M6 is fullest,
and the kept wires leave the new nets no room that the router would make
by moving old ones.

The fix stage now has ``FIX_ROUTE_MODE``. ``incremental`` is F1's route;
``full``, now the default, destroys every signal wire after the repair
phase and routes every net from its guide, as the ECO stage does. The kept
nets' guides are the ECO route's own wires, saved by its
``-save_guide_updates``, so their routes should come back close to those
that the stage measured; the new nets take the incremental global route's
guides.

2. Run P16r
===========

``make TOP_BUILD=build/p16r top-final`` in a folder holding P16's
databases up to ``6_3_eco.odb`` (8 threads, the detailed route on 12).
The stage summary is ``runs/excerpts/p16r_6_4_fix_summary.rpt``. The repair
phase repeats P16's exactly (same input, same thread count): extracted
setup -99.4 ps, hold -12.3 ps (SS) and -14.6 ps (FF); after its steps
hold +12.1 and +8.8 ps, 593 nets changed. The route phase then destroyed
144,086 wires and routed 144,723 nets:

==============================  ==============  ==============
Item                            P16             P16r
==============================  ==============  ==============
route                           changed nets    every net
router markers                  1,540           0
route minutes (12 threads)      42.2 + 27.9     60.5
final setup WNS, SS (ps)        -98.9           -103.2
final setup TNS, SS (ps)        -10,942         -11,711
final hold WNS, SS (ps)         +11.2           -9.4
final hold WNS, FF (ps)         +2.7            -11.3
final setup WNS, FF (ps)        +151.7          +148.3
==============================  ==============  ==============

The route of every net lost 21.5 ps of hold at SS and 20.1 ps at FF
against the repair's estimate, as the ECO stage's route had (20 to 37 ps,
the run record of P15): the clock nets are routed again too, after the
stage measured them. The misses lead from the A data inputs into the
dispatcher's lookahead entries (``a_data[59]`` into
``u_dispatcher.g_look[10].data[59]_reg``, -11.25 ps at FF, and into four
other entries), where P15 and P14 had their hold misses too. Setup moved
by 4.3 ps.

The flow's picture of P16r's routed top (M6 and M7) is
``runs/pictures/spgemm_slice_p16r_routed.png``.

3. Tile sign-off run S27
========================

The tile's run S15 listed the top's RTL among its inputs, which commit
``3417a51`` changed, so the top's ``levels`` check would not take it.
Run S27 on the unchanged T6 layout ended ``SIGNOFF PASS merge_tile: 26
passed`` (the run record of the tile, section 6).

4. Whole sign-off run S28 on P16r
=================================

``signoff run signoff/spgemm_slice.toml -j 10 --record`` on P16r's final
layout, the first whole run of the top since S13 (P13): 3 hours 15
minutes, ``routing`` the last group to end (its rule check on the routed
database ran strip by strip, some strips cut into ten). For its first 25
minutes it ran beside the end of the tile's run S27. The project's flat
timing at FF (twice) and its scan shift simulation (once) were stopped
while it ran, to leave it memory (its main process held up to 27.8 GB),
and were run again after it. The tool's lines are in
``runs/excerpts/s28_signoff.log``. Its last line::

  SIGNOFF FAIL spgemm_slice (not signed off): 22 passed; failed: routing,
  drc; open: size, slack, clocks, electrical, goals; not applicable:
  frozen, antenna, rebuilt, faults, record

``routing`` and ``drc`` failed only on their pending rows (``nothing fails
under the pending row ...: remove the row``): every other item of both
passed. The rows are removed; every other item that failed stands under
a pending row, but no run since has shown the verdict without them.

* ``routing``: 0 opens of 144,724 signal nets, 0 shorts, 0 rule
  violations, no net above M7 or wire outside the die;
* ``drc``: the deck's 258 rules on 888 of the die's 4,440 windows (the
  tool's draw); 799,601 markers in 16 rules that stock blocks break too,
  which it does not judge; the GDS holds every wire, via, pin and cell of
  the database;
* ``lvs``: passed (7 of 7), as on P15 in S23;
* ``levels``: passed, on the tile's run S27;
* ``ir``: 1.26% on VDD (8.84 mV at ``u_tile_6``) and 1.00% on VSS against
  2%, with the bumps of the integration notes;
* ``power``: 269 mW on the workload at TT, every pin annotated;
* ``mutants``: 29 of 30 caught, control 18 of 20 (survivors 24, 91 and
  109, as in S13 and S16); ``coverage`` lines 99.5% and branches 98.8%;
  ``gatesim`` 24 of 24; ``bench`` 16 of 16 (191 s of runs);
* ``equiv``, ``rtl``, ``crossings``, ``placement``, ``grid``, ``design``,
  ``structure``, ``macros``, ``parasitics``, ``corners``, ``exceptions``,
  ``constrained`` and ``sdc`` passed.

Open, each under its pending row with the figure:

==============================  ==================  ==================
Item                            S25 (F1)            S28 (P16r)
==============================  ==================  ==================
setup, func, SS (ps)            -145.0 (591)        -103.2 (442)
hold, func, FF (ps)             -0.8 (1)            -2.9 (6)
hold, SS and TT                 met                 met
port skew, SS (ps)              78.4 (33 over)      132.2 (2 over)
port skew, TT / FF (ps)         60.5 / 51.2         118.9 / 112.6
clock slew, TT (ps)             110.2 (12 pins)     74.9 (3 pins)
slew, SS (pins over)            163                 60
capacitance (pins over)         1                   1
cells, buffers and ties aside   --                  1.045e+05
==============================  ==================  ==================

The worst setup path runs from ``u_cache.g_spine[15].u_spine_slice.
select_d4[8]_reg`` to ``u_tile_15/rsp_data[21]``, the answer select across
the spine into a tile, as in F1. The hold misses are the A inputs into the
lookahead (``a_data[59]`` into ``u_dispatcher.g_look[10].data[59]_reg``,
-2.9 ps), 8 ps better than the flow's final stage read. Port skew has
only two registers over, but one is the core reset synchronizer's first
stage, clocked at 1,007 ps against a mean of 875 ps at SS. The fix
stage's port step (``6_4_fix_port_skew.rpt``) had found it +130.4 ps
late on the estimate, with no earlier leaf within its radius, and moved
none of the eight registers over its 35 ps target. The clock slew misses are three
register pins (worst ``u_regs.b_pulse[3]_reg``); the slew misses lead
mostly to the bank answer registers and to a hold buffer's input
(``hold62174/A``, 377.3 ps at SS against 320 ps).

5. The project's own checks on P16r
===================================

* ``tests/scan_top/run.sh build/p16r/6_final.v`` (scan shift through all
  nine chains of P16r's final netlist with T6's tile netlist): ``SCAN
  PASS``, 0 mismatches on every chain (chains 0 to 3 through the tiles,
  36,112 to 36,128 flops; chains 4 to 8 in the top, the ``pclk`` chain with
  115). It is the first scan run on a layout with the scan output step of
  P16, which joins each chain's last buffer to its port.
* ``make top-check`` on P16r's final database: ``TOP FLOORPLAN PASS`` (16
  tiles, 36 SRAMs, 600 ports, 26,294 scan flops, chains each on one clock)
  and ``VT PASS: SLVT share 5.8 % of at most 25 %``.
* ``make top-flat-timing`` at SS (``runs/excerpts/p16r_7_flat_slow.rpt``):
  setup -158.8 ps (TNS -20,010 ps) and hold +14.7 ps across tiles and top;
  setup skew 336.2 ps and hold skew 354.1 ps against 100 ps; 11,011 of
  33,264 tile-port register pairs differ by more than 30 ps (F1: 13,503),
  worst at ``u_tile_12`` (171.6 ps, its reset register against the top's
  ``tile_rst_n[12]_reg``).
* ``make top-flat-timing`` at FF (``runs/excerpts/p16r_7_flat_fast.rpt``,
  run alone after S28): setup +153.9 ps, hold -20.7 ps (TNS -273.6 ps);
  the worst hold paths are the same A inputs into the lookahead that
  sign-off reads at -2.9 ps (``a_data[59]`` into
  ``u_dispatcher.g_look[10].data[59]_reg``), here with the input's
  arrival at the mean clock latency (527.0 ps) against a capture clock of
  620.3 ps; no hold miss between tile and top is listed among them. Setup
  skew 245.8 ps, hold skew 254.3 ps, 12,522 pairs over 30 ps.

6. Probe F3: a second fix pass on P16r
======================================

After S28, the committed fix stage was run by hand a second time, on a
copy of P16r's ``6_4_fix.odb`` put in a folder of its own under the ECO
stage's database name, with ``FIX_ROUTE_MODE=incremental`` on the command
line and no other change (``build/p16f2``; the commands were the make
recipes of the three fix phases and the final stage). It is a probe: the
committed flow does not run a second pass, and sign-off has not read its
layout. Summaries: ``runs/excerpts/f3_6_4_fix_summary.rpt`` and
``f3_6_final_summary.rpt``.

* Its extraction of P16r equals P16r's final stage: setup -103.2 ps, hold
  -9.4 ps (SS) and -11.3 ps (FF).
* Repair: 1 clock driver upsized, 15 design repair buffers, 1 driver
  upsized, hold repaired to +12.5 ps (SS) and +8.4 ps (FF); 163 nets
  changed.
* Incremental route of the 175 nets without a wire: 0 markers after ten
  iterations, 25.6 minutes, no DRT-1231 stop.
* Final stage: setup -103.3 ps (TNS -11,740 ps), hold +12.6 ps (SS) and
  +5.8 ps (FF), with no router marker.

So a second pass that routes only its own few changes keeps what it
repaired: it lost 2.6 ps of hold at FF, against 20 ps for the full route.

7. What was not run, and what comes next
========================================

Not run in this session: a second fix pass in the committed flow, sign-off
on F3's layout, and any change to the clock tree.

Next, in this order:

* hold after the full route: make F3's second pass (incremental route on
  the fix stage's own routed database) a stage of the flow, then run
  sign-off's timing groups on it;
* the core reset synchronizer's first stage (132.2 ps of port skew): a
  leaf of its own nearer the tree's mean latency, since the port step
  found none within its radius;
* setup: the answer select into the tiles and the partial buffers' queue
  paths, both launched late from a tree 850 to 1,040 ps deep; a tree whose
  last branch level reaches the strip's ends (the run record of P13,
  section 8), or a register on the answer at each spine slice (one cycle of
  hit latency, 7 against 8).
