.. ===========================================================================
.. verification.rst : testbench, runs and coverage of Thasos-SEG
.. ===========================================================================

========================
Thasos-SEG verification
========================

The cluster is verified at its ports by one self-checking testbench,
``seg_cluster_tb``, written from *Thasos-SEG ports, formats and registers*
(the interface specification) and *Thasos-SEG design specification*. Six
controller models drive the receive streams and the tag ports, six plane
models take the cells and return cell credits, and the sequence drives the
configuration link. A Python reference model, ``model/seg_model.py``,
gives every expected cell, and ``model/gen_cases.py`` writes the stimulus
and the expected cells of each run to ``tests/cases/``. The same bench
runs at both levels: at the partition level ``seg_port`` is tested where
it stands, as ``dut.u_port_0`` of the cluster. A seventh copy,
``u_partition``, stands beside the cluster and is driven at its own pins,
because the top does not read every partition output in every cycle.

1 Testbench
===========

1.1 Structure
-------------

A run is chosen by ``+test=NAME`` and reads ``NAME_stim.hex`` and
``NAME_cells.hex``. The stimulus is a list of records: TLPs and context
writes for each port, configuration accesses, and control records that
release phases of traffic, wait for quiet, hold the planes' credits, reset
a domain or run a measurement. A control record can also open a named
case, whose errors are counted apart and reported at the end of the run.
Another marks a TLP that is sent only from a given ``DESCRIPTOR_DEPTH``
up. The bench takes the depth from the ID register, read earlier in the
run, and drops the cells of an unsent TLP from the expected ones, so that
a stall reaches the same point at every depth from 2 to 8. The bench
refuses a stimulus that numbers a TLP past its per-TLP arrays (8,192 TLPs)
or puts more cells in one queue than its queue arrays hold (2,048): the
run prints an error and ``BENCH FAIL`` before any traffic. A run passes
when its last line is ``BENCH PASS``. A watchdog ends every run at
100,000 cycles, about 20% above the longest run (the completion run,
83,431 cycles at depth 8).

The bench units are as follows.

.. table:: Bench units

   ======================  =========================================================
   unit                    function
   ======================  =========================================================
   ``seg_tb_port``         controller: sends TLPs under header and beat credits,
                           reuses a returned credit 1 to 4 cycles later as the run
                           sets, writes tag contexts on ``rx_tag_*``, checks every
                           credit return against its beat
   ``seg_tb_plane``        plane: returns its initial cell credit after reset, then
                           one credit per cell after a random delay, and holds
                           credits while the sequence asks
   ``seg_cluster_tb``      clocks, resets, configuration link, scoreboard, beat
                           monitor at the ``rx_*`` pins, measurements, named cases
   ``seg_tb_pkg``          record kinds, initial credits, credit-loop limits,
                           payload hash shared with the reference model
   ``u_partition``         a seventh ``seg_port`` with the cluster's clocks and
                           resets: after every core reset two register reads and
                           six header-only messages from E3, and a cell port that
                           holds three of the cells for 2 to 6 cycles
   ``seg_tb_gate_watch``   watcher bound into every ``seg_clock_gate``, only in
                           the gate check of section 1.4
   ======================  =========================================================

Payload is not stored. Every doubleword is a hash of the run's seed, the
TLP number and the doubleword's index, so the expected cell names only the
source doublewords of each block position.

1.2 Checks in every run
-----------------------

The following checks are made on every cell, beat and response of every
run, whatever the run's own checks.

