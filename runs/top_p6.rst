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

4. Runs P7 and P8: SRAM clock buffers, delay cells, design repair
=================================================================

P7 takes P6's placement (``build/p7``) and the committed tree of its time:
each SRAM gets a clock buffer of its own, the size of a leaf buffer, beside
its clock pin and fed from the net that feeds the nearest leaf buffer; leaf
clusters stay at 8 sinks within 30 um; and hold repair may use the kit's
delay cells HB1xp67 to HB4xp67, which the flow otherwise bars with every
other ``*xp*`` cell. The figures are given in the following table; times in
ps, setup at SS, hold at SS and FF.

==================  ========  ==========  ========  ========
Stage               WNS       TNS         Hold SS   Hold FF
==================  ========  ==========  ========  ========
P6, tree built      -1,369.4  -104,456    -273.3    -214.5
P6, setup repair    -239.9    -25,995     -273.3    -214.5
P6, hold repair     -239.9    -25,587     -252.9    -203.2
P7, tree built      -1,369.4  -108,410    -236.8    -192.4
P7, setup repair    -261.8    -45,215     -236.8    -192.4
P7, hold repair     -261.7    -56,343     -162.8    -156.4
P7, global route    -415.2    -225,263    -189.8    -182.1
P5, global route    -437.5    -190,846    -240.8    -218.7
==================  ========  ==========  ========  ========

Hold repair put in 13,382 cells, all HB4xp67, against P6's 14,596
two-input buffers, and stopped short of its cap with ``RSZ-0064`` (the
repairs left would break setup). The worst hold path at FF after the tree
is again merger 3's queue 3 read pointer on a late leaf (-156.4 ps). The
SRAMs now reach their clock near the median, which costs the paths into
their address pins the lateness that had helped them: setup TNS after the
tree rose from -25,995 to -45,215 ps. The worst setup path after the tree
is the overflow selection of the core registers (-261.8 ps).

At global route P7 gains 22 ps of setup WNS and 51 ps of hold at SS on P5,
but loses most of what placement had gained. Reading the worst path
(``u_cache.g_bank[2].u_cache_bank.answer_ok_reg`` to ``u_tile_1/rsp_ok``,
-415.2 ps) showed why: the register is launched at 1,166.6 ps, and its leaf
buffer ``clkbuf_leaf_76`` switches 114 ps later at global route than on the
placement estimate of the same database (913.5 against 799.6 ps, slow corner,
early derate). The clock path is the same buffer for buffer; the difference
grows in one branch of the register tree's first level, whose segments
``clkbuf_1_0_0`` to ``clkbuf_1_0_3`` load 22.9, 28.6, 11.0 and 18.5 fF at
global route against 8.9, 10.2, 6.6 and 8.9 fF on the estimate. The router
takes those trunk wires on long detours round the crowded middle of the
spine, on M4 to M7, while M7 carries 3% of its capacity. Run P7m routes the
same database with the clock on M6 and M7 only.

P7m routed P7's database with the clock nets held to M6 and M7
(``CLOCK_LAYERS``). Global route did not converge: after 30 extra
iterations it still had overflow, dropped the non-default rule of the
dispatcher's gated clock roots (``GRT-0273``) and began 30 more. It was
stopped after 90 minutes without a result. The clock leaves need the lower
layers near their sinks; what remains to try is a route of the clock trunk
alone before the signals (or blockages that keep signal wires off a trunk
corridor), so that the trunk keeps the length that the tree step assumed.

P8 repeats P7's tree with one change: design rules are repaired on the
signal nets after the tree, before timing repair, because in P5's routed
layout the scan enable reached the tree builder's copies of two dispatcher
clock gates unbuffered (2.87 ns of slew, ``runs/top_p5.rst``, section 7).
The repair also buffered long nets that the tree step had left, and it
pays at every later stage. The figures are given in the following table.

==================  ========  ==========  ========  ========
Stage               WNS       TNS         Hold SS   Hold FF
==================  ========  ==========  ========  ========
P8, design repair   -358.6    -104,719    -236.8    -192.4
P8, setup repair    -229.1    -23,887     -236.8    -192.4
P8, hold repair     -229.1    -35,357     -162.8    -156.4
P8, global route    -351.7    -166,900    -190.7    -183.7
==================  ========  ==========  ========  ========

Global route took 999 s with no overflow. The worst endpoints at global
route are now bank control registers (``held_q``, ``fill_taken``,
``answer_ok``, -352 to -322 ps), the dispatcher's row credits and group
keys (-287 ps) and the answer paths into ``u_tile_15`` and ``u_tile_1``
(-287 ps); the registers reach their clock between 891.6 and 1,033.5 ps
(10% to 90%, median 931.8 ps), where the tree step had them between about
852 and 886 ps.

5. Open
=======

* Global route lengthens the clock trunk round the middle of the spine
  (section 4); nothing in P7 holds it to its planned length.
* The overflow selection of the core registers (-228 ps at placement,
  -262 ps after the tree) spans the strip in one cycle.
* A few leaves still reach their clock 100 to 190 ps after the median
  (``u_regs``, the group mergers' and partial buffers' queues), which ends
  the worst hold paths after repair.
