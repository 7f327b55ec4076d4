.. ----------------------------------------------------------------------------
.. top_p17.rst  Run P17: the fix stage's late steps and second pass
.. ----------------------------------------------------------------------------

=====================================================
Run P17: the fix stage's late steps and second pass
=====================================================

Run P17 is P16r (the run record of P16r) from its ECO stage's routed
database on, with the fix stage of commit ``ca9bdf5``: new edits for what
the stage had left on P16r, and a second pass of the stage on its own
routed layout. Every stage before the fix stage is P16's own database (the
content stamps of synthesis to the ECO stage equal P16's). P17 did not
converge and was stopped; sign-off run S29 read probe F4 instead, the
second pass on P16r's first pass.

1. What the fix stage left on P16r
==================================

Sign-off run S28 read P16r's final layout. Each miss below that the flow
could reach after the route was traced on P16r's final database and its
SPEF (own scripts, not committed):

* Clock slew, 74.9 ps at TT on ``u_regs.b_pulse[3]_reg`` (80.1 ps at SS):
  its leaf ``clknet_leaf_107_clk_regs`` spreads from x = 266 to 430 um, and
  its BUFx16f stands at x = 387 um, within 20 um of its loads' centre, so
  the fix stage's clock step (largest buffer, not moved) left it.
* Port skew, 132.2 ps: ``u_core_reset.meta_n_reg`` and ``core_root_n_reg``
  stand at the west edge (x = 14 and 39 um) on ``clknet_leaf_114_clk_regs``,
  whose eight sinks spread over 156 um, behind two wire buffers that
  repair had put into the tree (``max_length57968``, ``wire57967``): 126
  to 132 ps of slew at the leaf buffer's input and 42 ps of wire. The port
  step moves a register only to a leaf of at most 12 sinks within 40 um,
  and found none earlier.
* Slew, 60 pins at SS: answer registers at the end of 150 to 185 um of wire
  from a BUFx24 (``wire53833`` at x = 360 um to
  ``u_cache.answer_data[58]_reg`` at x = 544 um, 373.1 ps), the far 21 of
  a BUFx24's 70 loads, and hold buffers on the fill data inputs (``hold62174``
  on ``fill_rsp_data[126]``, 377.3 ps). ``repair_design`` left every one
  of them, and their drivers were already the strongest of their family.
* Capacitance, 1 pin: ``_188380_`` (OR5x1) drives ``rsp_data[159]`` over
  390 um to ``u_tile_4/rsp_data[31]``.
* Setup: the worst paths launch late. ``g_group[3].u_partial.g_queue[3].
  u_queue.read_ptr[0]_reg`` takes its clock at 1,038 ps into a write data
  register at 842 ps (-97.7 ps), and the spine's answer selects about 30 ps
  after the mean, midway between early and late arrival.

2. The late steps
=================

``flow/top/late_steps.tcl`` added four edits to the fix stage's repair
phase in P17, each with its own report (``6_4_fix_*.rpt`` and
``6_5_fix2_*.rpt``). The ``launch`` step and the hold buffer moves of
``split`` are since removed (section 4).

==================  ==========================================================
Report              Edit
==================  ==========================================================
``clock_pins``      register clock pins over 60 ps at SS move to a leaf within
                    40 um whose registers take their clock within 10 ps, or
                    else take a copy of their leaf's buffer, fed from the net
                    in front of it
``port_taps``       port registers more than 35 ps late take a BUFx4 of their
                    own from the tree net within 150 um whose estimated
                    arrival comes nearest the mean
``launch``          registers that launch failing setup paths more than 15 ps
                    late move to a leaf within 40 um at least 25 ps earlier,
                    or take such a BUFx4 aimed 10 ps before the mean, if
                    their own inputs keep 20 ps of setup slack
``split``           pins still over their slew or capacitance limit get a
                    BUFx6f halfway from their driver; a port's single hold
                    buffer moves halfway to its port
==================  ==========================================================

The stage now takes its input and output from ``FIX_INPUT`` and
``FIX_OUTPUT``. A second pass, ``6_5_fix2``, runs it on the first pass's
routed database and routes only the nets that it changes; the final stage
reads its database.

3. Probe F4: the second pass with the late steps, on P16r
=========================================================

Before P17, the second pass was run by hand on P16r's first pass (the
database of probe F3, a copy of P16r's ``6_4_fix.odb``, with its
extraction), with the late steps of this commit except the ``launch``
step, which came after it (``build/t17``; detailed route on 6 threads).
It is a probe; its summaries and step reports are
``runs/excerpts/f4_*``, and the flow's picture of it is
``runs/pictures/spgemm_slice_f4_routed.png``.

