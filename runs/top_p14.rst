.. ----------------------------------------------------------------------------
.. top_p14.rst  Top run P14: lookahead registers left to the placer
.. ----------------------------------------------------------------------------

==============
Top run P14
==============

1. Cause of P13's crowded spot
==============================

Of the 2,318 markers that sign-off run S13 listed on P13's detailed route,
2,273 lay in one window of the spine, x = 400 to 500 um and y = 120 to
140 um. An own count of standard-cell area in 10 um bins of P13's
databases put the cause in the global placement stage. Right after the
placer, before any repair, three bins at the spine's foot held 242, 355
and 435 cells of the dispatcher and were 94%, 135% and 165% full, against
5 to 30% around them:

====================  ============  ============  ============
Bin (x, y in um)      430, 116      440, 116      450, 116
====================  ============  ============  ============
P13, global placement  0.94          1.35          1.65
P13, after the tree    0.80          0.92          0.82
P14, global placement  0.23          0.26          0.26
====================  ============  ============  ============

The stage moves every register that meets an A or C port pin directly to
the foot of the spine above its pin, so that the link registers sit at the
channel that the links climb. The sixteen lookahead entries of the
dispatcher each sit behind their own clock gate and take the A data
straight from the port, so every ``a_data`` and ``a_last`` net reaches
sixteen registers. The step moved 1,306 registers in P13, about 1,040 of
them lookahead entries, onto the 22 um of the spine's foot above the A
pins (x = 434.6 to 462.2 um), and legalization packed them there with the
lookahead's logic and its sixteen gated clocks.

The step now leaves an input that reaches more than one register where the
placer put it. In P14 it moved 266 registers and left 65 ports alone; the
bins above the A pins read 0.22 to 0.34 after the placer, like the rest of
the spine.

2. Run P14 through global route
===============================

P14 (``build/p14``) reran the committed flow from global placement on P13's
synthesis, floorplan and grid, with that change and with ten detailed-route
iterations allowed instead of six. Figures at the slow corner, from the
stage summaries, against P13:

==========================  ==============  ==============
Stage and figure            P13             P14
==========================  ==============  ==============
Placement, setup WNS (ps)   -55.5           -55.5
Placement, setup TNS (ps)   -209            -208
Tree, setup WNS (ps)        -172.5          -188.6
Tree, setup TNS (ps)        -67,132         -56,308
Tree, hold SS / FF (ps)     +10.3 / +8.3    +10.1 / +8.8
Route, before repair (ps)   -144.4          -95.7
Route, hold SS / FF (ps)    -40.3 / --      +1.1 / -4.3
Route, after repair (ps)    -118.5          -95.7
Route TNS after repair      -22,160         -17,958
Hold after repair (ps)      +10.4 / +5.8    +12.9 / +0.2
Failing endpoints           935             728
Cells after repair          138,508         137,801
Global route time (min)     33              21
==========================  ==============  ==============

The route left no overflow; M2 to M7 took 21.2%, 16.9%, 22.2%, 9.6%, 26.1%
and 5.1% of their tracks (3,273,643 um of wire). The worst classes at
global route are now the fill request address outputs (-95.7 ps), the
partial buffers' SRAM write data (-88.8 ps) and the fill unit's order and
mask registers (-83.9 and -85.8 ps); the dispatcher's send data, P13's
worst class, is no longer among them.

3. Detailed route and final stage
=================================

The detailed route of P14 ended without a marker after eight of its ten
allowed iterations, in 58.7 minutes on 12 threads (``6_route.rpt``:
``router markers 0``). The markers after each iteration, against P13's
route of the crowded placement (six iterations, 52.5 minutes, 2,321 left):

======  =======  =====  =====  ===  ===  ===  ===  ===
Run     0        1      2      3    4    5    6    7
======  =======  =====  =====  ===  ===  ===  ===  ===
P14     52,154   8,666  5,947  139  5    4    4    0
======  =======  =====  =====  ===  ===  ===  ===  ===

The final stage (fill, extraction, both corners) reads, against P13:

