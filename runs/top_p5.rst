.. ----------------------------------------------------------------------------
.. top_p5.rst  Top run P5, P4's flow with separate reset copies
.. ----------------------------------------------------------------------------

======================
Top run P5
======================

1. Run
======

P5 is the top's flow as committed, run by ``make top-grt`` in the standard
build folder with the views of tile run T5. It differs from P4 in two ways:
the tile views are T5's instead of T4e's (same LEF, clock-pin arrival 2.5 ps
shorter), and the synthesis keeps the RTL's register copies apart, so that
every bank, spine slice, group merger and partial buffer has a reset
register of its own (``runs/top_p4.rst``, section 5). The synthesis gives
112,445 cells against P4's 111,949 (86 more flip-flops).

2. Placement
============

The separate reset registers took most of the failing endpoints away. The
figures are given in the following table; times in ps, setup at SS, hold at
the worse corner, flow constraints and the kit's estimate.

=================  ========  ============  ========  ========  ============
Stage              P4 WNS    P4 TNS        P5 WNS    P5 TNS    P5 Hold WNS
=================  ========  ============  ========  ========  ============
repair_design      -1,038.8  -145,101      -697.7    -104,070  -14.1
repair_timing      -537.9    -68,511       -426.4    -15,092   -14.1
=================  ========  ============  ========  ========  ============

The worst paths now run from the registered overflow pulses into the
overflow selection of the core registers (-426 ps), which the placer puts
beside the tiles rather than beside the selection. The queue counters of
the group mergers, the dispatcher's read pointer and the column registers
start most of the other failing paths.
The cache system still gathers in the middle of the spine.

.. image:: pictures/spgemm_slice_p5_placed.png

3. Clock tree
=============

The tree behaves as in P4. The registers on the register tree (10,440) reach
their clock between 839.5 and 1,031.2 ps at SS, 1% to 90% of them inside
844.9 to 879.6 ps. Three rounds put 65 delay buffers in front of 44 early
clock gates, after which the gates' registers lie between 104 ps late and
15 ps early against the median, and every tile is within 12 ps of its spine
neighbours. Hold repair reached its cap of 10% (14,783 buffers for 14,006
endpoints) and left -217.5 ps at SS and -198.7 ps at FF, worst at the write
data and address of group 3's partial SRAM, which hangs on a late leaf.

=================  ========  ============  ========  ========  ============
Stage              P4 WNS    P4 TNS        P5 WNS    P5 TNS    P5 Hold WNS
=================  ========  ============  ========  ========  ============
clock tree built   -1,401.9  -173,744      -1,452.4  -121,609  -245.3
setup repair       -602.1    -82,501       -468.6    -39,835   -245.3
hold repair        -602.1    -87,963       -468.6    -41,510   -217.5
=================  ========  ============  ========  ========  ============

4. Global route
===============

Global route took 27 minutes for 150,675 nets and left no overflow. Setup
fell by 31 ps from the tree to global route (P4: 202 ps).

=================  ========  ============  ========  ========
Run                WNS       TNS           Hold WNS  Overflow
=================  ========  ============  ========  ========
P4, global route   -803.8    -310,953      -289.8    0
P5, global route   -437.5    -190,846      -240.8    0
=================  ========  ============  ========  ========

Hold is given at SS (P5: -218.7 ps at FF). The worst setup path runs from a
column register through bank 2's arbitration to its tag SRAM's address. It
starts on a late branch of the register tree (1,075.5 ps) and ends at an
SRAM clocked at 952.4 ps, and the bank's logic sits in the middle of the
spine while its SRAMs stand in column 1::

    1075.54 1075.54   clock network delay (propagated)
     329.81 2054.29 ^ _155739_/Y (INVx1_ASAP7_75t_SL)
      14.36 2388.41 v u_cache.g_bank[2].u_cache_bank.u_tag_sram.u_macro/addr_in[5]
     952.39 1952.39   clock network delay (propagated)
            -437.45   slack (VIOLATED)

The congestion report is P4's again: spine columns 2 to 4 carry mean
horizontal use of the guides of 69 to 174%, with peaks to 490%.

5. Checks on the globally routed database
=========================================

The project's floorplan and scan check (``tests/checks/top_floorplan.py``)
passed on ``6_1_grt.odb``: 16 tiles, 36 SRAMs, 600 ports on their planned
edges, 25,923 scan flip-flops on nine chains that mix no clocks. The SLVT
share is 5.8% against 25%. An early sign-off run on the same database
(``signoff run --early``, ideal clocks, no parasitics) printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 23 s
    PASS  constrained  19 of 19 items passed, 125 s
    PASS  exceptions   3 of 3 items passed, 125 s
    PASS  sdc          21 of 21 items passed, 125 s

Nothing that needs a detailed route (DRC, LVS, extraction, slack at sign-off,
IR drop, power, gate simulation, flat timing, scan shift on final netlists)
was run on P5.

6. Open
=======

Detailed route was not started: setup is 437 ps short and hold 241 ps.
The next steps are those of ``runs/top_p4.rst``, section 6: keep each bank's
logic beside its SRAMs without lengthening the answer paths, make the tree
shallower so that derate costs less, and hang each SRAM on a leaf whose
arrival matches its registers. The largest single gain of this run, the
separate reset registers, came from reading the startpoints of the failing
endpoints, which is where the next run should start again.
