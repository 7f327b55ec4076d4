.. ----------------------------------------------------------------------------
.. top_p16.rst  Top runs F1, F2 and P16: the fix stage
.. ----------------------------------------------------------------------------

===========================
Top runs F1, F2 and P16
===========================

1. What P15 left after its ECO stage
====================================

The ECO stage measures the clocks and hold on the detailed route's own
extraction, edits, and then routes every signal net again, clock nets
included. On P15 the layout that came out of that route no longer held what
the stage had measured: sign-off's timing groups on it (run S24) read clock
slew 110.2 ps at TT on 14 register clock pins (limit 60 ps), port skew
78.2 ps (limit 50 ps) and hold -9.6 ps at FF, where the stage had left hold
11.9 ps clear at FF on its estimate.

A measurement of P15's final layout on its own SPEF (the tree stage's
measure, a session outside the flow) found:

* 52 clock pins over 60 ps of slew at SS, most of them clock gate pins,
  which sign-off does not judge, and register pins of the lookahead and the
  collector;
* the tiles balanced against the registers of the top on their ports (their
  spine neighbours): the tiles' registers run between 6.9 ps early and
  39.8 ps late against them. The tree had balanced them on placement
  parasitics; on the final SPEF the tile pins' late arrival at SS came 31
  to 77 ps earlier than on the tree stage's database (u_tile_1: 637.0 to
  559.8 ps) and the registers' mean 32 ps earlier (867.4 to 835.1 ps);
* 938 of the 1,700 port registers more than 35 ps from the mean clock
  arrival at SS, most of them behind the dispatcher's fifteen lookahead
  gates, whose port registers all ran 32 to 52 ps late;
* 31 endpoints with less than 5 ps of hold at FF.

The worst setup path, the answer select into the tiles (-145.0 ps), is not
a tile balance fault: the bank answer registers that launch it take their
clock at 872 ps, while u_tile_1's spine neighbours take theirs at 770 ps and
the tile's own registers at 767 ps. The spread of the register tree along
the spine, with 5% OCV on about 850 ps of insertion delay on both sides,
makes the path's loss.

2. The fix stage
================

The flow now has a fix stage between the ECO stage and the final stage
(``flow/top/fix.tcl``, make target ``top-fix``). It extracts the ECO
stage's route, and on that extraction, with every edit routed
incrementally:

* upsizes the drivers of register clock pins over 60 ps of slew at SS to
  the next tree buffer;
* puts delay buffers ahead of the clock pin of each tile whose registers
  run more than 12 ps early against its spine neighbours
  (``flow/top/tile_balance.tcl``);
* runs the port register step of the ECO stage (``flow/top/port_skew.tcl``)
  at 35 ps. That step now also moves a gate whose port registers all run
  late by more than one buffer delay (21.6 ps) to the input net of the tree
  buffer that drives it, if that buffer stands within 40 um;
* runs design repair and upsizes the drivers of pins still over their slew
  or capacitance limit, the port nets held;
* repairs hold 10 ps beyond zero at both corners;
* legalizes the new and grown cells with the others locked, routes the
  changed nets globally (incremental route) and removes their detailed
  wires;
* routes in detail, with two safeguards. The router can stop with
  DRT-1231 (a pin without an access point) on a net that kept its wire
  beside a new cell; that net loses its wire and the route starts again.
  Markers that the router leaves after its iterations name the nets
  between kept and new wires; those lose their wires and are routed once
  more.

The hold margin of 10 ps at both corners stands for the difference between
the flow's and sign-off's reading of hold: on P15 the final stage read
+8.2 ps at SS where sign-off read -9.4 ps.

Setup is not repaired in the stage: under an incremental route, setup
repair's moves stopped P15's ECO stage with GRT-0703 three times.

3. Run F1: the fix stage on P15
===============================

F1 (``build/fix_p15``) ran the stage's repair and route phases on P15's
ECO route, with P15's final SPEF standing for the stage's own extraction
(the final stage adds only fill cells, which join no signal net). It ran
before the design repair, the late gate step and the marker round were
written; the marker round then ran as a session of its own with the same
commands, and its database is F1's route. Figures from the stage's summary:

