.. ===========================================================================
.. specification.rst : Thasos-SEG design specification
.. ===========================================================================

===============================
Thasos-SEG design specification
===============================

Thasos-SEG is the PCIe-to-fabric cell segmenter cluster of a disaggregated
I/O switch. One cluster serves six PCIe Gen5 x8 ports, and a chip carries
four clusters for its 24 ports. The cluster is built in ASAP7 as six
placements of one hardened port partition, ``seg_port``, and a shared top,
``seg_cluster``. It runs at 1.125 GHz (889 ps) and holds about 160,000
placed cells and 54 SRAM macros.

Each partition takes its controller's transaction-layer receive stream and
turns every TLP into 128-byte fabric cells. The top sprays the cells of all
six partitions over six fabric planes through a credit-arbitrated crossbar,
and decodes in-band configuration packets from a 64-bit fabric link.

What is seen at the ports and in the registers, to the cycle, is given in
*Thasos-SEG ports, formats and registers* (the interface specification).

1 Function
==========

A partition accepts one 256-bit beat per cycle and issues one cell every
four cycles, which is 288 Gb/s at 1.125 GHz. A cell is four payload beats
with a 64-bit cell header beside each beat. Beat 0 carries the routing word,
beats 1 and 2 carry a TLP header adjusted to the cell, and beat 3 carries
zero. Every cell is therefore a complete TLP of at most 128 bytes that lies
within one 128-byte-aligned block. The cell format is given in section 5 of
the interface specification.

TLPs are sorted into memory writes, completions and other requests. Memory
writes are split at every 128-byte-aligned boundary, which includes every
4 KB boundary. Completions are placed on their requester's 128-byte grid,
and the lower half of a block that a 64-byte read completion boundary
leaves unfinished is parked until the next completion for the tag finishes
it. Other requests pass as single cells. Completions without relaxed
ordering are held behind earlier posted writes of their channel.

The rate of one beat per cycle holds for payload that fills whole
128-byte-aligned blocks. A cell always takes four output cycles, so a TLP
of b receive beats that makes c cells is accepted at no more than
b / (4c) beats per cycle. The following examples show the rate for short
or unaligned writes.

.. table:: Receive rate by write size

   ==============================  =====  =====  ====================
   write                           beats  cells  beats per cycle
   ==============================  =====  =====  ====================
   128 bytes, aligned              4      1      1.0
   64 bytes, aligned               2      1      0.5
   256 bytes at offset 0x20        8      3      0.67
   32 bytes or less, one block     1      1      0.25
   ==============================  =====  =====  ====================

2 Levels and names
==================

The names below are fixed, and the sign-off configurations use them.

.. table:: Levels and names

   ==============================  ==========================================
   item                            name
   ==============================  ==========================================
   partition module                ``seg_port``
   partition configuration         ``signoff/seg_port.toml``
   top module                      ``seg_cluster``
   top configuration               ``signoff/seg_cluster.toml``
   partition instances             ``u_port_0`` to ``u_port_5``, west to east
   core clock, 1.125 GHz           ``core_clk``
   aux clock, 100 MHz              ``aux_clk``, asynchronous to ``core_clk``
   resets, active low              ``core_rst_n``, ``aux_rst_n``
   modes                           ``func``, ``shift``
   sizing parameter                ``DESCRIPTOR_DEPTH`` (section 14)
   ==============================  ==========================================

The estimates of size are as follows. They are the trial figures that the
first synthesis replaces.

.. table:: Size estimates

   ===================  ===========  =======  ==============
   level                cells        flops    cell area
   ===================  ===========  =======  ==============
   ``seg_port``         24,000       10,000   5,000 um2
   ``seg_cluster`` own  16,000       2,500
   unique               40,000
   placed               160,000
   ===================  ===========  =======  ==============

The first synthesis of ``seg_port`` at a ``DESCRIPTOR_DEPTH`` of 4
(``make seg_port-synth``) gave the figures below, from its statistics
report. The partition is about twice the trial estimate of 24,000 cells.
The floorplans of section 6 and the SLVT limits of section 11.5 still rest
on the trial estimates, and are derived again once the depth of section 14
is set.

.. table:: First synthesis of seg_port

   ==============================  ===========
   item                            value
   ==============================  ===========
   cells, macros included          51,931
   flops                           12,495
   area, macros included           14,208 um2
   ==============================  ===========

3 Partition microarchitecture
=============================

The partition is a pipeline from the receive port on its south edge to the
cell port on its north edge. Its units are described below in data-flow
order. Every data register loads only when its stage's valid is set, so
that synthesis puts it behind a clock gate. The two input registers of
sections 3.1 and 3.2 are the exceptions, because they load in every
cycle.

3.1 Receive stage
-----------------

The receive inputs ``rx_*`` are registered at the pins. The receive
register loads in every cycle, and the registered ``rx_valid`` qualifies
its contents, so that every receive input reaches its flop directly or
through one gate and none drives an enable. Beats then enter one receive
FIFO of eight entries that serves every class. The header is decoded on
the receive register (section 3.3), so an entry holds 442 bits: the 256
data bits, the 128-bit header, start and end of packet, the 2-bit credit
class and 54 bits of decode results. Decoding after the FIFO's read
multiplexer did not fit the cycle. The header and decode results are used
only in a TLP's first entry. A later entry holds whatever ``rx_hdr``
carried with its beat, and takes its credit class from a 2-bit register
loaded at the TLP's first beat. The start flag, kind, tag
and block-offset-64 flag of the head entry are also kept in a 12-bit
register beside the FIFO, because the decode stage starts its SRAM reads
from them. The FIFO is
drained by the header decoder and is stalled by the realigner and by the
cell-buffer write port, which are shared by the posted and completion
paths.

Header credits and one shared pool of beat credits are returned as each
beat leaves the FIFO, by the rules of section 3.3 of the interface
specification. Because credits are tied to the FIFO and not to queue
space, a full queue stops the pipeline, the FIFO stops draining, and credit
return stops with it. The credit loop is derived in section 11.2.

3.2 Tag port
------------