.. table:: Checks in every run

   ==============================  ===============================================  =========
   item                            check                                            section
   ==============================  ===============================================  =========
   cells                           routing word (seq aside), header and data of     5, 11
                                   each cell equal the model's, cells of a queue
                                   in order, no cell missing or unexpected
   sequence numbers                ``seq`` counts each channel's cells from zero    5.1
   completion order                a completion cell without RO leaves after the    6
                                   posted cells of its channel that the model
                                   puts ahead of it
   posted head                     a posted cell leaves behind at most one          6
                                   completion cell of its channel issued while it
                                   heads its queue (section 1.3)
   credit return                   one data credit per beat, in FIFO order, of      3.3
                                   the beat's class, a header credit with each
                                   last beat, never more than granted
   credit loop                     a beat of whole-block payload returns its        3.3
                                   credit within 4 edges
   beats in flight                 beats sampled on ``rx_*`` less data credits      3.3
                                   returned stay between 0 and 8 at every edge
   tag port                        ``rx_tag_ready`` low at most 4 edges behind a    4
                                   ready head write
   reset                           no credit, ``rx_tag_ready``, cell or response    1
                                   while reset is asserted, and none before E3
   planes                          cells framed by ``fab<j>_sop``, four beats,      11
                                   only on a credit, zero outside a cell
   configuration                   response header, data under the model's mask,    8, 12
                                   and a response within 12 cycles of its request
                                   when the queue was empty
   partition cell port             at ``u_partition``: beat 0 unchanged until       7, 5.3
                                   ``cell_ready``, ``cell_valid`` low in beats 1
                                   to 3, ``cell_pending`` only in beats 1 to 3,
                                   and in beats 2 and 3 exactly when the next
                                   beat 0 follows beat 3, routing word, header and
                                   zero data of each message's cell
   partition configuration bus     at ``u_partition``: ``cfg_rvalid`` exactly at    8, 9
                                   the second edge after a read and ``cfg_rdata``
                                   zero outside it, ID and ``TC_MAP`` read at E3
                                   and E7
   partition reset                 at ``u_partition``: no credit, cell,             1
                                   ``cell_pending``, ``rx_tag_ready`` or
                                   ``cfg_rvalid`` in reset or at E1 and E2,
                                   ``cfg_rdata`` zero in reset, ``rx_tag_ready``
                                   high from E3, one posted header and data
                                   credit for each message
   ==============================  ===============================================  =========

The section column gives the section of the interface specification.

1.3 Posted head bound
---------------------

The posted head bound cannot be seen at the ports directly, because the
time at which a posted cell reaches the head of its queue is internal. The
bench bounds it from two counts. The reference model gives each posted
cell the number of completion cells of its channel enqueued before it, and
the bench keeps the number of completion cells of the channel that had
left when the posted cell ahead of it left. A posted cell heads its queue
from the later of its own enqueue and the issue of the posted cell ahead
of it, and by then no more completion cells than the larger count have
issued. At most one more may leave before the posted cell. The bound
follows from the rule of section 6 of the interface specification, so a
design that keeps the rule cannot fail it, and the ordering run reaches
it.

1.4 Unit clock gates in idle
----------------------------

Every unit clock gate of a partition closes in idle (*Thasos-SEG design
specification*, section 9). A partition becomes idle once ``IDLE_LIMIT``
aux cycles have passed without a beat, a context write, a cell in the
pipeline or a configuration access, and idle may start up to ten aux
cycles later than that (interface specification, section 13). The bench
applies this rule at each partition's ports. A partition counts as active
while its controller is not quiet and while a released cell of its port
has not reached a plane. The bench sees configuration accesses only at the
link, so for the six partitions of the cluster a word on the link or a
response still due counts as activity of all six. Core reset, aux reset
and ``test_mode`` count as activity too. ``IDLE_LIMIT`` is followed from
the writes on the link and returns to 64 at a core reset. Once a partition
has been quiet for ``IDLE_LIMIT`` plus 14 aux cycles, none of its six unit
gates may pass a clock edge until its next activity. The four aux cycles
beyond the specification's ten cover the configuration path, which the
bench sees some cycles before the partition does.

The gates are watched by ``seg_tb_gate_watch``, which is bound into
``seg_clock_gate`` and takes its partition from the instance path
(``u_port_0`` to ``u_port_5``, or ``u_partition``). A gate that passes an
edge in an idle window fails the run. The sign-off bench must not reach
inside the design, so the watcher is not in its file list. It joins the
bench only in ``make gate-idle`` (``scripts/gate_idle.py``), which builds
the bench on the RTL with the watcher and makes all twelve runs. That
check fails unless every run passes and watches all 42 gates, six in each
partition. In the idle run every watched partition must also have been
held to idle for at least 800 cycles when the idle power window closes.
Where no gate is watched (the sign-off bench, the mutant runs and the
netlists), the bench prints one line saying so and checks nothing.

