.. ===========================================================================
.. models.rst : Murphi models of ordering and the completion pipeline
.. ===========================================================================

===========================
Thasos-SEG protocol models
===========================

Two protocols of the partition are model-checked in Murphi. The ordering
model covers the issue rules of the channel queues in *Thasos-SEG ports,
formats and registers*, section 6, with the ID-based ordering of the first
ECO. Two pipeline models follow the completion engine of *Thasos-SEG design
specification*, section 3.6, cycle by cycle with its context SRAM, bypass
register, residue SRAMs, residue write buffer and context write queue. The
plan model takes the rules as the plan first wrote them, and the RTL model
takes the rules as the RTL is built (sections 3.2 and 3.6 of the design
specification). Every model is at the smallest size at which requests
collide. Each model is checked with the rumur checker, and ``make model``
runs every check (outside CI).

The plan model found two faults. A context write can overtake an older
completion of its tag (C1), and a completion of the same tag as the one
before it can miss its parked residue (C2). Its runs with the plan's rules
keep both as expected counterexamples. The RTL fixes both in its own way,
and the RTL model passes every check with two tags and with three. It
also holds the RTL to the bound on a ready context write that the urgent
drain gives, with the urgency age scaled down. The base ordering rules
and the ID-based ordering rule of the first ECO pass, and the single ID
compare of review finding R10 fails as expected.

1 Runs
======

``make model`` generates each verifier with ``rumur --threads 2``, compiles
it with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. A run that
expects a pass needs "No error found" and exit status 0. A run that
expects a counterexample needs a failing exit status and the named
assertion in its log. Constants are overridden in a copy of the model under
``build/model/``, where the logs and error traces are kept. ``make model``
fails when rumur is not installed.

The runs and their results are as follows. The figures are from one
``make model`` with rumur 2025.02.02 on 2 threads, which took 15 min 11 s
with compilation and the mutants of the next table. That run stopped at
the mutant ``cpl_no_urgent``, which it caught with the full-queue bound
instead of its own check. The mutant now runs with ``URGENT_AGE=1``, and
it and ``cpl_urgent_not_full`` were then run alone with the same
commands and caught by their own checks. ``make model`` has not been
repeated whole since that change. A run that stops
at a counterexample has no state count. The plan model is run only for
its counterexamples, and the RTL model is the passing pipeline model.
The ordering model gained the channel's turn bit and the signed stamp
compare after that run, and its four runs and its two new mutants were
then run alone (``make model-ordering model-ordering_ido
model-ordering_ido_single_compare model-ordering_narrow_count``, 2
threads, 1 min 48 s), which gave the ordering figures below.

.. table:: Model runs

   ==============================  ===============================  ============================================  =========  ======
   run                             settings                         result                                        states     time
   ==============================  ===============================  ============================================  =========  ======
   ordering                        base revision, 6 TLPs            pass                                          1,213,376  59 s
   ordering_ido                    ``IDO_RULE=2``, 4 TLPs           pass                                          309,806    11 s
   ordering_ido_single_compare     ``IDO_RULE=1``, 4 TLPs           fails: completion passes an earlier posted               0 s
                                                                    TLP (C3)
   ordering_narrow_count           ``COUNT_MOD=2``                  fails: completion passes an earlier posted               0 s
                                                                    TLP (C4)
   cpl_rtl                         RTL rules, 2 tags                pass                                          1,471,149  177 s
   cpl_rtl_three_tags              ``TAGS=3 SHAPES=1``              pass                                          278,970    52 s
   cpl_rtl_deep_queue              ``TAGS=3 SHAPES=1``,             pass                                          366,362    69 s
                                   ``QUEUE_DEPTH=3``,
                                   ``URGENT_AGE=6``
   cpl_rtl_drain_take              ``TAGS=3 SHAPES=1``,             stops as expected: completion left decode                0 s
                                   ``CELL_STALLS=false``,           in the drain of its context
                                   ``SHOW_DRAIN_TAKE=true``
   cpl_pipeline_no_fence           plan, ``WRITE_FENCE=false``      fails: completion used another request's                 1 s
                                                                    context (C1)
   cpl_pipeline_same_tag_residue   plan,                            fails: no residue source for a merging                   3 s
                                   ``RESIDUE_READ_ALWAYS=false``    completion (C2)
   cpl_pipeline_stale_bypass       plan,                            fails: completion of an open request                     1 s
                                   ``WRITE_UPDATES_BYPASS=false``   dropped (C5)
   ==============================  ===============================  ============================================  =========  ======