The port's transmit path writes each tag's context on ``rx_tag_*`` before
its read request leaves. A write is taken into an input register, which
loads in every cycle, and joins a four-entry write queue in the next
cycle. The tag inputs therefore reach a flop directly or through one
gate and never the queue's write select. ``rx_tag_ready`` falls while the
queue and the input register together hold four writes, so the queue
never overflows. The queue drains into the context SRAM only in cycles in
which the completion engine does not use it (section 3.6).

A write must not reach the SRAM ahead of a completion of its tag that
arrived before it, because that completion must still see the old context
(interface specification, section 4). Each queued write therefore counts
the TLPs that had reached the receive register when it was taken and have
not yet left the decode stage, and it may drain only when its count is
zero. The count is formed at acceptance, and a TLP that leaves decode
while the write waits in the input register is taken off as the write
joins the queue. A completion that arrives after a write of its
tag waits in decode until that write has drained. Such a completion
reaches decode no earlier than the cycle in which the write joins the
queue, so the input register needs no tag compare.

3.3 Header decoder
------------------

The decoder sorts each TLP by Fmt and Type into a memory write, a
completion or another request. It finds every TLP's channel from the TLP's
own traffic class through the eight-entry TC map, completions included. It
finds the destination of a write, memory read or I/O request from the
eight-window address map. The sort, the window match and the length and
offset arithmetic are made on the receive register and carried in the FIFO
entry (section 3.1). For a completion, the decode stage starts the context
read and, where needed, the residue read. Both paths therefore reach the
realigner after the same number of stages.

3.4 Posted-write segmenter
--------------------------

The segmenter splits a memory write at each 128-byte-aligned boundary of
its address and writes each cell's TLP header. Other requests pass as
single cells, header-only when they carry no data.

3.5 Realigner
-------------

The realigner is shared by both paths. In two register stages it rotates
the payload by doubleword into the cell's 128-byte grid and carries the
remainder into the next beat. A 64-byte write that is not aligned makes
three beat slots from two beats, which is one of the cases that stall the
receive FIFO.

3.6 Completion engine
---------------------

A completion carries its tag, byte count, lower address and data. The
engine reads the tag's context from the 256x64 context SRAM and builds
cells that lie on the requester's 128-byte grid. A valid bit for each tag
is kept in flops beside the SRAM. The context word is laid out as follows.
Bits 46:0 are written from ``rx_tag_context`` (interface specification,
section 4), and bits 54:47 belong to the engine.

.. table:: Context SRAM word

   =======  ===========  ====================================================
   bits     field        contents
   =======  ===========  ====================================================
   [7:0]    dest         fabric destination of the completion cells
   [20:8]   remaining    bytes still expected, 1 to 4096
   [27:21]  addr         address bits 6:0 of the first requested byte
   [30:28]  attr         request attributes {IDO, RO, NS}
   [46:31]  reqid        requester ID
   [47]     parked       a residue of the tag is parked
   [53:48]  park offset  block offset of the first parked byte
   [54]     park first   the parked part starts at that offset, not at 0
   [63:55]  --           zero
   =======  ===========  ====================================================

With a read completion boundary of 64 bytes, a completion can end halfway
through a block. The unfinished part is at most 64 bytes and is always the
lower half of its block. It is parked in the four 256x128 residue SRAMs,
which hold 64 bytes for each of the 256 tags (macro k holds bytes 16k to
16k+15), and the parked bit is set. The next completion for the tag starts
at block offset 64, merges the residue when the parked bit is set, and
emits it as beats 0 and 1 of the finished cell. Every completion rewrites
the bit, setting it only when it parks, and a context write clears it. A
completion that starts at offset 64 with the bit clear is the request's
first completion, and its residue read is not used.

The context SRAM and the residue SRAMs are single-ported. Their use is
fixed as follows, where a header is a completion's first beat in the
decode stage and the same tag means the tag held in the bypass register.
The rows of each SRAM are listed in order of priority.

.. table:: SRAM use of the completion engine

   ===================================  ===================================  ===================================
   event                                context SRAM                         residue SRAMs
   ===================================  ===================================  ===================================
   completion in its first engine       write the updated context, and       none
   cycle                                load the bypass register
   completion dropped                   write the old context back in the    none
                                        next cycle, and empty the bypass
                                        register
   header of the same tag               no read, the bypass register         none
                                        supplies the context
   header of another tag                read the tag                         none
   header at block offset 64            as above                             read, unless the residue write
                                                                             buffer holds the tag's residue
   context write (``rx_tag_*``)         write in a cycle with none of the    none
                                        above, and load the bypass register
   residue write buffer                 none                                 write one entry to all four
                                                                             macros in a cycle without a read
   ===================================  ===================================  ===================================

A header is read while it waits in decode, whether or not the stage ahead
lets it move on, and reads have priority over context-write drains until
the head write turns urgent: once it has been ready to drain for 16
cycles, or while the write queue is full, the next header skips one read
and the write drains. A ready write therefore drains within 19 cycles, and
``rx_tag_ready`` stays low for at most 4 cycles behind a ready head. A
header held by the fence makes no read. In a cycle in which a write
of another tag is ready to drain, a header of the same tag reads the SRAM
instead of taking the bypass register, because a drain reloads the
register. No header leaves decode in the first engine cycle of the
completion ahead of it, so the bypass register is settled whenever it is
chosen. Because every drain loads the bypass register, a completion that waits in decode for a write of its own tag
leaves decode in the cycle of the drain and takes the new context from the
bypass register without a read. A context write also removes a residue of
its tag from the write buffer, so a reused tag never sees a stale copy.
Its drain ends the tag's previous request, so every write-buffer entry of
the tag that no completion holds, filling or whole, is cleared, and a park
of the tag still in the engine stage or a realigner stage is marked
discarded: its lower beat takes no entry, and no later completion waits
for it or claims it. A park that a merge has already claimed goes on,
which is always the oldest park of the tag in flight. The drain waits for
none of this, so the 19-cycle drain bound above and the ``rx_tag_ready``
bound hold.

