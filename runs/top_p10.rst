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
ps.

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