==========================  ==========  ==========  ==========
Figure                      P15 final   F1 repair   F1 final
==========================  ==========  ==========  ==========
Setup WNS at SS (ps)        -145.0      -145.0      -145.0
Setup TNS at SS (ps)        -16,503     -16,680     -16,720
Hold WNS at SS (ps)         +8.2        +15.2       +14.2
Hold WNS at FF (ps)         -8.4        +0.7        +3.2
Router markers              0           --          0
==========================  ==========  ==========  ==========

The clock step upsized 9 of 11 drivers; the tile step found no tile more
than 12 ps early and inserted nothing; the port step moved 24 registers and
left 938 over 35 ps, all behind the lookahead gates; driver upsizing
resized 70 of 115 drivers; hold repair inserted 4 buffers for 156 endpoints
under 10 ps and left one at +0.7 ps (a tile output into a partial buffer's
queue). The incremental global route rerouted 168 nets, and 561 nets were
left without a detailed wire. The first detailed route stopped 44 s into
its first iteration with::

  [ERROR DRT-1231] Pin u_dispatcher.g_look\[15\].data\[31\]_reg/SE does not have access point

beside a new hold buffer; with that scan enable net's wire destroyed, the
second try ran its ten iterations in 25.3 minutes and left 8 markers
(2,292, 117, 65, 9, 9, 8, 8, 8): shorts and spacing between kept clock
leaf wires and changed nets. The marker round destroyed the wires of the
six signal nets named and routed again: 34 markers after the first
iteration and none after the second, in about 20 minutes.
The final stage read setup -145.0 ps, as before, and hold +14.2 ps at SS
and +3.2 ps at FF.

4. Run F2: the late gate step on F1
===================================

F2 (``build/fix2_p15``) ran the stage's repair phase, with the design
repair and the late gate step, on F1's final database and SPEF, to try the
two steps; its database holds fill cells, so it was stopped before
legalization and routes nothing. The late gate step moved all fifteen
lookahead gates one level up the tree, to the net ahead of their leaf
buffers, and the register moves that followed left 47 port registers over
35 ps (F1: 938). Design repair added 40 buffers, driver upsizing resized 1
of 25 drivers, and hold repair reached +10.1 ps at FF with 14 buffers.
Setup stayed at -145.0 ps.

5. Sign-off of F1 (run S25) and its flat timing
===============================================

Run S25 (``--only timing``, 70 minutes, beside P16's tree and global route)
read F1's final layout with its own extraction and ended ``SIGNOFF PARTIAL
spgemm_slice (not signed off): 5 passed; open: slack, clocks,
electrical``. Its figures against S24 on P15:

================================  ==============  ==============
Item                              S24 (P15)       S25 (F1)
================================  ==============  ==============
setup, func, SS (ps)              -145.0 (587)    -145.0 (591)
output setup, func, SS (ps)       -43.6 (20)      -43.3 (20)
hold, func, SS (ps)               -9.4 (7)        met
hold, func, TT (ps)               -8.6 (9)        met
hold, func, FF (ps)               -9.6 (20)       -0.8 (1)
slew, SS (pins over)              847             163
capacitance, SS (pins over)       10              1
port skew, SS (ps)                78.2 (56)       78.4 (33)
clock slew, TT (ps)               110.2 (14)      110.2 (12)
================================  ==============  ==============

The one hold miss runs from ``fill_rsp_data[50]`` into
``u_cache.bus_data[50]_reg`` (-0.8 ps at FF): the port nets are held during
the stage's repair. The worst slew is still at the D pins of the answer
data registers (489.7 ps against 320 ps).

Two findings from S25's clock group were read back into the flow:

* the worst port register, ``dsp_data[64]_reg``, 78.4 ps early, is the
  first register of scan chain 7. Sign-off's reports time
  ``scan_in[7]`` into its scan input in the functional mode too, while the
  flow's port step left the scan ports out of its list (1,700 registers
  without it). The scan inputs and outputs now count as ports there;