A completion at block offset 64 whose park is still ahead of it, in the
engine stage or the two realigner stages, claims the buffer entry that
the park will fill, and its merge beats follow the park's beats through
the realigner. Otherwise it takes the tag's entry from the buffer or reads
the residue SRAMs into a free entry, which it reserves at the read. It
stays in decode while a completion of its tag that does not park is in the
engine stage, so it leaves no earlier than the cycle after that
completion has left the engine, where a completion of another tag may
leave in the last engine cycle of the one ahead. It also stays while the buffer holds an entry for a
completion ahead of it, so that one entry at most is held at a time, and, when it must
read, until an entry is free. A 64-byte
park followed by its merge needs six engine cycles for four beats, so such
pairs run at about 0.67 beat per cycle, against one beat per cycle for
completions that fill whole blocks. That entry is held for the completion until it has merged or passed
by, so the residue cannot move between the decision and the merge. The
buffer has two entries and writes back only entries that no completion
holds.

The update of a tag's remaining byte count is a one-cycle loop. The next
count is the count from the bypass register or the SRAM, selected by the
same-tag decision made in decode, less this completion's bytes. It is
written into the bypass register and through to the SRAM. A tag retires
when its count reaches zero, and its valid bit is cleared in the next
cycle.

Two-beat completions for alternating tags use both cycles of the context
SRAM, so context writes wait in their queue and ``rx_tag_ready`` falls
once the queue is full. Single-beat completions for alternating tags take
two cycles each and stall the receive FIFO. Each such completion makes one
cell, so the cell rate limits it to one every four cycles in any case.

A completion for a tag that is not valid is dropped and counted, and so is
a completion that leaves bytes outstanding but does not end at the middle
or end of a block, because the residue store holds only the lower half of
a block. The rules and counters are given in section 5.4 of the interface
specification.

The write fence of section 3.2 and the wait for a park ahead are the fixes
of the two faults that the protocol models found (section 13).

3.7 Cell buffer
---------------

The cell buffer holds 16 cells in four two-port 64x64 SRAMs placed side by
side. A word is 256 bits across the four macros, and a cell is four
consecutive words, so the 64 words hold 16 cells. A free list of 16 slots
hands out cell slots at the write port and takes them back when a cell's
last beat is read.

3.8 Ordering queues
-------------------

Each of the four channels has a posted queue and a completion queue of
``DESCRIPTOR_DEPTH`` descriptors. A descriptor names its cell's slot in the
cell buffer. A posted descriptor also carries its TLP's Requester ID and a
flag that marks the TLP's last cell, and a completion descriptor carries
the Completer ID from its own header and the IDO bit of its tag's context.
Both IDs are bits 31:16 of the header's DW1. The base revision reads none
of these fields. They are kept for the first ECO (section 12)
by a keep attribute on the queue entries, so that synthesis does not
remove them. A 16-entry TLP header table holds the rest of each TLP's
header. Non-posted and message requests travel in the
posted queue of their channel, so they stay in order with posted writes.

Each channel keeps a posted-enqueue count and a posted-issue count of
cells, both 8 bits wide and wrapping. A completion cell is stamped with its
channel's posted-enqueue count when it is enqueued. The issue decision of a
channel is a one-cycle loop. The head completion may issue when its tag's
context has relaxed ordering set, or when the posted-issue count has
reached its stamp, which means that every earlier posted cell of the
channel has issued. The posted head may issue whenever the posted queue
holds a cell. When only one head may issue, it issues. When both may, the
channel issues the head of the class that did not issue last, which a turn
bit of the channel records. The bit is updated whenever the channel
issues, and reset sets it to "posted issued last", so that a channel
that has not issued since reset favours the completion. Issuing a posted
cell increments the posted-issue count in the same cycle.

The turn lets a posted cell that entered after the head completion issue
before it, so the posted-issue count can pass the stamp as well as trail
it. The decision therefore takes the posted-issue count less the stamp,
modulo 256, and counts the stamp as reached when bit 7 of the difference
is clear. At enqueue the count trails the stamp by the posted cells
queued, at most ``DESCRIPTOR_DEPTH``. Once a stamp is reached, every
completion ahead of it in the queue may issue as well, and the turn lets
at most one posted cell pass for each completion that issues. The count
therefore leads the stamp by at most ``DESCRIPTOR_DEPTH`` when the
completion issues, and both bounds stay far below 128.

The order seen at the ports, and the wait of a posted head behind a
completion backlog, are stated in section 6 of the interface
specification. The ordering model of section 13 holds no turn bit and
issues the completion head whenever it may issue, so the turn is not
model-checked.

3.9 Issue and output
--------------------

A round-robin arbiter picks one channel with an issuable cell for each cell
slot of four cycles. The chosen cell is read from the cell buffer and
leaves through the output registers on ``cell_*``. ``cell_pending`` is a
promise that the next cell's beat 0 follows beat 3 of the cell in transfer
in the next cycle. It is raised only for a cell that was issued early
enough to keep that promise, and it lets the top arbitrate the next
connection early (section 5.1). A cell issued
later is presented with a one-cycle gap after beat 3, with
``cell_pending`` low.

3.10 Configuration and status
-----------------------------

The register file on ``cfg_*`` answers reads with a fixed latency of two
cycles. It holds the TC map, the address map, the default destination, the
idle limit, the partition status word and the drop counters. The status
word has a spare field, bits 63:56, that reads zero in the base revision
and is kept for the second ECO (section 12). The registers are listed in
section 9 of the interface specification.

3.11 Idle control
-----------------

The idle control has an aux-domain idle timer, a core-domain clock-gate
controller and the synchronizers between them. It is described in
section 9.

4 Memories
==========

The design uses 54 SRAM macros, nine in each partition and none in the top.
All are the kit's fakeram views, which have a typical timing view only.
They are timed with a 10% derate, and figures that rest on them are
estimates. Their simulation models are the project's own and are reached
through wrappers (``seg_sram_context``, ``seg_sram_residue`` and
``seg_sram_cell``). The macros of one partition are as follows, with the
powers set for IR-drop analysis.