Each check is also seen to fail on a broken model. ``make model`` applies
each edit of ``model/murphi/mutants.list`` to a copy of its model and
requires the run to fail with the check named there. The mutants and the
checks that catch them are as follows.

.. table:: Model mutants

   ===============================  ===========================================  ==========================================
   mutant                           edit                                         caught by
   ===============================  ===========================================  ==========================================
   ordering_posted_lifo             posted queue issues its newest cell          posted cell passes an earlier posted TLP
   ordering_completion_lifo         completion queue issues its newest cell      completion passes an earlier completion
   ordering_last_flag               last-cell flag on the wrong cell             posted last-cell flag wrong
   ordering_enqueue_count           posted-enqueue count does not count          posted count matches queue
   ordering_lost_completion         completion cell not kept in its queue        no cell lost or duplicated
   ordering_posted_twice            posted head not removed after issue          no cell lost or duplicated
   ordering_posted_waits_for_full   posted head issues only from a full queue    deadlock
   ordering_ido_head_cells          cells left in the head TLP counted one high  completion passes an earlier posted TLP
   ordering_no_turn                 completion head issues whenever it may       posted head waits behind one completion
   ordering_equal_stamp             stamp reached only on equality               deadlock
   cpl_count_kept                   remaining count not reduced                  remaining byte count wrong
   cpl_no_park                      residue never parked                         residue merge decision wrong
   cpl_early_retire                 tag retires one beat early                   tag retired at the wrong completion
   cpl_fence_zero                   context write counts no TLPs ahead (C1)      completion used another request's context
   cpl_no_tag_hold                  no wait after a write, deep-queue sizes      completion of an open request dropped
   cpl_drain_in_fresh               drain in the engine's first cycle            completion of an open request dropped
   cpl_no_write_through             context not written through (R2)             bypass register matches the context SRAM
   cpl_bypass_any_tag               bypass register taken for any tag            bypass register holds another tag
   cpl_no_claim                     no claim on a park in flight                 no residue source for a merging completion
   cpl_allocate_other_slot          pin beside a park as it takes its entry      merged residue of another tag
   cpl_no_forward                   dirty entry never found by decode            cell carries stale residue
   cpl_no_capture                   residue read not captured                    cell carries stale residue
   cpl_writeback_pinned             pinned entry written back and freed          no residue source for a merging completion
   cpl_forward_other_slot           decode pins the entry it did not find        merged residue of another tag
   cpl_no_release                   pin never released                           deadlock
   cpl_fifo_credit                  one beat sent beyond the credits             receive FIFO overflow
   cpl_no_urgent                    an urgent head write does not stop reads     ready context write waits past its bound
   cpl_urgent_not_full              a full queue does not make the head urgent   full write queue waits past its bound
   ===============================  ===========================================  ==========================================

Some checks are not seen to fail. The far end's "cell not expected"
assertions of the ordering model are reached only through a duplicate,
which the lost-or-duplicated invariant catches first. The ordering model's
liveness property is shadowed by rumur's deadlock check, which trips first
in the stuck mutant. In the RTL model, no run reaches a park that waits for
a free residue buffer entry (a cover point for it, added to a copy of the
model, was not reached in either passing run), so the buffer overflow check
has no mutant. A mutant that lets a second completion pin an entry found no
second pin within 300 s, so "one residue pinned at most" is not seen to
fail either. The checks on the halves of a park and on a fetch into a used
entry have no mutant. An edit that lets a park of any tag take the claim
passed the two-tag run. It cannot fail in the design either, because a
claim is made only once the claimed park's lower beat has left the engine,
and no lower park beat of another tag can then reach the second stage
before it (section 3.6). The tag compare of the claim is therefore not seen
to matter.

Each model also carries cover points for the cases it is meant to reach (a
completion that passes a posted cell, a count that wraps, a full queue, a
header that waits for the context SRAM or for an older context write, a
context read ahead of a ready drain, a drain that reloads the bypass
register, an urgent write that drains ahead of a read, a write that turns
urgent on a full queue, a completion at offset 64 that claims a park in
flight, pins a filling entry, pins a park as it takes its entry or waits
behind its tag in the engine, a claimed park that takes its entry, both
residue buffer entries in use, a tag written again while its last
completion is in the pipeline, a residue forwarded from the buffer or read
from the SRAM). A cover point that is never reached fails the run, and
every one of them is reached in the passing runs. The wait behind the tag
in the engine is counted only in the two-tag run, because with the one
request shape of the three-tag run no header of the tag can reach decode
behind a completion that does not park.

