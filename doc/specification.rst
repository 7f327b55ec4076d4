.. ----------------------------------------------------------------------------
.. specification.rst  Function, structure and budgets of the slice
.. ----------------------------------------------------------------------------

=======================================
Melun-SpGEMM slice specification
=======================================

1. Design
=========

The slice computes C = A x B row by row by Gustavson's method. A rows enter
on the south link, B rows are read through a 16-bank cache that fills from the
memory fabric on the north link, and merged C rows leave on the south link.
Sixteen identical merge tiles (``merge_tile``, instances ``u_tile_0`` to
``u_tile_15``) scale B rows by A values and merge them. The top level
(``spgemm_slice``) holds the dispatcher, the cache banks, the partial-output
buffers, the bank crossbar, the fill unit, the output collector and the APB
registers. The slice is hardened on ASAP7 at 1.0 GHz, the tile as a block of
its own and the top with sixteen tile copies and 36 SRAMs. Ports and
registers are given in the interface specification.

The names below are fixed.

==========================  ============================================
Item                        Name
==========================  ============================================
Top level                   ``spgemm_slice``
Tile                        ``merge_tile``, ``u_tile_0`` to ``u_tile_15``
Core clock and reset        ``clk`` (1.0 GHz), ``rst_n``
APB clock and reset         ``pclk`` (100 MHz), ``presetn``
Modes                       ``func``, ``shift``
Test ports                  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
Merge ways                  ``MERGE_WAYS`` (6 to 10, planned 8)
==========================  ============================================

Tile ``t`` belongs to group ``g = t / 4`` (tiles 4g to 4g+3). In the
floorplan, group g occupies tile columns 2g and 2g+1 of the two rows.

2. Arithmetic
=============

A values and B values are BF16. A product is formed exactly in FP32 and sums
are FP32 with round to nearest even. The rules below make every result
bit-exact against the reference model.

- A subnormal input (exponent field 0, fraction not 0) is taken as a zero of
  its sign.
- The product of two BF16 numbers has at most 16 significant bits, so it is
  exact in FP32 unless its exponent leaves the normal range. A product below
  the smallest normal FP32 number flushes to a zero with the product's sign. A
  product above the largest finite number becomes an infinity with that sign.
- A sum rounds to nearest even. A sum below the smallest normal number flushes
  to a zero with the sign of the exact sum. An exact zero sum of two operands
  of opposite sign is +0; the sum of two -0 is -0.
- Infinity times zero, infinity minus infinity, and any operation with a NaN
  operand give the canonical quiet NaN 0x7FC00000, so operand order never
  shows.
- Every column that appears in a scaled B row appears in the output, even if
  its value is zero.

3. Merge tile
=============

3.1 Passes
----------

A tile takes one A row at a time. Let n be the row's number of elements and
W be ``MERGE_WAYS``. Elements are numbered 0 to n-1 in arrival order.

A row with n <= W is merged in one pass, element i on way i.

A longer row is merged in several passes. A running selection keeps the W-1
elements with the longest B rows. Elements are considered in arrival order.
While the selection holds fewer than W-1 elements, an element joins it.
Otherwise the element is compared with the selected element of the shortest B
row (of several such, the latest to arrive): if its B row is strictly longer,
it replaces that element; else it stays out. Every element that stays out or
is replaced is stored, in the order in which this happens. S = n - (W-1)
elements are stored in all.

The stored elements are taken in order by the earlier passes: the first pass
takes the first min(W, S) on ways 0 to W-1, and each later pass takes the next
W-1 (fewer in the last) on ways 1 to W-1, with the partial row of the pass
before it on way 0. The final pass has the previous partial row on way 0 and
the selection, in arrival order, on ways 1 to W-1. Unused ways are empty.

Each way streams its scaled B row in column order. Way 0 carries 48-bit
elements (column and FP32 value) and bypasses its scaler when it reads a
partial row.

3.2 Merge tree
--------------

