.. ----------------------------------------------------------------------------
.. tile_t2.rst  Tile runs T1 and T2, synthesis to GDS
.. ----------------------------------------------------------------------------

=====================
Tile runs T1 and T2
=====================

1. Runs
=======

T1 took the first complete tile RTL from synthesis to a routed database; T2
repeated it on the RTL after the throughput changes (region-aware dispatch,
early pass launch, fetch order), which is the tile of the current commit.
Both use the project's own stages (``flow/``) at 8 threads. The figures of T2
are given in the following table; times in ps, setup at SS with 5% derate and
30 ps uncertainty, hold at the worse corner, flow constraints.

============  ========  ========  ========  ========  =======  ========  ======
Stage         WNS       TNS       Hold WNS  Overflow  Markers  Area um2  Minutes
============  ========  ========  ========  ========  =======  ========  ======
synthesis     +100.6    0         -15.7     --        --       6,299     1.3
placement     -73.5     -7,779    -9.9      --        --       6,982     6.7
repair        +10.3     0         +3.9      --        --       7,023     1.0
clock tree    +11.0     0         +9.5      --        --       7,653     2.5
global route  +7.4      0         +10.0     0         --       7,675     7.0
final         +21.9     0         +5.6      0         0        7,675     57.9
============  ========  ========  ========  ========  =======  ========  ======

2. Decisions
============

Outline. Synthesis gave 49,506 cells and 6,299 um2; after the scan swap the
cell area is about 7,000 um2. The outline is the scan area times 1.15, over
0.58, at the plan's aspect ratio: a core of 134.2 x 101.5 um and a die of
136.4 x 103.7 um, against the plan's first guess of 105 x 79 um. The placed
tile sits at 51%; the clock tree and hold repair add about 9% of area.

Clock gate test enable. After the clock tree of T1, setup missed by 27 ps on
``scan_en`` into the test-enable pins of the clock gates, which get the clock
about 190 ps before the mean register. ``scan_en`` and ``test_mode`` are
static in functional operation, so each sign-off mode holds them by case
analysis, and the flow times ``scan_en`` with a short budget that the top
meets. The miss went away in T2.

Hold. The clock tree stage adds about 5,600 hold buffers, most of them on
scan shift paths between neighbouring flops, where ``QN`` of one ``SDFHx1``
drives ``SI`` of the next.

Routing. Detailed routing took 58 minutes at 8 threads and about 18 GB; the
violations fell from about 15,000 after the first pass to 0 after the
seventh.

3. Not checked here
===================

The whole sign-off of the tile, IR drop, and the flat timing of the tile in
the top are reported separately when run.

4. Sign-off run S1
==================

``signoff run signoff/merge_tile.toml`` on the final database of T2, with drc
left out, passed lock, design, size, equiv, rtl, crossings, placement, grid,
routing (0 markers), lvs, corners, parasitics, slack (setup +17.8 ps at SS,
hold +5.6 ps at FF, both modes), clocks, electrical, sdc, constrained and
exceptions. The routed utilization is 55.7% and 521 of 55,596 cells are
SLVT. These lines failed:

- bench, coverage, mutants, gatesim, power, ir: ``the bench does not build:
  %Error-MODMISSING: rtl/sram_64x21.sv:14:3: Cannot find file containing
  module: 'fakeram7_64x21'``. The tile is tested in the slice's bench, whose
  top holds the SRAMs; the tile's configuration now names them.
- structure: ``4 nets with drivers that can fight ... scan_out[0] ...``. The
  RTL ties each ``scan_out`` low through a buffer, and the stitch left that
  buffer driving the port's net. The stitch now removes it. ``17 unread
  inputs``: bits 63:48 of ``par_rd_data`` (the output row, which the tile
  knows) and ``test_mode``; both are listed with their reasons.
- record: no row in ``runs/signoff.csv`` yet.

The fixes have not been through a new layout in this run.