2 Ordering model
================

2.1 What is modelled
--------------------

TLPs arrive one at a time and pass through one segmenter, which puts one
cell per step into its channel's posted or completion queue. A full queue
stalls the segmenter and every TLP behind it, whatever its channel. Posted
writes have one or two cells and a Requester ID. Completions have one cell,
relaxed ordering (RO) on or off, and, in the ECO runs, ID-based ordering
(IDO) on or off and a Completer ID. Each channel keeps a posted-enqueue
count and a posted-issue count, and stamps each completion with the
enqueue count. The issue rule of each channel is that of *Thasos-SEG
ports, formats and registers*, section 6, with the turn bit and the signed
stamp compare of *Thasos-SEG design specification*, section 3.8, and the
arbiter may pick any channel that can issue, which includes every
round-robin order. The invariant "posted head waits behind one completion"
counts the completions that a channel issues while its posted queue holds
a cell, and allows one.

The constant ``IDO_RULE`` selects the issue rule of a completion with IDO
set. The rules are as follows.

.. table:: ID-based ordering rules

   ========  ==================================================================
   IDO_RULE  a head completion with IDO and without RO may also issue when
   ========  ==================================================================
   0         never (base revision)
   1         the posted head's Requester ID differs from the completion's
             Completer ID (single compare)
   2         as rule 1, and the stamp less the posted-issue count is no more
             than the cells left in the posted head TLP (the first ECO)
   ========  ==================================================================

The cells left in the posted head TLP are counted from the head to the
first descriptor with the last-cell flag. When no queued descriptor has the
flag, the head TLP is still being segmented and every queued posted cell
belongs to it.

The model's size is as follows.

.. table:: Ordering model size

   ==========================  ==========  ==========================
   item                        model       design
   ==========================  ==========  ==========================
   channels                    2           4
   descriptors per queue       2           ``DESCRIPTOR_DEPTH``, 2 to 8
   posted count modulus        8           256
   TLPs per run                6 (4 ECO)   unbounded
   cells per posted TLP        1 or 2      up to 32
   IDs                         2           65,536
   ==========================  ==========  ==========================

A run ends when every TLP of the run has left, and the model then starts
again from reset. The counts still wrap within a run.

2.2 Checks
----------

The far end keeps every TLP that has arrived and not yet left, in arrival
order. A cell that it does not expect is an error: a posted cell that is
not the next cell of the oldest posted TLP of its channel, a completion
cell that passes an earlier completion of its channel, and a completion
cell that passes an earlier posted cell of its channel while it has no RO
and, in the ECO runs, no IDO with a Completer ID that differs from the
posted TLP's Requester ID. The last-cell
flag must mark each TLP's last cell. Cells in the segmenter and the queues
must equal the cells that the far end still expects, so no cell is lost or
duplicated, and the posted counts must agree with the posted queue. From
every reachable state, a state with all queues empty must be reachable,
and rumur's deadlock check rejects a state whose only moves lead back to
itself.

2.3 What is left out
--------------------

The model leaves out the cell buffer and its free list, the four-cycle
cell slot, ``cell_ready`` backpressure, credits, the TC map and
completions of more than one cell. Every TLP carries its channel, so the
channel taken from the TLP's own traffic class (review finding R9) is not
checked here and rests on the testbench. Other requests are modelled as
posted TLPs. With IDO, 5 TLPs per run took 229 s. The base revision with
7 TLPs was stopped after three minutes in its liveness proof, with about
3,000,000 states left at some 2,700 a second. The runs therefore stop at 4
and 6 TLPs.

3 Completion pipeline models
============================

3.1 What is modelled
--------------------

Both pipeline models take one rule as one clock cycle. This section and
the next two describe the plan model (``cpl_pipeline``), and sections 3.4
to 3.6 the RTL model (``cpl_rtl``). In each cycle the controller may send one
beat on ``rx_*``, the transmit path may write one context on ``rx_tag_*``,
and the realigner or cell buffer may hold the FIFO. Beats enter a FIFO and
pass to the decode stage (the header cycle) and then to the update stage.
The model keeps the following tables and registers.

