.. ----------------------------------------------------------------------------
.. top_p10.rst  Top runs P10 and P11: rebuild, overflow selection, grid, scan
.. ----------------------------------------------------------------------------

======================
Top runs P10 and P11
======================

1. Rebuild
==========

The build folder was lost with the machine between sessions, so both levels
were built again from the committed files: the tile as T6 and its sign-off
run S11 (``runs/tile_t5.rst``, section 4), and the top as P10, with
``make top-grt`` from synthesis. The tile outline grew by 18 um2, and the
top's die became 1,192.3 x 362.9 um (P8: 1,196.6 x 360.7 um). The bump
feed points of the sign-off configuration did not move
(``flow/top/power_sources.py`` on P10's database gives the same 644 VDD and
672 VSS points).

2. Run P10: committed flow with the new grid
============================================

P10 is the committed flow with three changes against P8:

* the overflow status of the core registers selects in two steps, first
  the lowest of each group of four tiles into a register, then the lowest
  group (the status changes in the same cycle as before; the sixteen-way
  selection was the worst endpoint of placement in P8 and P9a);
* the grid of P9b (``runs/top_p9.rst``, section 1): M5 5.4, M7 10.8 and M8
  5.4 um pitches, M6 and M7 straps over the SRAMs;
* the tree's trunk buffers 3 um off the SRAM row.

Placement, setup at SS after repair: WNS -155.1 ps, TNS -15,968 ps, 412
endpoints failing after repair (835 before). The overflow selection is gone
from the list. The worst endpoints, by class:

=================================================  ========  =========
Endpoints                                          Worst     Count
=================================================  ========  =========
C port registers from ``c_ready``                  -155.1    9
data SRAM address pins                             -128.7    64
dispatch data into ``u_tile_1``                    -105.2    9
partial buffer write data                          -98.3     9
tag SRAM address pins                              -98.2     36
fill request address                               -97.9     8
answer ``rsp_ok`` into the tiles                   -96.9     6
=================================================  ========  =========

(Counts are among the 200 endpoints that the stage reports.) Reading the
paths and the cells' places showed two faults of the flow:

* **C port pins.** ``pins.py`` puts the edge pins on M7 columns between the
  tile grid's M7 straps, 2.4 um clear of each. With the M7 pitch of 10.8 um
  over the tiles, so few columns were free that the C port's pins spread
  from x = 591 to 1,046 um, with ``c_ready`` at the east end; ``c_ready``
  then crossed 450 um to the far port registers (eight repeaters in the
  worst path) and the port registers' outputs as far back to their pins.
* **Provisional scan chains.** Scan insertion linked the flops in name
  order until the chains are stitched by location after global placement.
  Name order interleaves the buses of the sixteen tiles (``dsp_data[90]``
  beside ``dsp_data[900]``), and global placement pulled flops towards
  their name neighbours: tile 1's dispatch registers stood at x = 780 to
  1,075 um, against x = 10 to 148 um for tile 1 itself, and their wire to
  the tile took seven repeaters of 85 to 100 ps.

The tree (``5_cts_summary.rpt``): setup -232.8 ps, TNS -68,995 ps, hold
-161.3 ps at SS and -160.7 ps at FF after repair (P8: -229, -35,357 and
-162.8). Tile clock pins reached 482 to 553 ps, spine registers 803 to 850
ps. P10's global route was stopped in the 21st of its 30 extra congestion
iterations, once P11 had replaced its pins and scan links; it has no
figures.

3. Run P11: grid pitch over the tiles, C pins, scan links
=========================================================

P11 takes P10's synthesis and changes:

* the tile grid's M7 straps keep P8's 21.6 um pitch (``M7_TILE_PITCH``),
  while the spine keeps 10.8 um;
* the C port's control pins (``c_keep``, ``c_last``, ``c_ready``,
  ``c_valid``) stand in the middle of the middle of its three runs of pins;
* before placement each flop's scan input takes its own output, so that
  global placement sees no link between flops; the stitch after global
  placement makes the chains as before.

