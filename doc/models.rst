.. ===========================================================================
.. models.rst : Murphi models of ordering and the completion pipeline
.. ===========================================================================

===========================
Thasos-SEG protocol models
===========================

Two protocols of the partition are model-checked in Murphi before their
RTL is final. The ordering model covers the issue rules of the channel
queues in *Thasos-SEG ports, formats and registers*, section 6, with the
ID-based ordering of the first ECO. The pipeline model follows the
completion engine of *Thasos-SEG design specification*, section 3.6, cycle
by cycle with its context SRAM, bypass register, residue SRAMs, residue
write buffer and context write queue. Both models are at the smallest size
at which requests collide. Each model is checked with the rumur checker,
and ``make model`` runs every check (outside CI).

The pipeline model found two faults in the plan. A context write can
overtake an older completion of its tag, and a completion of the same tag
as the one before it can miss its parked residue. The models carry the
fixed rules, which pass. The base ordering rules and the ID-based ordering
rule of the first ECO pass, and the single ID compare of review finding R10
fails as expected.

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
``make model`` with rumur 2025.02.02 on 2 threads, which took 6 min 6 s
in all, with compilation and the mutants of the next table. A run that
stops at a counterexample has no state count.

.. table:: Model runs

   ==============================  ===============================  ============================================  =========  ======
   run                             settings                         result                                        states     time
   ==============================  ===============================  ============================================  =========  ======
   ordering                        base revision, 6 TLPs            pass                                          614,248    32 s
   ordering_ido                    ``IDO_RULE=2``, 4 TLPs           pass                                          271,505    10 s
   ordering_ido_single_compare     ``IDO_RULE=1``, 4 TLPs           fails: completion passes an earlier posted               0 s
                                                                    TLP (C3)
   ordering_narrow_count           ``COUNT_MOD=2``                  fails: completion passes an earlier posted               0 s
                                                                    TLP (C4)
   cpl_pipeline                    fixed rules                      pass                                          289,478    101 s
   cpl_pipeline_no_fence           ``WRITE_FENCE=false``            fails: completion used another request's                 1 s
                                                                    context (C1)
   cpl_pipeline_same_tag_residue   ``RESIDUE_READ_ALWAYS=false``    fails: no residue source for a merging                   2 s
                                                                    completion (C2)
   cpl_pipeline_stale_bypass       ``WRITE_UPDATES_BYPASS=false``   fails: completion of an open request                     5 s
                                                                    dropped (C5)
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
   cpl_count_kept                   remaining count not reduced                  remaining byte count wrong
   cpl_no_park                      residue never parked                         residue merge decision wrong
   cpl_early_retire                 tag retires one beat early                   tag retired before its last completion
   cpl_late_retire                  tag retires one beat late                    tag not retired by its last completion
   cpl_no_write_through             context not written through (R2)             bypass register matches the context SRAM
   cpl_no_forward                   write buffer does not forward                cell carries stale residue
   cpl_previous_tag                 every header treated as the same tag         bypass register holds another tag
   cpl_queue_stuck                  context write queue never drains             deadlock
   cpl_fifo_credit                  one beat sent beyond the credits             receive FIFO overflow
   ===============================  ===========================================  ==========================================

Four checks are not seen to fail. The far end's "cell not expected"
assertions are reached only through a duplicate, which the lost-or-
duplicated invariant catches first. The residue write buffer cannot
overflow at two tags (section 3.3). The two liveness properties are
shadowed by rumur's deadlock check, which trips first in both stuck
mutants.

Each model also carries cover points for the cases it is meant to reach (a
completion that passes a posted cell, a count that wraps, a full queue, a
header that waits for the context SRAM or for an older context write, a
tag written again while its last completion is in the pipeline, a residue
forwarded from the buffer or read from the SRAM). A cover point that is
never reached fails the run, and every one of them is reached in the
passing runs.

2 Ordering model
================

2.1 What is modelled
--------------------