.. table:: Pipeline model state

   ==============================  ===========================================
   item                            contents
   ==============================  ===========================================
   context SRAM                    per tag: valid, remaining beats, parked,
                                   request label (for dest, attr and ID)
   residue SRAM                    per tag: whether it holds the residue of
                                   the open request
   bypass register                 tag and context of the last update
   residue write buffer            two entries of tag and residue
   context write queue             two entries of tag, context and age
   FIFO, decode, update            beats with tag, first and last flags,
                                   offset and length of the completion
   ==============================  ===========================================

The SRAM use follows the table of *Thasos-SEG design specification*,
section 3.6, as it stood before the fixes of section 4. A header of another
tag reads the context SRAM in its decode cycle, and every header writes its
updated context through to the SRAM and the bypass register in its update
cycle. A header of the same tag as the completion before it takes the
bypass register. A header that needs a read waits at the FIFO head while
the header ahead of it writes through. A context write drains from the
queue only in a cycle without a context SRAM access. The residue write
buffer writes an entry to the residue SRAM only in a cycle without a
residue read.

The model's size is as follows. Sizes are in beats of 32 bytes, so a block
is four beats and a residue is two.

.. table:: Pipeline model size

   ==========================  ==========================  ===============
   item                        model                       design
   ==========================  ==========================  ===============
   tags                        2                           256
   request                     1 to 4 beats at offset 0,   up to 4096 bytes
                               1 or 2 at offset 64
   completion                  1 to 4 beats                up to 4096 bytes
   receive register and FIFO   2 beats                     1 + 8 beats
   context write queue         2 entries                   4 entries
   residue write buffer        2 entries                   2 entries
   ==========================  ==========================  ===============

3.2 Checks
----------

Each completion header carries the checker's view of its request, which
the engine never reads. In its update cycle the context that the engine
uses must be valid, must belong to the completion's own request, and must
hold exactly the bytes that the request still expects. The tag must retire
in exactly the update of its last completion. The engine's decision to
merge a parked residue must match the request, and the merged residue must
come from the write buffer or from a residue read and must be the parked
residue of the completion's own request. The write buffer must not
overflow, the bypass register must agree with the context SRAM for its
tag, and from every reachable state a state with an empty pipeline, queue
and buffer must be reachable. Rumur's deadlock check applies here too.
Review findings R2 (lost count update), R3 (residue read and write), R5
(tag reuse) and R7 (context writes against completions) are checked this
way.

3.3 What is left out
--------------------

Every request lies in one block, so it parks at most one residue and each
completion makes at most one cell. Data is followed as labels, so the
realigner, byte enables and the cell TLP header are not checked. No stray
completion is sent, so ``DROP_TAG`` and ``DROP_SPLIT`` are not reached, and
the byte-count check of the second ECO is not modelled. Reset is not
modelled. At two tags the residue write buffer never holds two entries.
The run with the model's own forms of the fixes (290 thousand states) is
no longer part of ``make model``, because the RTL model checks the forms
that are built.

3.4 Rules as built
------------------

The RTL model follows ``seg_tag_port``, ``seg_cpl_engine``,
``seg_residue_buffer`` and the completion path of ``seg_segmenter`` and
``seg_realigner`` signal by signal. Every beat on ``rx_*`` spends one cycle
in the receive register and then enters the FIFO, whose head is the decode
stage. A header leaves decode into the engine stage, where it stays until
its cell positions are sent, and each position passes through the two
realigner stages. The model keeps the following tables and registers.

.. table:: RTL model state

   ==============================  ===========================================
   item                            contents
   ==============================  ===========================================
   receive register and FIFO       beats with tag, first and last flags,
                                   offset and length of the completion
   context write queue             two entries of tag, context and the count
                                   of TLPs ahead, and the head's age and
                                   urgent flag
   context SRAM                    per tag: remaining beats, parked bit and
                                   request label (for dest, attr and ID)
   tag valid bits                  per tag, cleared one cycle after retire
   bypass register                 valid, tag and context
   engine stage                    tag, offset, length, bypass choice, read
                                   context, position, beat register, park
                                   and merge results
   realigner                       two stages of park, merge, beat parity
                                   and tag
   residue write buffer            two entries: used, filling, dirty, pinned,
                                   fetched, capture, tag and a label for each
                                   half of the residue, and the claim
                                   register (valid and tag)
   residue SRAM                    per tag: residue label, and the read
                                   output
   ==============================  ===========================================

