.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes of the slice
.. ----------------------------------------------------------------------------

=========================
Integration notes
=========================

1. Block
========

The slice (``spgemm_slice``) is a hard block of 1,209.6 x 365.0 um on ASAP7.
It holds sixteen copies of the merge tile (``merge_tile``, a hardened block
of its own) in two rows of eight, the north row mirrored, and the top logic
with its 36 SRAMs in the spine between them. Signals use M1 to M7. The power
mesh of the top is on M7, M8 and M9, and the supply pins are the M9 straps.
The die size follows from the tile outline, so it moves by a few um whenever
the tile is rebuilt; the LEF of the current run is the reference.

2. Pins and budgets
===================

The pin edges are given in the following table. The delays are the input and
output delays outside the slice that sign-off assumes, counted from the mean
clock arrival at the slice's registers. The rest of each period is the
slice's own.

=============================================  ======  ======  ===============================================
Pins                                           Edge    Layer   Delay outside the slice
=============================================  ======  ======  ===============================================
``fill_*``                                     north   M7      500 ps
``a_*``, ``c_*``                               south   M7      400 ps
``clk``                                        south   M7      clock
``apb_*``                                      west    M4, M6  5 ns (``pclk`` domain)
``pclk``, ``rst_n``, ``presetn``               west    M4, M6  clock, reset
``scan_in[0:7]``, ``scan_out[4:7]``            west    M4, M6  40% of the ``clk`` period: 400 ps functional,
                                                               4 ns in shift mode
``scan_out[0:3]``                              east    M4, M6  as ``scan_in[0:7]``
``scan_in[8]``, ``scan_out[8]``                west    M4, M6  4 ns (``pclk`` domain)
``scan_en``, ``test_mode``                     west    M4, M6  static
=============================================  ======  ======  ===============================================

Each link port meets a register inside the slice. The A and C pins are
spread along the south edge centre and the fill pins along the north edge
centre, so the fabric's own registers should stand opposite them.

3. Clocks, resets and test
==========================

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz. The two are asynchronous, and
the slice synchronizes everything between them. ``rst_n`` and ``presetn`` may
change at any time. Inside the slice each is synchronized into both domains by
two flip-flops, at both edges, so the slice enters and leaves each reset on
its clock edges. Each must be held low for at least 40 ``clk`` and 4 ``pclk``
cycles (specification, section 6.2).

The slice has nine scan chains: chains 0 to 3 run through all sixteen tiles,
chains 4 to 7 hold the top's ``clk`` flip-flops and chain 8 its ``pclk``
flip-flops. Shift runs at 100 MHz on both clocks with ``scan_en`` high, and
``test_mode`` high bypasses the reset synchronizers. In mission mode
``scan_en`` and ``test_mode`` must be held low.

4. Power
========

The slice is fed from flip-chip bumps over its M9 straps. Each rail's straps
stand 50 um apart, with the two rails 25 um apart, and each rail has a bump on
each of its straps every 50 um along it, from 25 um above the south edge. A
bump is a 16 um square pad, and the supply enters the strap under it at four
points 4 um apart. These points are the feed points that sign-off uses for
the static drop; they are generated from the final database by
``flow/top/power_sources.py``. The drop limit is split: 1% of the supply
inside a tile, fed from the top's M7 straps over its M6 pins, and 2% in the
top. The SRAMs are counted at 1.2 mW (256 x 32), 0.5 mW (64 x 21) and
2.0 mW (256 x 64) each at 1 GHz. The kit's SRAM views carry placeholder power
(about 2.8 mW at 1 GHz for every size), so sign-off reads copies of them
without their power tables (``make top-sram-views``) and adds these figures.

5. Views
========

The Makefile builds the hand-off views of the tile into ``build/merge_tile/``
and those of the slice into ``build/spgemm_slice/``. Each Liberty view is
written in a session with its corner alone, from constraints without a driving
cell on the clock. The slice's constraint views are written by its final
stage, one mode a session, from the final database. Each port delay in them
is resolved to a number from a register clock pin of the slice
(``-reference_pin``), so they need nothing outside the SDC language. Times are
in ps and loads in fF, as the first line of each file sets. The views are
listed in the following table.

========  ==================================================  ========================================
View      Tile                                                Slice
========  ==================================================  ========================================
GDS       ``6_final.gds``                                     ``6_final.gds``
LEF       ``merge_tile.lef``                                  --
Liberty   ``merge_tile_slow.lib``, ``_typical``, ``_fast``    --
Netlist   ``merge_tile.v``                                    ``6_final.v``
SPEF      ``merge_tile_slow.spef``, ``_fast``                 ``spgemm_slice_slow.spef``, ``_fast``
SDC       ``merge_tile.sdc``                                  ``spgemm_slice_func.sdc``, ``_shift``
========  ==================================================  ========================================

The tile's clock pin reaches its registers after 248.9 ps at the slow corner,
185.4 ps at the typical one and 149.1 ps at the fast one (run T4), and the
top's tree is balanced against those figures. The slice has no LEF or Liberty
view of its own yet.