The tree has W-1 two-input nodes. Leaves are paired in way order, (0,1),
(2,3) and so on, and each level pairs the results of the level below in the
same order; with an odd count the last input passes to the next level
unchanged. A node forwards the element with the smaller column. With equal
columns it forwards one element with the sum, left input plus right input,
where the left input is the one on the lower ways. The tree shape and way
order fix the order of every sum, and the reference model uses the same
shape.

In the selection, of equal B-row lengths the earlier element keeps its
place. At a node, equal columns are summed with the lower ways on the left.
The grouping of the way assignment of section 3.1, in stored order, fixes
every result.

3.3 Regions and column windows
------------------------------

A multi-pass row takes a region of R entries (REGION_SIZE) in its group's
partial buffer when its first element is stored. The stored elements fill the
region from its last entry downwards. The first pass starts once the row's
last element has been stored. The remaining R-S entries, from the region's
first entry, form a ring for partial rows. Each pass reads its stored
elements from the region, then streams. A pass after the first reads the
previous partial row from the ring on way 0 and writes its own partial row
after the tail of the row that it reads. The final pass sends finished
elements to the output.

When a pass finds the ring full (the next write position holds an unread
element of the previous partial row, and way 0 cannot read further), the
pass ends at the last column it has written, c_w. Every column up to c_w is
then complete for that pass, the unread rest of the previous partial row is
dropped, and every later pass of this window stops at c_w. The final pass
then finishes the row up to c_w. The passes then run again, in the same
order and with the same way assignment, for the columns above c_w, and each
way skips B elements at or below c_w. Every column keeps its pass and tree
position, so results do not depend on where windows end.

The first pass of a window also ends when it has written R-S entries. A
ring of one entry still makes progress, one column a window.

A row is abandoned when its stored elements alone fill the region (S >= R).
A row of more than R+W-2 elements is therefore abandoned at every region
size; at W = 8 that is any row of more than 262 elements.
The tile then discards the rest of the row, raises the sticky overflow status
with the row's number, and sends the row's empty end on the output (section
3.3 of the interface specification).

Before a tile ends a pass early, abandons a row or reuses a way, it repeats
every outstanding cache request until it is answered with data, and drops
that data. This frees any bank miss register that the tile holds (section
4.3).

3.4 Fetch
---------

Each way reads B row k from element 0 to its length minus one. Element e lies
in line {k, e / 4}, word e mod 4. The fetch unit issues at most one request a
cycle, chosen among the ways' next words. Repeated requests go first. A
request answered RETRY or NACK at the rsp inputs in cycle t is issued again
in cycle t+3, and no new request is issued while a repeat waits. Among
new requests, the way with the fewest input-FIFO entries in use goes first,
ties to the lower way. A
request owns an entry of its way's eight-entry input FIFO, so answers that
come back out of order are written in order. A way's leaf multiplies the A
value with each B value as it reads the FIFO.

3.5 Intake and output
---------------------

The next pass, or the final pass, may be launched before the running pass
ends when the previous partial row and the B rows of the running pass
together fit the ring, so the running pass cannot end early. Way 0 takes its
partial row when the running pass ends.

The tile can take the next row's elements once the current row's final pass
(of its last window) has been launched. It returns a row credit to the
dispatcher at that point, and an element credit for each intake entry that
it frees. The
last element of each row carries ``out_last``; a row without elements sends an
empty end.

4. Top units
============

4.1 Dispatcher
--------------

The dispatcher buffers 16 A elements of lookahead. It sends each row, whole
and in order, to one tile that holds a row credit. A row is long when W of
its elements are in the lookahead without its end. A long row goes to a
group that has a tile with a row credit and a free partial-buffer region;
of several, to the one that holds the fewest regions, ties round robin. A
long row waits while no group qualifies, so that it never stalls the A link
behind a tile that waits for a region. The dispatcher counts held regions
from the tiles' region releases (``dsp_multi_done``) and learns the number of
regions of a group from the run of pulses that its first tile sends after
reset and after each change of REGION_SIZE. Other rows go round robin to
tiles with a row credit.
The dispatcher also sends a prefetch probe for line {k, 0} of every element
with a non-empty B row that enters the lookahead, at most one a cycle; a probe that cannot be sent
in its cycle is dropped.

4.2 Crossbar
------------