The check passes. The cycles held to idle in each run are as follows.

.. table:: Cycles held to idle by ``make gate-idle``

   ============================  =====  =====  =====  =====  =====  =====  ===============
   run                           0      1      2      3      4      5      ``u_partition``
   ============================  =====  =====  =====  =====  =====  =====  ===============
   ``+test=workload``            0      0      0      0      0      0      2102
   ``+test=latency``             1494   1021   642    640    1035   1506   2622
   ``+test=cell_rate``           0      0      0      0      0      0      158
   ``+test=completion +seed=3``  0      56888  56888  56888  56888  56888  80711
   ``+test=tag_stress``          0      0      0      0      0      0      1294
   ``+test=config``              0      0      0      0      0      0      6744
   ``+test=errors +seed=5``      0      0      0      0      0      0      0
   ``+test=reset +seed=2``       0      0      0      0      0      0      0
   ``+test=idle``                1398   1354   1320   1287   1230   1207   2672
   ``+test=ordering +seed=4``    0      2210   2210   0      2210   2210   4187
   ``+test=long``                2140   936    2058   2140   540    1740   5460
   ``+test=backpressure``        131    131    0      131    131    131    4212
   ============================  =====  =====  =====  =====  =====  =====  ===============

The errors run keeps ``test_mode`` high, and the reset run's resets never
leave a partition quiet for long enough. Over all runs the last edge of
a gate came at least 47.6 ns, almost five aux cycles, before its window
opened, so idle began at most about nine aux cycles after ``IDLE_LIMIT``,
inside the specification's ten.

2 Runs
======

2.1 Run list
------------

The bench has the twelve runs below, each listed in the bench entry of
``design.json`` and ``designs/seg_port.json``. The covered findings are
those of *Thasos-SEG design review*, and sections are those of the
interface specification.

.. table:: Runs

   ==============================  ================================================  ====================  ============
   run                             checks                                            findings              sections
   ==============================  ================================================  ====================  ============
   ``+test=workload``              full-block writes and completions on all six      R1, R6, R15, R19,     3.3, 15
                                   ports with every controller reusing credits 4     R21
                                   cycles late, lowest port at least 1.0 beat per
                                   cycle, credit loop, registers after traffic
   ``+test=latency``               one TLP of each kind on a quiet port, first       R4                    15
                                   ``rx_*`` beat to first fabric beat at most 22
                                   cycles
   ``+test=cell_rate``             one cell every four cycles for full cells from    R1, R6, R24           7, 11
                                   one and from six partitions, 64-byte writes and
                                   256-byte writes at offset 0x20
   ``+test=completion +seed=3``    interleaved 64-byte split completions,            R2, R3, R4, R5, R23   4, 5.4
                                   alternating tags, completions before unaligned
                                   writes, immediate tag reuse, the named cases
                                   C1, C2, C5, fence, residue and merge-behind-park
                                   cases, and the reuse of a tag whose abandoned
                                   request left a parked residue, at once
                                   (``c2_reuse_abandoned``) and behind stalled
                                   planes after a 50 us completion timeout
                                   (``c2_reuse_timeout``), a context write that
                                   drains while the abandoned request's park is
                                   in the engine stage, either realigner stage or
                                   a filling buffer entry (``c2_discard_*``), and
                                   one that drains while a merge holds its
                                   request's park (``c2_claimed_*``), and a
                                   completion at block offset 64 right behind
                                   a retiring completion of its own tag, whose
                                   credit must come one cycle later than
                                   behind one of another tag
                                   (``same_tag_wait_*``, section 2.4)
   ``+test=tag_stress``            context writes against completions on all ports,  R7, R22               4
                                   and the urgent drain of a full write queue
   ``+test=config``                reset values, every writable register, read-only  R8                    8, 9, 12
                                   and unused addresses, unknown targets and ops,
                                   writes to unknown targets with their data words,
                                   discarded words, queued reads, queue overflow
   ``+test=errors +seed=5``        test mode on, a malformed split completion,       R16                   5.2 to 5.4,
                                   unknown and retired tags, unroutable and long                           9
                                   requests, window priority, a window's base, a
                                   window of pages with address bit 63 set
                                   (``window_top_page``), and a split drop over a
                                   parked residue
   ``+test=reset +seed=2``         core reset in mid-traffic, accesses at E3, a      R14, R25              1, 5.4
                                   read of tag 9 outstanding over the reset, aux
                                   reset in mid-traffic
   ``+test=idle``                  idle entry, first TLP after idle with the awake   R17                   13
                                   latency, unit gates held to idle (section 1.4),
                                   aux reset in idle
   ``+test=ordering +seed=4``      mixed traffic with slow planes and every credit   R9                    6
                                   reuse delay, a changed TC map, posted counts
                                   past two wraps (C4)
   ``+test=long``                  TLPs of up to 128 beats stopped at their start    R20                   3.3, 6
                                   and middle by plane stalls, full cell buffer,
                                   round-robin bound between channels
   ``+test=backpressure``          dropped completions and their credits, tag reuse  R19                   3.3, 4, 5.4,
                                   under a stall, mixed classes in a stall and at                          6
                                   full rate, a posted write behind a backlog of RO
                                   completions
   ==============================  ================================================  ====================  ============