=======================  ==============  ==============
Figure                   P13             P14
=======================  ==============  ==============
Setup WNS at SS (ps)     -214.0          -195.2
Setup TNS at SS (ps)     -53,004         -36,132
Setup WNS at FF (ps)     +137.2          +134.6
Hold WNS, SS / FF (ps)   -15.5 / -22.1   +2.2 / -9.6
Router markers           2,321           0
=======================  ==============  ==============

Setup lost 99.5 ps from global route to the extracted layout (P13: 95.5 ps).
The worst path leaves ``u_cache.g_spine[15].u_spine_slice.select_d4[4]_reg``,
whose clock arrives at 867.8 ps, and reaches ``u_tile_15/rsp_data[30]`` at
the strip's east end through seven wire buffers; the tile's clock pin sees
its clock at 509.4 ps. The worst hold path at FF (-9.6 ps) joins a
collector lane entry to a spine slice's request set register.

.. image:: pictures/spgemm_slice_p14_routed.png

4. Own checks on P14
====================

The floorplan check (``make top-check``) passed on P14's final database
(16 tiles, 36 SRAMs, 600 ports, 26,354 scan flops in nine chains, chain 8
on ``pclk`` alone), and SLVT cells are 5.2% of 137,801. The scan shift
simulation (``make top-scan-sim``) of P14's final netlist with the tile's
passed on all nine chains with no mismatch (``SCAN PASS``; build 578 s,
9.9 GB). Flat timing of P14
with the tile's T6 netlist and parasitics (``make top-flat-timing``) reads,
against P13:

=================================  ==============  ==============
Figure                             P13             P14
=================================  ==============  ==============
Setup WNS at SS (ps)               -277.6          -255.9
Hold WNS, SS / FF (ps)             -3.3 / -25.5    -23.8 / -19.9
Hold skew, SS / FF (ps)            339.4 / 243.8   331.2 / 241.7
Tile-port pairs over 30 ps, SS     11,245          10,015
Tile-port pairs over 30 ps, FF     12,520          6,748
=================================  ==============  ==============

The skew across the hierarchy is still more than three times its limit. Its
cause is unchanged from P13 (section 8 of the P13 record): the tree's last
branch buffers stand between x = 152 and 849 um, so the registers at the
strip's ends hang behind long, buffered leaf nets.

5. Whole sign-off run S16 and the runs after it
===============================================

``signoff run signoff/spgemm_slice.toml -j 6 --record`` on P14's final
layout was ended by the kernel's out-of-memory killer 58 minutes in, while
its drawing checks ran: the tool's main process held 32.6 GB (``Out of
memory: Killed process 16742 (python3) ... anon-rss:32594664kB``), beside an
ECO trial on P13 in another build folder (14 GB). It wrote no verdict and
recorded nothing. The groups that had ended, from its lines:

* passed: ``lock``, ``design`` (14 of 14), ``structure``, ``equiv``,
  ``crossings`` (7 of 7), ``coverage``, ``bench`` (16 of 16, 151 s of
  runs), ``placement`` (4 of 4), ``gatesim`` (24 of 24), ``mutants``
  (survivors 24, 91 and 109, as in S13);
* open: ``size`` (1.0519e+05 cells against 57,000) and ``rtl`` (register
  ``req_wdata``, as in S8 and S13).

A whole run takes over three hours on this top, more than was left in the
session, so the timing groups (run S17, ``--only timing``) and the layout
comparison (run S18, ``--only lvs``) were run on their own.

Run S17 (``--only timing``) read P14's final layout with its own
extraction. Figures from its lines, against S12 on P13:

================================  ==============  ==============
Item                              S12 (P13)       S17 (P14)
================================  ==============  ==============
setup, func, SS (ps)              -214.0          -195.2
endpoints missing setup, SS       1,126           741 of 57,095
output setup, func, SS (ps)       -34.1           -80.3 (18 ports)
hold, func, SS (ps)               -3.3            -17.5 (202)
hold, func, FF (ps)               -22.1 (114)     -15.8 (295)
slew, SS (pins over)              3,262           3,717
capacitance, SS (pins over)       20              21
================================  ==============  ==============