The model writes a context write into the queue at the edge that takes
it. The RTL holds the write for one cycle in the tag port's input
register first, with its count formed at that edge (*Thasos-SEG design
specification*, section 3.2). The model does not include that register
and has not been run since it was added.

The rules are those of *Thasos-SEG design specification*, sections 3.2
and 3.6, as follows.

- A context write takes the count of TLP headers in the receive register
  and FIFO, less a header that leaves decode in the same cycle. The count
  falls as each header leaves decode, and the write drains only at zero.
- A completion waits in decode while a queued write of its tag has a count
  of zero, unless that write is at the head of the queue, drains in this
  cycle and is the only such write. It then leaves decode in the drain
  cycle and takes the new context from the bypass register.
- The engine's first cycle writes the updated context to the SRAM and the
  bypass register. A context read of a waiting header comes before a drain
  until the head write is urgent, and then the header makes no read and
  the write drains. No drain takes place in the engine's first cycle.
  Every drain loads the bypass register, sets the tag's valid bit and
  removes an unpinned residue of its tag from the write buffer.
- The head write turns urgent in the cycle after its ``URGENT_AGE``-th
  ready cycle, or after a ready cycle with a full queue, and stays urgent
  until it drains.
- A header takes the bypass register when its tag matches and no drain is
  ready, and otherwise reads the SRAM.
- A completion at block offset 64 waits in decode while a completion of its
  tag is in the engine stage and does not park (in its first cycle the
  park is not yet known), any entry is pinned or claimed, or it misses and
  no entry is free for a fetch.
- When a park of its tag is ahead of it, in the engine after the first
  cycle, in a realigner stage or in a filling entry, the completion pins
  the filling entry, or the entry that the park's lower beat takes in the
  same cycle. Failing both, it sets the claim register. A lower park beat
  of the claimed tag in the second stage clears the claim, and the entry
  that it takes is pinned.
- Otherwise it pins the tag's dirty entry or reads the residue SRAMs into
  a fetched entry, which captures the read data in the next cycle. The pin
  or claim is released in the cycle after the engine's first cycle when
  the parked bit is clear, and the pin is consumed when the second merged
  beat leaves the first realigner stage.
- A park takes the lowest free entry and replaces an unpinned dirty entry
  of its tag. The lowest unpinned dirty entry that decode has not found is
  written back in each cycle without a residue read.

Two of these rules are new in the current RTL. The urgent drain bounds how
long completion headers can hold a ready write back. The claim replaced a
wait in decode until every park of the tag ahead had reached the buffer.
Because a merged beat can now leave the first realigner stage in the cycle
in which the park's upper half reaches its entry, the model follows each
half of a parked residue separately.

3.5 Checks and size
-------------------

The RTL model makes the checks of section 3.2 on the context that the
engine uses in its first cycle. A merged beat must take its residue from
exactly one pinned entry, of its own tag, captured and holding in the
beat's half the parked residue of its own request. At most one entry may be pinned, a park's
upper beat must find the filling entry of its tag, a park or a fetch must
take a free entry, and the bypass register must agree with the context
SRAM. A pin and a claim never stand together.

A ready head write may be passed over in at most ``URGENT_AGE`` + 1
cycles in a row, and a ready head of a full queue in at most 2, because
the engine's first cycle can take the urgent cycle. The model runs with
``URGENT_AGE`` = 2, scaled down from the design's 16 so that the state
space stays small. The deep-queue run uses 6. The mutant
``cpl_no_urgent`` uses 1, so that the ready bound always trips no later
than the full-queue bound, and ``cpl_urgent_not_full`` uses 4. With the
design's 16 cycles the bounds become a drain within 18 cycles and
``rx_tag_ready`` low for at most 3 cycles behind a ready head. A dropped
completion adds its restore cycle, which gives the 19 and 4 cycles of
*Thasos-SEG design specification*, section 3.6, but the model sends no
such completion.

Rumur's deadlock check finds a state from which every cycle leads
back to itself, such as a pin that is never released. The plan model's
liveness property, that the pipeline can always drain, is left out here,
because rumur's liveness pass on the two-tag run was still proving 1.3
million constraints at some 750 a second when the 300 s limit ran out. A
cycle through several states that never drains is therefore not caught.
The model's size is as follows.