.. table:: SRAM macros of one partition

   ============================  ======================  =====  ==============  =========  ======
   use                           macro                   count  size (um)       area       IR
                                                                                (um2)      power
   ============================  ======================  =====  ==============  =========  ======
   tag context, 256 x 64         ``fakeram_256x64``      1      16.72 x 42.00   702.24     3 mW
   completion residue, 256x128   ``fakeram_256x128``     4      16.72 x 84.00   5,617.92   20 mW
   cell buffer, 64 x 64 2-port   ``fakeregfile_64x64``   4      8.36 x 28.00    936.32     8 mW
   partition total                                       9                      7,256.48   31 mW
   cluster total                                         54                     43,538.88  186 mW
   ============================  ======================  =====  ==============  =========  ======

Every macro has its signal pins on its west edge on M4 and blocks M1 to M4.
A macro placed with its pins toward the east is mirrored (MY). The macro
inputs of one partition number 1,194: 74 on the context SRAM, 138 on each
residue SRAM and 142 on each cell-buffer SRAM (write mask included). The
views give a clock-to-output of 218 ps, about 240 ps with the derate, and
setup and hold of 50 ps at every input.

5 Cluster top
=============

The top holds the crossbar, the plane registers, the configuration decoder
and the distribution of clocks, resets and scan. It has no SRAM.

5.1 Crossbar
------------

The crossbar switches whole cells. A partition presents ``cell_valid`` with
beat 0 and holds it until ``cell_ready``, which comes from a top register.
The matcher registers every partition's ``cell_valid`` and
``cell_pending`` on arrival and runs its rounds from those registers, so
that no path runs from a partition pin through a round and across the band.
A partition and a plane are both free for a new round in their
connection's fourth beat. ``cell_pending`` is sampled in beat 2, and when
it is high the round for the partition's next cell runs in the cycle of
beat 3, and ``cell_ready`` rises in the next cycle, in which the next beat 0
is presented. Back-to-back cells from one partition therefore leave one
every four cycles, without a lost cycle between them. A partition that
loses that round keeps its request for the next cycle. Otherwise the
partition takes part in the round in the cycle after its registered
``cell_valid`` rises, so a cell presented after a gap reaches the fabric
three cycles after it is first presented. A plane's grant pointer and a
partition's accept pointer move only on an accepted grant; pointers that
moved on every grant would give 0.67 cell per four cycles with six
partitions backlogged on six planes.

Each plane has a cell credit counter, zero after reset, that counts
``fab<j>_credit`` pulses and falls by one for every cell granted to the
plane. Every cycle, one request-grant-accept round matches waiting
partitions to free planes that have credit, with a rotating priority on
both sides, so the cells of every partition spread over all planes. A
grant holds the connection for four beats, and ``fab<j>_sop`` marks
beat 0.

The crossbar is cut into ten slices of 32 bits. Slice s multiplexes bits
32s to 32s+31 of the 320-bit cell (256 data and 64 header bits) for every
plane, and the fabric pins are interleaved by bit along the north edge, so
each slice sits under the pins of its bits. Every partition's 320 data and
header bits fan out along the band to the slices, and its valid and
pending go to the matcher. The matcher sends one 36-bit bundle of next
plane selects to all slices, and every slice keeps its own registered
copy of the selects, so the fanout of the selects to the multiplexers
stays inside the slice. A slice's select copy for a plane loads under a
clock gate. Its enable is the copy's own nonzero state or a bit of
the matcher's ``select_load``, set while the plane is open and any
partition requests. A plane's next select turns nonzero only under that
term, which comes from the matcher's registers through a few gates. The
next selects themselves pass both rotating picks and reach the slices too
late for a gate enable. The data path is the partition's output register,
one 6:1 multiplexer and the plane's output register, so the top adds two
cycles when there is no contention.

5.2 Configuration decoder
-------------------------

The decoder takes packets of 64-bit words from ``cfg_rx_*`` and serves one
access at a time over a registered configuration bus with a select for
each partition. Partition reads have the fixed latency of section 3.10, so
responses never overlap. Packets that arrive during an access wait in a
four-packet queue. The packet format, the spacing that the link partner
keeps, and the overflow and discard counters are given in section 12 of
the interface specification.

The decoder handles packets that it cannot serve as follows. A word 0
with an op other than read or write is dropped and not counted. Its
length is unknown, so a following word without ``cfg_rx_sop`` is counted
in ``CFG_DISCARD``. A write to an unknown target is dropped with its data
word, and a read of an unknown target selects no partition and is
answered with data zero. A word 0 that arrives while a write waits for its
data word starts a new packet, and the waiting write is dropped.
``CFG_OVERFLOW`` and ``CFG_DISCARD`` are 16-bit counters that are cleared
by reset and wrap.

6 Floorplans
============

6.1 Partition outline
---------------------

The partition is tall, so that data flows from the receive pins on the
south edge to the cell pins on the north edge. Its outline follows from the
estimated areas at a starting utilization of 46% (cells and macros over the
core) and a shape near 2:1. The first synthesis replaces the cell area,
the floorplan rounds the outline up to whole rows and sites, and the
outline is fixed at RTL freeze. The derivation is as follows.

.. table:: Partition outline

   =======================================  ===================
   item                                     value
   =======================================  ===================
   standard cells (estimate)                5,000 um2
   macros (section 4)                       7,256 um2
   total                                    12,256 um2
   core area at 46%                         26,645 um2
   2:1 rectangle of that area               115.4 x 230.8 um
   outline                                  116 x 231 um
   outline area                             26,796 um2
   utilization of the outline               45.7%
   =======================================  ===================

6.2 Partition macros
--------------------

The four residue macros stand side by side across the middle of the
partition, 84 um high, as two mirrored pairs whose pins face two channels.
Their widths take 4 x 16.72 = 66.88 um of the 116 um, which leaves two
channels of (116 - 66.88) / 2 = 24.56 um. The row leaves bands of
(231 - 84) / 2 = 73.5 um to the south and north. The merge logic of each
pair sits in its channel, and the realigner sits just south of the row.
Macros that touch a core edge are placed flush with it, and all are placed
by script from their instance names. The placement for the 116 um outline
is as follows, with x measured from the west core edge.

