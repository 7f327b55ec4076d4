.. ----------------------------------------------------------------------------
.. protocol_model.rst  Murphi models of the cache bank protocol
.. ----------------------------------------------------------------------------

===================================
Cache bank protocol models
===================================

1. Design
=========

The bank protocol of the specification (section 4.3) is checked in two
Murphi models with rumur. The message model has the protocol's messages and
the bank's decisions, with every message delivered after the same delay. The
pipeline model has the hit pipeline of the specification (section 5) cycle
by cycle, with the tag and data arrays. Both hold three tiles and one bank
with one set that two lines share, which is the smallest size at which the
round-robin cases below appear. Each model holds the miss register, probes,
RETRY, NACK, the held line, fills, the early end of a pass, a flush and a
change of the B matrix between two jobs.

The two models are described in the following table.

===================  =====================  =====================================
Item                 Message model          Pipeline model
===================  =====================  =====================================
File                 ``bank_messages.m``    ``bank_pipeline.m``
Tiles                3                      3
Entries per tile     1                      1
Bank, sets, lines    1, 1, 2                1, 1, 2
Loop delay           2 clocks               6 cycles
Bank decision        atomic, one a clock    SRAM read, tag compare, answer
Fill write           5 clocks               4 words and the tag, 5 cycles
                                            (4 with ``TAG_WITH_LAST_WORD``)
Tag clear            atomic                 one cycle (one set)
Jobs (B versions)    2                      2 (1 with the liveness
                                            property)
===================  =====================  =====================================

2. Message model
================

Each tile has one request link to the bank and one answer link back. A
message in either link is delivered at the next clock, so an answer reaches
the tile one clock after the bank decided it, and a repeated request reaches
the bank one clock later. The loop delay is therefore two clocks for every
tile alike. In each clock the bank takes every request that has arrived and
the probe, if one has arrived, and answers every request. It grants one by
the priority of the specification (section 4.3) and answers it DATA or
RETRY, and it answers every other request NACK. A probe that is not granted
is dropped. Fill data arrives after any number of clocks and is written in
five clocks in which every request is answered NACK.

A tile issues a request for either line whenever its entry is free, ends
its pass early at any time while it waits, and repeats a request that is
answered RETRY or NACK at once. The dispatcher sends a probe for either line
at any time while a job runs. Between jobs the host writes a new B matrix
and flushes the tags, in either order, and starts the next job when both are
done.

3. Pipeline model
=================

The pipeline model steps every register of the hit pipeline on each clock.
The registers are listed in the following table, with their names in the
model.

====  ===================================  ==========================================
Edge  Register                             Model variable
====  ===================================  ==========================================
0     tile request register                ``tile_request``
1     spine request register               ``spine_request``, ``probe_request``
2     column register                      ``column_request``, ``column_probe``
3     bank SRAM inputs                     ``sram_input``, spine copy ``spine_edge_3``
4     bank answer register                 ``bank_response``, spine copy
                                           ``spine_edge_4``
5     tile answer register                 ``tile_response``
6     FIFO entry written, or request       ``entries``, ``tile_request``
      repeated
====  ===================================  ==========================================

The column register beside the bank and the spine's own copy of the request
at edge 2 always hold the same request, so one variable stands for both.
At edge 3 the bank loads, in this order of precedence, the next fill write,
the tag clear, the granted tile request or the granted probe. The SRAM
macros sample the arrays at that edge, so a read sees every write loaded
before it. At edge 4 the tag compare answers the read and updates the miss
register. At edge 5 the spine beside each tile compares the bank's answer
with its own delayed request and passes on the answer, or a NACK if the
answer names another tile or there is none. The data array holds four words
per line, each tagged with the line and the B version that wrote it.

4. Checks
=========

Each model checks the properties in the following table. An error statement
stops the run at the first state that breaks it.

==========  ================================================  ===============================
Check       Rule                                              Form
==========  ================================================  ===============================
Ownership   While the miss register is FILLING or HELD for a  invariant "held register owned
            requester, that tile still has a request          by its requester"
            outstanding for the register's line.
Ownership   A HELD line is valid in its set.                  invariant "held line stays in
                                                              its set"
Data        DATA carries the line asked for and the B         error "DATA from a stale line",
            version now in memory.                            "answer for another request of
                                                              the entry"
Data        A hit reads four words written by the fill that   error "hit on a line whose data
            wrote the tag (pipeline model).                   is not all written"