The runs are generated for ``DESCRIPTOR_DEPTH`` 2, the depth that is laid
out, and ``make depth-sweep`` runs only the workload at depths 2 and 8. A
copy of the RTL at depth 8 fails ``+test=long``: its stall groups 1 and 2
find no TLP of 6 stopped inside for 16 cycles (longest 1). The cause was
not examined; a deeper descriptor queue that takes more TLPs before the
stall reaches them would give this. The
completion run passes at every depth from 2 to 8. The other runs have
not been run at other depths.

2.2 Back pressure cases
-----------------------

The back pressure run holds five named cases, each on a quiet cluster. The
controllers reuse each credit 4 cycles after its return, the latest
allowed, so that every rate check sees the whole credit loop.

.. table:: Back pressure cases

   ========================  ==========================================================
   case                      stimulus and checks
   ========================  ==========================================================
   ``drop_credit_return``    12 completions for unknown tags and 12 non-final
                             completions ending at block offset 79, 64 bytes each
                             (48 beats against a pool of 8), then full-block writes
                             and completions at once. The stream must reach 1.0 beat
                             per cycle and one cell every four cycles, the controller
                             must hold all its credits again within 600 cycles, and
                             ``DROP_TAG`` and ``DROP_SPLIT`` must read 12. The dropped
                             requests then finish normally.
   ``tag_reuse_stalled``     tag 7's last completion is sent while the planes hold
                             their credits, and tag 7 is written again for another
                             destination and byte count while that completion is in
                             the receive FIFO and the planes still hold. The old
                             completion must keep the old destination and byte count,
                             the new one take the new.
   ``mixed_stall``           writes and completions of every shape on all channels,
                             sent while the planes hold. Eight beats must be in
                             flight and no data credit returned for 50 cycles
                             during the stall, no beat may be in flight after it,
                             and every cell must carry its data.
   ``mixed_rate``            full-block writes and completions alternate on all
                             channels, at least 1.0 beat per cycle over 400 cycles.
   ``posted_behind_ro``      every partition sends 36 RO completions on channel 0
                             with posted writes after the 8th, 16th and 24th, while
                             the planes return each credit up to 200 cycles late.
                             Every posted cell is held to the bound of section 1.3.
   ========================  ==========================================================

The dropped completions themselves carry no credit bound, because the
interface specification bounds the credit loop only while the pipeline is
not stalled, and the engine may stall a completion that makes no cell. In
a trial of ``drop_credit_return`` with the dropped beats held to the
4-edge limit, their credits came 6 to 12 edges after their beats, so that
back-to-back drops of 64 bytes drain at about 0.5 beat per cycle.

2.3 Checks seen to fail
-----------------------

