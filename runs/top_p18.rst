.. ----------------------------------------------------------------------------
.. top_p18.rst  Run P18: core reset answer fix, rebuilt from synthesis
.. ----------------------------------------------------------------------------

======================================================
Run P18: core reset answer fix, rebuilt from synthesis
======================================================

The machine was replaced between sessions, so the build folder started
empty and no earlier layout was left to change by ECO. The core registers'
answer path changed (commit ``985aa84``), the tile was built again from
the committed files (T6r) and signed off again (S30), and the top was
started from synthesis with the committed flow (P18).

1. Answers cut by a core reset
==============================

A core-domain access cut by ``rst_n`` could end without ``apb_pslverr``
and with a cleared answer. The core registers cleared ``rsp_rdata``,
``rsp_error`` and ``ack_toggle`` on either reset, five ``clk`` edges after
``rst_n`` fell. The acknowledge of an answer that had just been sent could
then still be in the APB side's synchronizer, and the APB side took the
cleared registers as the answer, because it sees the core reset only two
to three ``pclk`` cycles after ``rst_n`` falls. Clearing ``ack_toggle``
could also match the toggle of a request not yet served and hand over the
previous answer.

The answer registers and the acknowledge toggle now clear on the APB
reset only. Through a core reset they keep the last answer, and a request
that is pending or arrives is answered at once with an error: the toggle
follows the synchronized request, and the answer changes only together
with it. The request synchronizer is cleared by the APB reset only, so it
follows the APB side's toggle through the core reset.

The bench's ``reset_core`` run has a new sweep. It cuts a read of
REGION_SIZE (value 1) and a write that the core refuses (rows held in the
slice by ``c_ready`` low) with ``rst_n`` at every ``clk`` offset from 0 to
135 after the setup phase, and checks each outcome against the interface
specification, section 4.2. The results are given in the following table.

=========================  ======================================  ==========================
Sweep                      Old core registers                      Commit ``985aa84``
=========================  ======================================  ==========================
Read of REGION_SIZE at 1   offsets 15 to 29: no error, prdata 0    15 with pslverr, 121 with 1
Refused write              offsets 15 to 19 (run stopped at 20     136 with pslverr
                           errors): no pslverr
``reset_core`` run         --                                      31 s (5 s before)
=========================  ======================================  ==========================

``make test`` passes on the new RTL (12 of 12 runs, four-state check,
proofs). Sign-off run S31 (``signoff run signoff/spgemm_slice.toml --only
lock,design,bench,mutants,coverage -j 4``) passed all five groups, with line
and branch coverage of 99.5% and 98.8% and the mutant survivors 24, 91 and
109, as before. The sweep checks REGION_SIZE only,
at one phase of ``pclk`` against ``clk``. While ``rst_n`` falls inside a
read, either outcome is accepted, because the ports do not show which of
the answer and the core reset reached the APB side first.

2. Constraint views of the slice
================================

The final stage now writes ``spgemm_slice_func.sdc`` and
``spgemm_slice_shift.sdc`` with ``write_sdc``, each port delay resolved to
a number and a register clock pin (``flow/top/sdc_view.tcl``). Written on
P18's pinned database, both files read back by ``read_sdc`` in a fresh
session without an error or a warning. No final database of the committed
flow exists yet, so the views of a routed slice have not been made.

3. Tile T6r and sign-off run S30
================================

The tile's RTL and flow are those of T6, and the tile was built again with
``make tile-final tile-views`` (8 threads). The stage figures equal T6's.
This machine is slower: the detailed route's first iteration took 35
minutes, and the whole flow about 115 minutes beside the top's function
sign-off (T6: 62 minutes). The figures are given in the following table.

============  ========  ========  ========  ========  =======  ========
Stage         Setup     TNS       Hold      Overflow  Markers  Area um2
============  ========  ========  ========  ========  =======  ========
8 global rt   +7.6      0         +15.0     0         --       7,862
final         +30.6     0         +10.8     0         0        --
============  ========  ========  ========  ========  =======  ========

