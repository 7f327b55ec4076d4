.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and what covers them
.. ----------------------------------------------------------------------------

==========================
Design review of the plan
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and worked concrete cases through it. Each fault
below was shown with a failing case. The fix is in the specification, and
the last column names the test or run that covers it. The findings are
listed in the following table.

===  ===========================================  ========  ==========================================  ===========================================
ID   Failing case                                 Severity  Fix or reason for none                      Covered by
===  ===========================================  ========  ==========================================  ===========================================
R1   A bank forwarded a filled word unasked       critical  No unasked forward. A miss answers RETRY;   Murphi message and pipeline models; bench
     while another bank's hit reached the same              the miss register holds the filled line     run ``contention`` (two tiles missing on
     tile. The tile takes one answer a cycle, so            until its requester hits.                   one set while other banks hit)
     the forward was lost and the way hung.
R2   Choosing the held-back final pass over the   critical  Running selection of the W-1 longest B      model tests; bench run ``multipass``
     whole row needs the whole row stored first             rows; other elements are stored at once.    (rows of 9, 15, 16, 60, 300)
     and stalls the A link on hub rows.
R3   Pass 2 wrote its partial row from the start  high      Each region is a ring; a pass writes after  bench run ``multipass`` (new columns
     of the region while way 0 still read pass              the tail of the row that it reads.          before the old partial row)
     1's row there.
R4   A retiming register on one broadcast made    high      Any wire stage goes on every tile-bank      hit-latency script over all 256 pairs: 6
     the round trip depend on distance.                     path alike.                                 cycles for every pair with the column
                                                                                                        register
R5   Way 0 carries the partial row, which a       medium    Way 0 is 48 bits wide with a bypass around  bench run ``multipass``
     32-bit FIFO and a BF16 scaler cannot hold.             its scaler.
R6   A core reset during an APB write cleared     high      Each reset is synchronized into the other   bench run ``resets`` (each cycle of a
     only the core half of the handshake, and               domain; both halves clear while either is   transfer, each reset alone and both)
     the write was performed after the reset.               active.
R7   A row whose partial row outgrew its region   high      Column windows; the region also keeps the   bench run ``windows``
     was dropped.                                           stored A elements; abandonment only when
                                                            they alone fill the region.
R8   Changing the region size mid-job remapped    high      Region size and flush only while idle;      bench run ``apb`` (busy and idle writes,
     live regions, and a new B hit stale tags.              a busy write ends with an error.            flush, second job)
R9   A B row of over 32,767 elements did not fit  high      ``a_last`` is a sideband; the length field  bench run ``random`` (lengths 65,535 and 0)
     a 15-bit length field.                                 is 16 bits.
R10  Upright SRAMs block M1 to M4 over the macro  high      A spine of about 130 um; broadcasts on M6;  top global-route overflow and edge 2 and 4
     row, leaving too few tracks for the spine.             R90 macros as the fallback.                 slack. Run P1: 1,304 overflows; edge 2
                                                                                                        -306 ps after placement, now split by the
                                                                                                        column register; edge 4 not among the 200 worst
                                                                                                        endpoints, so better than -234 ps. Runs P2
                                                                                                        and P3: no overflow; the centre spine
                                                                                                        columns carry the densest routing, and
                                                                                                        P3's first detailed-route iteration left
                                                                                                        66,758 markers
                                                                                                        and P5's four iterations 4,369; P5 at
                                                                                                        global route: no overflow, but the clock
                                                                                                        trunk detoured round the centre (P7)
                                                                                                        Run P13 (committed flow): no overflow,
                                                                                                        2,321 markers after six iterations
                                                                                                        Run P14: no overflow, no marker after
                                                                                                        eight iterations (P13's came from one
                                                                                                        spot of lookahead registers)
R11  The tile reached 58% at synthesis, so the    high      Routed tile held at 58%, sized from the     floorplan check on the routed tile
     routed tile would be 70 to 81%.                        scan netlist plus about 15%.
R12  Rows dealt to groups at random overload one  high      Rows longer than W go to the group with     workload run (throughput figure)
     group's single-port buffer.                            the fewest multi-pass rows in flight.
R13  With 100 ps of skew, the few-um paths        high      30 ps between each tile port register and   flat timing script. Run P3, flat at SS:
     between tile and spine registers need                  its spine neighbour.                        15,946 of 33,520 pairs over 30 ps. Run
     about 13,000 hold cells.                                                                           P4 tree estimate: every tile within 11 ps
                                                                                                        of its spine neighbours' mean
                                                                                                        Run P5 routed, flat at SS: 17,204 of
                                                                                                        33,264 pairs over 30 ps, worst 181.2 ps
                                                                                                        Run P13 routed, flat at SS: 11,245 of
                                                                                                        33,264 pairs over 30 ps, worst 168.7 ps
                                                                                                        Run P14 routed, flat at SS: 10,015 of
                                                                                                        33,264 pairs over 30 ps
R14  The top's size left out repeaters and hold   medium    About 33,000 placed cells planned at the    top placement and routed cell counts. Run
     buffers.                                               top, with room for hold cells by each       P3: 102,386 cells at synthesis, 115,249
                                                            bank.                                       placed, 130,417 after hold repair. Run
                                                                                                        P4: 111,949 at synthesis, 144,869 after
                                                                                                        hold repair
                                                                                                        Run P5: 112,445 at synthesis, 145,953
                                                                                                        after hold repair (104,160 routed, buffers
                                                                                                        and ties aside)
                                                                                                        Run P13: 137,085 after hold repair at
                                                                                                        the tree, 138,508 after repair at global
                                                                                                        route
===  ===========================================  ========  ==========================================  ===========================================

2. Second review
================

A second reading of the plan and the requirements gave the cases in the
following table. Nothing was run for them before they were entered.

===  ===========================================  ========  ==========================================  ===========================================
ID   Failing case                                 Severity  Fix or reason for none                      Covered by
===  ===========================================  ========  ==========================================  ===========================================
S1   Three tiles on one bank, one holding the     high      While a line is held, the arbiter grants    Murphi message model with three tiles;
     filled line: round robin over requests that            its requester's request first.              bench run ``contention``
     are dropped on loss can grant the other two
     forever, and the holder never hits.
S2   A pass that ends early leaves a request      high      A tile repeats every outstanding request    Murphi message model; bench run
     unanswered, so a bank's miss register stays            until it gets data before it ends a pass,   ``windows`` with a cold cache
     held forever, and a late answer can land in            abandons a row or reuses a way.
     a reused FIFO entry.
S3   Partial-buffer bandwidth leaves no margin    high      Open: see section 3.                        workload run (throughput figure)
     at the throughput target of 8 B elements
     a cycle.
S4   After a flush, a delayed prefetch fill       high      Outstanding fills and probes count as       Murphi message model; bench run ``apb``
     writes a stale line with a valid tag.                  busy, so a flush waits for them.
S5   A row without output elements has no end on  medium    Such a row, and an abandoned row, sends     bench runs ``empty`` and ``windows``
     the C link.                                            one beat with ``c_last`` set, ``c_keep``
                                                            clear and its row number.
===  ===========================================  ========  ==========================================  ===========================================

3. Open points
==============

S3 stands. The plan's bound of about 8 B elements a cycle needs all four
partial buffers busy every cycle with equal load, and the stored A elements
add accesses. Splitting a multi-pass row between two tiles of a group, with
the first tile's partial row passed straight to the second's way 0, would
halve that traffic. It changes the tile and the group buffer, and it has not
been built. The workload run gives the measured figure.
