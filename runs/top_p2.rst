.. ----------------------------------------------------------------------------
.. top_p2.rst  Top run P2, synthesis to clock tree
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

=================  ========  ============  ========  =======
Stage              WNS       TNS           Hold WNS  Cells
=================  ========  ============  ========  =======
synthesis          --        --            --        102,386
placement repair   -401.8    -154,333      -13.9     115,237
clock tree, built  -809.1    -817,033      -237.7    118,437
=================  ========  ============  ========  =======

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

3. Open
=======

Setup repair after the tree works on 7,755 endpoints. Global route, detailed
route, GDS, flat timing and the top's sign-off run follow in the same run.