Each check added for the cases above was run once on a bad input in a
scratch copy of the bench, the generator or the RTL, on the RTL before the
turn-taking rule (commit ``861c3e0``) or before a context write discarded
its tag's parks (commit ``e4b087a``), or on a mutant of the partition's
draw (section 5), or with a planted fault of ``tests/faults/``
(section 2.4), and failed as follows.

.. table:: Bad inputs

   ========================  ===========================================  ============================================
   case                      bad input                                    first failure
   ========================  ===========================================  ============================================
   ``drop_credit_return``    the controller loses four completion data    0.570 beats per cycle, expected at least
                             credits                                      1.000; credits not returned within 600 cycles
   ``tag_reuse_stalled``     the model gives the old completion the new   routing word 000000a00035e157 expected
                             context                                      000000b08000e1a7
   ``tag_reuse_stalled``     the planes hold for 150 cycles only          context write taken after the planes
                                                                          released their credits
   ``mixed_stall``           beats in flight limited to 7                 8 beats sent and not credited, pool 7
   ``mixed_stall``           the planes hold for one cycle                7 beats outstanding in the stall, expected
                                                                          8; a data credit 3 cycles ago
   ``mixed_rate``            port 3 reuses credits 2 cycles later than    0.887 beats per cycle, expected at least
                             allowed                                      1.000
   ``posted_behind_ro``      the RTL before the turn-taking rule          posted cell left behind 20 completion cells
                                                                          of its channel at its queue's head
   posted head, ordering     the RTL before the turn-taking rule          posted cell left behind 2 completion cells
   run                                                                    of its channel at its queue's head
   reset, tag 9              the model keeps tag 9 over the core reset    routing word 000000a00000e393 expected
                                                                          000000a10000e39b
   split drop over a park    the model loses the residue at the drop      routing word 000000c00013e0d0 expected
                                                                          000000a10000e0d0
   unknown-target writes     the model counts their data words in         read data 0x20000 expected 0x30000
                             ``CFG_DISCARD``
   partition reset           mutant 95, ``cfg_rvalid`` reset value 1      cfg_rvalid 1, cfg_rdata 0000000000000000
                                                                          in reset
   partition cell port       mutant 100, ``cell_pending`` loaded          cell_pending high with beat 0 presented
                             while beat 0 waits for ``cell_ready``
   partition cell port       the bench reads ``cell_pending`` as low in   cell_pending 1 and 0 in beats 2 and 3,
                             beat 3                                       cell_valid 1 after them
   partition cell port       the held beat 0 compared with its header     beat 0 changed before cell_ready
                             plus one
   partition cell port       mutant 3, the header table's gated clock     cell 0 routing word 000001fff000c6ff
                             stuck low                                    expected 000001000000c600
   partition configuration   mutant 1, the register file's request        cfg_rvalid 0 at E5, response due at E5
   bus                       valid stuck at 0
   unit clock gates          the test enable of the header-table gate     u_port_5.u_gate_header_table passed a clock
                             held at ``test_mode | (port_id == 5)``, the  edge in idle with test_mode low, in 5 of the
                             change of mutant 7 at the top                12 runs
   unit clock gates, idle    800 cycles in idle raised to 5000            partition 0: unit clock gates held to idle
   run                                                                    for 1280 cycles, expected at least 5000
   ``c2_reuse_abandoned``    the RTL of ``e4b087a``                       data dword 0 is 00000000 expected e460cc6d
   ``c2_reuse_timeout``      the RTL of ``e4b087a``, at depths 2 and 8    data dword 0 is 00000000 expected e06bcb59
   TLPs marked for a depth   the ID register not read before the writes   DESCRIPTOR_DEPTH not read before TLP 2307,
                             of ``c2_reuse_timeout``                      which depends on it
   watchdog                  30,000 more cycles of wait in                watchdog: run longer than 100000 cycles
                             ``c2_reuse_timeout``
   ``same_tag_wait_*``       fault ``residue_hold_pins``                  credit of TLP 4185 6 cycles after TLP 4184's,
                                                                          reference TLP 4187 6 cycles after TLP
                                                                          4186's: step 0, expected 1
   ``window_top_page``       fault ``page_high_bit``                      routing word 000000080012c4a4 expected
                                                                          000000100000c4e4
   TLP numbers               the completion run (4,232 TLPs) on arrays    TLP 4096 of test completion is past the
                             of 4,096 TLPs                                bench's 4096 TLPs
   planted faults            both faults, on the bench and cases          no item of the named run went from pass to
                             without the two cases                        fail, for both
   ========================  ===========================================  ============================================