.. table:: Partition macro placement

   ====================  ===========  ======  ============  ====================================
   macro                 x (um)       orient  pins face     place
   ====================  ===========  ======  ============  ====================================
   residue 0             0.00         MY      east          west edge, channel A
   residue 1             41.28        R0      west          channel A
   residue 2             58.00        MY      east          back to back with residue 1, channel B
   residue 3             99.28        R0      west          east edge, channel B
   context               0.00         MY      east          west edge, centred in the south
                                                            band, toward the header decoder
   cell buffer 0         16.72        R0      west          north of the row, channel A
   cell buffer 1         32.92        MY      east          north of the row, channel A
   cell buffer 2         74.72        R0      west          north of the row, channel B
   cell buffer 3         90.92        MY      east          north of the row, channel B
   ====================  ===========  ======  ============  ====================================

The residue row starts about 73.5 um above the south core edge. The two
cell-buffer macros over a channel stand flush with its sides with their
pins facing outward, and take 2 x 8.36 = 16.72 um of its 24.56 um, which
leaves 7.84 um between them. The ordering queues and output registers
fill the north band, and the receive stage and header decoder the south
band.

The datapath crosses the residue row on M5, which is vertical and free over
the macros (M6 is horizontal). The row offers 116 / 0.048 = 2,416 M5
tracks, of which the 256-bit realigned beat uses 11%.

6.3 Partition pins
------------------

The north and south edges carry their pins on M5, the partition's highest
vertical layer, and the west and east edges carry theirs on M4. At a
spacing of two tracks (96 nm on both layers) the pins need the following
share of each edge.

.. table:: Partition pins by edge

   =====  ==================================================  =====  =====  ========  =====
   edge   ports                                               pins   layer  span      share
   =====  ==================================================  =====  =====  ========  =====
   south  receive 387 in, 6 credit out, tag 73 in, 1 out      467    M5     44.8 um   39%
   north  cell 322 out, 1 in, configuration 78 in, 65 out,    475    M5     45.6 um   39%
          clocks and resets 4, ``port_id`` 3, scan control 2
   west   ``scan_in``                                         9      M4     0.9 um    0.4%
   east   ``scan_out``                                        9      M4     0.9 um    0.4%
   total                                                      960
   =====  ==================================================  =====  =====  ========  =====

The clock and reset pins stand at the centre of the north edge, where the
top's trunk taps them.

6.4 Top outline
---------------

The top places the six partitions in one row along its south edge, all in
R0, with a plain channel of 11.664 um (27 sites) between neighbours, under
the specification's limit of 12 um. An 8 um strip south of the partitions
holds the receive port buffers. Above the partitions lies a band of 90 um
for the crossbar slices, the plane registers and the configuration
decoder. The margins at the west, east and north edges hold those edges'
pin buffers. The outline is an estimate until the partition outline is
fixed, and it adds up as follows.

.. table:: Top outline

   =====================================  ======  ========
   item                                   width   height
   =====================================  ======  ========
   six partitions                         696 um  231 um
   five channels of 11.664 um             58 um
   west and east margins of 11 um         22 um
   receive strip                                  8 um
   crossbar band                                  90 um
   north margin                                   16 um
   top outline                            776 um  345 um
   =====================================  ======  ========

The outline is 267,720 um2, of which the partitions take 160,776 um2. At the
partition's density of about 0.21 um2 per cell, the top's own 16,000 cells
take about 3,300 um2, so the band is sized by its routing tracks and not by
its cells. The top routes only on M7 over the partitions, and M7 is
vertical, so every horizontal top wire runs in the band or in the strip.

6.5 Crossbar band
-----------------

The widest vertical cut through the band lies between partitions 2 and 3.
With the pins interleaved by bit, about half of every partition's bits go
to slices on the far side of the cut, so about half of the 6 x 322 source
wires cross it. The band's horizontal layers for long wires
are M4 (48 nm pitch) and M6 (64 nm pitch). The cut's use of their tracks
is as follows.

.. table:: Widest cut of the crossbar band

   ================================================  ========
   item                                              value
   ================================================  ========
   crossbar source wires, 6 x 322 / 2                966
   configuration wires                               280
   wires across the cut                              1,246
   M4 tracks in 90 um                                1,875
   M6 tracks in 90 um                                1,406
   share of the M4 and M6 tracks                     38%
   ================================================  ========

A crossbar with whole buses, as first planned, put all 1,932 source wires
and the configuration wires across the centre of an 80 um band, which is
76% of its M4 and M6 tracks. Slicing by bit halves the crossbar's share
(*Thasos-SEG design review*, R12).

6.6 Top pins
------------

The top's pins follow the edges of the specification. The receive streams
lie on the south edge in the controllers' port order, each partition's pins
under that partition. The fabric links lie on the north edge, interleaved
by bit over the planes, with the configuration link in the middle. Clocks,
resets and scan inputs lie on the west edge and scan outputs on the east.
The pins of each edge are as follows, with the span worked at two M7
tracks (128 nm), the widest vertical pitch that the top may use for its
north and south pins.

.. table:: Top pins by edge

   =====  ===================================================  =====  =========  =====
   edge   ports                                                pins   span       share
   =====  ===================================================  =====  =========  =====
   south  receive and tag ports, 6 x 467                       2,802  358.7 um   46%
   north  fabric 6 x 323, configuration 66 in and 66 out       2,070  265.0 um   34%
   west   clocks and resets 4, scan control 2, ``scan_in`` 9   15     1.9 um     0.6%
   east   ``scan_out``                                         9      1.2 um     0.3%
   total                                                       4,896
   =====  ===================================================  =====  =========  =====

Under one partition, 467 receive pins take 59.8 um of its 116 um at that
pitch.

7 Clocking
==========

The design has the following clocks.

.. table:: Clocks

   ============  =========  ==========  ===========================================
   clock         mode       period      use
   ============  =========  ==========  ===========================================
   ``core_clk``  ``func``   889 ps      every port and all datapath logic
   ``aux_clk``   ``func``   10 ns       idle timers, asynchronous to ``core_clk``
   both ports    ``shift``  10 ns       scan shift
   ============  =========  ==========  ===========================================

Timing is checked at SS, 0.63 V and 100 C with 5% OCV for setup, and at SS
and FF for hold. The uncertainty is 27 ps for setup and 10 ps for hold, so a
``core_clk`` stage has 862 ps less OCV at the slow corner, about 12 to 15
levels of logic.

