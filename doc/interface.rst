.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules of the slice
.. ----------------------------------------------------------------------------

======================================
Melun-SpGEMM slice interface
======================================

1. Top-level ports
==================

The slice ``spgemm_slice`` has one core clock ``clk`` and one APB clock
``pclk``. Every link runs on ``clk`` except APB, which runs on ``pclk``. The
ports are listed in the following table.

============================  =====  =======  ========  ======================================
Port                          Dir    Width    Clock     Function
============================  =====  =======  ========  ======================================
``clk``                       in     1        --        core clock, 1.0 GHz
``rst_n``                     in     1        async     core reset, active low
``pclk``                      in     1        --        APB clock, 100 MHz
``presetn``                   in     1        async     APB reset, active low
``a_valid``                   in     1        clk       A element valid
``a_ready``                   out    1        clk       A element accepted
``a_data``                    in     64       clk       A element (section 2)
``a_last``                    in     1        clk       last element of an A row
``c_valid``                   out    1        clk       at least one C lane valid
``c_ready``                   in     1        clk       C beat accepted
``c_data``                    out    256      clk       four C lanes of 64 bits
``c_keep``                    out    4        clk       lane carries an element
``c_last``                    out    4        clk       lane ends its output row
``fill_req_valid``            out    1        clk       fill request valid
``fill_req_ready``            in     1        clk       fill request accepted
``fill_req_addr``             out    30       clk       line address (B row, segment)
``fill_rsp_valid``            in     1        clk       fill data valid
``fill_rsp_ready``            out    1        clk       fill data accepted
``fill_rsp_data``             in     128      clk       four B words of one segment
``apb_psel``                  in     1        pclk      APB select
``apb_penable``               in     1        pclk      APB enable
``apb_pwrite``                in     1        pclk      APB write
``apb_paddr``                 in     12       pclk      APB byte address
``apb_pwdata``                in     32       pclk      APB write data
``apb_prdata``                out    32       pclk      APB read data
``apb_pready``                out    1        pclk      APB transfer ends
``apb_pslverr``               out    1        pclk      APB transfer ends in error
``scan_en``                   in     1        --        scan shift enable
``test_mode``                 in     1        --        bypasses reset synchronizers
``scan_in``                   in     9        --        scan chain inputs
``scan_out``                  out    9        --        scan chain outputs
============================  =====  =======  ========  ======================================

All links on ``clk`` are valid/ready links. A beat is transferred at a rising
edge where both valid and ready are high. A sender keeps valid high and its
data stable until the beat is transferred. The slice obeys this rule on its
outputs and expects it on its inputs. ``a_ready``, ``fill_rsp_ready`` and
``fill_req_valid`` are low, and ``c_valid`` is low, while the core is in reset
and until the cache tags have been cleared after it. The core enters reset at
the sixth ``clk`` edge after ``rst_n`` falls. Until then the links run, and
what they transfer is lost with the core's state.

2. Data formats
===============

The formats below are used on the top-level links. Bit 0 is the least
significant bit. A value named BF16 or FP32 is an IEEE 754 binary16-brain
(bfloat16) or binary32 number.

===============  ========  ================================================
Field            Bits      Meaning
===============  ========  ================================================
A element        63:48     output row
                 47:32     column k of A, the B row to read
                 31:16     A value, BF16
                 15:0      length of B row k in elements (0 to 65,535)
B word           31:16     column
                 15:0      value, BF16
Fill data        32j+31:   B word j of the segment (j = 0 to 3)
                 32j
Line address     29:14     B row
                 13:0      segment index (element index divided by 4)
C element        63:48     output row
                 47:32     column
                 31:0      value, FP32
===============  ========  ================================================

C lane ``i`` is ``c_data[64i+63:64i]``. The slice places tile group ``g`` on
lane ``g``.

3. Link behaviour
=================

3.1 A input
-----------

An A row is a run of elements with one output row, of which the last has
``a_last`` set. A row may hold any number of elements. Elements of a row may
come in any column order, and the pass rule of the specification (section 3)
uses their arrival order. A row's output row field must be the same in all its
elements. A row may name one column k more than once, and each such element is
merged on its own. A row's output row must differ from that of every row that
has not yet ended on the C link.

3.2 Fill links
--------------

Each fill request names one segment (four B words) by its line address. The
fabric answers every request with exactly one beat of fill data, in request
order. The fabric shares ``rst_n``, so neither side keeps link state across a
core reset. Words of a segment that lie past the end of their B row are read
by no tile, and their content is free. Columns within one B row must strictly
increase.

3.3 C output
------------

Every A row ends with exactly one ``c_last`` on its group's lane. The lane that
carries the last element of the row has ``c_last`` and ``c_keep`` set. A row
that ends without elements (all its B rows are empty, or it was abandoned)
sends one beat on its lane with ``c_last`` set, ``c_keep`` clear, and the
output row in bits 63:48 (bits 47:0 are zero). Within a row, elements appear in
strictly increasing column order. Elements of different rows on one lane may
interleave, and rows finish in any order. All four lanes share ``c_valid`` and
``c_ready``: a lane with ``c_keep`` and ``c_last`` clear carries nothing.

