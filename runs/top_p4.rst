.. ----------------------------------------------------------------------------
.. top_p4.rst  Top run P4, closure pass through global route
.. ----------------------------------------------------------------------------

======================
Top run P4
======================

1. Run
======

P4 is the second pass of the slice top, through global route. It carries the
RTL and flow changes that the reports of run P3 called for, and two rounds of
RTL changes that its own first placements called for. It ran in its own
build folder with the tile views of run T4e, because the views of T5 were
not ready when it started (``make top-grt TOP_BUILD=build/p4x`` with the
``TOP_TILE_*`` views pointed at a copy of T4e's). The T5 tile has the same
outline and pins (its
LEF differs only in its header), and its Liberty clock-pin arrival is
2.5 ps shorter at the slow corner (243.3 against 245.8 ps). Detailed route
was not started, since timing is far from met.

The changes against P3 are listed below with the P3 path that called for
each.

================================  ============================================
Change                            Reason (P3 report)
================================  ============================================
Column register in every bank     request broadcast into the bank arbiters and
(wire stage, hit latency 6)       the SRAM address, -737 ps after detail route
C-port skid register per lane     ``c_ready`` into the mergers' queue logic,
                                  -874 ps, the worst path
Clock gates delayed against the   gated registers about 200 ps ahead of the
register tree                     free ones, 10,710 hold endpoints
Kit's signal RC estimate          setup fell from -394 ps after the tree to
                                  -884 ps at global route
``scan_out[0..3]`` on the east    tile 15 to a west scan pin, -356 ps
edge
================================  ============================================

The first placements of P4 gave four more changes. The RTL ones were run
through the whole bench, the four-state check and the hit-latency script, and
the top's ``--only lock,design,bench,mutants,coverage`` run passed on them.

* Each top scan chain takes a band of the spine and runs out and back, so it
  ends beside its west pin, and ends on a flop whose output net stays short.
  The scan output buffer, which global placement had left beside the chain
  end of the insertion step (800 um east for chain 4), now moves beside the
  new chain end at the stitch (-778 ps at ``scan_out[4]`` before).
* The holder's select in each bank is a one-hot register, and each tile's
  column entry is compared with the miss register in parallel
  (``holder_tile_q`` to the data SRAM address, -322 ps).
* The tiles' overflow pulses are registered where they arrive
  (``u_tile_15`` into ``overflow_first``, -543 ps).
* The core reset has one copy for each spine slice, bank and group merger,
  all in the same cycle (``collect_rst_n`` to ``out_credit``, -357 ps).

2. Placement
============

Setup at placement reads worse than P3's (-538 against -356 ps), but the two
figures come from different estimates: P3 set signal wires on M4 to M6 at
half the kit's resistance, P4 uses the kit's values. TNS fell from -145,157
to -68,511 ps.

=================  ========  ============  ========  =======
Stage              WNS       TNS           Hold WNS  Cells
=================  ========  ============  ========  =======
repair_design      -1,038.8  -145,101      -13.8     126,092
repair_timing      -537.9    -68,511       -13.8     126,144
=================  ========  ============  ========  =======

The worst paths now start at the reset copies of group merger 0 and bank 0,
at the queue counters of the mergers and partial buffers, and at the column
registers. The placed layout shows why: the cache system still gathers in
the middle of the spine. Of the flip-flops whose names keep their hierarchy,
the placement puts every column register, 98% of the spine slices and 88% of
the bank registers between x = 380 and 790 um, while the tiles that they
serve and the SRAMs of the banks span the whole 1,197 um.

.. image:: pictures/spgemm_slice_p4_placed.png

3. Clock tree
=============

The tree itself now holds together. The registers on the register tree
(10,383) reach their clock between 832.9 and 1,036.2 ps at SS, with 1% to
90% of them inside 835.1 to 872.8 ps (``reports/5_cts_arrivals.rpt``). After
the tree, the registers behind the 219 clock gates sat between 108 ps late
and 70 ps early against the median of the register tree. Two rounds put 44
delay buffers in front of the 32 early gates, after which none is more than
15 ps early (``reports/5_cts_gate_clocks.rpt``). Five rounds of delay
buffers bring every tile's internal registers within 11 ps of its spine
neighbours.

Hold is still far from met. Before repair the timer found 13,828 hold
endpoints, and the repair stopped at its cap of 10% (14,684 buffers) with
-227 ps left at SS and -201 ps at FF.

=================  ========  ============  ========  =======
Stage              WNS       TNS           Hold WNS  Cells
=================  ========  ============  ========  =======
clock tree built   -1,401.9  -173,744      -247.0    130,176
setup repair       -602.1    -82,501       -247.0    130,185
hold repair        -602.1    -87,963       -227.1    144,869
=================  ========  ============  ========  =======

Three causes remain, read from the hold paths of the tree before repair:

* Depth. The register tree reaches its registers at about 850 ps, and the
  tiles' clock pins at about 600 ps, so that the tiles' registers, 243 ps
  inside, meet them. With 5% derate on each side, a launch and capture that
  part near the root differ by about 85 ps before any skew.
* The tail of the register tree. Group 0's partial buffer (its queue
  pointers and region table) is clocked 120 to 180 ps after the median, and
  the worst hold paths end there (-247 ps, a queue entry into a queue
  pointer's scan input).
* The partial SRAM of group 0 hangs on the nearest leaf of that late
  branch, while its write-data registers sit behind a clock gate balanced to
  the median (-201 ps after repair at FF).

Many of the endpoints are scan inputs: the flow times shift paths at the
core clock so that they get hold repair too.

4. Global route
===============

Global route took 26 minutes for 149,591 nets (P3: 86 minutes) and left no
overflow. Setup fell by 202 ps from the tree to global route, against 490 ps
in P3, so the kit's estimate follows the router far better than P3's.

=================  ========  ============  ========  ========
Run                WNS       TNS           Hold WNS  Overflow
=================  ========  ============  ========  ========
P3, global route   -884.2    -516,242      -194.4    0
P4, global route   -803.8    -310,953      -289.8    0
=================  ========  ============  ========  ========

Hold is given at SS in this table (P4: -243.5 ps at FF). The worst setup
path is a clock-gating check. The tree builder cloned the dispatcher's tile
gate, and the clone sits far from its enable register, so the enable
reaches it over 787 ps of wire, and the gate's setup time grows to 307 ps
with the slow edge::

    64.26 1150.85 v _105352_/Y (CKINVDCx9p33_ASAP7_75t_SL)
   787.26 1938.11 v clone_2_u_dispatcher.g_tile_stage[1].u_tile_gate.u_icg/ENA
  -306.68 1342.61   library setup time
          -803.79   slack (VIOLATED)

The next ones run from the tag SRAM of bank 0 into its lookup logic
(``held_q``, ``sent_q``, ``answer_ok``, -595 to -565 ps). The congestion
report again puts the densest routing in spine columns 2 to 4, where the
cache system gathers (mean horizontal use of the guides 70 to 172%, peaks
to 473%, against 14 to 52% in the other five columns).

5. Fence experiment (P4f)
=========================

P4f repeated P4's global placement with a fence in each tile column across
the SRAM row, 60 um high, holding the flip-flops of that column's two banks,
its column registers and the spine slices of its two tiles (1,192 to 1,194
flip-flops a fence, ``flow/top/regions.tcl``). Global placement honoured the
fences. With the fences still in place, detailed placement after
``repair_design`` failed (``DPL-0036``), because repair buffers join no
group; the fences were then removed after global placement, and the rest of
the placement ran as in P4.

=================  ========  ============  ========  ============
Stage              P4 WNS    P4 TNS        P4f WNS   P4f TNS
=================  ========  ============  ========  ============
repair_design      -1,038.8  -145,101      -1,357.8  -558,684
repair_timing      -537.9    -68,511       -736.6    -287,124
=================  ========  ============  ========  ============

Spreading the cache this way made timing worse, so it was not carried into a
run. The fences are kept in the flow behind ``CACHE_FENCE_HALF_HEIGHT_UM``,
which no run sets.

While reading P4f's paths, a fault of the top's synthesis came to light: the
reset copies of the RTL (one for each bank, spine slice, group merger and
partial buffer) are merged into one register each, so that bank 0's reset
register drives all sixteen banks (410 failing endpoints in P4f, 152 in
P4). The synthesis script set ``keep`` on the flip-flops before the
processes had become flip-flops, so the attribute reached none of them. The
script now converts the processes and maps the flip-flops to single bits
first; the run after P4 takes this netlist.

6. Open
=======

The next run must spread the cache system along the spine, make the clock
tree shallower, and hang each SRAM on a leaf whose arrival matches its
registers. A placement experiment with fences for the cache flip-flops is
described in section 5.