``core_clk`` enters the top on the west edge at the band's height. The
top's trunk is repeated at most every 100 um and balanced by construction:
a line from the port to a centre buffer, a buffer at the middle of each
half, and a buffer for each of six columns, one partition wide. Each
column buffer drives the partition's clock tap at the centre of its north
edge and one buffer each for the gates and the registers of the band above
it, below which the tree builder builds. The taps are delayed to the
latest, and the band's branches to the partitions' registers, whose
insertion delay comes from the partitions' timing views. ``aux_clk``,
which reaches only the partitions, has a trunk of the same shape.

Inside a partition, the SRAM clock pins are taken off the tree about 50 ps
ahead of the registers that drive the macros. The macros' 50 ps input hold
is then met by skew, instead of by some five hold buffers on each of the
1,194 macro inputs. The early clock also gives a read path 50 ps more, and
the 50 ps comes out of the paths into the macros, which start at
registers.

``aux_clk`` is used only by the idle timers inside the partitions. The top
carries it from the west edge to each partition. The signals that cross
between the domains are as follows.

.. table:: Clock-domain crossings

   ============================  ===========  ==========================================
   signal                        direction    crossing
   ============================  ===========  ==========================================
   activity level                core to aux  two-flop synchronizer, level held for 63
                                              core cycles (56 ns) after the last event
   idle level                    aux to core  two-flop synchronizer
   ``IDLE_LIMIT`` request        core to aux  toggle through a two-flop synchronizer
   ``IDLE_LIMIT`` value          core to aux  16-bit hold register
                                              (``u_idle_ctrl.limit_hold``), taken only
                                              when the synchronized request has
                                              toggled
   ``IDLE_LIMIT`` acknowledge    aux to core  toggle through a two-flop synchronizer
   ============================  ===========  ==========================================

The activity is sent as a level, not a toggle, because two events one core
cycle apart would cancel unless an aux edge fell between them. It is held
for 63 core cycles, more than five aux periods, so the timer always sees
it. The level resets to active, so the timer starts again from zero after
a core reset. The limit crosses by handshake. Whenever the synchronized
acknowledge equals the request, the core side loads ``IDLE_LIMIT`` into the
hold register and flips the request. The aux side takes the hold register
when the synchronized request differs from its acknowledge, and returns
the new acknowledge. The hold register is therefore never sampled while
it changes, and a written limit reaches the timer within two round trips.

In ``shift`` mode both clock ports carry 100 MHz shift clocks and
``scan_en`` is high.

8 Resets
========

Each domain has its own reset, ``core_rst_n`` and ``aux_rst_n``. A reset is
asserted asynchronously and released through a two-flop synchronizer in
each domain, in the top and in every partition. Every other flop uses a
synchronous reset taken from its domain's synchronizer, because the kit's
scan flop has no asynchronous reset. Only the synchronizer flops see the
raw reset, and they are kept out of the scan chains.

A reset of ``core_rst_n`` alone clears the core domain. It clears the
receive FIFO and pipeline, every tag's valid bit, the context write queue,
the bypass register, the residue write buffer, the cell buffer's free list,
the queues, sequence numbers, counters and registers, and in the top the
crossbar, the plane credit counters and the configuration queue. SRAM
contents are not cleared. None is read before it is written again, because
every tag is invalid and every cell slot free after the reset. The
neighbours that are reset with the cluster, and what they do afterwards,
are given in *Thasos-SEG integration notes*, section 2.

A reset of ``aux_rst_n`` alone clears the idle timer and drops the idle
level, so the partition stays awake and core traffic goes on without loss.

What each port does during and after each reset, and the first cycle in
which it accepts a transfer, are given in section 1 of the interface
specification.

9 Clock gating and idle
=======================

Every pipeline data register loads only when its stage's valid is set, so
synthesis maps it behind a clock gate, and at least 92% of flops are gated.
A register with a synchronous reset and an enable is gated too, with the
reset joining the enable, because the kit has no flop with a synchronous
reset. Each unit also has a unit-level gate that closes in idle.
``test_mode`` opens every unit gate, which changes no register's function.
The gates that synthesis infers hold their registers' enables, so the
scan flow opens them with ``scan_en``, for the shift alone.

The idle timer counts quiet time in ``aux_clk`` cycles up to
``IDLE_LIMIT``. The core side sends it an activity level, which is held
high for 63 core cycles after any beat on ``rx_*``, context write or
configuration access and while a cell is in the pipeline, and the timer
returns an idle level. A configuration access therefore counts as activity
and wakes the partition. The events are registered beside their ports,
because the receive and configuration ports sit on opposite edges. Idle is
entered only on a rising idle level while the core is quiet (no registered
event, no busy unit and the 63-cycle hold run out), and it falls at the
edge after the one that samples an event, or when the idle level falls. A
stale rise, from a count that ended before the timer saw new activity,
reaches the core within about 40 cycles of the activity and so always
falls inside the hold. The unit gate enables are as follows.

.. table:: Unit clock-gate enables

   ===========================================  ==============================================
   units                                        enable
   ===========================================  ==============================================
   receive FIFO, completion engine, segmenter   ``~idle | receive_pending | reset``
   and realigner (the ingress)
   configuration registers                      ``~idle | cfg_valid | config_event | reset``
   cell buffer, header table, ordering queues   ``~idle | reset``
   and issue
   ===========================================  ==============================================

The receive register and the tag port run on the ungated ``core_clk``,
so they take a beat or context write at its own edge whatever the idle
state. The receive register and the tag port's input register load in
every cycle and are not gated (sections 3.1 and 3.2), and the tag queue
sits behind its own data-enable gates. ``receive_pending`` is set while
the receive register holds a beat or the tag queue holds a write, so the
ingress gate is open for the beat's FIFO write and for every drain of the
queue, one edge before idle has fallen. ``config_event`` is the registered
``cfg_valid``, which holds the register gate open for the second cycle of
an access. The first beat after idle is therefore carried without a lost
cycle. No receive port enters a gate's enable, because a port term cannot
meet the setup of a gate whose clock arrives the depth of its subtree
ahead of the registers: the first clock tree put ``rx_valid`` into
``u_gate_ingress.u_icg/ENA`` about 100 ps short. The register gate still
takes ``cfg_valid`` itself, whose 389 ps inside budget leaves room for
that depth. The egress units receive their first cell several cycles
after idle has fallen. Reset opens every gate so that the synchronous
reset reaches every flop. The idle standard-cell power, with all ports
trained but quiet, must be at most 15% of the full-load standard-cell
power, clock tree included. A quiet port keeps ``rx_valid`` and
``rx_tag_valid`` low and holds its receive data, header, tag and context
buses. The receive register loads in every cycle, so a controller that
drives new values onto an idle bus toggles that register and its fan-out.
``make idle-power`` reports the power with such buses beside the figure.

