.. ----------------------------------------------------------------------------
.. top_p9.rst  Top runs P9a to P9c: taller spine, grid for the SRAMs, trunk
.. ----------------------------------------------------------------------------

======================
Top runs P9a to P9c
======================

1. Grid: where the drop came from
=================================

Sign-off run S8 read 10.86% of static drop on VDD, at the tag SRAM of bank 9
(``runs/top_p5.rst``, section 7). Its voltage file puts the SRAMs first (tag
SRAMs 7.6 to 10.9%), then the cells of the spine band (up to 7.3%), and
1 to 2% over the tile rows. Of the 192.03 mW that S8 counted at the top,
137.4 mW were the 36 SRAMs: the kit's SRAM views charge 1.345 pJ on each
clock edge for every size, about 2.8 mW at 1 GHz before any access, where the
integration notes (section 4) count 1.2 mW for a 256 x 32, 0.5 mW for a
64 x 21 and 2.0 mW for a 256 x 64. A tag SRAM draws its current from
5.5 x 11.2 um.

The grid was then read on P8's placed database (own script, not committed):
over a tag SRAM it had two M5 straps of each rail, one M6 strap of the
spine's (0.288 um, every 10.8 um for each rail) and no M7 strap, so that one
thin M6 strap carried the SRAM's current to the M7 straps up to 10.8 um away.
Between the SRAMs of the row, the spine's M5 straps stop at each SRAM's halo,
and cells there reach an M5 strap only along their M1 and M2 rails.

The project's estimate (``flow/top/ir_estimate.tcl``, not a sign-off figure)
reads a placed database, feeds each rail at the four points under each bump
pad, counts the SRAMs at the integration notes' power, each tile at 11.1 mW
(sign-off run S10) and the cells at their typical Liberty power with an input
activity of 0.1, and uses the sheet and cut resistances that the sign-off
command applied in S8. Each grid was rebuilt on P8's placement
(``PDN_INPUT``) and estimated; worst drop on VDD in % of 0.7 V:

Pitches are those of one VDD and one VSS strap, P8's in brackets.

=========================================  =====  =====  =====  ======  =======
Grid (change against P8's)                 cells  tiles  tag    data    partial
=========================================  =====  =====  =====  ======  =======
P8's grid                                  4.64   1.94   8.38   4.08    2.92
M8 pitch 5.4 um (21.6)                     2.91   1.27   6.68   2.38    1.93
and M7 pitch 10.8 um (21.6), M7 over the   2.37   0.84   2.57   1.13    0.65
SRAMs at 2.16 um
and M6 over the SRAMs at 4.32 um           2.31   0.84   1.79   0.93    0.46
and M6 over the SRAMs at 2.16 um,          1.45   0.84   1.34   0.87    0.40
spine M5 pitch 5.4 um (10.8)
and M6 at 4.32 um over the 256 x 32        1.47   0.84   1.35   0.91    0.45
and 256 x 64 SRAMs, 2.16 um over the tags
=========================================  =====  =====  =====  ======  =======

The last grid (run P9b's and P9c's) stays under the top's 2% with this
estimate, whose cells draw 105 mW (S8's workload: 55 mW). M8 carries no
signals, so its straps cost no routing; the other changes take M5 tracks in
the spine (two straps more in each 10.8 um), M6 tracks over the SRAMs (13%,
27% over the tags) and M7 tracks over the SRAMs. Sign-off now reads the
SRAMs' timing from copies of the kit's views without their power tables and
adds the integration notes' estimates (``flow/top/sram_views.py``).

2. Runs
=======

Each run takes P8's synthesis and scan netlist and the committed flow of its
time, in a build folder of its own. The runs are listed in the following
table.

====  ===========================================================  ==========
Run   Change against P8                                            From
====  ===========================================================  ==========
P9a   spine 170 um high (130): the die becomes 1,196.6 x 400.7 um  floorplan
      (3.0:1, against 3.3:1); grid and tree as P8
P9b   P9a's placement with the grid of section 1 rebuilt on it;    tree
      the tree's trunk buffers moved 3 um off the SRAM row
P9c   as P9b, and no non-default rule on the clock nets            tree
====  ===========================================================  ==========

The taller spine answers the congestion of P8's global route, where the
middle of the spine, in which the placer gathers the cache system, used
141 to 158% of the horizontal tracks on average in its two middle columns
(``6_grt_congestion.rpt``): over the SRAM row the SRAMs block M2 and M4, and
over the tiles the top has no horizontal layer, so all of the spine's
horizontal traffic shares the spine's own height. The aspect ratio moves
towards the planned 3:1.

Timing-driven placement of P9a first stopped in its virtual repair
(``RSZ-3006``): it tried to buffer the input net of a scan output buffer,
which the flow holds untouched through placement. The nets are now held
too.

3. Placement
============

Setup at SS after placement's repair, ideal clocks, the kit's wire estimate:

======  ========  ==========  ====================  ========
Run     WNS       TNS         failing endpoints     Area um2
======  ========  ==========  ====================  ========
P8      -228.1    -4,335      40 (13 at SRAMs)      21,093
P9a     -186.9    -27,803     200 (101 at SRAMs)    21,346
======  ========  ==========  ====================  ========

The overflow selection of the core registers stays the worst endpoint
(-186.9 ps). The SRAMs' address and data inputs now fail by up to 138 ps:
the SRAM row keeps its place in the spine's middle while the logic spreads
over a spine 40 um higher.

4. Clock tree and global route
==============================

Setup at SS and hold (worse of SS and FF) after each stage's repair; the
register tree's arrivals are the 10th and 90th percentiles of the top's
registers at global route.

======  ============  ========  ==========  ========  ==============
Run     Stage         WNS       TNS         Hold WNS  Arrivals (ps)
======  ============  ========  ==========  ========  ==============
P8      global route  -352      -166,900    -190.7    892 to 1,034
P9a     clock tree    -221.0    -60,388     -160.1    --
P9a     global route  -521.4    -198,738    -188.1    903 to 961
P9b     global route  -515.6    -212,438    -169.9    933 to 994
P9c     global route  -433.5    -210,782    -182.9    --
======  ============  ========  ==========  ========  ==============

None of the three routes overflowed (P9a: 536 s). The taller spine did what
it was for: the two middle columns of the spine used 119% and 101% of their
horizontal tracks (P8: 158% and 141%), and the register tree's arrivals
spread over 58 ps (P8: 142 ps). Setup at global route got worse all the
same: the worst paths of P9a run from the column match registers to the
address pins of the data SRAMs, driven by x1 cells over wires that global
route made long, with the SRAM clocked 81 ps before the launching register.
The taller spine lengthens every path between the tile rows and the SRAM row.

With the trunk buffers moved off the SRAM row (P9b), hold before the tree's
repair improved from -250.5 to -215.4 ps at SS. Without the non-default
rule on the clock nets (P9c) setup improved by 82 ps and hold at FF lost
16 ps. The rule doubles the spacing of about 470 tree nets in the crowded
spine; that this is the cause was not checked further.

Runs P9d (global route repairing hold), P9e (global route repairing setup
and hold) and P9f (P8's 130 um spine with the grid of section 1 and the
trunk clearance) were stopped by a restart of the machine before they ended
and have no figures. P10 (``runs/top_p10.rst``) takes P9f's settings as the
committed flow.