Order       Every answer meets a waiting entry, and fill      error "answer for a free entry",
            data meets a FILLING register for its line.       "fill data with no fill
                                                              outstanding", "fill data for
                                                              another line"
Order       A bank answer meets its request beside the        error "bank response with no
            tile, one loop position on (pipeline model).      request beside the tile", "bank
                                                              response for another line"
Deadlock    From every reachable state, a state in which      liveness "request answered
            each tile's entry is free can be reached.         DATA"
Wait        A request is refused at most ``BYPASS_LIMIT``     error "request bypassed more
            times while the bank gives DATA to other tiles,   often than the limit"
            counted since its last RETRY.
==========  ================================================  ===============================

The deadlock check uses rumur's liveness property, which is usable here. It
finds every loop that no later input can leave, such as the case of section
7.1. It cannot find a wait that lasts only as long as other tiles keep
asking, because those tiles could stop. The wait check bounds that case with
a counter, and is off (zero) unless a run sets it.

5. Switches
===========

The models keep the constants in the following table, with the values of the
protocol as specified. The runs of section 6 change them one at a time,
apart from the two that only make a pipeline run fit the time limit
(``JOB_COUNT`` and ``LIVENESS_CHECK``, section 9).

======================  =======  ==================================================
Constant                Default  Effect when changed
======================  =======  ==================================================
``HELD_PRIORITY``       true     false: no first grant for the held line's
                                 requester
``PASS_END_DRAIN``      true     false: a tile that ends its pass forgets its
                                 outstanding request
``FLUSH_WAITS_IDLE``    true     false: the flush ignores outstanding fills and
                                 probes
``LOOP_POINTERS``       false    true: one round-robin pointer for each cycle of the
                                 loop (section 7.4)
``BYPASS_LIMIT``        0        N > 0: turns on the wait check with limit N
``TAG_WITH_LAST_WORD``  false    true: the tag is written in the last word's cycle
                                 (pipeline model)
``ENTRY_COUNT``         1        2: two entries per tile (message model)
``JOB_COUNT``           2        1: one job, without the matrix change and the
                                 flush
``LIVENESS_CHECK``      true     false: the liveness property holds trivially
                                 (pipeline model)
======================  =======  ==================================================

6. Results
==========

``model/murphi/run.sh`` runs the thirteen checks in the following table. A
run marked counterexample passes when the verifier stops with the property
named in the last column, and fails otherwise. The time limit is 300 s a
run, with 4 threads (1 thread where the run stops at its first error and the
search is short, so that the trace is the shortest).

=================================  ============================  ==========  =====  =========================
Run                                Switches                      States      s      Outcome
=================================  ============================  ==========  =====  =========================
``messages``                                                     339,969     7      no error
``messages_no_held_priority``      ``HELD_PRIORITY=false``       336,729     7      counterexample, liveness
``messages_no_pass_end_drain``     ``PASS_END_DRAIN=false``      33          3      counterexample, ownership
``messages_flush_while_busy``      ``FLUSH_WAITS_IDLE=false``    145,199     4      counterexample, stale DATA
``messages_bypass_limit``          ``BYPASS_LIMIT=3``            441,641     8      counterexample, wait
``messages_loop_pointers``         ``LOOP_POINTERS=true``,       7,987,350   137    no error
                                   ``BYPASS_LIMIT=3``
``pipeline``                       ``LIVENESS_CHECK=false``      46,514,630  155    no error
``pipeline_one_job``               ``JOB_COUNT=1``               14,582,354  235    no error
``pipeline_tag_with_last_word``    ``TAG_WITH_LAST_WORD=true``,  42,811,360  144    no error
                                   ``LIVENESS_CHECK=false``
``pipeline_no_held_priority``      ``HELD_PRIORITY=false``,      14,179,838  226    counterexample, liveness
                                   ``JOB_COUNT=1``
``pipeline_no_pass_end_drain``     ``PASS_END_DRAIN=false``      1,670       3      counterexample, ownership
``pipeline_flush_while_busy``      ``FLUSH_WAITS_IDLE=false``    9,096,288   74     counterexample, stale DATA
``pipeline_bypass_limit``          ``BYPASS_LIMIT=3``,           22,956,441  55     counterexample, wait
                                   ``JOB_COUNT=1`` (4 threads)
=================================  ============================  ==========  =====  =========================

The protocol as specified has no error in either model. Each of its three
safeguards (held priority, draining at a pass end, and the idle condition of
the flush) is needed, since removing any one gives a counterexample in both
models. Round robin as specified does not bound a tile's wait (section 7.4).