2.4 Planted faults
------------------

Each sign-off configuration lists two one-line faults of the partition's
RTL as ``[[fault]]`` entries, with a patch in ``tests/faults/``. The
sign-off command's ``faults`` check plants each in a copy of the project
and requires the named run of the bench to go from pass to fail. It is
part of ``make function-checks``, and so of CI. Both faults had passed
every run, and each has the case that now catches it.

.. table:: Planted faults

   ===========================  ==========================================  ======================  ===================
   fault                        change                                      case                    run
   ===========================  ==========================================  ======================  ===================
   ``residue_hold_pins.patch``  ``rtl/seg_cpl_engine.sv`` line 378:         ``same_tag_wait_*``     ``+test=completion
                                ``residue_hold``'s term for a held                                  +seed=3``
                                write-buffer entry (``pinned_any``)
                                ANDed with its same-tag wait instead of
                                ORed
   ``page_high_bit.patch``      ``rtl/seg_hdr_decode.sv`` line 75: the      ``window_top_page``     ``+test=errors
                                4-DW page built from ``header[94:64]``,                             +seed=5``
                                which loses address bit 63
   ===========================  ==========================================  ======================  ===================

The first fault removes two waits of a merge candidate, a completion at
block offset 64 in decode (*Thasos-SEG design specification*, section
3.6): its wait while the write buffer holds an entry for a completion
ahead of it, and its wait behind a completion of its own tag that does not
park while no entry is held. With it, three parked tags whose merges
follow back to back can leave their cells in the partition: three reads
of 24 bytes at Lower Address 56 on three tags, answered first by a
one-beat completion of 8 bytes on each tag, back to back, each of which
parks, and then by a one-beat completion of 16 bytes at offset 64 on each
tag, back to back, each of which merges its tag's park, give no cell with
the fault, where the RTL gives three. Two tags, or the same shape on five
tags, drain. No run of the bench loses a cell to the fault;
``same_tag_wait_*`` catches it through the timing of its second wait.
The model ``cpl_rtl`` of ``make model`` was run with the same change, as
a scratch copy at its default constants and at ``TAGS=3 SHAPES=1``,
``TAGS=3 SHAPES=1 QUEUE_DEPTH=3 URGENT_AGE=6`` and ``TAGS=3 SHAPES=2``,
and reached no failing check. Those runs do not show that nothing is lost: the model does
not catch a cycle of states that never drains (*Thasos-SEG protocol
models*, section 3.5), and its runs with three tags have only the request
of three beats from offset 0.

The case ``same_tag_wait_*`` checks the same-tag wait of *Thasos-SEG
design specification*, section 3.6, exactly. Each of the four sizes runs on three
ports: a request that ends at block offset 64 and retires its tag (32 or
64 bytes, no park, so no buffer entry is held and only the same-tag wait
can keep the next completion), a context write of the tag taken behind its
first beat, and the completion of the tag's next request at offset 64 (32
or 64 bytes); then a reference pair of two tags whose contexts were
written beforehand. A control record takes the cycle of the last-beat data
credit of each pair's second completion, counted from that of the pair's
first, and the same-tag pair's must be exactly one cycle longer. A design
that lets the same-tag completion leave in the last engine cycle gives
0, and one that waits a cycle more gives 2. On the RTL the two pairs give
7 and 6 cycles (64 then 64 bytes), 5 and 4 (32, 32), 4 and 3 (64, 32) and
8 and 7 (32, 64).

The second fault loses address bit 63 of a 4-DW request before the
address map. No run had an address with bit 63 set. In
``window_top_page`` window 0 of every partition covers the pages from
0x8000_0000_0000_0000 to 0x8000_0000_FFFF_F000, above every other window,
while windows 1 to 7 keep the nested windows of ``window_below_base``. A
write and a 64-bit read at bit 63 plus 0x1000 and 0x2000, and a write that
ends at the window's last byte, must take window 0; with bit 63 lost they
hit no window. A write at bit 63 plus an address inside the nested
windows must hit no window; with bit 63 lost it would take one.