4. APB registers
================

The APB slave uses ``pclk`` and ``presetn``. Every transfer takes at least one
wait state. The slave takes a transfer in its setup phase, on ``apb_psel``,
and does not read ``apb_penable``; the registered answer keeps ``apb_pready``
low in every setup phase. A master that breaks the protocol by holding
``apb_psel`` high without ``apb_penable`` is served as if it had not.
Cycles are counted as access cycles, with ``apb_penable`` high. A
transfer to an APB-domain register ends in two access cycles. A transfer that
starts within three ``pclk`` cycles after ``presetn`` rises, while the slave's
own reset synchronizer still holds it in reset, takes up to three more.
Core-domain registers are reached through a handshake across the clocks and
end within 12 access cycles. Addresses that are not in the table below, byte
addresses that are not word aligned, and writes to read-only registers end
with ``apb_pslverr`` and change nothing. A read of CONTROL returns 0.
``apb_prdata`` is 0 for writes and for transfers that end in error. The
registers are listed in the following table.

======  ==============  ======  ======  =================================================
Offset  Name            Access  Domain  Function
======  ==============  ======  ======  =================================================
0x000   ID              RO      pclk    reads 0x4D53_0001
0x004   SCRATCH         RW      pclk    free for software; cleared to 0 by ``presetn``
                                        only
0x010   CONTROL         WO      clk     bit 0 FLUSH: clear all cache tags; bit 1 CLEAR:
                                        clear the sticky overflow status
0x014   REGION_SIZE     RW      clk     bits 1:0: 0 = 64, 1 = 128, 2 = 256 entries;
                                        reset value 2; value 3 ends with ``apb_pslverr``
0x018   STATUS          RO      clk     bit 0 IDLE; bit 1 OVERFLOW (sticky); bit 2
                                        FLUSHING (tag clear running)
0x01C   OVERFLOW_ROW    RO      clk     output row of the first abandoned row since
                                        the last CLEAR
0x020   A_COUNT         RO      clk     A elements accepted
0x024   B_COUNT         RO      clk     B elements to be merged: each row that is
                                        not abandoned adds the sum of its B-row
                                        lengths when its passes begin
0x028   C_COUNT         RO      clk     C elements sent (``c_keep`` lanes)
0x02C   HIT_COUNT       RO      clk     tile requests answered with data
0x030   RETRY_COUNT     RO      clk     tile requests answered RETRY or NACK
0x034   FILL_COUNT      RO      clk     fill requests sent
======  ==============  ======  ======  =================================================

The counters wrap at 2\ :sup:`32` and clear on a core reset. A read of a
core-domain register returns a value sampled once during the transfer.
A_COUNT, C_COUNT and FILL_COUNT include a transfer at most two ``clk`` cycles
after it. Write data bits outside a register's fields are ignored and read
as 0.
OVERFLOW_ROW holds the row of the first abandoned row after the last CLEAR;
of two rows abandoned in one cycle, the one of the lower tile is kept. CLEAR
also sets OVERFLOW_ROW to 0.

4.1 Idle condition and busy writes
----------------------------------

The slice is idle when the A link has no element inside the slice, every tile
is empty, no partial-buffer region is held, the output collector is empty, no
fill request is outstanding, and no prefetch probe is queued or in a bank
pipeline. STATUS.IDLE shows this condition once it has held for four
consecutive ``clk`` cycles. A write to REGION_SIZE, or a
CONTROL write with FLUSH set, while the slice is not idle ends with
``apb_pslverr`` and changes nothing, CLEAR included. A CONTROL write with
CLEAR alone takes effect at any time. A flush
holds ``a_ready`` low until every bank has cleared its tags.

4.2 Resets
----------

=========================  ==============================================================
Event                      Outcome
=========================  ==============================================================
``rst_n`` low alone        The core, its configuration registers and counters clear. The
                           APB registers (SCRATCH) keep their values. A pending access to
                           a core-domain register ends with ``apb_pslverr``, unless its
                           answer reaches the APB side before the core reset does, two to
                           three ``pclk`` cycles after ``rst_n`` falls. It then ends
                           normally with that answer. Every such access that starts while
                           the core is in reset ends with ``apb_pslverr``. After the
                           reset the banks clear their tags before ``a_ready`` rises.
``presetn`` low alone      The APB slave and its half of the handshake clear. The core
                           keeps its configuration and goes on working.
both low                   Both of the above.
=========================  ==============================================================

Each reset must be held low for at least 40 ``clk`` cycles and 4 ``pclk``
cycles. A transfer across the clocks that a reset cuts is never replayed: a
core-domain write that is cut by either reset is either performed before the
reset takes effect or not at all, and the order is free; a core reset then
clears the register anyway. An APB access in the first ``pclk`` cycle after
``presetn`` rises is served, with the extra wait states of section 4. The
``pclk`` domain sees the core reset through a two-flop synchronizer, two to
three ``pclk`` cycles late at both edges. An APB access to a core-domain
register that starts four ``pclk`` cycles or more after ``rst_n`` rises is
served normally; one that starts earlier may still end with ``apb_pslverr``.