The data and order checks that no switch reaches were seen to fire on two
altered copies of the pipeline model. Granting requests during fill writes
stops with "hit on a line whose data is not all written", and selecting the
answer one cycle early beside the tile stops with "bank response with no
request beside the tile". A third copy leaves a probe in the column register
out of the flush's idle condition and finds no error (46,514,656 states),
because the tag clear takes the SRAM inputs in the cycle after the flush
and the probe is dropped. The slice still counts that probe as busy, as the
idle condition of the interface specification (section 4.1) requires.

7. Counterexamples
==================

Each case is given for the 16-tile slice. Tiles 5, 7 and 9 stand for the
model's tiles 0, 1 and 2, which keeps their round-robin order. Lines A and B
map to one bank and one set. A cycle number is the cycle in which a request
stands in the column register and is arbitrated. The request stands in the
spine request register one cycle earlier and in the tile's request register
two cycles earlier. In the model a request answered RETRY or NACK is back in
the column register six cycles later.

7.1 Held requester starved without priority
-------------------------------------------

Tile 5 missed on line A, its fill has been written, and the miss register is
HELD for tile 5 and line A. Tiles 7 and 9 want line B, which misses. The
cycles with ``HELD_PRIORITY`` false are listed in the following table.

=====  ==================  =======  ======================  ================
Cycle  Requests            Granted  Answers                 Miss register
=====  ==================  =======  ======================  ================
0      7 (B)               7        7 RETRY                 HELD (5, A)
1      5 (A), 9 (B)        9        9 RETRY, 5 NACK         HELD (5, A)
6      7 (B)               7        7 RETRY                 HELD (5, A)
7      5 (A), 9 (B)        9        9 RETRY, 5 NACK         HELD (5, A)
=====  ==================  =======  ======================  ================

The pattern repeats for ever, because each grant of tile 7 moves the pointer
to tile 8, from which tile 9 comes before tile 5. Neither model can leave
it, so the liveness check fails. With the held priority tile 5 is granted in
cycle 1 and hits, the register becomes FREE, and tile 7's miss in cycle 6
takes it. Testbench case: set up the register as above, with tile 7's
request for B one cycle ahead of tile 5's repeat and tile 9's request for B.
All three tiles must receive their data.

7.2 Pass end without draining
-----------------------------

Tile 5 asks for line A in cycle 0. The bank grants it, it misses, and the
register becomes FILLING for tile 5 and line A at edge 4. In cycle 2, before
the RETRY reaches the tile, tile 5 ends its pass (a column window) and,
with ``PASS_END_DRAIN`` false, frees its FIFO entry. The ownership invariant
fails there. The register then becomes HELD for a request that no longer
exists, and every later miss on that bank is answered RETRY until tile 5
asks for line A again. Without the ownership invariant the message model
stops one clock later with "answer for a free entry". Testbench case: end
tile 5's pass in the cycle after its miss on line A, then let tile 7 ask
for line B in the same bank. Tile 5 must repeat its request until it gets
the data, drop it, and free the register, and tile 7 must then receive B.

7.3 Flush while a fill or probe is outstanding
----------------------------------------------

The two models found the two halves of the idle condition that the flush
waits for (interface specification, section 4.1). Both cases end in the next
job with a hit on line A that returns the previous B matrix's data.

In the message model a probe for line A is granted while a job runs, and
its fill reads the old B matrix. The fill data arrives and is being written
when the job ends, the host writes the new B matrix and flushes, and
the flush is accepted. The tag write lands after the flush, so line A is
valid with old data. The first request of the next job for A hits.

In the pipeline model a probe for line A is in the bank SRAM inputs when the
flush is accepted. The tag clear follows in the next cycle, and the probe's
compare, after the clear, starts a fill. The host writes the new B matrix
only after the flush, so the fill reads the old one, and the next job's
request for A hits it.

Testbench cases: end a job with a probe's fill outstanding, and write FLUSH.
The write must end with ``apb_pslverr`` while STATUS.IDLE is low, and the
flush written once IDLE is high must leave A invalid. Repeat with the FLUSH
write reaching the core in the cycle after a probe is granted.

7.4 Round-robin starvation
--------------------------

This case is in the protocol as specified. The wait check with a limit of 3
shows it in both models. Tile 5 wants line B and its requests keep missing
while its fill is outstanding. Tile 7 and tile 9 want line A, which hits,
and tile 7 sends a new request for A to this bank every six cycles. The
cycles are listed in the following table.