.. table:: RTL model size

   ==========================  ==============================  ===============
   item                        model                           design
   ==========================  ==============================  ===============
   tags                        2 (3 with one request shape)    256
   request                     3 or 4 beats or 1 beat at       up to 4096 bytes
                               offset 0, 1 beat at offset 64
   completion                  1 to 4 beats                    up to 4096 bytes
   receive register and FIFO   2 beats                         1 + 8 beats
   context write queue         2 entries (3 in one run)        4 entries
   residue write buffer        2 entries                       2 entries
   realigner                   2 stages                        2 stages
   urgency age                 2 cycles (6 in one run)         16 cycles
   ==========================  ==============================  ===============

The run with three tags has only the request of 3 beats from offset 0,
which parks and merges. The case in which a completion leaves decode in
the cycle of its own drain needs three tags with a FIFO of two beats,
because the engine must finish a park of another tag in that cycle. The
run ``cpl_rtl_drain_take`` stops at its first occurrence, which shows that
it is reached.

The run ``cpl_rtl_deep_queue`` has three tags, a queue of three entries
and an urgency age of 6, because the smaller sizes never need the fence's
wait in decode. Two ready writes fill a queue of two, so its head turns
urgent at once, and an age of 2 drains the head before a header that has
read the old context of its tag can leave decode. A copy of the model
without the wait reaches no failing check in the two-tag run with a queue
of two or of three entries, and its only error there is the unreached
cover point of the wait. The mutant
``cpl_no_tag_hold`` therefore runs at the deep-queue sizes, where it
fails.

3.6 What the RTL model leaves out
---------------------------------

Posted writes and other requests are not sent. They count in the write
fence and hold the engine stage like a completion, so the cases in which a
completion waits behind them in decode rest on the testbench. No stray
completion is sent, so drops, the restore of the old context and
``DROP_TAG`` and ``DROP_SPLIT`` are not reached, and neither is a claim
withdrawn by the release of a dropped completion. Every request lies in one
block and starts on a beat, so the realigner never rotates or adds a beat
slot. For the same reason no completion both merges and parks, and a claim
is only ever made behind a completion that parks and does nothing else. A
credit returns in the cycle after its beat leaves the FIFO, which allows
every sender that the design's credit return allows. Data is followed as
labels, and reset is not modelled.

Larger runs do not fit the 300 s limit. Before the urgent drain and the
claim were added, a run with three tags and two request shapes had
explored about 3.2 million states, with some 270,000 still queued, when
the limit stopped it, and a run with two tags and a FIFO of three beats
had explored about 5.6 million, with some 650,000 queued. They were not
repeated with the current rules, and neither is part of ``make model``.

A claim is cleared when a lower park beat of its tag reaches the second
realigner stage, whether or not that beat finds a free entry. If the beat
had to wait, the park would take its entry unpinned a cycle later and the
merge would find no residue. No run reaches a claimed park that waits (a
cover point added to a copy of the model was not reached). The design
should not reach it either, by the following argument, which no run
covers beyond the model's sizes. A claim is made only in the cycle in
which the park's completion sends its last beat, or later, so at most one
lower park beat of another tag is ahead of the claimed one, in the second
stage. Decode lets the claiming completion go only with both entries free
in that case, and with one free otherwise, and nothing but a park can
take an entry while the claim stands. The same probe found no park that
waits for a free entry in any run, so the buffer overflow check is not
seen to fail (section 1).

The wait of a completion at offset 64 behind a completion of its tag that
does not park is not seen to matter either. A copy of the model without
it passed the two-tag run (1,514,125 states, 156 s). After the engine's
first cycle the outcome of the completion ahead is known, and one that
merges holds its pin, so the wait only delays the header.

4 Findings
==========

Each counterexample below is given as the model's trace, cycle by cycle,
and as a case for the testbench. Cycle 1 is the first cycle of the trace.
A beat on ``rx_*`` in cycle n is in the decode stage in cycle n + 2 at the
earliest in the model, and one cycle later in the design, which has a
receive register ahead of the FIFO. Tags are written as T.

4.1 C1, a context write overtakes an older completion of its tag
-----------------------------------------------------------------

A context write drains in any free context SRAM cycle, so it can overtake
a completion of its tag that arrived before it. *Thasos-SEG ports,
formats and registers*, section 4, fixes the order by arrival, and the
transmit path may write a tag again as soon as the tag's last completion
has arrived. The trace is as follows.

