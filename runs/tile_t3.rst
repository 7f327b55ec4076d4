.. ----------------------------------------------------------------------------
.. tile_t3.rst  Tile run T3 and sign-off run S2
.. ----------------------------------------------------------------------------

=============================
Tile run T3 and sign-off S2
=============================

1. Run
======

T3 took the tile from the synthesis of T2 through the new scan stitch to GDS
and the hand-off views (``make tile-views tile-final``, 8 threads, 73 minutes
from scan insertion). The figures are given in the following table; times in
ps, setup at SS with 5% derate and 30 ps uncertainty, hold at the worse
corner, flow constraints.

============  ========  ========  ========  ========  =======  ========  ======
Stage         WNS       TNS       Hold WNS  Overflow  Markers  Area um2  Minutes
============  ========  ========  ========  ========  =======  ========  ======
synthesis     +100.6    0         -15.7     --        --       6,299     1.3
placement     -57.7     -5,502    -9.9      --        --       6,983     4.4
repair        +13.0     0         +4.0      --        --       7,025     0.8
clock tree    +10.1     0         +14.1     --        --       7,866     2.4
global route  +7.7      0         +15.0     0         --       7,887     6.5
final         +19.4     0         +10.6     0         0        7,887     50.8
============  ========  ========  ========  ========  =======  ========  ======

The views report a mean clock-pin arrival of 249.4 ps at the slow corner,
185.6 ps at the typical and 149.3 ps at the fast one, each from a session with
that corner alone.

2. Scan output fix
==================

In T2, ``scan_out`` was driven both by the last flop of a chain and by a net
of the port's name. Scan insertion had moved the port onto a flop's output
net, and later steps named that net after the port. When the stitch moved the
port to the new last flop, the old net kept the name and was written into the
netlist as a second driver. Scan insertion now gives each scan output a buffer
(``scan_out0_buffer`` to ``scan_out3_buffer``) whose output net carries only
the port, and the stitch moves only the buffer's input. The final netlist of
T3 has one driver on each scan output, and sign-off's structure check passes.

3. Sign-off run S2
==================

S2 ran ``signoff run signoff/merge_tile.toml --only
lock,design,logic,timing,layout,decks`` on T3. Bench, coverage, mutants and
gate simulation were left for later, because the bench and the top RTL were
being changed at the time. The tool's lines are as follows::

    PASS  structure    7 of 7 items passed, 39 s
    PASS  equiv        5 of 5 items passed, 107 s
    PASS  slack        30 of 30 items passed, 180 s
    PASS  routing      6 of 6 items passed, 507 s
    PASS  drc          3 of 3 items passed, 672 s
    FAIL  rtl          4 of 5 items passed, 797 s
            fail registers: 954 of 4000 registers' next states differ from the RTL
            note: 5231 registers of the RTL have no partner
    PASS  power        3 of 3 items passed, 1329 s
    PASS  ir           2 of 2 items passed, 1410 s
    figures: setup_slack_ns=0.015528 hold_slack_ns=0.009854 power_mw=11.027

Setup slack is +15.5 ps and hold slack +9.9 ps (FF) in both modes. Power is
11.0 mW on the workload at TT, and the static IR drop 0.29% against the 1%
limit, fed over the tile's 19 M6 pin shapes of each supply. DRC judged 36 of
154 windows with no violation.

The RTL comparison failed because the tile's synthesis gave its flops
generated names (``_86296_``), so most registers found no partner in the RTL.
The tile's synthesis now names each flop after its register, as the top's
already did. That needs a new layout, run T4.

4. Run T4 and sign-off run S3
=============================

T4 repeated T3 from synthesis with the flops named after their registers.
Synthesis gave 49,669 cells (ABC maps the renamed netlist slightly
differently), the outline grew to 137.9 x 104.2 um, and the routed tile ended
at setup -2.1 ps and hold +5.9 ps in the flow. The whole sign-off run S3
(``signoff run signoff/merge_tile.toml --record``) on T4 passed the RTL
comparison, coverage, bench and DRC, and failed slack::

    OPEN  slack        29 of 30 items passed, 327 s
            fail setup/func/SS: -0.005972 ns (at least 0),
            g_way[4].u_way.read_ptr[0]_reg/QN to
            g_node[2].u_node.g_scale.u_left_scale.in_a[0]_reg/D;
            3 of 18092 endpoints miss, by 0.008703 ns in all
    PASS  coverage     3 of 3 items passed, 853 s
    PASS  rtl          6 of 6 items passed, 1063 s