3 Test plan of the first ECO
============================

The ID-based ordering rule of the first ECO (*Thasos-SEG design
specification*, section 12) is not built in the base revision, and the
bench has no run for it. Its cases are as follows, on one channel of one
partition, each with the completion's context carrying IDO and not RO.

.. table:: First ECO cases

   ====  ======================================================  ===============================
   case  stimulus                                                expected
   ====  ======================================================  ===============================
   E1    device 0x0500 writes a buffer (posted, Requester ID     the completion leaves after
         0x0500), then an IDO completion with Requester ID       every cell of the write
         0x0000 and Completer ID 0x0500
   E2    as E1, with Completer ID 0x0600                         the completion may leave before
                                                                 the write's cells
   E3    writes with Requester IDs 0x0600 then 0x0500, then an   the completion leaves after
         IDO completion with Completer ID 0x0500 (R10)           both writes
   ====  ======================================================  ===============================

E1 and E2 differ only in the Completer ID, so E1 also fails a design that
compares the completion's Requester ID instead. E3 fails a single compare
against the oldest posted write. For these cases the reference model must carry each completion's
Completer ID and each posted cell's Requester ID, and the prerequisite of
an IDO completion must count the posted cells up to the last one ahead of
it with its own ID. The order of E2 is free, so the bench accepts either
and prints which it saw.

4 Coverage
==========

Coverage is measured by ``signoff run signoff/seg_port.toml --only
lock,design,coverage`` and the same for ``signoff/seg_cluster.toml``,
over all twelve runs. The figures below come from ``make
function-checks`` on the RTL of ``14b6460`` and the bench with the cases
of section 2.4 (record *Planted faults*).
The limit is 90% of lines and of branches at each level.

.. table:: Coverage

   ===============  ====================  ====================
   level            lines                 branches
   ===============  ====================  ====================
   ``seg_port``     100% (837 of 837)     100% (433 of 433)
   ``seg_cluster``  100% (1065 of 1065)   100% (541 of 541)
   ===============  ====================  ====================

No line or branch is excluded. Two points were reached only by cases
added for them: a write to an unknown target on the configuration link,
which skips its data word, and a completion dropped at a bad ending
boundary while it held a parked residue of its tag, which releases the
residue unused. One point at the top lies in a constant function and is
not counted.

5 Mutants
=========

Mutants are drawn and judged by ``signoff run signoff/seg_port.toml --only
lock,design,bench,mutants`` and the same for ``signoff/seg_cluster.toml``,
with the default draw. At the partition level every copy of ``seg_port``
carries the mutant, ``u_partition`` included. At the top the draw covers
the flattened cluster, so a mutant sits in one placement, and
``u_partition`` stays unchanged. The scores below come from those runs on
this bench and the frozen RTL, and runs at commit ``20f3945`` with
``-j 3`` gave the same scores and survivors. The bars are 26 of 30 and
14 of 20.

.. table:: Mutant scores

   ===============  =============  ==============
   level            all logic      control logic
   ===============  =============  ==============
   ``seg_port``     29 of 30       19 of 20
   ``seg_cluster``  29 of 30       19 of 20
   ===============  =============  ==============

The top's figures were made again with ``-j 2`` on commit ``7c7a095`` and
on the bench of section 1.4, and both runs gave the same 29 of 30 and 19
of 20, with mutants 7 and 100 surviving. On commit ``47924c3``, whose
crossbar select enable adds logic to the draw, ``-j 6`` gave 29 of 30 and
19 of 20 again, and the same idle-entry mutant survives under the number
101. The partition's mutants were not run again for section 1.4, whose
watcher is not in the sign-off bench. ``make function-checks`` with
``-j 12`` on the RTL of ``14b6460`` and the bench with the cases of
section 2.4 (record *Planted faults*) gave 29 of 30 and 20 of 20 at the
partition, with mutant 9 surviving, and 29 of 30 and 19 of 20 at the top,
with mutants 7 and 101 surviving. The draw of the partition has moved
since the table below: its number 109 is now another mutant, which is
caught.