Each tile's request is registered in the spine next to the tile and
broadcast along the spine to all banks. Each bank's arbiter grants at most
one request a cycle. Each bank broadcasts one answer a cycle, carrying data
or RETRY, the destination tile, the way and the FIFO entry. The spine logic
beside each tile delays its own request by the fixed loop time and compares
it with the answer of the bank it asked: an answer for this tile is passed
on, and anything else means that the request lost arbitration and is passed
on as a NACK (``rsp_ok`` low). Every tile-bank pair has the same latency.

4.3 Cache banks
---------------

A line address L (30 bits, B row r = L[29:14], segment s = L[13:0]) maps to a
bank, a set and a 20-bit tag by the following invertible hash.

=========  ==========================================================
Field      Value
=========  ==========================================================
tag        L[29:10], that is {r, s[13:10]}
bank       s[3:0] ^ r[7:4] ^ r[15:12]
set        s[9:4] ^ {s[3:0], 2'b00} ^ r[5:0] ^ {r[11:8], 2'b00} ^ {2'b00, s[13:10]}
=========  ==========================================================

Consecutive segments of a row fall in different banks. Neighbouring rows
differ in the set and the segment's low bits move the set as well, so that
the long rows of a power-law graph collide less with the first segments of
other rows. On R-MAT graphs of scale 8 and edge factor 4 (seeds 1 to 7)
about 11% of the lines share a set with another, against 21% for a hash that
takes the bank from the row's low bits. Each bank
has a 256x32 data SRAM (address {set, word}) and a 64x21 tag SRAM (valid bit
and tag), and one miss register with three states.

==========  =============================================================
State       Meaning
==========  =============================================================
FREE        no fill outstanding
FILLING     a fill is outstanding, for a requester tile or for a probe
HELD        the line has been filled for its requester, who has not hit yet
==========  =============================================================

Arbitration. While the register is HELD, a request from the recorded tile
for the held line is granted first. Otherwise requests are granted round
robin among the tiles, the pointer moving past the granted tile; holder
grants, probes, fill writes and tag clears leave the pointer where it is. A
probe is granted only when no tile request names the bank. Round robin over
requests that are repeated after the loop delay gives no bound on one
tile's wait while another tile keeps asking the same bank; the protocol
model shows the case, and no bound is promised. Requests that are not
granted are answered NACK. While the bank writes a fill or clears its tags it
grants nothing.

Lookup. A granted request that hits is answered with data; if the register
is HELD for this line and this tile, it becomes FREE. A request that misses
is answered RETRY; if the register is FREE, it becomes FILLING with the
requester and the line, and a fill is requested. A probe that misses with
the register FREE makes it FILLING without a requester; any other probe is
dropped. When the fill data arrives, the bank writes the four words in four
consecutive cycles, and the tag with the last word (the tag SRAM is separate,
and the tag is never written before the last word). The register then
becomes HELD (with a requester) or FREE (without). A HELD line cannot be replaced, because the
only fill that could replace it needs the register.

Tag clear. After a core reset and on a FLUSH, every bank writes an invalid
tag to each of its 64 sets. The slice accepts A elements only when all banks
have finished.

4.4 Fill unit
-------------

The fill unit takes the banks' fill requests round robin onto
``fill_req_*``, keeps the bank of each outstanding request in order, and
passes returning data to that bank.

4.5 Partial buffers
-------------------

Partial buffer g is one 256x64 SRAM serving the tiles of group g. It keeps a
queue of four accesses for each tile and serves one access a cycle, round
robin among the tiles. Read data returns to each tile in request order. Its
space is split into 256/R regions. A free region is granted round robin among
the tiles that ask for one; a row that holds a region never waits for space.

4.6 Output collector
--------------------

For each group a merger takes one finished element a cycle from its four
tiles, round robin, and places it on the group's C lane. Each lane has a
port register and a skid register behind it. A lane takes an element from
its merger whenever its skid register is empty; an element taken while the
beat stalls waits in the skid register and enters the next beat. ``c_ready``
therefore reaches only the port and skid registers, and the lane keeps one
element a cycle under any pattern of ``c_ready``. One tile sends at most four
elements in any five cycles, because it holds four collector credits.

4.7 APB and control
-------------------

The APB slave on ``pclk`` reaches the core-domain registers through a toggle
handshake with two-flop synchronizers in each direction. The request data and
the answer are held stable in their source register from the toggle until
the other side's acknowledge has been seen.

5. Cache hit pipeline
=====================

A hit takes six cycles from the tile's request register to the FIFO write,
against the limit of eight, and every tile-bank pair has the same latency.
The registers are listed in the following table.

====  ========================================================================
Edge  Register
====  ========================================================================
0     tile request register
1     spine request register beside the tile
2     column register beside banks 2c and 2c+1 (after the request broadcast)
3     bank SRAM inputs (after bank match and arbitration)
4     bank answer register (after the SRAM read and the tag compare)
5     tile answer register (after the answer broadcast and select)
6     input FIFO entry written
====  ========================================================================

The request broadcast (edge 1 to 2) and the answer broadcast (edge 4 to 5)
each cross up to the full length of the strip, 1,210 um, about 545 ps of
repeated M6 at the slow corner. Placement of the top without the column
register left the broadcast, match and arbitration about 300 ps short of
the SRAM inputs, so the broadcast was given its own cycle. Each spine column
registers every tile's request and the probe, with the bank match decoded
ahead of the register, and both banks of the column read it. Probes pass
the same register, so a probe still meets the tile requests of its own cycle
at the arbiter. A request or probe in a column register is in a bank
pipeline for the idle condition (interface specification, section 4.1).

The answer broadcast has no register of its own. If it cannot close, one is
added for every pair alike, which gives seven cycles.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

``clk`` enters at the south edge centre. A trunk reaches the spine centre,
and a balanced tree runs along the spine to the 16 tile clock pins, the 36
SRAMs and the top registers. The top tree is balanced against the tile's
clock-pin latency from the tile's Liberty. Skew across the hierarchy is at
most 100 ps, and at most 30 ps between each tile port register and its spine
neighbour. ``pclk`` serves only the APB block at the west end.

6.2 Resets
----------

Both resets are asynchronous at the pins and are synchronized in their own
domain by two flip-flops. Every register has a synchronous reset or none. The
core reset reaches the tiles through a pipeline of registers. Each reset is
also synchronized into the other domain. While either is active, the APB
slave's request toggle and the core's command state are held clear, so a
request cut by a reset is never served after it. Only the APB reset clears
the core's answer register and acknowledge toggle. Through a core reset they
keep the last answer, which the APB side may still be taking, and a request
that is pending or arrives is answered at once with an error.
``test_mode`` bypasses the reset synchronizers.

Each reset must be held low for at least 40 ``clk`` cycles and 4 ``pclk``
cycles. That covers the synchronizers (3 cycles of each clock), the reset
pipeline to the tiles, and the other domain's synchronizer. The effect of
each reset alone is given in the interface specification, section 4.2.

6.3 Scan
--------

All flip-flops are muxed-D scan flops. Each tile has four chains. The top
stitches chain k of ``u_tile_0`` to ``u_tile_15`` in order into top chain k
(k = 0 to 3). Top chains 4 to 7 hold the top's own ``clk`` flip-flops, and
chain 8 its ``pclk`` flip-flops, so no chain mixes clocks. ``scan_en`` also
drives the test enable of every clock gate. Chains 0 to 3 start at the west
edge beside ``u_tile_0`` and end at the east edge beside ``u_tile_15``; the
scan inputs and the outputs of chains 4 to 8 are on the west edge. Each of
chains 4 to 7 takes a band of the spine, south to north, and runs east along
the band's lower half and back west along its upper half, so that it starts
and ends beside its pins. Once the clock tree is built, the inner flops of
chains 4 to 8 are regrouped so that flops on one clock net follow each other,
with the groups in the order in which the band's path meets them; each
chain keeps its flops, its first flop and its last flop.

7. Verification
===============

The reference model defines every result, including pass grouping, sum order
and the overflow outcome. The top-level testbench checks the slice against
results that the model computes. The bank protocol is model-checked in
Murphi.