==============================  ==============  ==============  ==============
Item                            P16r final      F3 final        F4 final
==============================  ==============  ==============  ==============
setup WNS, SS (ps)              -103.2          -103.3          -103.3
setup TNS, SS (ps)              -11,711         -11,740         -11,695
hold WNS, SS (ps)               -9.4            +12.6           +12.6
hold WNS, FF (ps)               -11.3           +5.8            -8.8
pins over the slew limit, SS    about 36        about 36        4
worst port register, SS (ps)    +132.2          --              +54.0
clock pins over 60 ps, SS       3               --              1
changed nets, route markers     --              163, 0          239, 0
==============================  ==============  ==============  ==============

F4's repair copied two leaf buffers (for ``c_data[89]_reg`` and for
``b_pulse[3]_reg`` with ``tile_rsp_valid_reg``, whose clock slew fell to
14 to 22 ps), tapped three groups of port registers (the core reset pair
went from +132.2 to +31.2 ps; ``u_regs.u_req_sync.meta_reg`` only from
+60.9 to +54.0 ps, its tap's estimate having been -8.6 ps) and split 12
nets. The seven hold buffer moves did not hold: the legalizer put each
back where it was, 60 um away, because the halfway point lies over a tile
of the north row (checked by hand on ``hold62573``), so the fill inputs
keep three of the four pins left over the slew limit. The hold miss at FF
is new: ``u_tile_0/perf_overflow_row[6]`` into
``u_regs.overflow_row_arrive[6]_reg`` (-8.8 ps), where the repair's
estimate had left 10 ps. The taps add up to 147 um of wire to tree nets
whose other sinks the estimate then times on placement parasitics, which
fits the miss, but that was not traced.

A repair phase alone with the ``launch`` step as well (``build/t17b``)
moved 38 launch registers and tapped 18, and took setup from -103.2 to
-101.7 ps and its TNS from -11,887 to -9,093 ps before the route. The worst
path's launch register (``select_d4[8]_reg`` of slice 15) moved from
+25.1 to -3.8 ps; the path that then limits WNS was not read.

4. Run P17
==========

``make TOP_BUILD=build/p17 top-final`` in a folder holding P16's databases
up to ``6_3_eco.odb`` (8 threads, the detailed routes on 12). The summaries
are ``runs/excerpts/p17_6_4_fix_summary.rpt`` and
``p17_6_5_fix2_summary.rpt``.

The first pass started from the same extraction as P16r's (setup -99.4 ps,
hold -12.3 ps at SS and -14.6 ps at FF). Its late steps copied three leaf
buffers (one for ``tile_rst_n[12]_reg``, 113.6 ps of clock slew), tapped
the same three groups of port registers as F4, moved 36 launch registers
to earlier leaves and gave 13 others a buffer of their own, and split 17
nets. The estimate then read setup -100.7 ps (TNS -8,798 ps) and hold
+12.1 and +10.1 ps. The full route of every net ended with no marker after
61.8 minutes.

The second pass's extraction of that route read setup -159.2 ps and hold
-40.6 ps (SS) and -57.6 ps (FF). The worst path (own report on the first
pass's database and SPEF, not committed) launches from
``u_cache.answer_data[183]_reg``, one of the launch registers that had
been given a buffer of its own::

  873.4 ^ clkbuf_7_7_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
  126.8 1000.2 ^ eco_launch_tap_168796/Y (BUFx4_ASAP7_75t_SL)
  ...
  -159.2   slack (VIOLATED)    to u_tile_15/rsp_data[23]

The step had estimated that register's clock 10 ps before the mean (about
865 ps); the route put it at 1,000 ps. The second pass moved 27 more
registers, tapped 20, repaired hold to +10.6 and +10.0 ps with setup at
-120.6 ps on its estimate, and changed 883 nets. Its incremental route of
904 nets stood at 2,318 markers after the first iteration and at 2,313
after the tenth, as P16's had stood at 1,540, and the run was stopped in
its marker round.

==============================  ==============  ==============
Item                            P16r            P17
==============================  ==============  ==============
pass 1 changed nets             593             858
pass 1 route markers            0               0
pass 2 extraction setup (ps)    --              -159.2
pass 2 extraction hold SS/FF    --              -40.6 / -57.6
pass 2 changed nets             --              883
pass 2 route markers            --              2,313 (stopped)
==============================  ==============  ==============

The launch step is removed from the flow (commit ``5c1d907``), because its
buffers' estimates were wrong by up to 135 ps and its clock edits in the
second pass made more changes than an incremental route could take. The
moves of a fill port's hold buffer are removed too. The flow as committed
now (the late steps without the launch step, in both passes) has not been
run.

5. Sign-off run S29 on probe F4
===============================

