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
is shown in ``pictures/spgemm_slice_placed.png``.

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
