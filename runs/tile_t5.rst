.. ----------------------------------------------------------------------------
.. tile_t5.rst  Tile run T5 and sign-off run S7
.. ----------------------------------------------------------------------------

=============================
Tile run T5 and sign-off S7
=============================

1. Run
======

T5 builds the tile from the RTL with the column register of the cache (the
wire stage that the plan adds to every tile-bank path once placement shows
that edge 2 cannot close). The only change inside the tile is the fetch
unit's round trip, from four to five cycles, which adds one stage to its
in-flight request registers. ``make tile-final tile-views`` ran it with 8
threads. The first detailed route was ended by the machine's out-of-memory
killer 40 minutes in, while a sign-off run of the top and two top flow
stages ran beside it; the route was started again alone and took 48
minutes.

The figures are given in the following table; times in ps, setup at SS with
5% derate and 30 ps uncertainty, hold at the worse corner, flow constraints
and, for the final row, the flow's own extraction.

============  ========  ========  ========  ========  =======  ========  ======
Stage         WNS       TNS       Hold WNS  Overflow  Markers  Area um2  Minutes
============  ========  ========  ========  ========  =======  ========  ======
placement     +11.2     0         +3.9      --        --       7,058     7.5
clock tree    +10.2     0         +14.5     --        --       7,820     2.7
global route  +8.1      0         +15.0     0         --       7,837     7.5
detail route  --        --        --        --        0        --        48.3
ECO           +23.2     0         +11.3     --        0        7,837     1.1
final         +23.2     0         +11.3     0         0        7,837     2.0
============  ========  ========  ========  ========  =======  ========  ======

The ECO stage found nothing to repair (``eco: 0 cells swapped``). The
hand-off views, each written in a session with its corner alone, give a mean
clock-pin arrival of 243.3 ps at the slow corner, 181.2 ps at the typical
and 145.6 ps at the fast one (T4e: 245.8 ps at the slow corner). The tile
LEF is the same as T4e's apart from its header, so the outline and every pin
are unchanged.

.. image:: pictures/merge_tile_routed.png

2. Sign-off run S7
==================

S7 is a whole ``signoff run signoff/merge_tile.toml --record`` on T5 (6
cores). The result is given in section 3.

3. Result
=========

S7 ended ``SIGNOFF PASS merge_tile: 26 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, goals, faults, record`` (build folder
``so_tile_s7``). The slowest checks, as the tool printed them::

    PASS  drc          3 of 3 items passed, 980 s
    PASS  gatesim      2 of 2 items passed, 1010 s
    PASS  power        3 of 3 items passed, 1133 s
    PASS  rtl          6 of 6 items passed, 1136 s
    PASS  ir           2 of 2 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1265 s

Its figures replace those of S6 in ``runs/signoff.csv``. They are compared
in the following table.

===========================  ==============  ==============
Figure                       S6 (T4e)        S7 (T5)
===========================  ==============  ==============
Setup slack, SS              +27.3 ps        +21.9 ps
Hold slack, FF               +9.7 ps         +9.5 ps
Power, workload, TT          11.06 mW        11.12 mW
Workload, B elements/cycle   2.912           2.819
Mutants, all                 26 of 30        26 of 30
Mutants, control             18 of 20        18 of 20
Synthesis cells              49,669          49,632
Cell area                    7,826 um2       7,788 um2
===========================  ==============  ==============

The workload figure is lower because every cache hit now takes six cycles
instead of five. The surviving mutants are the same four of the whole draw
as in S6 (1, 4, 17 and 27; ``runs/tile_t3.rst``, section 6) and two of the
control draw: 97 (``append`` stuck at 1 in the slot selection of
``tile_select``) and 102 (``present_end`` stuck at 1 in ``stop_fetch`` of
way 2). No test catches 1, 97 or 102 yet; they are listed as open.

Run S9 repeated the whole sign-off run on the same layout after the tile's
assertions were changed to wait until a reset has reached the tile (code
under ``ifndef SYNTHESIS``, so the netlist is the same; reason: the top's
gate-level simulation in run S8, ``runs/top_p5.rst``, section 7). It ended
``SIGNOFF PASS merge_tile`` with 26 groups passed, in the default output
folder, where the top's ``levels`` check looks for it. Its figures equal
S7's except power, 11.10 mW against 11.12 mW. Mutants: 27 of 30 of the whole
draw (survivors 4, 17 and 27, which cannot change an output) and 18 of 20 of
the control draw (97 and 102), with the bench case added after S7.