Placement, setup at SS after repair: WNS -139.0 ps, TNS -8,544 ps, 267
endpoints failing after repair (1,184 before); global placement ended with
11% less wire length than P10's at the same iteration. The worst
endpoints, by class:

=================================================  ========  =========
Endpoints                                          Worst     Count
=================================================  ========  =========
event pulses into the counters (``hit_sum``)       -139.0    2
overflow pulses into the group registers           -86.9     4
tag SRAM address pins                              -81.5     35
C port data outputs                                -81.0     42
data SRAM address pins                             -79.8     49
reset copies of the tiles (``tile_rst_n``)         -79.1     2
=================================================  ========  =========

Every class but the SRAM address pins and the C port outputs is a wire
across the strip in one cycle: the core registers stand at the west end,
and a tile's event pulse, registered beside the tile, reached the adder
tree there over up to 1,000 um; ``core_root_n`` reached ``tile_rst_n[15]``
over 1,030 um through eleven repeaters (870 ps on the placement estimate).
The C port's data registers stand up to 400 um from their pins, and the
port buffer (BUFx2) drove the 105 um of wire over the tile row to the pin in
95 ps.

The tree: setup -161.8 ps, TNS -39,626 ps, hold -186.6 ps at SS and -173.9
ps at FF after repair. The registers reach their clock between 822.9 and
862.9 ps (10% to 90%, median 837.8 ps); the latest 1% between 957.6 and
1,073.5 ps, among them ``core_root_n`` (1,073.5 ps), which launches the
worst path.

4. Run P12: two cycles across the strip
=======================================

P12 takes P11's flow with new synthesis of this RTL change (reason: P11's
placement report, section 3): every reset copy passes a second register
after ``core_root_n``, and every tile event pulse (counter pulses and the
overflow pulse with its row) a second register before the core registers'
adder trees and selection. All copies still leave reset in the same cycle;
the counters and the overflow status change one cycle later than before.
``make test`` passed (model 100 tests, bench 12 of 12 runs, workload
2.819, four-state check), and ``make hit-latency`` measured 6 cycles on all
256 pairs. The port buffers became BUFx6f (``PORT_BUFFER``).

Placement, setup at SS after repair: **WNS -55.5 ps, TNS -209 ps, 14
endpoints failing** (935 before repair), against P11's -139.0 ps and
-8,544 ps. The worst endpoints are the first reset stage of the east tiles
(``core_root_n`` to ``tile_rst_pre[14]``, -55.5 ps, a single buffered net
from the west end) and of a group merger (-54.9 ps); the SRAM address pins,
the C port outputs and the fill request address miss by 2 ps at most.

5. Clock tree and global route of P11 and P12
=============================================

P11n took P11's placement through the tree again with no non-default rule
on the clock nets (``CTS_APPLY_NDR=none``); the tree step's figures equal
P11's, since the rule acts only on routing. Setup at SS and hold (worse of
SS and FF) after each stage; arrivals are the 10th to 90th percentile of the
registers (global route samples every 5th flip-flop):

======  ============  ========  ==========  ========  ==============
Run     Stage         WNS       TNS         Hold WNS  Arrivals (ps)
======  ============  ========  ==========  ========  ==============
P11     clock tree    -161.8    -39,626     -186.6    823 to 863
P11     global route  -1,046.7  -217,510    -213.3    --
P11n    global route  -363.1    -203,585    -194.5    853 to 983
P12     clock tree    -172.5    -63,874     -187.3    824 to 879
P12n    global route  -506.3    -185,540    -241.5    857 to 957
======  ============  ========  ==========  ========  ==============

Neither route of P11 left overflow; each took about 34 minutes, with all 30
extra iterations of the congestion loop. P11's worst paths end at
``u_tile_4``'s answer pins: an OR5x1 in the spine slice drives the tile pin
over a wire that global route made 1.3 ns long, and such unbuffered nets of
that slice reach -1,000 ps. Without the rule (P11n) they do not appear, as
in P9c against P9b; the flow now builds the tree without the rule.