TLPs arrive one at a time and pass through one segmenter, which puts one
cell per step into its channel's posted or completion queue. A full queue
stalls the segmenter and every TLP behind it, whatever its channel. Posted
writes have one or two cells and a requester ID. Completions have one cell,
relaxed ordering (RO) on or off, and, in the ECO runs, ID-based ordering
(IDO) on or off and a requester ID. Each channel keeps a posted-enqueue
count and a posted-issue count, and stamps each completion with the
enqueue count. The issue rule of each channel is that of *Thasos-SEG
ports, formats and registers*, section 6, and the arbiter may pick any
channel that can issue, which includes every round-robin order.

The constant ``IDO_RULE`` selects the issue rule of a completion with IDO
set. The rules are as follows.

.. table:: ID-based ordering rules

   ========  ==================================================================
   IDO_RULE  a head completion with IDO and without RO may also issue when
   ========  ==================================================================
   0         never (base revision)
   1         the posted head has another requester ID (single compare)
   2         the posted head has another requester ID, and the stamp less the
             posted-issue count is no more than the cells left in the posted
             head TLP (the first ECO)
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
   posted count modulus        4           256
   TLPs per run                6 (4 ECO)   unbounded
   cells per posted TLP        1 or 2      up to 32
   requester IDs               2           65,536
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
and, in the ECO runs, no IDO with a different requester ID. The last-cell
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

3 Completion pipeline model
===========================

3.1 What is modelled
--------------------

One rule is one clock cycle. In each cycle the controller may send one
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
modelled. At two tags the residue write buffer never holds two entries,
so its second entry is not exercised. A run with three tags was stopped
after 75 s with its state queue still growing, and is not part of
``make model``.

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
buffer together always hold the residue.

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
head passes a younger posted write of its own requester ID (review finding
R10). The trace, all on one channel, is as follows.

.. table:: C3 trace

   =====  ==================================================================
   step   event
   =====  ==================================================================
   1, 2   posted write P1, one cell, requester A, is received and queued
   3, 4   posted write P2, one cell, requester B, is received and queued
   5, 6   completion C, IDO set, RO clear, requester B, is queued with
          stamp 2
   7      the posted head P1 has ID A, not B, so C issues ahead of P2
   =====  ==================================================================

With ``IDO_RULE=2`` C waits, because its stamp less the posted-issue count
is 2 while P1 has one cell left, and every check passes.

Testbench case (ECO revision): with the fabric credits held at zero, send
on one traffic class a 64-byte write with requester ID A, a 64-byte write
with requester ID B, and a completion with IDO set, RO clear and ID B, then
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
   2     The same tag means the tag of the completion just ahead, in the
         decode or update stage or, when both are empty, in the bypass
         register.
   3     (RTL) A context write that matches the bypass register updates it
         with the new context, and removes a buffered residue of its tag.
   4     (RTL) The context word holds a parked bit in its unused bits, set
         by a completion that parks a residue and cleared by the completion
         that merges it and by a context write. A completion at block offset 64 merges only
         when the bit is set, because the first completion of a request at
         offset 64 also reads the residue SRAMs.
   5     (RTL) A residue is parked when the completion's last beat is in
         the update stage. A park for a tag that the buffer already holds
         replaces that entry, so the buffer holds one entry per tag. The
         buffer writes its oldest entry in each cycle without a residue
         read.
   6     (RTL) The write fence of section 4.1 and the residue read of
         section 4.2, in the forms of *Thasos-SEG design specification*,
         sections 3.2 and 3.6.
   7     Stalls from the realigner and cell buffer are modelled as a hold
         of the FIFO head in any cycle.
   8     The ordering arbiter may pick any channel that can issue. Other
         requests travel as posted TLPs with a requester ID.
   9     For the first ECO, the far end lets a completion with IDO pass a
         posted TLP of another requester ID. The issue rule lets it pass
         only the posted head TLP, which is narrower.
   ====  ==================================================================