Run S30 (whole, ``-j 4 --record``) on T6r ended ``SIGNOFF PASS
merge_tile: 26 passed``, with the same 16 figures as S27 (the run record of
the tile, section 7).

4. Run P18
==========

P18 is the committed flow from synthesis (``make top-final``, 8 threads,
12 in the detailed route) on commit ``985aa84``: the fix stage with its
late steps without the launch step, in both passes, as it was left after
P17 and never run before. Synthesis gave 113,220 cells (P16: 112,665) and
the scan stage 26,294 scan flops, as in P16. The stages through the tree
took 21 minutes of global placement, 23 of placement repair and 45 of the
tree. The stage figures are compared with P16's in the following table
(stage summaries in ``runs/excerpts/p18_*``).

==========================  ==============  ==============
Stage and figure            P16             P18
==========================  ==============  ==============
Placement, setup WNS (ps)   -134.3          -89.3
Placement, area (um2)       21,105          21,155
Tree, setup WNS (ps)        -302.3          -240.0
Tree, setup TNS (ps)        -50,061         -46,593
Tree, hold SS / FF (ps)     +15.1 / -4.1    +10.1 / -13.2
Route, before repair (ps)   -98.0           -170.8
Route, hold SS / FF (ps)    --              -33.4 / -18.8
Route, overflow             0               0
==========================  ==============  ==============

As in P16, the worst paths after the tree are the core reset's copies
from ``core_root_n_reg`` at the west edge (clocked at 1,131 ps) to the
group and tile reset registers at the far end (-240.0 ps at
``group_rst_pre[3]_reg``, clocked at 910 ps), through fourteen buffers.
The project's floorplan and Vt checks pass on the tree's database (``make
top-check``: TOP FLOORPLAN PASS with 9 chains, 16 tiles, 36 SRAMs and 600
ports; SLVT 5.8%).

.. image:: pictures/spgemm_slice_p18_placed.png

The picture shows P18's placement (``flow/top/picture.py`` on
``4_place.def``). The spine's cells are densest in its middle third.

The global route took 32 minutes on one thread, four extra iterations
included, and left no overflow (16.9% of the derated resources used, M6
the fullest at 25.7%). Before its repair it reads setup -170.8 ps at SS,
73 ps worse than P16, and hold -33.4 ps (SS) and -18.8 ps (FF). The worst
setup endpoints are the output collector's lane clock gates of group 2
(``u_lane.g_entry[2].u_gate.u_icg/ENA``, -170.8 ps), read from a scratch
session on the route's database (``report_checks`` on the global route's
parasitics, not committed): the count of the merger's queue 1 (clocked
at 892 ps) reaches the gate (clocked at 697 ps) through two hold
buffers of the tree stage (95 and 131 ps, the second driving 8 loads at
170 ps of slew). P16's route had the same gates as its worst endpoints
(-99.1 ps after repair). The worst hold endpoints are the fill unit's bus
data registers (``u_cache.bus_data[32]_reg``, -18.8 ps at FF).

The stage's repair (``repair_design`` added 432 buffers on 246 nets, then
hold repair on 1,912 endpoints) took 57 minutes. After it the stage
summary (``reports/6_grt_summary.rpt``) reads setup -170.5 ps at SS (TNS
-25,235 ps), hold +14.9 ps (SS) and +5.4 ps (FF), 138,578 cells and
23,093 um2 of cell area (P16 after repair: -99.1 ps). The repair did not
reach the lane gates' paths: hold buffers of the tree stage stand on them.

5. Detailed route
=================

The detailed route (12 threads) took 107.3 minutes, of them 37 in the
first iteration, and left no marker after eight iterations (51,316,
8,273, 5,394, 182, 8, 4, 4 and 0) and no antenna violation (P16 on the
earlier machine: 50.3 minutes, 50,594 markers after the first).

6. ECO stage
============

