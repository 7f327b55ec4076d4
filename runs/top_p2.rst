.. ----------------------------------------------------------------------------
.. top_p2.rst  Top run P2, synthesis to global route
.. ----------------------------------------------------------------------------

======================
Top run P2
======================

1. Run
======

P2 takes the slice top from synthesis through the new back-end stages
(``make top-final``, 8 threads) with the tile views of run T4. The figures
reached when this record was written are given in the following table; times
in ps, setup at SS, hold at the worse corner, flow constraints.

=================  ========  ============  ========  =======  ========
Stage              WNS       TNS           Hold WNS  Cells    Overflow
=================  ========  ============  ========  =======  ========
synthesis          --        --            --        102,386  --
placement repair   -401.8    -154,333      -13.9     115,237  --
clock tree, built  -809.1    -817,033      -237.7    118,437  --
setup repair       -542.1    -270,624      -275.9    118,443  --
hold repair        -544.4    -284,422      -219.8    139,987  --
global route       -1,559.5  -7,288,474    -277.1    139,987  0
=================  ========  ============  ========  =======  ========

Global route ends with no overflow (P1 had 1,304), over 30 extra
iterations. The M7 gap over ``u_tile_8`` that held most of P1's overflow no
longer shows; P2 changed the pin placement, the A and C register placement
and the routing stages together, and which change removed it was not
isolated. Hold repair added 21,544 buffers, a fifth of the
design, against its cap of 20%.

Placement repair took 20 minutes. The tree took the 36 SRAM clock pins off
``clk`` before it was built and hung them on the register tree after it. Each
tile clock pin is then delayed in rounds of one buffer until the tile's
internal arrival (the mean of the Liberty's early and late clock-tree
latency, 245.8 ps, added to the pin arrival) lies within 12 ps of its spine
neighbours; before the first
round the spine registers stood 56 to 171 ps after the tile registers
(``reports/5_cts_tile_clocks.rpt``).

2. Fixes on the way
===================

Scan outputs. The top's scan outputs now keep a buffer of their own, as in
the tile. Global placement's ``remove_buffers`` took those buffers out, so
the stitch found none; they are now held with ``set_dont_touch`` through that
step.

Clock arrivals. The tile delay balancing read arrivals from the path
iterator before any timing update and stopped with no arrival at
``u_tile_0/clk``; timing is now brought up to date first.

3. Clock tree
=============

The tree reaches the top's registers late. The skew report gives a source
latency of 1,096.8 ps at ``g_group[3].u_partial.par_rd_valid[3]_reg`` against
620.5 ps at ``u_tile_15/clk``, a setup skew of 497.4 ps, far over the 100 ps
limit across the hierarchy. The pclk tree is within 39 ps. Setup repair was
limited to the worst endpoint after the first attempt, on all 7,755 failing
endpoints, made no visible progress in 20 minutes.

4. Open
=======

P2's floorplan was made from the tile abstract of T3 (137.3 x 104.2 um), so
the die is 1,190.2 x 360.7 um with channels of 10.0 um, and the placed top
passes the project's floorplan and scan check (``make top-check``). The tile
of T4 is 0.65 um wider, so the top must be floorplanned again before its
layout is merged with the tile's GDS.

The design repair after global route (``repair_design`` on global-route
parasitics) showed no progress on its 144,710 nets in 20 minutes and was
stopped, so detailed route, GDS, flat timing and the top's sign-off run were
not reached. The clock
tree depth and the top's size (about 140,000 cells after repair against the
planned 33,000 placed) are the first causes to take up.
