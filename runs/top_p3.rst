.. ----------------------------------------------------------------------------
.. top_p3.rst  Top run P3, first pass to GDS
.. ----------------------------------------------------------------------------

======================
Top run P3
======================

1. Run
======

P3 takes the slice top through every stage to GDS (``make top-final``, 8
threads) with the tile of run T4e, whose outline is 0.65 um wider than the
T3 outline that P2 used. The synthesis netlist is P2's, since the RTL did not
change. The die is 1,196.6 x 360.7 um with tile channels of 10.3 um.

P3 carries these changes against P2:

* The tree is built of SLVT buffers with level balancing
  (``-balance_levels``). In P2 the LVT tree reached the registers 1.1 ns
  after the clock port.
* ``scan_en`` gets one shift period (10 ns) in the flow's constraints. The
  tester switches it at least one shift period ahead of a capture edge, and no
  sign-off mode times it, since both modes hold it by case analysis. In P2
  the setup repair, which works on the worst endpoint only, spent itself on
  these paths.
* Hold repair is capped at 10% of the cells (P2 spent its 20% cap).
* No repair after global route (``GRT_REPAIR = 0``). In P2 ``repair_design``
  on the routed parasitics made no progress on 144,710 nets in 20 minutes.
* The scan stage, which reads the tile abstract into the first database, now
  reruns when the abstract changes. The first start of P3 kept the T3
  outline this way and was stopped at global placement.

The stage figures are given in the following table; times in ps, setup at
SS, hold at FF, flow constraints and estimated or global-route parasitics.

=================  ========  ============  ========  =======  ========
Stage              WNS       TNS           Hold WNS  Cells    Overflow
=================  ========  ============  ========  =======  ========
placement repair   -356.1    -145,157      -14.0     115,249  --
clock tree, built  -715.7    -339,104      -184.6    118,489  --
setup repair       -393.9    -145,322      -184.6    118,486  --
hold repair        -393.9    -151,102      -174.0    130,417  --
global route       -884.2    -516,242      -188.4    130,417  0
final, extracted   -873.9    -469,429      -172.4    130,417  --
=================  ========  ============  ========  =======  ========

The final row reads the stage's own extraction (``extract_parasitics`` with
the kit's rules) after fill; its cell count leaves the fillers out.

2. Clock tree
=============