The stage's extraction of the detailed route reads setup -197.8 ps at SS
(TNS -43,451 ps) and hold -17.0 ps (SS) and -17.4 ps (FF) (P16: -170.7 ps,
-23.3 and -18.7 ps). Its steps, from its summary
(``runs/excerpts/p18_6_3_eco_summary.rpt``): ``repair_design`` added 310
buffers on 216 nets; 7 of 13 drivers over a limit and 9 clock drivers were
upsized; the port step moved 11 registers or gate delay buffers, after
which hold read -38.2 ps (SS) and -58.0 ps (FF).

The new hold buffer step (commit ``a3e6ba7``) found 59 hold buffers with
negative setup slack and gave 31 of them a shorter cell: 20 became
BUFx2, 11 a shorter hold cell; the other 28 had too little hold slack
(its report, ``runs/excerpts/p18_6_3_eco_hold_trim.rpt``). The worst of
them are the two on the lane gate path (``hold61590`` to BUFx2,
``hold61610`` to HB1xp67) and the fill unit's (``hold66306`` to HB2xp67).
The setup repair's first line after the step reads -155.1 ps (endpoint TNS
-29,341 ps), against -197.8 ps (TNS -40,428 ps) before it. The summary
line of the step itself reads -1,014.9 ps at SS and -658.5 ps at FF: it is
taken before the resizer estimates the nets of the swapped cells again,
which ``repair_timing`` does first. The step's own hold reading after each
trial swap is taken the same way, so a swap may rest on a stale figure;
hold repair runs after it on estimated nets. This was not traced further.

Setup repair took the worst endpoint from -155.1 to -83.3 ps and TNS to
-2,088 ps (1,851 cells resized, 1,618 of them Vt swaps; SLVT 6.8%). Hold
repair inserted 61 buffers and brought hold to +24.4 ps (SS) and +15.0 ps
(FF), with setup TNS -3,775 ps. The repair phase's figures against P16:

==============================  ==============  ==============
Figure                          P16             P18
==============================  ==============  ==============
Extracted, setup WNS (ps)       -170.7          -197.8
Extracted, setup TNS (ps)       -31,313         -43,451
After repair, setup WNS (ps)    -108.5          -83.3
After repair, setup TNS (ps)    -5,310          -3,775
After repair, hold SS / FF      +16.1 / +15.0   +24.4 / +15.0
Global route, setup WNS (ps)    -154.9          -92.2
Global route, setup TNS (ps)    -9,363          -8,911
Global route, hold SS / FF      +7.7 / -6.8     +1.8 / -6.8
==============================  ==============  ==============

Legalization moved the 2,323 new cells and 5,447 resized or rewired ones
(1,367 Vt swaps among them). The stage's global route took 33.5 minutes
and lost 8.9 ps of setup against the repair's estimate (P16: 46.4 ps);
its overflow is not known, since the router writes its report only when
overflow is left and none was written.

The stage's detailed route of every net (12 threads) took 106.6 minutes
and left no marker after ten iterations (52,471, 9,302, 6,915, 249, 4,
3 and 3, then 0 in the seventh stubborn-tiles pass).

7. Fix stage, first pass
========================

The stage summary is ``runs/excerpts/p18_6_4_fix_summary.rpt``. Its
extraction of the ECO stage's route reads setup -142.2 ps at SS (TNS
-10,230 ps) and hold +21.2 ps (SS) and -16.6 ps (FF): the route lost
50.0 ps of setup against the ECO stage's global route (-92.2 ps) and
9.8 ps of hold at FF (P16: setup -99.4 ps and hold -14.6 ps on the same
extraction, 55.5 ps better than its global route of -154.9 ps). So P18's
ECO stage ends 42.8 ps worse than P16's, although its global route was
62.7 ps better. A scratch session (``report_checks`` on the ECO stage's
database, once with its extraction and once with the global route's
estimate; not committed) reads the worst endpoint of the extraction at
``u_tile_15/rsp_data[15]`` (-142.2 ps), then ``c_last[1]_reg`` (-110.4 ps),
a collector clock gate's enable (-108.0 ps) and more answer inputs of
tiles 15 and 1. On the estimate the worst endpoints are the partial
buffer of group 3 (``read_tag[0]_reg``, -94.3 ps) and the same gate and
collector registers; no tile answer input is among its 20 worst (-61.4 ps
and better). The tile 15 path is the answer select across the spine
(``u_cache.answer_data[239]_reg``, clocked at 931 ps, into the tile's
clock pin at 563 ps), and its last wire buffer (``wire44486``, BUFx24 at
x = 898 um in the spine) drives a 62.9 fF net about 200 um east and 35 um
north to the tile's pin at x = 1,100.6 um: 381 ps of slew at the pin and
126 ps of wire delay. The same holds for ``rsp_data[30]`` of tile 15 (its
last buffer at x = 899 um) and ``rsp_data[11]`` of tile 1 (its last
buffer at x = 267 um, its pin at x = 65.6 um). So the route of a few long
last legs into the tiles' answer pins, which the estimate prices lower,
makes most of the loss; which layers the router gave them was not read.

