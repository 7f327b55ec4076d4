.. ----------------------------------------------------------------------------
.. top_p6.rst  Top run P6, timing-driven placement; fence and tree experiments
.. ----------------------------------------------------------------------------

======================
Top run P6
======================

1. Run
======

P6 takes P5's netlist (same RTL, same synthesis, tile views of T5) through
global route with the changes that P5's reports called for. Each was judged
at placement or after the tree before the next stage was started. The runs
are listed in the following table.

====  ==========================================================  ==========
Run   Change against P5                                           Stage
====  ==========================================================  ==========
P6a   cache flip-flops fenced beside their SRAMs during global    placement
      placement (P4f again, now with separate reset registers)
P6b   timing-driven global placement (two reweights, at 60% and   clock tree
      30% overflow); a smaller leaf cluster in the tree
P6    P6b with the buffers of the placer's virtual repair         global
      removed again before the scan stitch; tree as P6b, SRAMs    route
      tried on a leaf of median arrival; resistance-aware
      global route
P6r   P6 without the resistance-aware global route; stopped in    --
      its global route to leave memory for the top's sign-off
      run, so no figure of it is given
====  ==========================================================  ==========

All ran in build folders of their own (``build/p6a`` to ``build/p6e``) from
P5's floorplan database, with the committed flow of their time and the
settings named. P6 and P6r share one placement and one tree.

2. Placement
============

The figures after each step of placement are given in the following table;
times in ps, setup at SS, ideal clocks, the kit's wire estimate.

======  =================  ========  ==========  ========
Run     Step               WNS       TNS         Area um2
======  =================  ========  ==========  ========
P5      repair_design      -697.7    -104,070    --
P5      repair_timing      -426.4    -15,092     21,628
P6a     repair_design      -885.4    -191,518    22,281
P6a     repair_timing      -477.8    -118,767    22,290
P6b     repair_timing      -1,069.6  -3,911      19,899
P6      repair_design      -493.9    -87,508     20,988
P6      repair_timing      -228.1    -4,335      21,093
======  =================  ========  ==========  ========

**Fences (P6a).** With each bank's flip-flops, its column registers and its
tiles' spine slices fenced in their tile column across the SRAM row, TNS got
eight times worse than P5's. The bank-to-SRAM paths became short, but the
two broadcasts (a tile's spine register to every column register, a bank's
answer register to every tile) now cross up to the full length of the
strip instead of half of it, and the column registers' one shared reset
register (``cache_rst_n_reg``) reaches all eight fences (-478 ps, the worst
path). Fences stay out of the flow.

**Timing-driven placement (P6b, P6).** The placer's timing-driven mode
reweights the nets of the worst paths at two points of its run. It took
257 to 552 s (the longer with all cores busy), against 219 s for P5's
placement. P6b's only large miss was ``scan_out[4]`` at -1,070 ps: the
placer keeps the buffers of its last virtual repair, and those of the scan
output's old net stayed along the old route, 1,000 um east of the chain end
that the stitch chose. P6 removes them before the stitch, and repair buffers
the placed nets as before. Setup TNS after repair fell from -15,092 to
-4,335 ps, and the failing endpoints from several hundred to 40:

* ``u_regs.overflow_first`` and ``overflow_any`` (17 endpoints, -228 ps):
  the 16 tiles' registered overflow pulses and rows through the priority
  select of the core registers, which spans the strip;
* the address pins of banks 0 and 1's SRAMs (11 endpoints, -63 ps);
* the C and A port registers ``c_keep``, ``c_last``, ``c_valid`` and
  ``a_ready`` (-58 ps), and three inputs of ``u_tile_1`` (-19 ps).

The cache system still gathers in the middle of the spine.

.. image:: pictures/spgemm_slice_p6_placed.png

3. Clock tree
=============

The tree of P6 (leaf clusters of at most 8 sinks within 30 um, against the
builder's own 10 within 50 um) put the registers on the register tree
between 841.3 and 1,051.7 ps at SS (1% to 90% inside 843.9 to 887.6 ps),
which is P5's spread: the smaller clusters changed nothing that the tree
step sees. The tiles ended within -8.8 to +11.5 ps of their spine
neighbours after four rounds. Setup repair left -239.9 ps (TNS -25,995),
against P5's -468.6 ps (-39,835). Hold repair reached its cap of 10%
(14,596 buffers) and left -252.9 ps at SS and -203.2 ps at FF.

The SRAMs were tried on the leaf, within 80 um, whose registers reach their
clock nearest the median. Only three moved: on every other one the longer
leaf wire made the SRAM later than on its nearest leaf, and the try was
undone. Reading the latest registers showed why some leaves run late at
all: each SRAM's clock pin is 25 fF, and a leaf that takes two of them
(``clknet_leaf_731``, banks 14 and 15's data SRAMs) reaches 79 fF and
184 ps of slew, so that the SRAMs and every register on those leaves
(merger and partial-buffer queues, ``u_regs``) reach their clock 130 to
190 ps after the median. These late leaves launch the worst setup paths of
P5 (bank answer to ``u_tile_15/rsp_ok``, merger queue counters into the
lane entries) and end the worst hold paths of P6 (merger 3's queue 3 read
pointer, -203 ps at FF). Run P7 gives each SRAM a clock buffer of its own.