10 Test
=======

Each partition has eight ``core_clk`` chains and one ``aux_clk`` chain,
stitched by location after placement. The top has its own eight plus one
chain segments. Chain k runs from ``scan_in[k]`` through the top's segment
and partitions 0 to 5 to ``scan_out[k]``. The scan ports stand in the RTL,
with ``scan_out`` tied low until insertion.

With the 12,495 flops of the first synthesis in a partition (section 2)
and the estimate of 2,500 in the top, a core chain holds about
6 x 1,560 + 310, about 9,700 flops, and one load takes about 97 us at
100 MHz. The figures move with ``DESCRIPTOR_DEPTH``.

11 Budgets
==========

11.1 Latency
------------

Latency is counted from a TLP's first beat on ``rx_*`` to its first cell
beat on a fabric link, for a TLP that finishes a cell and without
contention. It is budgeted as follows, and the same budget holds for the
posted and completion paths because the context read sits in the decode
stage.

.. table:: Latency budget

   ====================================================================  ======
   stage                                                                 cycles
   ====================================================================  ======
   receive register, receive FIFO, decode with context read, segment     4
   realigner, two stages                                                 2
   cell buffer write of the whole cell (store and forward)               4
   descriptor enqueue, issue decision, cell buffer read                  3
   output register                                                       1
   top input register, grant and plane register                          3
   total                                                                 17
   specification limit                                                   22
   ====================================================================  ======

11.2 Credit loop
----------------

Beat credits come from one shared pool of eight, and a credit returns when
its beat leaves the receive FIFO. The loop from a beat on ``rx_*`` to its
credit back at the controller is at most eight cycles while the pipeline
runs, four in the partition and four at the controller (Thasos-SEG ports,
formats and registers, section 3.3), so the pool of eight sustains one
beat per cycle.
The loop does not pass through the queues, so ``DESCRIPTOR_DEPTH`` does not
limit the rate. It sets only how many cells a stalled plane can absorb.

When a queue is full, the controller can have at most eight beats
outstanding, and the receive FIFO holds eight, so it never overflows.
Header credits, eight for each class, never limit the rate, because every
TLP also takes at least one beat credit.

Per-class credits returned at descriptor enqueue, as first planned, would
have needed about 18 beats of credit across the three classes to cover a
loop of about 14 cycles, and a full queue would then have left more beats
in flight than the eight-entry FIFO can hold (*Thasos-SEG design review*,
R19).

11.3 Partition port budgets
---------------------------

At the top's pins, the time spent outside the cluster is 360 ps for the
PCIe receive inputs and credit-return outputs, because the controllers
abut, and 445 ps for the fabric cell outputs and credit inputs, because the
planes sit across the die. The configuration link has 400 ps each way.
The outside figure below is the part of the 889 ps cycle spent outside
the partition, and the inside figure is the rest, from which the 27 ps
setup uncertainty is still taken. The partition's port budgets follow
from the top's as follows.

.. table:: Partition port budgets

   ==================================  =======  =======  =============================================
   ports                               outside  inside   reason
   ==================================  =======  =======  =============================================
   ``rx_*``, ``rx_tag_*`` inputs       400 ps   489 ps   360 ps at the top pins and 40 ps of top
                                                         buffering in the receive strip
   ``rx_cr_*``, ``rx_tag_ready``       400 ps   489 ps   as above, in the other direction
   ``cell_*`` outputs                  650 ps   239 ps   the top's multiplexer and band wire into the
                                                         plane register
   ``cell_ready``                      500 ps   389 ps   a top register and band wire
   ``cfg_*`` inputs                    500 ps   389 ps   the configuration bus register and band wire
   ``cfg_*`` outputs                   500 ps   389 ps   band wire into the decoder's register
   ==================================  =======  =======  =============================================

The cell outputs leave the output register directly, so 239 ps holds a
clock-to-output and a pin buffer. ``port_id`` is tied and carries no
timing.

11.4 IR drop
------------

Static IR drop is at most 3% per rail in total. The partition and top drops
add, so the limit is shared between the levels. The top takes the larger
share because it carries the current of all six partitions from its
sources to the partition pins. The shares are as follows.

.. table:: IR-drop shares

   ===============  =====  ======================================  ============
   level            share  measured from                           macro power
   ===============  =====  ======================================  ============
   ``seg_port``     1.0%   its M6 supply pins                      31 mW
   ``seg_cluster``  2.0%   its sources to the partition pins       186 mW
   total            3.0%
   ===============  =====  ======================================  ============

11.5 Threshold voltage
----------------------

Cells are LVT, with SLVT on at most 35% of the cells of each level. At the
estimates of section 2 this is at most 8,400 SLVT cells in a partition and
5,600 in the top.

12 ECO provisions
=================

Two functional changes follow the netlist freeze as ECOs on the routed
partition, and the one changed partition serves all six placements. The
clock tree, macros, pins and outline stay frozen. Each ECO adds or moves at
most 2% of the partition's cells (about 1,040 cells at the first
synthesis of section 2), and new flops join existing clock leaves and scan
chains. The base revision holds what both changes need.