Its steps: 4 of 5 clock drivers upsized, 4 register clock pins moved,
2 tile clock delay buffers, 8 port registers or gate delay buffers moved
(19 port registers over +-35 ps of the mean clock latency of 866.2 ps, the
two core reset synchronizers' first stages staying at +126 ps on the
gate root's leaf), 3 port tap buffers. After these hold read -114.3 ps
(SS) and -118.6 ps (FF). Design repair added 118 buffers, 11 of 28
drivers were upsized, 25 nets were split (17 buffers), and hold repair
brought hold to +21.6 ps (SS) and +10.0 ps (FF) with setup unchanged at
-142.2 ps (TNS -9,128 ps). 605 nets changed; the full route (12 threads)
destroyed 145,274 wires and routed 145,943 nets in 112.2 minutes with no
marker after ten iterations.

8. Fix stage, second pass, and final stage
==========================================

The second pass (``6_5_fix2``, summary ``runs/excerpts/p18_6_5_fix2_summary.rpt``)
was stopped inside its route when one session ended and was run again from
its extraction in the next; its figures below are of that second start,
which repeated the first start's summary lines up to the route. Its
extraction of the first pass's route reads setup -144.3 ps at SS (TNS
-8,513 ps) and hold +13.1 ps (SS) and -1.7 ps (FF): the full route lost
11.7 ps of hold at FF against the repair's +10.0 ps and 2.1 ps of setup.
Its steps found no clock driver or clock pin over the limit and no tile
to balance; the port step moved 14 of 54 port registers over +-35 ps
of the mean clock latency (867.1 ps), and 4 port tap buffers went in for
the output collector's port 2 registers (about +39 ps). Design repair
added 10 buffers, 3 of 5 drivers were upsized, 10 nets were split, and
hold repair brought hold to +16.9 ps (SS) and +10.0 ps (FF). The
incremental route of the 110 nets without a wire (111 changed) took
51.3 minutes on 12 threads, with no marker after ten iterations (P16r's
probe F3: 25.6 minutes).

The final stage (``runs/excerpts/p18_6_final_summary.rpt``) reads setup
-144.2 ps at SS (TNS -8,503 ps), hold +23.1 ps (SS) and +10.0 ps (FF),
and setup +148.5 ps at FF. Its slew report (``p18_6_final_drv.rpt``)
lists 9 pins over 320 ps at SS, 8 of them inputs of hold buffers (worst
``hold62034/A``, 356.8 ps). Standard cells without fill and taps: 141,270,
23,426 um2, SLVT 6.7% (``make top-check``: TOP FLOORPLAN PASS with 9
chains, 16 tiles, 36 SRAMs, 600 ports and 26,294 scan flops; VT PASS).
The constraint views ``spgemm_slice_func.sdc`` and ``spgemm_slice_shift.sdc``
were written from this database (4.1 and 3.0 minutes).

==============================  ==============  ==============
Final stage                     P16r            P18
==============================  ==============  ==============
setup WNS, SS (ps)              -103.2          -144.2
setup TNS, SS (ps)              -11,711         -8,503
hold WNS, SS (ps)               -9.4            +23.1
hold WNS, FF (ps)               -11.3           +10.0
cells (no fill, no taps)        --              141,270
==============================  ==============  ==============