The SLVT tree brought the latest register from 1,104 to 1,027 ps. The rest
of the depth is by design: the tree builder puts the tiles on a macro tree,
and the register tree gets a chain of delay buffers at its root so that the
top's registers meet the tiles' internal registers (245.8 ps behind the tile
clock pin in the tile's Liberty). Four rounds of one delay buffer then bring
each tile within 12 ps of its spine registers
(``reports/5_cts_tile_clocks.rpt``).

Level balancing did not cure the hold misses. The full clock paths of the
worst hold endpoint show why. The builder treats the 206 clock gates (218
after repair cloned some) as macro sinks beside the 16 tiles, so every gate
hangs on the macro tree and its registers are clocked about 200 ps before
the free registers beside them::

    g_group[3].u_partial.g_queue[3].u_queue.entry[32]_reg/CLK      527.5  (behind g_entry[0].u_gate)
    g_group[3].u_partial.g_queue[3].u_queue.read_ptr[0]_reg/CLK    729.0  (register tree)
    hold slack at FF                                              -174.0

10,710 endpoints missed hold after the tree, and the 10% cap (11,931 buffers)
left -174 ps. The next run must put the clock gates on the register tree, or
hang the tiles on a branch of their own with the arrival that their Liberty
asks for, so that gates and registers are balanced together.

3. Global route
===============

Global route took 86 minutes for 135,139 nets and ended with no overflow. The
first attempt then stopped on the missing overflow report, which the router
writes only when overflow is left, before the database was written. The
stage now writes the database straight after routing and counts a missing
report as no overflow; the route was run again.

Setup reads -884 ps at global route against -394 after the tree. The worst
paths are those of the placement stage: ``c_ready`` into the output
collector, the output ports of ``u_tile_15``, and the request broadcast into
the bank arbiters (edge 2), which the plan answers with a wire stage on
every tile-bank path.

The congestion report of the global route (``reports/6_grt_congestion.rpt``)
puts the densest routing in the centre spine columns 2 to 4, whose guides
use about three to eight times the horizontal tracks of the end columns. The
placed layout shows why: the cache system's logic gathers in the middle of
the spine, between columns 3 and 4, and the end tiles reach it over about
500 um.

.. image:: pictures/spgemm_slice_placed.png

4. Detailed route
=================

The first detailed-route iteration took 37 minutes on 14 threads and left
66,758 markers (``DRT-0199``); the second started at about 40 minutes an
iteration. With the three iterations first set, the route would have ended
too late for a sign-off run in this session, so the cap was lowered. The
router counts its iterations from 0 and runs the last one it is given, so
``ROUTE_ITERATIONS = 1`` runs two, and the stage's own report counts one.

After the second iteration 18,743 markers were left (``reports/6_route.rpt``,
86 minutes for both iterations), so the layout is not clean. Antenna checking
found nothing, as expected, since the kit's technology file has no antenna
rules.

5. Final database and GDS
=========================

The final stage (7 minutes) filled the rows, wrote the database, DEF and
netlist, and extracted both corners. The GDS merge took one minute and holds
176 cells, three of them the empty SRAM abstracts for which the kit ships no
layout. Setup at SS reads -873.9 ps, and hold at FF -172.4 ps, worst at the
``dsp_data`` registers of the dispatcher. The tree's own skew report reads
523.5 ps of setup skew between ``u_cache.answer_data[322]_reg`` (999.7 ps)
and the clock pin of ``u_tile_14`` (506.2 ps), where the tile's internal
latency of 245.8 ps still has to be added.

.. image:: pictures/spgemm_slice_routed.png

6. Sign-off run and own checks
==============================

The whole sign-off run of the top would include a gate-level simulation of
the full slice for ``gatesim`` and ``power``, which could not end inside the
session, so P3 was judged by ``--only`` runs. The RTL-level checks ran first
(``--only lock,design,bench,mutants,coverage``), and passed. The layout and
timing checks then ran on the final database and GDS (10 cores); the lines
that had come in when this record was written were::

    OPEN  size         1 of 2 items passed, 97 s
          fail cells: 93164 cells (at most 57000), buffers and ties aside
    PASS  design       14 of 14 items passed, 129 s
    OPEN  structure    5 of 6 items passed, 148 s
          fail unread_input: 1 unread inputs not listed under [[allow]]
          what = "unread_input": apb_penable
    PASS  equiv, antenna, rtl, grid, placement, macros (each failed only on
          its stale pending row: "nothing fails under the pending row")
    OPEN  crossings    1 of 2 items passed, 506 s
          fail unlisted/func: 78 crossings with no [[crossing]] entry
    OPEN  lvs          6 of 7 items passed, 1766 s
          fail shorts: 1028 shorts

The APB crossings are now listed in the sign-off configuration (the two
handshake toggles as synchronizers, both reset pins, and the command and
answer registers as qualified by the toggles), and a ``--only crossings``
run then passed. The 1,028 shorts are the unfinished detailed route. The
APB slave starts a transfer on ``psel`` and never reads ``penable``, which
the structure check reports as an unread input; it is listed as open.
``drc``, ``routing``, ``ir``, ``slack``, ``clocks``, ``electrical``, ``sdc``,
``constrained``, ``exceptions``, ``corners`` and ``parasitics`` had not
ended when the session closed, and are listed as not run.

The project's own checks on P3:

=============================  ==============================================
Check                          Result
=============================  ==============================================
Scan shift, final netlists     SCAN PASS, nine chains, no mismatch
                               (``tests/scan_top``, 580 s build)
Flat timing, slow corner       setup -992.6 ps, hold -171.4 ps across tiles
                               and top; 163,902 registers with clock
                               arrivals from 61.0 to 1,014.7 ps (the pclk
                               registers included); the skew part stopped on
                               script faults, fixed in turn (a list given to
                               ``get_full_name``, ``report_clock_skew``
                               printing rather than returning). The last
                               start read setup skew 394.2 ps (a dispatcher
                               clock gate against its enable register) and
                               hold skew 355.3 ps (bank 0's tag register
                               against bank 15's tag SRAM), limit 100 ps,
                               then stopped at the tile port pairs on a
                               third fault (``all_fanin`` is not an sta
                               command), not yet fixed
Flat timing, fast corner       not finished
Channels, outline              10.3 um channels, 1,196.6 x 360.7 um die
=============================  ==============================================

7. Open
=======

The next run should put the clock gates on the register tree (or give the
tiles a branch of their own at the arrival that their Liberty asks for), add
the edge-2 wire stage, which needs a new tile, and spread the cache system's
logic along the spine instead of its centre. The detailed route must be run
to completion once global route leaves margin in the centre columns.