5. Requests that meet on one resource
=====================================

The following table gives the outcome wherever requests can meet on one
address or resource.

===================================  ======================================================
Case                                 Outcome
===================================  ======================================================
Two tiles ask one bank in one cycle  The bank grants one. The other is answered NACK and
                                     repeats. Grants go round robin among the tiles, except
                                     that the tile holding the bank's filled line is
                                     granted first (specification section 4.3).
A hit and a RETRY on one line        Every request for a line that is being filled is
                                     answered RETRY until the line is written. From the
                                     cycle after the tag is written every request hits.
A fill and a read on one set         A read granted before the fill's first write returns
                                     the old line, whole. While the four words and the tag
                                     are written, the bank grants nothing and answers NACK.
                                     Later reads see the new line.
Two rows wait for one region         The group buffer grants free regions round robin
                                     among its tiles; which row goes first is free. A row
                                     that holds a region never waits for space.
A probe and a request on one bank    The request wins. The probe is dropped.
APB write crossing a reset           See section 4.2.
Flush and a late fill                A flush is refused while a fill is outstanding (idle
                                     condition), so no fill can land after a flush.
===================================  ======================================================

6. Tile ports
=============

Every tile port is registered inside the tile. ``W`` is ``MERGE_WAYS`` and
``WB`` is the width of a way index, ``$clog2(W)``. Pulses are one cycle long.
Credits are counted by the sender, which starts with the number given and
sends only while it holds a credit. The ports of ``merge_tile`` are listed in
the following table.

============================  =====  ======  ===============================================
Port                          Dir    Width   Function
============================  =====  ======  ===============================================
``clk``                       in     1       core clock
``rst_n``                     in     1       synchronous reset, active low, from the top's
                                             reset pipeline
``scan_en``, ``test_mode``    in     1       scan controls
``scan_in``                   in     4       four scan chain inputs
``scan_out``                  out    4       four scan chain outputs
``dsp_valid``                 in     1       row element valid (one credit)
``dsp_data``                  in     64      A element, as on the A link
``dsp_last``                  in     1       last element of the row
``dsp_credit``                out    1       pulse: one intake entry freed; 8 credits
``dsp_row_credit``            out    1       pulse: the tile can take one more row; the
                                             dispatcher starts with 1 row credit
``dsp_multi_done``            out    1       pulse: the tile has released its region;
                                             after reset and after each change of
                                             ``par_region_size``, one pulse per region
                                             of the group (4, 2 or 1) in consecutive
                                             cycles
``dsp_idle``                  out    1       the tile holds no row and no request
``req_valid``                 out    1       cache request
``req_line``                  out    30      line address
``req_word``                  out    2       word within the segment
``req_way``                   out    WB      requesting way
``req_entry``                 out    3       input FIFO entry that the request owns
``rsp_valid``                 in     1       answer to the request of four cycles before
``rsp_ok``                    in     1       1: data; 0: RETRY or NACK, repeat the request
``rsp_way``                   in     WB      way of the request
``rsp_entry``                 in     3       FIFO entry of the request
``rsp_data``                  in     32      B word
``par_region_size``           in     2       region size code, as REGION_SIZE
``par_region_req``            out    1       level: the tile needs a region
``par_region_grant``          in     1       pulse: a region is granted
``par_region_base``           in     8       first entry of the granted region
``par_region_release``        out    1       pulse: the tile frees its region
``par_req_valid``             out    1       partial-buffer access (one credit)
``par_req_write``             out    1       1: write, 0: read
``par_req_addr``              out    8       entry address in the group buffer
``par_req_data``              out    64      write data
``par_credit``                in     1       pulse: one access slot freed; 4 credits
``par_rd_valid``              in     1       read data valid, in request order
``par_rd_data``               in     64      read data
``out_valid``                 out    1       finished element or row end (one credit)
``out_data``                  out    64      C element, or the row number of an empty end
``out_keep``                  out    1       the beat carries an element
``out_last``                  out    1       the beat ends its row
``out_credit``                in     1       pulse: one collector entry freed; 4 credits
``perf_b_elem``               out    1       pulse: one B element to be merged (counted
                                             when a row's passes begin)
``perf_retry``                out    1       pulse: a request was answered RETRY or NACK
``perf_hit``                  out    1       pulse: a request was answered with data
``perf_overflow``             out    1       pulse: a row was abandoned
``perf_overflow_row``         out    16      output row of the abandoned row
============================  =====  ======  ===============================================

The group buffer serves each tile's accesses in the order of issue, so a read
after a write of the same entry returns the new data. A tile drops
``par_region_req`` within three cycles of a grant and holds at most one region.
``par_region_size`` does not change while a tile holds a region, nor within
five cycles after the tile's reset ends or after its previous change.

The answer to a request that is in the tile's request register in cycle t is
at the tile's ``rsp_*`` inputs in cycle t+4 and is written into the way's input
FIFO at the end of cycle t+5. Every request is answered exactly once.