Setup equals the final stage's figure. The hold misses now lead from the A
data inputs into the lookahead entries (``a_data[29]`` to
``u_dispatcher.g_look[13].data[29]_reg/D``, -15.8 ps at FF): with the
entries spread by the placer, each A input reaches sixteen registers
across the dispatcher behind its port buffer, and hold repair leaves the
port nets alone. The worst output is ``c_data[17]`` (-80.3 ps), the worst
slew a hold buffer's output (415.9 ps against 320 ps).

Run S18 (``--only lvs``) ended ``SIGNOFF PARTIAL spgemm_slice (not signed
off): 0 passed; open: lvs`` after 16 minutes, with 6 of its 7 items passed
(no open among 142,526 nets, every port labelled, the GDS equal to the
database) and one short, against 121 in P13::

  fail shorts: 1 shorts: VSS to scan_in[2]

The pin stage had put ``scan_in[2]`` on M6 at y = 195.072 to 195.104 um on
the west edge, where a VSS strap of the SRAM grid on M6 ends at
y = 195.084 um: the two overlap by 12 nm. The router, which reported no
marker, did not count the pin against the strap. The pin stage now moves a
west or east pin by up to three tracks until it clears every strap on its
layer by the layer's spacing; on P14's grid this moves ``scan_in[2]`` to
y = 195.136 um and no other pin (a run of the stage alone on P14's grid
database). The change has not been through the rest of the flow.

6. ECO stage, trial on P13 (run E1)
===================================

A scripted repair stage on the routed top (``flow/top/eco.tcl``, make
target ``top-eco``) was written and run once on P13's routed database with
its final-stage SPEF (``build/eco_p13``, 6 threads). It runs in three
sessions, because both corners' SPEF and the router together took 21.3 GB:

* ``repair`` reads the SPEF of both corners, starts an incremental global
  route, and runs design repair, an upsizing of every driver still over its
  slew or capacitance limit on the SPEF, three passes of setup repair on the
  worst endpoint and hold repair at both corners with the port nets held.
  Unchanged cells are locked during legalization (9.3 minutes, 8.3 GB);
* ``route`` destroys every signal wire and routes again from the guides,
  six iterations (98 minutes, 14.9 GB). Two earlier tries that kept the
  untouched wires stopped with DRT-1231 (no access point) on nets the ECO
  had not touched, and the router ripped up nearly everything in its first
  iteration anyway (67,737 markers);
* ``extract`` extracts the result and reports it (5.5 minutes).

Figures, from the stage's summary and reports:

===========================  ============  ============  ============
Figure                       P13 final     E1 repaired   E1 routed
===========================  ============  ============  ============
Setup WNS at SS (ps)         -214.0        -124.4        -127.1
Setup TNS at SS (ps)         -53,004       -26,547       -20,968
Failing setup endpoints      1,126         --            763
Hold WNS, SS / FF (ps)       -15.5 / -22.1 +11.5 / +6.7  +8.7 / -10.4
Slew violators (pins)        3,283         80            228
Capacitance violators        21            0             5
Router markers               2,321         --            3,196
===========================  ============  ============  ============

The stage added 1,091 cells (358 by design repair, 732 by hold repair,
724 of them HB4xp67) and resized or swapped 771. Of the 3,196 markers left,
3,139 lie in P13's crowded spot, which P14 no longer has. The stage is
committed as a make target of its own and is not yet in the chain that
``top-final`` builds: it has not run on P14, and the final stage still
reads the detailed route.

The timing run's clock group and a run of the routing group alone (S19,
``--only routing``, 44 minutes) complete the picture. S17 ended
``SIGNOFF PARTIAL spgemm_slice (not signed off): 5 passed; open: slack,
clocks, electrical`` after 66 minutes. Port skew is 79.0 ps at SS against
50 ps, with 66 of 1,622 port registers over (P13: 107.0 ps, 768 over), the
worst again the core reset synchronizer's first stage; clock slew is
62.5 ps at TT against 60 ps on 4 pins (P13: 66.2 ps on 5). S19 passed 5 of
the routing group's 6 items, its one miss the same short as S18's::

  fail shorts: 1 shorts: VSS to scan_in[2] on M6 at 0.062 195.078 um

DRC, IR drop, power and the remaining groups of a whole run were not run
on P14.