.. table:: C1 trace

   =====  =============================================  ==============================================
   cycle  ports                                          engine
   =====  =============================================  ==============================================
   1      ``rx_tag``: T, 96 bytes at offset 0
   2      ``rx``: completion A header, T, 64 bytes       queue writes T's context
   3      ``rx``: A beat 2
   4      ``rx``: completion B, T, 32 bytes at offset    A decode, reads T
          64, last, one beat
   5      ``rx_tag``: T again, new request of 32 bytes   A update, remaining 96 to 32, parked
   6                                                     A beat 2 update parks the residue. B
                                                         decode, same tag, no read. Context SRAM is
                                                         free, so the queue writes T's new context
                                                         into the SRAM and the bypass register
   7                                                     B update takes the new context: its bytes
                                                         count against the new request and its cell
                                                         goes to the new destination
   =====  =============================================  ==============================================

The fix in the model (``WRITE_FENCE``) gives each queued write the number
of beats ahead of it in the receive register, FIFO, decode and update
stages when it is taken, and counts it down as each beat leaves the update
stage. A write drains only when that number is zero, and a completion
header waits at the FIFO head while the queue holds an older write of its
tag. The header's wait frees the context SRAM, so the write drains at once.
The second rule also keeps a completion that arrives after a write from
reading the old context while alternating-tag completions hold the SRAM.
The RTL counts TLP headers until they leave decode and holds the waiting
completion in decode (section 3.4), and the RTL model passes with that
form.

Testbench case: write the context of tag T (``count`` 96, ``addr`` 0,
destination D1). Send a 64-byte completion for T (Lower Address 0x00, Byte
Count 96) and right after it a 32-byte completion for T (Lower Address
0x40, Byte Count 32). In the cycle after the last beat of the second
completion, write T again (``count`` 32, ``addr`` 0, destination D2), then
send a 32-byte completion for T (Lower Address 0x00, Byte Count 32). One
cell of 96 bytes must go to D1 and one of 32 bytes to D2, and
``DROP_TAG`` must stay zero. Repeat with the second write 1 to 12 cycles
after that beat, and with the cell port stalled so that the FIFO holds.

4.2 C2, a same-tag completion misses its parked residue
--------------------------------------------------------

The plan lets a completion of the same tag as the one before it skip the
residue read and take the residue from the write buffer. The buffer writes
to the SRAM in any cycle without a read, so after one idle cycle the
residue is no longer there. The trace is as follows.

.. table:: C2 trace

   =====  =============================================  ==============================================
   cycle  ports                                          engine
   =====  =============================================  ==============================================
   1      ``rx_tag``: T, 96 bytes at offset 0
   2      ``rx``: completion A header, T, 64 bytes at    queue writes T's context
          offset 0
   3      ``rx``: A beat 2
   4      idle                                           A decode, reads T
   5      ``rx``: completion B, T, 32 bytes at offset    A update, parked
          64, last, one beat
   6                                                     A beat 2 update, residue into the buffer
   7                                                     B decode, same tag, no residue read. The
                                                         buffer writes the residue to the SRAM
   8                                                     B update finds no buffered residue and no
                                                         read data, so the cell carries stale bytes
                                                         0 to 63
   =====  =============================================  ==============================================

The fix in the model (``RESIDUE_READ_ALWAYS``) reads the residue SRAMs in
the header cycle of every completion that starts at block offset 64, and
takes the buffered entry of the tag instead when the buffer holds one in
the update cycle. The buffer yields to the read, so the read and the
buffer together always hold the residue. The RTL instead pins the residue
in a buffer entry until the merge, and a completion whose park is still
ahead of it claims the entry that the park will take (section 3.4). The
RTL model passes with that form.

Testbench case: write the context of tag T (``count`` 96, ``addr`` 0).
Send a 64-byte completion for T (Lower Address 0x00, Byte Count 96), one
idle cycle, then a 32-byte completion for T (Lower Address 0x40, Byte
Count 32). One 96-byte cell must carry the first completion's bytes in
beats 0 and 1 and the second's in beat 2. Repeat with 0 to 8 idle cycles
between the completions, with a 128-byte request answered as two 64-byte
completions, and with a tag whose residue SRAM entry still holds bytes of
an earlier request.

4.3 C3, the single ID compare of the first ECO
-----------------------------------------------