=====  ==================  =======  ======================  ==================
Cycle  Requests            Granted  Answers                 Pointer after
=====  ==================  =======  ======================  ==================
0      5 (B)               5        5 RETRY                 6
1      7 (A), 9 (A)        7        7 DATA, 9 NACK          8
6      5 (B)               5        5 RETRY                 6
7      7 (A), 9 (A)        7        7 DATA, 9 NACK          8
=====  ==================  =======  ======================  ==================

Tile 9 is refused for as long as tile 7 keeps asking and some tile occupies
the cycles in between. Round robin loses its bound because a refused request
is absent for the five cycles of its loop, in which other grants move the
pointer past it. The liveness check passes because tile 7 could stop. With
``LOOP_POINTERS`` the bank keeps one pointer for each of the six cycles of
the loop and uses them in turn, so a repeated request always meets the
pointer that its last refusal left. The message model then passes with no
request refused more than three times (and fails with a limit of two). The
same variant of the pipeline model is too large to complete and is not run. Testbench case: the table above, run for 100 cycles, in which
tile 9 must receive its data.

8. Decisions taken in the models
================================

The specification leaves the following points open. The models take them as
stated here.

1. The round-robin pointer moves only on a round-robin grant. A grant by the
   held priority, a probe grant, a fill write and a tag clear leave it.
2. The arbiter tests the held priority against the miss register as it was
   registered at the start of the cycle. It does not see the change that the
   tag compare makes at the same edge. No check failed because of this.
3. The miss register leaves FILLING at the edge at which the tag write is
   loaded into the SRAM inputs. Requests granted from the next cycle on see
   the new line.
4. Fill writes start in the cycle after the fill data reaches the bank. A
   read granted before the first write cycle returns the old line whole.
5. The tag may be written in its own cycle after the four words, or in the
   cycle of the last word, since the tag SRAM is a macro of its own. Both
   pass. The specification says four cycles, which fits the second. The tag
   must never be written before the last word.
6. A granted probe that hits, or that misses while the register is busy, is
   dropped without an answer.
7. The fabric is taken to read memory when the fill request leaves, the
   worst case for a change of the B matrix.
8. Between jobs the host writes the new B matrix and the flush in either
   order, and sends A elements only when both are done. The flush is refused
   unless the slice is idle.
9. A tile that has ended its pass issues no new request until every entry it
   drains has been answered with data.
10. An answer is matched to its request by tile and entry. The models carry
    the line with every message only to check this.

9. What the models leave out
============================

The models leave out the following, to stay within the time limit or
because the protocol does not depend on it.

1. More than one bank, set or pair of lines. With one bank there is at most
   one fill, so the order of fills across banks is not checked.
2. More than one outstanding request per tile. A message model run with two
   entries per tile had no error (13,702,641 states), but took 345 s and is
   not in the script.
3. The word index. On every hit the pipeline model checks all four words of
   the line, which covers any word that a request names.
4. Reset and the clear of 64 sets after it. The start state has every tag
   invalid, and a flush clears the one set in one cycle.
5. The dispatcher's rows, the partial buffers and the A and C links. The
   dispatcher only sends probes.
6. More than two jobs. Versions do not wrap.
7. The loop-pointer variant of the pipeline model (section 7.4).
8. The deadlock check of the pipeline model over two jobs. With the column
   register the model has 46.5 million states, which the search covers in
   about 150 s, but the liveness proof takes far longer than the time
   limit. The two-job runs therefore check safety alone
   (``LIVENESS_CHECK`` false), and the liveness property runs on one job,
   which leaves out the matrix change and the flush. The wait check of the
   pipeline model also runs on one job, with 4 threads.
9. The tile's repeat queue. The model puts a refused request back into the
   tile request register at the edge at which its answer arrives. The tile
   passes it through its repeat queue, which adds one cycle, so its loop is
   seven cycles against the model's six.

10. Running
===========

``model/murphi/run.sh`` runs every check, or the runs named as arguments.
For each run it copies the model into ``build/murphi/RUN/`` with the run's
constants, generates the verifier with rumur, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it. The verifier's output is kept in
``check.log`` beside it. The script fails if rumur or the compiler is
missing, a build fails, a run exceeds 300 s, a run expected to pass finds an
error, or a counterexample run does not stop with its expected property. All
thirteen runs take about 18 minutes. Rumur comes from the Debian package
``rumur``.
