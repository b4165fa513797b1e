.. ===========================================================================
.. design_review.rst : review findings of the Thasos-SEG plan
.. ===========================================================================

========================
Thasos-SEG design review
========================

The plan of Thasos-SEG was reviewed against its requirements before any
design work. The review worked concrete cases through the plan step by
step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept.
Every finding was fixed in the plan, and the fixes stand in *Thasos-SEG
design specification* and *Thasos-SEG ports, formats and registers*.

1 Findings
==========

Findings R1 to R18 come from the review of the plan. R19 to R21 come from
the same kind of review of a later change of the architecture, the return
of credits from the receive FIFO, and R22 to R25 from a review of the
changes made while the RTL was written. R26 to R31 come from a second
review of the plan. Each of its cases held for the plan; four were
already removed by later changes and were confirmed by a new test, and
two (R29, R31) changed the RTL. The covering runs are named as the
testbench, the models and the flow call them: a testbench run by its
``+test`` plusarg, the depth runs by ``scripts/depth_sweep.py``, the
Murphi models by ``make model``, and the flow by its stage and
``scripts/check_floorplan.py``. Their results are kept in the run records.
Where no run covers a finding yet, the table says so. The findings are as
follows.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 14 34 9 28 15

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1 crossbar handshake loses a cycle per cell
     - Beat 0 with ``cell_valid`` at cycle t, the registered ``cell_ready``
       at t+1, beats at t+1 to t+4. The next beat 0 appears at t+5 and is
       taken at t+6. Five cycles a cell is 0.8 beat per cycle (230 Gb/s),
       and every plane idles a cycle per cell.
     - serious
     - ``cell_pending`` from the partition. The round for the partition's
       next cell runs in the cycle of beat 3, its connection's fourth beat,
       in which a plane is also free, and ``cell_ready`` rises in the next
       cycle.
     - ``+test=cell_rate`` (back-to-back full cells from one partition and
       from all six, one every four cycles), ``+test=workload``
       (``rx_beats_per_cycle``)
   * - R2 context write-back after the next read loses updates
     - Tags 3 and 4, two-beat completions back to back. The bypass register
       takes {3, 64} at the end of cycle 2 and is overwritten by tag 4
       before it is written back, so tag 3 never retires.
     - serious
     - The new tag is read in its header cycle, and every completion writes
       its updated context through to the SRAM in the next cycle.
     - ``make model`` (pipeline), ``+test=completion`` (alternating tags,
       two-beat and single-beat)
   * - R3 residue reads and writes collide
     - A0 B0 A1 B1, two beats each, 64-byte RCB. A0's residue write of
       macros 0 and 1 lands in the cycle of A1's read, so A1 merges stale
       bytes 32 to 63, or the engine stalls at every tag change.
     - serious
     - A two-entry residue write buffer writes all four macros in one
       cycle, yields to reads and forwards by tag. Only a completion that
       starts at block offset 64 reads the residue.
     - ``make model`` (pipeline), ``+test=completion`` (interleaved 64-byte
       RCB completions A0 B0 A1 B1)
   * - R4 shared realigner and write port without a buffer, paths of
       unequal length
     - A two-beat completion reaches the realigner at cycles 5 and 6 behind
       a two-cycle context read, and a posted write behind it at cycles 5
       to 8. Two beats meet in one cycle with no ready to stop ``rx_*``. An
       unaligned 64-byte write makes three beat slots from two beats.
     - serious
     - One receive FIFO for every class, stalled by the realigner and the
       cell-buffer write port. The context read moves into the decode
       stage, so both paths are equally long.
     - ``+test=completion`` (completions, then unaligned writes),
       ``+test=latency``
   * - R5 bypass register stale on tag reuse
     - Tag 5 retires leaving {5, 0, destination A} in the bypass register,
       and its new context {B, 256} goes to the SRAM. The first completion
       hits the bypass and is sent to A with its count wrapped, or a later
       tag change writes the stale copy over the new context.
     - serious
     - A context write compares its tag with the bypass register and the
       residue write buffer and updates or clears them. A tag retires when
       its count reaches zero.
     - ``make model`` (pipeline), ``+test=completion`` (a tag written
       again straight after its last completion)
   * - R6 line-rate condition wrong
     - Aligned 64-byte writes give 0.5 beat per cycle, and a 256-byte write
       at offset 0x20 gives 0.67, because a cell always takes four output
       beats.
     - moderate
     - Line rate is stated for payload in whole 128-byte-aligned blocks,
       the cell rate is stated otherwise, and the sustained workload uses
       full cells.
     - ``+test=cell_rate`` (64-byte writes, 256-byte writes at offset
       0x20), ``+test=workload`` (full cells)
   * - R7 tag contexts overload the configuration link
     - Six ports at line rate with 256-byte reads need 0.75 two-word
       context writes per cycle against 0.5. Each write also needs a
       context-SRAM cycle that alternating-tag completions already use, and
       ``cfg_*`` has no ready, so writes are lost.
     - serious
     - A tag-context port ``rx_tag_*`` with valid and ready, a four-entry
       write queue, and writes only in free SRAM cycles.
     - ``make model`` (pipeline), ``+test=tag_stress`` (context writes
       against completions on all six ports, with the cycles held by
       ``rx_tag_ready`` reported but not bounded)
   * - R8 configuration responses collide at the top
     - A delayed partition response returns in the same cycle as another
       partition's, and the top only multiplexes them.
     - moderate
     - One access at a time, a fixed partition read latency, a four-packet
       queue with a stated packet spacing and an overflow counter.
     - ``+test=config`` (back-to-back and queued reads, queue overflow,
       unknown targets and ops)
   * - R9 completion channel taken from the context
     - A TC0 write on channel 0, then a TC0 completion whose context named
       channel 2. The completion passes the write.
     - moderate
     - Every TLP's channel comes from its own traffic class.
     - ``+test=ordering`` (a changed TC map on one partition). This rests
       on the testbench, because the ordering model takes each TLP's
       channel as given.
   * - R10 one ID compare passes a younger write of the same ID
     - Posted P1 (ID A), then P2 (ID B), then a completion with ID-based
       ordering and ID B. The compare against P1 releases it past both.
     - moderate
     - Release only when the oldest posted write is the last posted TLP
       ahead of the completion, using a last-cell flag in each descriptor.
     - ``make model`` (``ordering_ido`` passes,
       ``ordering_ido_single_compare`` fails as expected). No testbench
       run yet, because the first ECO and its case are not written.
   * - R11 first ECO over 2% of cells
     - With the requester ID only in the shared header table, four 16-bit
       16:1 selects and compares take about 700 cells against 480.
     - serious
     - Each posted descriptor carries its requester ID, and the head
       descriptor sits in a fixed place.
     - No run yet. The first ECO's count of added cells will cover it.
   * - R12 widest crossbar cut halved in the budget
     - Partitions 0 to 2 sending to planes 3 to 5 and the reverse put
       6 x 322 wires across the centre, with about 280 configuration wires,
       about 75% of an 80 um band's M4 and M6 tracks.
     - serious
     - A bit-sliced crossbar with the fabric pins interleaved by bit, which
       halves the cut, in a band of about 90 um.
     - ``scripts/check_floorplan.py`` (pin sides) and the top's
       global-route overflow and congestion map. The top has no placed run
       yet, so neither has run on it.
   * - R13 flop, area and hold-buffer estimates too low
     - The named structures alone need about 7,000 flops, and about 10,000
       with the rest. 3,600 um2 of cells cannot hold them. About 1,200
       macro inputs would each need some five hold buffers.
     - moderate
     - About 10,000 flops and 5,000 um2, an outline of about 116 x 231 um
       until the first synthesis sets it, and SRAM clocks about 50 ps early.
     - ``make seg_port-synth`` at depth 4 (51,931 cells and 12,495 flops,
       above these estimates too), ``scripts/check_floorplan.py``
       (utilization). The hold-buffer count has no run yet.
   * - R14 a core reset alone breaks the fabric and configuration links
     - A plane holding 5 cells sees its counter reload to 8 and is overrun
       by 5. A cell cut by the reset misframes the plane. A configuration
       data word after the reset is taken as a header.
     - serious
     - Plane counters start at zero and the planes return their credit
       after reset. Controllers, tag ports and planes reset with the
       cluster. ``fab<j>_sop`` and ``cfg_*_sop`` frame cells and packets,
       and each port's first accepting cycle is stated.
     - ``+test=reset`` (each reset alone in mid-traffic, and an access in
       the first accepting cycle)
   * - R15 a queue depth of 2 limits throughput through the credit loop
     - With credits tied to descriptor space, 8 beats per 13-cycle loop
       give 0.62 beat per cycle.
     - serious
     - Credits no longer depend on queue space, and a full queue stalls the
       pipeline. They were first returned at queue entry, and are now
       returned from the receive FIFO (R19).
     - ``scripts/depth_sweep.py`` (``+test=workload`` at
       ``DESCRIPTOR_DEPTH`` 2 and 8)
   * - R16 a malformed split completion overflows the residue
     - A non-final 80-byte completion ends at block offset 80, so bytes 64
       to 79 are lost while the byte counts still agree.
     - moderate
     - Such a completion is dropped and counted.
     - ``+test=errors`` (malformed split completion)
   * - R17 an activity toggle into ``aux_clk`` loses events
     - Two events one core cycle apart cancel unless an aux edge falls
       between them.
     - minor
     - An activity level held for 63 core cycles after the last event,
       more than five aux periods.
     - ``+test=idle``
   * - R18 M6 cannot cross the residue row
     - M6 is horizontal in the kit.
     - minor
     - The datapath crosses the row on M5.
     - ``scripts/check_floorplan.py`` (routing layers) on the placed
       partition
   * - R19 per-class credits cannot fit the receive FIFO (later change)
     - Credits per class, returned at descriptor enqueue, need about 18
       beats across the three classes to cover the loop. With a queue full,
       the controller can have 18 beats in flight against an 8-entry
       receive FIFO, which overflows. This replaces the fix of R15, whose
       depth runs still apply.
     - serious
     - One shared pool of 8 beat credits, returned as each beat leaves the
       receive FIFO, and header credits per class.
     - ``+test=workload``, ``+test=long``, ``scripts/depth_sweep.py``
   * - R20 the first wording of R19 never sends a long TLP
     - "Start a TLP with n beat credits" can never start a 9-beat TLP from a
       pool of 8, so a 512-byte write or a 4 KB write hangs the port; 8-beat
       TLPs back to back get 0.62 beat per cycle.
     - serious
     - A beat credit is checked for every beat, and a controller that
       checks whole TLPs or keeps per-class data counters is excluded by
       stated obligations (*Thasos-SEG ports, formats and
       registers*, section 3.3).
     - ``+test=long`` (TLPs of up to 128 beats, stalled by a plane at
       their start and in their middle)
   * - R21 the credit loop was stated as a single bound
     - A controller that registers the credit pin and its send decision
       reuses a credit after 9 cycles, which gives 8/9 beat per cycle.
     - moderate
     - The loop is split: at most 4 cycles in the partition, at most 8 in
       all (*Thasos-SEG ports, formats and registers*,
       section 3.3).
     - ``+test=workload`` (every controller model reuses a credit 4
       cycles after its return, the worst that is allowed)

   * - R22 context writes starve under a completion stream
     - Interleaved 64-byte completions of three or more tags keep the
       context SRAM busy every cycle, so a queued context write never
       drains and ``rx_tag_ready`` stays low for the whole stream (85
       cycles for a 48-tag park stream).
     - serious
     - The head write turns urgent after 16 ready cycles or while the
       queue is full, and the next header then skips one read.
     - ``+test=tag_stress`` (``tag_write_urgent``), ``make model``
       (``cpl_rtl`` and its urgency mutants)
   * - R23 a merge waits three cycles for the park ahead
     - A 128-byte read answered as two 64-byte completions of one tag: the
       merge waits in decode until the park reaches the buffer, 4 beats in
       7 cycles.
     - moderate
     - The merge claims the entry that the park will fill and follows it
       through the realigner; such pairs now run at about 0.67 beat per
       cycle, limited by the engine.
     - ``+test=completion`` (``merge_behind_park`` and the C2 cases)
   * - R24 the crossbar round runs from the partition pins
     - ``cell_pending`` from partition 0 crosses about 370 um of band,
       a whole round and the select bundle in one cycle, about 570 ps
       over the cycle at global placement.
     - serious
     - The matcher registers ``cell_valid`` and ``cell_pending`` on
       arrival (pending in beat 2) and runs the round from registers.
     - top placement run (*seg_cluster placement and reset budget*);
       ``+test=cell_rate`` for one cell every four cycles
   * - R25 the levels leave reset at different edges
     - Seven reset synchronizers sample an asynchronous release; one can
       release a cycle later, so a controller sending at E3 meets a
       partition still in reset.
     - moderate
     - The release is synchronous to each clock at the cluster's pins and
       timed to every synchronizer (recovery and removal).
     - ``signoff run --early`` (sdc, constrained) at both levels; top
       placement (reset into ``u_port_5``)

   * - R26 dropped completions keep their credits
     - In the plan, credits return when a descriptor is queued or a
       residue is parked. A completion dropped for an invalid tag or a
       bad ending does neither, so nine 64-byte drops use up 18 beats of
       credit for good, and every later read times out.
     - serious
     - Already removed by R19: every credit returns as its beat leaves the
       receive FIFO, dropped or not, and the second ECO's drop follows the
       same rule (*Thasos-SEG ports, formats and registers*, section 5.4).
     - ``+test=backpressure`` (``drop_credit_return``, 24 drops against a
       pool of 8 beats)
   * - R27 a reused tag's new context reaches a waiting completion
     - Tag 7's last completion waits in the receive FIFO behind a plane
       stall while the transmit path, which has seen the request finish,
       writes tag 7 for another destination. The old completion then
       reads the new context.
     - serious
     - Already removed by the context write fence (C1 of the protocol
       models): a write waits for every TLP that arrived before it to
       leave decode, so the order is fixed by arrival, and the interface
       allows the rewrite once the last completion has been sent.
     - ``+test=backpressure`` (``tag_reuse_stalled``), ``make model``
       (``cpl_rtl``)
   * - R28 separate class credits overrun shared storage
     - With 14 beats of posted and 14 of completion credit over one
       18-beat store, a stalled fabric lets 28 beats in, and a 9 and 9
       split runs either class alone at 0.64 beat per cycle.
     - serious
     - Already removed by R19 to R21: one pool of 8 beat credits for all
       classes over the 8-entry FIFO, with a credit loop of at most 8
       cycles.
     - ``+test=backpressure`` (``mixed_stall``, ``mixed_rate``) and the
       beats-in-flight check of every run
   * - R29 the ID-ordering ECO compares the wrong ID
     - A device writes a buffer with Requester ID 0x0500 and then answers
       the CPU's status read with an IDO completion, Requester ID 0x0000,
       Completer ID 0x0500. Compared by requester ID the completion passes
       the write, and the CPU reads stale data.
     - serious
     - The compare is the completion's Completer ID against the posted
       write's Requester ID, and the base revision's completion descriptor
       carries the Completer ID from the completion's header, so the ECO
       changes only the issue decision.
     - not built in the base revision; test plan cases E1 to E3 of
       *Thasos-SEG verification*, ``make model`` (``ordering_ido``)
   * - R30 stale tag valid bits after a core reset
     - The plan keeps each tag's valid bit in the context SRAM, which reset
       does not clear. A completion for a read outstanding over a core
       reset, or for a tag never written after power-up, finds a stale
       valid context and makes a cell.
     - serious
     - Already removed in the specification: the valid bits are flops
       beside the SRAM, cleared by the core reset, so such a completion is
       dropped and counted in ``DROP_TAG``.
     - ``+test=reset +seed=2`` (tag 9 outstanding over the reset, answered
       at the first accepting cycle)
   * - R31 relaxed-ordering completions starve a posted write
     - A posted write heads channel 0's posted queue while a congested
       fabric leaves a stream of RO completions always waiting. The
       completion head may always issue, so the write never does.
     - serious
     - When both heads of a channel may issue, the channel takes them in
       turn, and the stamp counts as reached by the sign of the posted
       count less the stamp, because a younger posted cell can now pass.
     - ``+test=backpressure`` (``posted_behind_ro``), the posted head
       check of every run, ``make model`` (``ordering``,
       ``ordering_no_turn``)

The same review found no fault in the RTL for its other cases, each of
which was worked through the RTL cycle by cycle and run in scratch tests
of the ingress, the egress and the top: a header held by the context write
fence makes no read, so it cannot deadlock; the fence cannot release early
on immediate tag reuse after a merge; a residue read always has a reserved
entry; a dropped split completion restores its context before a same-tag
completion leaves decode; idle is entered only while the core is quiet
and is left when the idle level falls; the rotating pointers move only on
an accepted grant. The bench keeps the fence wait (``fence_drain``), tag
reuse after a merge and residue reads (the C2 and C5 cases of
``+test=completion``), idle entry (``+test=idle``) and the pointer rule
(``+test=cell_rate``), and the split drop followed
by a same-tag merge (``+test=errors``).

The two faults that the protocol models found in the completion engine,
C1 and C2, are kept with their traces in *Thasos-SEG protocol models*,
section 4, and their fixes in *Thasos-SEG design specification*, section
3.6. The changes made while the RTL was written (decode ahead of the
receive FIFO with 442-bit entries, the context write fence, the residue
wait, the ten-slice crossbar and the round in beat 3) had the same kind of
review, whose findings are R22 to R25.