A completion with IDO that is released by one compare against the posted
head passes a younger posted write whose Requester ID is its own Completer
ID (review finding
R10). The trace, all on one channel, is as follows.

.. table:: C3 trace

   =====  ==================================================================
   step   event
   =====  ==================================================================
   1, 2   posted write P1, one cell, requester A, is received and queued
   3, 4   posted write P2, one cell, requester B, is received and queued
   5, 6   completion C, IDO set, RO clear, Completer ID B, is queued with
          stamp 2
   7      the posted head P1 has ID A, not B, so C issues ahead of P2
   =====  ==================================================================

With ``IDO_RULE=2`` C waits, because its stamp less the posted-issue count
is 2 while P1 has one cell left, and every check passes.

Testbench case (ECO revision): with the fabric credits held at zero, send
on one traffic class a 64-byte write with requester ID A, a 64-byte write
with requester ID B, and a completion with IDO set, RO clear and Completer
ID B, then
release the credits. The cells must leave in the order P1, P2, C. With the
second write's ID changed to A, the ECO revision sends P1, C, P2, because
C may pass only the last posted TLP ahead of it. The base revision sends
P1, P2, C in both cases.

4.4 C4, posted counts narrower than the posted queue
----------------------------------------------------

With counts of one bit, a two-cell write followed by a completion without
RO stamps the completion 2, which equals the posted-issue count 0 modulo 2,
so the completion passes both cells. The run confirms that the stamp
compare holds only while the modulus exceeds the posted cells that a
channel can hold. The design's 8-bit counts exceed the 16 cells of the
cell buffer.

Testbench case: on one channel, keep the posted queue full with 128-byte
writes while completions without RO arrive, until the posted counts have
wrapped twice (more than 512 posted cells). Every completion must leave
after every posted cell that arrived before it.

4.5 C5, a context write that leaves the bypass register stale
--------------------------------------------------------------

This run removes the bypass update on a context write to show the checks
catch review finding R5. Tag T retires with its invalid context in the
bypass register (cycle 5). The new context is written to the SRAM alone
(cycle 6), and the next completion of T takes the bypass register as the
same tag, finds it not valid and is dropped (cycle 8).

Testbench case: write T (``count`` 32), send one 32-byte completion for T,
write T again (``count`` 32, another destination) two cycles after its
beat, and send a 32-byte completion for T one cycle after the write. Both
cells must leave, the second to the new destination, and ``DROP_TAG`` must
stay zero.

5 Decisions
===========

Where the plan left a choice, the models decide as follows. The pipeline
rules that the RTL must follow are marked as such.

.. table:: Decisions

   ====  ==================================================================
   no.   decision
   ====  ==================================================================
   1     The transmit path may write a tag again from the cycle after the
         last beat of the tag's final completion is on ``rx_*``. This is
         the earliest reading of "after the previous request has retired"
         in *Thasos-SEG ports, formats and registers*, section 4.
   2     In the plan model, the same tag means the tag of the completion
         just ahead, in the decode or update stage or, when both are empty,
         in the bypass register. In the RTL it is the tag in the bypass
         register.
   3     (RTL) A context write loads the bypass register with the new
         context, and removes an unpinned buffered residue of its tag.
   4     (RTL) The context word holds a parked bit in its unused bits, set
         by a completion that parks a residue and cleared by the completion
         that merges it and by a context write. A completion at block
         offset 64 merges only when the bit is set, because the first
         completion of a request at offset 64 also takes a residue.
   5     (RTL) A residue is parked as its two beats leave the second
         realigner stage. A park for a tag that the buffer already holds
         replaces that entry. The buffer writes back its lowest unpinned
         dirty entry in each cycle without a residue read.
   6     (RTL) The fixes of sections 4.1 and 4.2 in the forms of
         *Thasos-SEG design specification*, sections 3.2 and 3.6, which
         the RTL model checks.
   7     In the plan model, stalls from the realigner and cell buffer are
         a hold of the FIFO head in any cycle. In the RTL model, the cell
         buffer may hold the second realigner stage in any cycle, and the
         realigner and engine stall behind it.
   8     The ordering arbiter may pick any channel that can issue. Other
         requests travel as posted TLPs with a requester ID.
   9     For the first ECO, the far end lets a completion with IDO pass a
         posted TLP whose Requester ID differs from its Completer ID. The
         issue rule lets it pass only the posted head TLP, which is
         narrower.
   ====  ==================================================================