* the pin over the clock slew limit by most,
  ``u_regs.overflow_row_arrive[214]_reg`` (110.2 ps at TT), hangs on a
  BUFx16f that stands 101 um west of its eleven registers, a wire buffer on
  a leaf at the strip's east end. That is the largest buffer of the clock
  step's list, so the step could not upsize it; the step now moves such a
  buffer to the centre of its loads when it stands more than 20 um from
  them. In a session on F1's final SPEF the step moved two buffers; the
  placement estimate does not follow a move made in the database, so the
  effect shows only after routing.

The project's flat timing (``make top-flat-timing`` on F1 with T6's
views) reads setup -203.2 ps at SS and +142.3 ps at FF, hold +3.9 ps at SS
and +1.7 ps at FF across the hierarchy, hold skew 366.9 ps (SS) and
272.2 ps (FF) against 100 ps, and 13,503 of 33,264 tile-port register
pairs over 30 ps at SS (P14: -255.9 ps, -23.8 ps, 331.2 ps and 10,015).

6. Run P16
==========

P16 (``build/p16``) is the committed flow from synthesis with the APB
request data and the core's command data narrowed to bits 1:0 (sign-off
run S20's finding), the fix stage, and the late gate and scan port changes
of the port step. Synthesis gave 112,665 cells (P15: 112,445 before the
narrowing removed 60 dead flops; the netlists differ in their buffering)
and the scan stage 26,294 scan flops (P15: 26,354).

The first placement read -976.4 ps at ``scan_out[4]``: the path ran from
chain 4's last register, 170 um from the pin, east through seven wire
buffers to x = 1,005 um and back through seven more. Global placement's
repair had hung a buffer on the scan output's net where the insertion
step's chain 4 ended (x = 1,005 um); the stitch moved the scan output
buffer beside the new chain end but left that buffer where it was. A new
step after the stitch (``flow/top/scan_outputs.py``) now joins every scan
output buffer straight to its port, removing what stands between; in P16
it removed one buffer each on ``scan_out[4]`` to ``scan_out[6]``
(``reports/4_scan_outputs.rpt``). With it, placement reads -134.3 ps with
four failing endpoints: the core reset's copies from ``core_root_n_reg``,
at the west edge, to the tile and group reset registers up to 1,050 um
east (-134.3 ps), and ``c_ready`` into ``c_sent[0]_reg`` (-96.5 ps).

The tree stage of the first attempt was stopped with its make command,
but its OpenROAD session was not, and it wrote its database from the old
placement after the new placement had been written; the next make command
took that database as current and started the global route on it. The
global route was stopped, both tree databases removed and the tree run
again. Stopping a run takes its OpenROAD sessions too, whose command lines
do not carry the build folder's name.

==========================  ==============  ==============
Stage and figure            P15             P16
==========================  ==============  ==============
Placement, setup WNS (ps)   -56.8           -134.3
Tree, setup WNS (ps)        -219.4          -302.3
Tree, setup TNS (ps)        -77,089         -50,061
Tree, hold SS / FF (ps)     +11.3 / -5.2    +15.1 / -4.1
Route, before repair (ps)   --              -98.0
Route, after repair (ps)    -157.6          -99.1
Route, TNS after repair     -23,657         -12,682
Route, hold SS / FF (ps)    +14.1 / -2.4    +18.1 / +6.7
Route, overflow             0               0
==========================  ==============  ==============

The worst paths after the tree are the same reset copies (-302.3 ps at
``tile_rst_pre[13]_reg``); on the global route they read better than the
collector's lane gates (-99.1 ps), the tag and data SRAM inputs (-81.0 and
-79.9 ps) and the dispatcher's lookahead gates (-69.6 ps).

The detailed route took 50.3 minutes and left no marker after eight
iterations (50,594, 8,142, 5,440, 128, 4, 3, 3 and 0). Figures of the ECO
stage, from its summary, against P15:

==============================  ==============  ==============
Figure                          P15             P16
==============================  ==============  ==============
Extracted, setup WNS (ps)       -192.4          -170.7
Extracted, setup TNS (ps)       -55,843         -31,313
Extracted, hold SS / FF (ps)    -7.8 / -21.1    -23.3 / -18.7
After repair, setup WNS (ps)    -78.4           -108.5
After repair, setup TNS (ps)    --              -5,310
After repair, hold SS / FF      +15.8 / +11.9   +16.1 / +15.0
Global route, setup WNS (ps)    -89.4           -154.9
Global route, setup TNS (ps)    --              -9,363
Global route, hold SS / FF      +9.9 / -3.6     +7.7 / -6.8
==============================  ==============  ==============