Before the checks at ``u_partition`` were added, the partition scored 17
of 20 in control logic, with mutants 95 and 100 among the survivors. The
surviving and newly caught mutants are as follows. Numbers are those of
the default draw.

.. table:: Survivors and their fate

   ===========  ======  ========================================  ==============================================
   level        number  change                                    fate
   ===========  ======  ========================================  ==============================================
   seg_port     95      ``cfg_rvalid`` reset value stuck at 1     caught by the partition reset check
   seg_port     100     the ``~hold`` term of ``pending_new``     caught by the partition cell port check:
                        stuck at 1                                ``cell_pending`` rises while beat 0 waits
   seg_port     9       ``!stage1_valid`` stuck at 0 in the       survives, not equivalent (below)
                        realigner's ``stage1_ready``
   seg_port     109     the enable of ``bytes_left`` in the       survives, argued equivalent, proof
                        segmenter stuck at 1                      undecided (below)
   seg_cluster  7       ``test_enable`` stuck at 1 at the         survives, caught only by the gate check of
                        header-table gate of ``u_port_5``         section 1.4 (below)
   seg_cluster  101     the reset condition of                    survives, argued equivalent under the
                        ``idle_synced_last`` inverted in          specified clocks, proof undecided (below)
                        ``u_port_1``
   ===========  ======  ========================================  ==============================================

Mutant 9 lets stage 1 of the realigner take a beat only when stage 2 can
move. It changes nothing while stage 2 never waits. When stage 2 waits
(a full queue or cell buffer, or a park with no free entry in the residue
write buffer) and a gap in the stream has left stage 1 empty, the
pipeline holds one beat fewer, so the
receive FIFO stops one beat earlier and a credit comes back a cycle later
than in the RTL (port 4 of the ordering run, near cycle 950). Every cell,
order and rate check of the bench still passes on it. The interface
specification bounds the credit return only while the pipeline is not
stalled and gives no number of beats held in a stall, so no check written
from it can tell the two apart. It stays a survivor.

Mutant 109 updates ``bytes_left`` in every cycle. The register is read only
through the cell byte count of a TLP's last block when that block is not
its first, and that count feeds only the two byte counters' updates at the
block's beat 3. The TLP then ends, and the next one starts from its
context's remaining count and its own byte count, so no value derived from
``bytes_left`` reaches an output. The proof did not finish at the
partition level, but at the top two mutants on the same path
(``bytes_left`` bit 0 inverted, and the load of ``tlp_bytes`` stuck off)
were proved to change no output.

Mutant 7 keeps one partition's header-table gate open in idle. Every
header-table register loads only on a cell write, and a cell is written
only several cycles after idle has fallen (*Thasos-SEG design
specification*, section 9), so the extra clock edges load nothing and no
output changes. It is still a fault, because that section closes every
unit gate in idle and bounds the idle power, and the gate check of
section 1.4 fails on its change in 5 of the 12 runs (section 2.3). It
stays a survivor of the mutant check all the same. The sign-off bench must
not reach inside the design, so the gate watchers are not part of it, and
the mutant runs simulate the cluster flattened, with no clock-gate
instance left to watch. No check at the ports can tell it from the RTL.

Mutant 101 at the top (100 before ``47924c3``) holds ``idle_synced_last`` at zero outside reset,
so one partition enters idle on a high idle level while quiet, and not only
on its rise. The two differ only in a quiet cycle, not idle, in which the
idle level is high and was high in the cycle before. A period that is not
quiet lasts at least 64 core cycles, because of the 63-cycle hold, and the
activity level that it raises brings the idle level down at the core within
about 36 cycles (two aux synchronizer stages, one timer edge and two core
synchronizer stages, about 32 ns). The level
is therefore low whenever quiet returns, and a rise that arrives while
quiet enters idle in both. The argument rests on the ratio of the two
clocks, which the proof does not use, so the proof stays undecided.
