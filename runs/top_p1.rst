.. ----------------------------------------------------------------------------
.. top_p1.rst  Top run P1, synthesis to global route
.. ----------------------------------------------------------------------------

======================
Top run P1
======================

1. Run
======

P1 took the slice top from synthesis, with the tile as a hardened block, to
global route (``flow/top/``, 8 threads). The figures of the last pass are
given in the following table; times in ps, setup at SS, hold at the worse
corner, flow constraints.

================  ========  ============  ========  =======
Stage             WNS       TNS           Hold WNS  Cells
================  ========  ============  ========  =======
synthesis         --        --            --        103,025
placement repair  -287      -177,609      -94.4     113,824
global route      -2,116    -3,390,244    -93.0     --
================  ========  ============  ========  =======

The die is 1,209.6 x 365.0 um (3.3:1): eight tiles of 139.8 x 105.8 um at a
pitch of 149.9 um (channels of 10.2 um) in each row, the north row mirrored,
and a spine of 131.8 um with the SRAM row along its centre. The placed top
was shown in ``pictures/spgemm_slice_placed.png``, which now holds run P3.

2. Diagnosis
============

Size. Synthesis gave 103,025 cells against the planned 38,000. The cache
system alone maps to about 43,000 cells: each bank's arbiter is a tournament
tree that carries the request fields (about 6,600 cells more than a one-hot
select, for 390 ps), each bank has a 128-bit fill buffer (2,048 flops in
all), and the sixteen answer selects beside the tiles take about 8,600. The
collector's per-tile queues and the partial buffers' access queues hold
about 10,000 flops.

Timing. The worst paths after global route run from ``rst_n`` and
``test_mode`` through the reset and test logic into the APB read-back
registers (-351 ps), and along the spine broadcasts. The global route reports
921 overflow markers, most of them on the A and C nets over the centre tiles
on M7 (``c_data`` among them) and at the spine centre, where the dispatcher,
collector and fill unit sit.

3. Next
=======

Register the A and C links beside their pins and spread them over more of
the south edge; give the reset and test inputs their own timing (they are
asynchronous or static); place the central units against the spine row;
then the clock tree with the tile's clock-pin latency from its Liberty.
Nothing after global route has been run.

4. Later pass, estimate
=======================

A later pass of P1 keeps every register apart in synthesis, replaces the
placer's chain of about 40 ``scan_en`` buffers with a clustered tree (slow
TNS -10,101 ns to -483 ns), and lets ``repair_design`` buffer wires over
250 um. After placement the slow corner reads -306 ps and the fast -84 ps,
and the global-route estimate reads -743 ps (from -2,116 ps). Those figures
were taken with stand-in tile views (an abstract of the tile's clock-tree
database and an invented Liberty), so they are estimates and are not in the
run table. About 921 of the 1,304 global-route overflows sit on five
``c_data`` nets over ``u_tile_8``, where the router sees no M7 capacity in a
5 um gap between straps; the cause is not found. A spine of 112 um raised
the overflow to 5,805, which keeps the spine at 131.8 um. The broadcast into
the bank SRAM inputs (edge 2) is about 300 ps short over the 1,210 um strip,
which is the plan's trigger for a wire stage on every tile-bank path.