.. image:: pictures/spgemm_slice_p18_routed.png

The picture shows P18's routed top, M6 and M7 (``flow/top/picture.py`` on
``6_final.def``).

9. Scan shift
=============

``bash tests/scan_top/run.sh build/spgemm_slice/6_final.v`` (P18's final
netlist with T6r's tile netlist) shifted all nine chains with no mismatch:
chains 0 to 3 through the tiles (36,112 to 36,128 flops each), chains 4 to
7 in the top (6,544 or 6,545), chain 8 on ``pclk`` (115). SCAN PASS; the
build took 844 s and 9.9 GB.

10. Sign-off run S32
====================

``signoff run signoff/spgemm_slice.toml -j 10 --record`` on P18's final
layout, started at the end of the final stage. For its first 35 minutes
the project's floorplan check and the scan shift simulation ran beside it;
the project's flat timing, started beside it later, was stopped at 15.6 GB
when the machine's free memory fell to 5 GB, so that the sign-off run kept
its memory. The tool's terminal lines are in
``runs/excerpts/s32_signoff.log`` (each line cut to its first 400
characters).

Groups ended at the time of writing (elapsed seconds from the start):
``lock``, ``design``, ``structure``, ``equiv``, ``bench`` (403),
``coverage``, ``rtl``, ``gatesim``, ``grid``, ``crossings``,
``placement``, ``mutants``, ``lvs`` (3,075), ``parasitics``, ``corners``,
``drc`` (8,642; its deck on 888 of the die's 4,440 windows), ``power``,
``macros``, ``ir`` (12,335), ``exceptions``, ``constrained``, ``clocks``
(16 of 16 items: port skew and clock slew met) and ``sdc`` (13,438)
passed. Three are open on their pending rows:

* ``slack``: 35 of 36 items pass. Setup at SS in the functional mode
  reads -144.2 ps, worst from ``u_cache.answer_data[239]_reg/QN`` to
  ``u_tile_15/rsp_data[15]``, with 461 of 56,974 endpoints missing
  (8,973 ps in all). Hold passes at every corner and mode: +23.5 ps (SS),
  +18.8 ps (TT), +10.0 ps (FF) in both modes, read from the tool's
  ``hold.rpt`` of each corner. This is the first top layout whose hold
  sign-off passes.
* ``electrical``: 1 of 13 items pass. Slew is over its limit on 9 pins
  at SS, 4 at TT and 2 at FF in both modes, worst ``hold62034/A`` (the
  first buffer of ``fill_rsp_data[125]``, 356.8 ps at SS against
  320 ps); 1 pin is over its capacitance limit at every corner
  (``_189617_/Y``, which drives ``u_tile_4/rsp_data[8]``, 46.7 fF
  against 46.08 fF).
* ``size``: 1.0489e+05 cells without buffers and ties against 57,000.

The run was stopped by the end of the session after 4 hours 10 minutes
(S28 on P16r took 3 hours 15 minutes), with no verdict line. ``routing``
(its rule check on strip 21 of the routed database), ``goals`` and
``levels`` have no result.

11. Not run, and what comes next
================================

Not run to the end on P18: the project's flat timing and skew across the
hierarchy (stopped, see section 10), and sign-off's ``routing``, ``goals``
and ``levels`` groups (S32 stopped). The next session reruns them on
P18's final layout (``signoff run signoff/spgemm_slice.toml --only
routing,goals,levels`` with its own ``--out``, then ``make
top-flat-timing`` alone, since it needs more than 15 GB).

The largest setup loss is on the route of a few long last legs of the
answer select into the tiles' answer pins (section 7). Every repair step
of the flow buffers a wire only beyond 250 um, and these are about
235 um. A shorter limit for the nets into the tiles' pins, or a split of
nets whose extracted wire delay is large in the fix stage, would need a
new run from the ECO stage at least; it would first be judged on the ECO
stage's global route against the extraction of the same nets.