``signoff run signoff/spgemm_slice.toml --only timing -j 10 --out
build/signoff_s29`` on F4's final layout (``build/spgemm_slice`` pointed at
``build/f4``), beside the project's flat timing and scan checks and a tile
flow run on another branch. The tool's lines are in
``runs/excerpts/s29_signoff.log``. Against S28 on P16r:

==============================  ==================  ==================
Item                            S28 (P16r)          S29 (F4)
==============================  ==================  ==================
setup, func, SS (ps)            -103.2 (442)        -116.4 (443)
hold, func, FF (ps)             -2.9 (6)            -8.8 (21)
slew, SS (pins over)            60                  4
slew, TT / FF (pins over)       10 / 30             0 / 0
capacitance (pins over)         1                   1
electrical items passed         1 of 13             5 of 13
port skew, SS / TT / FF (ps)    132.2 / 118.9 /     32.6 / 33.9 /
                                112.6 (2 over)      35.3 (0 over)
clock slew, TT (ps)             74.9 (3 pins)       53.4 (0 pins)
==============================  ==================  ==================

Every item of ``clocks`` passed; the group failed only on its pending
row, which had nothing left under it and is removed. The core reset
synchronizer's first stage, 132.2 ps late in S28, is now the latest port
register at TT and FF, 33.9 and 35.3 ps after the mean.

The worst setup path is now an input: ``fill_rsp_valid`` into
``fill_rsp_ready_reg`` (-116.4 ps), through the hold buffer ``hold66994``
(105.6 ps) that P16r's fix stage had put on it, with the input's budget
counted from a register clocked at 927.7 ps. Why it fails by 13 ps more
than P16r's worst path was not traced. The answer select into the tiles
still follows it. The hold misses are the tile-to-top path that F4's final
stage reads (``u_tile_0/perf_overflow_row[6]`` into
``u_regs.overflow_row_arrive[6]_reg``). The four slew misses are fill input
hold buffers (worst ``hold62573/A``, 338.7 ps) and one answer register; the
capacitance miss has moved to ``_188510_/Y`` (46.78 fF against 46.08 fF).

6. The project's own checks on F4
=================================

F4's final database, netlist and SPEF were put in a folder of their own
(``build/f4``) with P16r's synthesis netlist, and its GDS was streamed
there by the flow's GDS step.

* ``tests/scan_top/run.sh build/f4/6_final.v``: ``SCAN PASS``, 0 mismatches
  on all nine chains (36,112 to 36,128 flops through the tiles, 6,544 to
  6,545 in the top's four, 115 on ``pclk``).
* ``make top-check`` on F4's final database: ``TOP FLOORPLAN PASS`` and
  ``VT PASS: SLVT share 5.8 % of at most 25 %``.
* ``make top-flat-timing``: at SS setup -158.9 ps (TNS -20,093 ps), hold
  +16.7 ps, setup skew 347.7 ps and hold skew 350.1 ps against 100 ps,
  11,115 of 33,264 tile-port register pairs over 30 ps; at FF setup
  +153.9 ps, hold -13.7 ps (``u_tile_0/perf_overflow_row[6]_reg`` into
  ``u_regs.overflow_row_arrive[6]_reg``, the path that F4's final stage
  reads at -8.8 ps), hold skew 259.1 ps, 12,650 pairs over 30 ps. P16r
  read setup -158.8 ps and hold skew 354.1 ps at SS, hold -20.7 ps at FF.

7. What was not run, and what comes next
========================================

Not run in this session: the flow as now committed (the late steps
without the launch step, in both passes), a whole sign-off run on any
layout since S28, and any change to the clock tree.

The setup miss is in the RTL's pipeline more than in the layout: the
answer select spans the spine and ends inside the tiles. A register for
the tile answers in each spine slice is prepared on branch
``spine-answer-register`` (commit ``aa0228f``, not on main). The tiles'
answers leave a register beside each tile one cycle later, the tile's
fetch loop follows it (``RSP_DELAY`` from 4 to 5), the hit latency goes
from 6 to 7 cycles (limit 8) and the workload figure from 2.819 to 2.828.
On that branch the test command passes (twelve bench runs, four-state
check, proofs), all 256 tile-bank pairs take 7 cycles, and sign-off's
``bench`` group passes on both levels. Because the tile's RTL changes, the
tile needs a new layout and sign-off, and the top a full run of the flow
from synthesis (P16 took about six hours to its fix stage, which now takes
two passes). That is the next step, over two sessions: the tile and the
top through detailed route in one, the ECO and fix stages and sign-off in
the next.

The tile's flow was started on that branch in the branch's own build
folder (8 threads, beside S29). At the end of this session it stood in its
detailed route, after a global route that read setup +9.3 ps and hold
+26.3 ps at SS (T6: +7.6 and +27.9 ps) with 49,741 cells at synthesis
(T6: 49,676). Nothing of it is signed off or used by the top.