The top's gate-level runs then still failed from two random starts: the
top's reset pipeline can give the tile one low cycle and then a high one
before the real reset arrives. The tile's checks now wait for 16 cycles of
reset in a row (the specification's minimum is 40), again under
``ifndef SYNTHESIS``. Run S10 repeated the whole sign-off run on this RTL
and ended ``SIGNOFF PASS merge_tile`` with the same figures as S9, and the
top's ``--only gatesim`` run on P5 then passed all 24 of its runs.

4. Rebuild T6 and sign-off run S11
==================================

The build folder was lost with the machine between sessions, so the tile
was built again from the committed files (``make tile-views tile-final``,
62 minutes on 8 threads) as run T6. Synthesis gave 49,676 cells against
T5's 49,632 (the tile's RTL is unchanged since S10 apart from code under
``ifndef SYNTHESIS``; the cause of the 44 cells was not looked into), so the
outline sized from it grew by 18 um2. Stage figures (``make tile-summary``):

============  ========  ========  ========  ========  =======  ========
Stage         Setup     TNS       Hold      Overflow  Markers  Area um2
============  ========  ========  ========  ========  =======  ========
6 placement   +11.9     0         +4.0      --        --       7,066
7 clock tree  +10.0     0         +13.5     --        --       7,840
8 global rt   +7.6      0         +15.0     0         --       7,862
final         +30.7     0         +10.8     0         0        7,862
============  ========  ========  ========  ========  =======  ========

The whole sign-off run S11 on T6 ended with the tool's line
``SIGNOFF PASS merge_tile: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, goals, faults``. Its figures: setup +30.6 ps,
hold +10.8 ps, cell area 7,811.5 um2, power 11.10 mW (workload, TT), static
drop 0.32% on VDD and 0.31% on VSS, line and branch coverage 97.3% and
95.1%, mutants 27 of 30 (survivors 4, 17 and 27) and 18 of 20 of the
control draw (97 and 102), as in S10. ``runs/signoff.csv`` keeps S10's
figures, which S11's match within the tool's tolerances (``record`` passed).

5. Sign-off runs S14 and S15 on T6
==================================

The top's whole run S13 found S11's report older than two top RTL files
that the tile's run lists among its inputs, because the tile is tested in
the top's testbench. Run S14 (whole, ``--record``) on the same T6 layout
ended ``SIGNOFF FAIL merge_tile (not signed off): 25 passed; failed:
gatesim``. Both tile netlists stopped in the workload run from random start
seed 2, three cycles in, on a credit check of the top's dispatcher::

  [3000] %Error: dispatcher.sv:461: Assertion failed in
  spgemm_slice_tb.dut.u_dispatcher.unnamedblk6: 'assert' failed.

The check waited only for one low cycle of its reset. From a random start
the reset pipeline's copy registers can hold a zero for a cycle while the
tiles' copies hold ones, so the dispatcher counted a reset that the tiles
never received, and a tile netlist's random credit output then broke the
check. The dispatcher, the gated FIFO and the region allocator now wait for
16 low cycles in a row, as the tile's own checks have done since S9
(``a79ee19``, simulation code only). With that, the four workload runs on
the synthesis netlist passed in a ``--only gatesim`` run, and the whole run
S15 ended ``SIGNOFF PASS merge_tile: 26 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, goals, faults, record``. Its figures
equal S11's: setup +30.6 ps, hold +10.8 ps, cell area 7,811.5 um2, power
11.10 mW. ``runs/signoff.csv`` now holds T6's figures, which S14 wrote with
``--record``.

6. Sign-off run S27 on T6
=========================

Commit ``3417a51`` narrowed two registers of the top's APB slave and core
registers. The tile's run lists the top's RTL among its inputs (the tile is
tested in the top's bench), so S15's report no longer matched them, and the
top's ``levels`` check needs a tile run on the same RTL. Run S27 (whole,
``-j 3 --record``, 91 minutes beside the top's fix stage) on the unchanged
T6 layout ended::

  SIGNOFF PASS merge_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

Its 16 figures equal those in ``runs/signoff.csv`` (the file is unchanged):
setup +30.6 ps, hold +10.8 ps, cell area 7,811.5 um2.

7. Rebuild T6r and sign-off run S30
===================================

The machine was replaced between sessions and the build folder started
empty, so the tile was built again from the committed files as run T6r
(``make tile-final tile-views``, 8 threads, about 115 minutes on this
slower machine beside the top's function sign-off). Synthesis gave 49,676
cells and every stage figure equals T6's: setup +7.6 ps and hold +15.0 ps
at global route, +30.6 ps and +10.8 ps at the final stage, no router
marker. Commit ``985aa84`` changed the top's core registers, which the
tile's run lists among its inputs because the tile is tested in the top's
bench. Run S30 (whole, ``-j 4 --record``, about 105 minutes beside the top's run
P18) on T6r ended::

  SIGNOFF PASS merge_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

Its 16 figures equal those in ``runs/signoff.csv``: setup +30.6 ps, hold
+10.8 ps, cell area 7,811.5 um2, power 11.10 mW, 36,760 timed endpoints.
Mutant survivors are 4, 17 and 27, and 97 and 102 of the control draw, as
before.