S3 ended ``SIGNOFF OPEN merge_tile (not signed off): 24 passed; open:
mutants, slack``. Hold slack is +4.2 ps, power 11.1 mW on the workload at
TT, the static IR drop 0.24%, and routed utilization 56.8%. Gate simulation
passed from random starts now that the top's assertions wait for a reset.
Mutants caught 20 of 30 against the bar of 26; the survivors in
tile_control, tile_sink, tile_select, tile_way, fp32_add and bf16_mul need
bench cases. ``runs/signoff.csv`` holds the figures of S3.

The fix for slack is an ECO stage on the routed database (``flow/eco.tcl``), which swaps
the LVT cells on paths under +8 ps of setup slack for their SLVT twins. The
twins have the same footprint and pins, so placement and wires stay as they
are.

5. ECO run T4e
==============

T4e is T4 with the ECO stage. One round swapped 52 cells, and the final stage
read setup +27.3 ps and hold +10.5 ps in the flow. A first version wrote the
ECO database from the session that had run extraction, which drops the
router's patches, and sign-off's routing check then found 1,424 minimum-area
markers on M3 to M5. The stage now chooses the swaps in one session and
applies them to the routed database in another (``flow/eco_apply.py``).

Sign-off run S4 (``--only`` lock, design, structure, equiv, rtl, slack,
clocks, electrical, sdc, constrained, exceptions, corners, parasitics,
routing, lvs, placement and grid, with ``--record``) on T4e passed slack with
setup +27.3 ps (SS) and hold +9.7 ps (FF), and the routing check found no
marker. A separate ``--only drc`` run on T4e passed. Power, IR, bench,
coverage, mutants and gate simulation were not run on T4e.

6. Whole sign-off run S6 on T4e
===============================

The bench's workload run, which is the tile's own sign-off bench, now goes
on after its measurement with traffic aimed at the mutants that survived S3
(run record of the bench in the commit log): rows of one element a way over
60 binades with special operands, a long row that waits for the first freed
region, and a row of 140 elements. The throughput figure is unchanged.

S6 is a whole ``signoff run signoff/merge_tile.toml --record`` (6 cores) on
T4e with that bench. Its last lines::

    PASS  mutants      2 of 2 items passed, 1352 s
    PASS  gatesim      2 of 2 items passed, 2375 s
    PASS  power        3 of 3 items passed, 3656 s
    PASS  ir           2 of 2 items passed, 3748 s
    SIGNOFF PASS merge_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The tile is signed off. Its figures, which ``runs/signoff.csv`` holds, are
given in the following table.

=========================  ==================================
Figure                     S6
=========================  ==================================
Setup slack, SS            +27.3 ps
Hold slack, FF             +9.7 ps
Power, workload, TT        11.06 mW
Static IR drop             0.24% (1.67 mV)
Mutants                    26 of 30 (86.7%), control 18 of 20
Synthesis cells            49,669
Wire length                242,756 um
=========================  ==================================

Four mutants survive. Three cannot change an output. Node 2 of the tree adds
two BF16 products of at most 16 significant bits, so a non-zero difference
never brings its leading one down to bit 6 (survivor 17). Region bases are
multiples of 64, and an inverted bit 2 moves every tile's addresses alike, so
the regions stay disjoint (survivor 27). A wrong cut identifier lets the cut
job's ways stream to the ends of their B rows while the sink drops the data,
which changes timing and cache traffic but no result (survivor 4). Survivor
1 (``begin_passes``) needs a row of at most eight stored elements whose last
store waits two cycles or more for a partial-buffer credit. Three traffic
patterns reached that state only rarely and never under the mutant's timing,
so it has no test yet.

An earlier whole run (S5) on the same layout, started while the bench was
being changed, is not counted. A first attempt at a standalone GDS test of
the top's streaming script also rewrote the tile's GDS once during S5; the
GDS was streamed again from the unchanged final database before S6.