At P11n's global route 2,043 endpoints fail in 105 classes; the largest
are the collector's lane entries (675 endpoints, -344 ps), the banks'
round-robin masks (109, -363 ps) and the data SRAM inputs (107, -331 ps).
The registers' arrivals spread over 130 ps from the 10th to the 90th
percentile, against 40 ps after the tree, and the spine's middle column
uses 158% of its horizontal tracks on average (``6_grt_congestion.rpt``;
P8: 158%). The global route's parasitics cost about 200 ps against the
placement estimate on every class; P12's own route estimate after
placement (``4_route_summary.rpt``) reads -371.3 ps against the
placement's -55.5 ps.

IR estimate on P12's placement (``make top-ir-estimate``; the project's
estimate, not a sign-off figure; SRAMs at the integration notes' power,
tiles at 11.1 mW, cells at typical Liberty power with input activity 0.1),
worst drop in % of 0.7 V:

=====  =====  =====  =====  ======  =======
Net    cells  tiles  tag    data    partial
=====  =====  =====  =====  ======  =======
VDD    1.02   1.26   1.24   0.83    0.49
VSS    1.08   0.64   1.03   0.57    0.71
=====  =====  =====  =====  ======  =======

With P8's M7 pitch over the tiles (21.6 um) the tiles' pins read 1.26%
against 0.84% on P8's placement with 10.8 um (``runs/top_p9.rst``,
section 1); every figure stays under the top's 2%.

P12n is the committed flow: P12's placement through the tree without the
non-default rule (its tree figures equal P12's) and global route (841 s, no
overflow). Against P11n, 1,852 endpoints fail instead of 2,043 and TNS is
-185,540 ps instead of -203,585 ps, but the worst path is worse: the
overflow status's group register ``group_first[49]`` reaches its clock at
1,159.8 ps, 268 ps after the median and 343 ps after the capturing
``overflow_index`` register, and a repeater segment of its path came out
of global route at 566 ps. The classes that fail most are the collector's
lane entries (680 endpoints, -240 ps), the partial buffers' write data
(120, -183 ps) and the data SRAM inputs (114, -328 ps). Hold after the
tree's repair (-187.3 ps) falls to -241.5 ps at global route, as the
arrivals spread from 55 ps to 100 ps (10th to 90th percentile).

P12r repeated P12n's global route with the repair after it
(``GRT_REPAIR=1``, ``GRT_REPAIR_STEPS="design setup"``,
``REPAIR_TNS_PERCENT=100``). Design repair on the routed parasitics took
about 25 minutes: it found 591 slew and 13 capacitance violations and 176
long wires, inserted 1,184 buffers on 711 nets, and left setup at -291.4 ps
with TNS -143,355 ps and 1,668 failing endpoints (against -506.3 ps and
-185,540 ps before it; figures from the first line of the setup repair's
log). Setup repair then printed no progress line in 30 minutes and the run
was stopped, so P12r has no figure after setup repair. Design repair on the
routed parasitics alone recovers 215 ps of the worst path; the committed
flow does not run it (``GRT_REPAIR=0``), which P2's run time had decided.

6. What the runs leave
======================

* Placement now meets the trial target of about -50 ps (P12: -55.5 ps).
* The loss from placement to global route (about 450 ps on the worst path
  in P12n) has two parts: the global route's parasitics, about 200 ps on
  every class of path over the placement estimate (P12's route estimate
  after placement: -371.3 ps), and the clock tree's arrivals, which spread
  at global route to 100 to 130 ps and leave late leaves up to 270 ps
  after the median. The spine's middle columns use 134 to 158% of their
  horizontal tracks on average in global route, where the placer gathers
  the cache system (``runs/pictures/spgemm_slice_p12_placed.png``).
* Hold after the tree stays near -187 ps with the repair at its cap of 10%
  of the cells.
* The latest registers at P12n's global route (100 ps or more after the
  median) are mostly behind clock gates: the banks' fill words (96 of the
  sampled flip-flops), the cache system's column and answer registers (34),
  the partial buffers (18) and the core registers (16); the worst path's
  ``group_first[49]`` is one of the last.