The first change lets a completion with ID-based ordering pass a posted
write from a different requester. Following the PCI Express ordering rules
for ID-based ordering, the compare is between the completion's Completer
ID and the posted write's Requester ID. Each posted descriptor already
carries its Requester ID and a last-cell flag, each completion descriptor
carries its Completer ID and its ID-based ordering attribute, and the head
descriptors sit in fixed places (section 3.8). The change therefore adds
to each channel's issue decision one 16-bit compare between the head
completion's ID and the ID of the oldest pending posted write. The compare
releases the completion only when that write is the last posted TLP ahead
of it, that is when the stamp less the posted-issue count is no more than
the cells left in that write, because a younger posted write may carry the
same ID. The base revision ships without this change, and the next
stepping carries it.

The base revision fills the completion descriptor's ID field with the
Completer ID, which the segmenter takes from the completion's own header,
where it stands in the field that holds a write's Requester ID. The IDO
bit comes from the attributes of the tag's context. The first ECO
therefore leaves the segmenter and the queues as they are and changes only
the issue decision.

The second change drops a completion whose byte count exceeds what its tag
still expects, and sets a sticky bit in the spare field of the partition
status word. The context already keeps each tag's remaining byte count, so
the change adds one compare, the drop and the sticky bit.

The partition's density leaves room for both changes, because 2% of its
cells add less than 1% to a starting utilization of 46%.

13 Protocol models
==================

The ordering rules of section 3.8 and the context and residue pipeline of
section 3.6 are model-checked in Murphi, and ``make model`` runs the models
outside CI. The models, their runs, their checks and what they leave out
are given in *Thasos-SEG protocol models*. Their results for the design
are as follows.

The ordering model passes the base issue rule and the ID-based rule of the
first ECO, and fails as expected with a single ID compare (review finding
R10, *Thasos-SEG protocol models*, section 4.3). It takes each TLP's
channel as given, so the channel taken from the TLP's own traffic class
(review finding R9) rests on the testbench.

The pipeline model found two faults in the plan, which the RTL fixes as
follows.

.. table:: Pipeline model findings

   ====  ============================================  ==========================================
   case  fault (section of the protocol models)        fix in the RTL
   ====  ============================================  ==========================================
   C1    a context write overtakes an older            each queued write counts the TLPs ahead
         completion of its tag (4.1)                   of it and drains when all have left
                                                       decode, a later completion of the tag
                                                       waits in decode (sections 3.2 and 3.6)
   C2    a completion of the same tag misses its       a completion at block offset 64 claims
         parked residue (4.2)                          the park of its tag ahead of it, or
                                                       takes the residue from the buffer or
                                                       from a read into a reserved entry
                                                       (section 3.6)
   ====  ============================================  ==========================================

The RTL also follows the decisions of *Thasos-SEG protocol models*,
section 5, that are marked for it, such as the parked bit of the context
word. Its forms of the two fixes differ from the plan model's: the fence
counts TLPs until they leave decode and holds a waiting completion there,
and a completion at block offset 64 claims the park ahead of it or pins a
buffered or fetched residue until the merge. A third model follows these
rules as built, with the urgent drain of section 3.6, and passes with two
and three tags (*Thasos-SEG protocol models*, section 3).

Each counterexample has a testbench case: the completion run
(``+test=completion``) replays C1, C2 and C5 with their variants, and the
ordering run (``+test=ordering``) replays C4. C3 belongs to the first ECO
and waits for it.

14 Sizing parameter
===================

``DESCRIPTOR_DEPTH`` sets the number of descriptors in each queue, so a
partition has 8 x ``DESCRIPTOR_DEPTH`` descriptors. The area of a partition
moves most with it. The planned value is 4 and the allowed range is 2 to 8.
Throughput holds at one beat per cycle across that range, and fewer entries
only shorten the bursts that a stalled plane can absorb. The first
synthesis at a depth of 4 gave about twice the estimate of 24,000 cells
(section 2). The depth is set to 2, the allowed value nearest the estimate, from
the counts of the run record *First synthesis and DESCRIPTOR_DEPTH*
(48,966 cells at 2, 51,024 at 4 and 54,692 at 8).

15 RTL freeze and outlines
==========================

The RTL of both levels is frozen at commit ``fb69a16``. From then on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and the two ECOs of section 12 are made on the
routed database as scripts, with their RTL as patches. The last changes
before the freeze came from the first clock tree and placement runs: the
receive ports left the ingress gate's enable, the idle events were
registered beside their ports (section 9), and the issue decision took
the heads of a channel in turn (section 3.8).

Two changes have come after the freeze from the partition's flow
reports. Every receive input now reaches its first register directly:
the receive register loads in every cycle and an accepted tag is
registered before the tag queue (``de429f7``, ``20f3945``). The address
windows, ``TC_MAP`` and ``DEFAULT_DEST`` take the free-running clock
instead of the configuration unit's gated clock, since the header decode
needs them by the receive FIFO while that gate's enable needs it by the
configuration port (``2a01036``); their own write enables still gate them.
The bench passes on both without a change to it. A third change is at
the top: the crossbar's select clock gates take the matcher's
``select_load`` as their enable (``47924c3``, section 5.1), because the
top's whole run on the layout of ``0c4f247`` read -29.4 ps of setup at
those enables. A fourth change mends a fault that two cases of the
completion run found: a context write's drain now clears its tag's
filling entries and discards its parks still in the engine or the
realigner (``14b6460``, section 3.6), since a merge after the tag was
written again took the abandoned request's parked bytes.

The outlines are fixed with the RTL. Every edge lies on the 0.432 um site
grid and the 2.16 um row grid, and the partition's outline is the pitch
at which the top places it.

.. table:: Frozen outlines

   ===============  ======================  ======================  ============
   level            core                    outline                 outline area
   ===============  ======================  ======================  ============
   ``seg_port``     128.736 x 246.240 um    133.056 x 250.560 um    33,339 um2
   ``seg_cluster``  879.552 x 349.920 um    883.872 x 354.240 um    313,103 um2
   ===============  ======================  ======================  ============

The partition's outline is near 2:1 (1.88:1). With the freeze's synthesis
the first outline, 257.04 um high, started at 44.2% utilization, so the
core was cut by five rows to start at 46% (``scripts/utilization.py`` on
the floorplan).
The top's core holds six partitions with five 11.664 um channels (27
sites), an 11.664 um west margin and an 11.232 um east margin in its
width, and the 8.64 um receive strip, the partitions and the 90.72 um
crossbar band in its height.