The port step found 78 port registers beyond 35 ps, delayed three gates
(among them the dispatcher's tile stage 1 gate, whose one port register is
the head of chain 7, 61.6 ps early) and moved 70 registers. The global
route that follows the repair lost 46.4 ps of setup against the repair's
estimate (P15: 11.0 ps).
The ECO stage's route of every signal net took 49.0 minutes and left no
marker after eight iterations (52,397, 9,270, 6,420, 245, 10, 4, 4 and 0).

The top's mutants (``--only lock,design,bench,mutants``) were run again on
the narrowed RTL and passed, with the same three survivors as before (24,
91 and 109).

7. P16's fix stage
==================

On its own extraction of the ECO stage's route the fix stage read setup
-99.4 ps (TNS -10,537 ps) and hold -12.3 ps at SS and -14.6 ps at FF
(P15's ECO route, extracted by the final stage: -145.0 ps, +8.2 and
-8.4 ps). Its steps: the clock step upsized 3 of 5 drivers and moved one
largest buffer to its loads; the tile step found no tile more than 12 ps
early; the port step found no port register beyond 35 ps; design repair
added 124 buffers and driver upsizing resized 5 of 17 drivers; hold repair
brought hold to +12.1 ps (SS) and +8.8 ps (FF) with setup at -100.3 ps.
593 nets changed and 637 were left without a detailed wire.

The detailed route stopped twice with DRT-1231 on scan enable pins beside
new cells (``u_cache.g_spine[4].u_spine_slice.entry_d3[0]_reg`` and a
collector queue entry); each time the stage destroyed that scan enable
net's wire and started again. The third try ran its ten iterations in
42.2 minutes (with the two stopped tries) and did not converge: 1,624,
1,541 and then 1,540 markers in each of the last seven iterations, 1,037
of them shorts, most on M6 in the middle of the spine (x = 400 to 800 um,
y = 100 to 200 um) between kept wires, clock leaf wires among them, and
changed nets. The marker round destroyed the wires of the 679 signal nets
that the markers name and routed again; its first iteration left 7,579
markers.
The round's iterations read 7,579, 1,973, 1,762, 1,546, 1,541 and then
1,540 in each of the last five: the same markers as before it. The stage
wrote its database with 1,540 markers, and the final stage on it read setup
-98.9 ps (TNS -10,942 ps) and hold +11.2 ps at SS and +2.7 ps at FF, on an
extraction of a layout that still holds shorts. P16's layout is therefore
not a candidate for the routing, drc or lvs groups; the first 30 lines of
the router's marker report are in ``runs/excerpts/p16_6_4_fix_drc.rpt``.

Run S26 (``--only rtl``, 193 s) read P16's final netlist against the RTL
and passed 6 of its 7 items: with the APB request data and the command data
narrowed, no register's next state differs from the RTL any more. Its one
failure was the pending row that still stood for the group, which is
removed::

  fail pending/*: nothing fails under the pending row spgemm_slice:rtl: remove the row
  note: compared only with scan_en = 0, test_mode = 0

8. What was not run, and what comes next
========================================

Not run in this session: sign-off's timing, routing, drc, lvs, ir and
power groups on P16, the whole sign-off run of the top, and the project's
flat timing, scan shift simulation and floorplan check on P16. F1's layout
was read only by the timing groups (S25) and the flat timing.

Next, in this order:

* the fix stage's route: route every signal net from the guides after the
  incremental global route, as the ECO stage does, and measure the clock
  routes again after it, or keep the incremental detailed route and find
  why 1,540 markers on M6 stay fixed (P16's marker report);
* the answer select into the tiles: a later clock for the tiles, against
  the bank answer registers rather than the spine neighbours, or a shorter
  register tree in the middle of the spine;
* the fix stage's repair of the one fill input hold miss (the port nets
  are held there).
