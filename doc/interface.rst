.. ===========================================================================
.. interface.rst : ports, formats and registers of Thasos-SEG
.. ===========================================================================

=======================================
Thasos-SEG ports, formats and registers
=======================================

Thasos-SEG turns the transaction-layer receive streams of six PCIe Gen5 x8
controllers into 128-byte fabric cells and sprays them over six fabric
planes. The cluster top ``seg_cluster`` holds six copies of the port
partition ``seg_port`` (``u_port_0`` to ``u_port_5``, west to east), a
crossbar and a configuration decoder. This document gives everything that
is seen at the ports and in the registers, to the cycle where it matters.

1 Clocks and resets
===================

The design has two clocks and two active-low resets.

.. table:: Clocks

   ==========  ===========  ==============================================
   clock       frequency    use
   ==========  ===========  ==============================================
   core_clk    1.125 GHz    every port and all datapath logic
   aux_clk     100 MHz      idle timers only, asynchronous to core_clk
   ==========  ===========  ==============================================

In scan shift mode both clock ports carry 100 MHz shift clocks.

Both resets are asserted asynchronously and released synchronously by a
two-flop reset synchronizer in each domain. Every other flop uses a
synchronous reset taken from its domain's synchronizer.

1.1 First accepting cycle
-------------------------

Both resets are released in step with their own clock at the cluster's
pins, and the release is timed to every reset synchronizer like any
synchronous input (150 ps after the edge at the cluster's pins), so that
the top and all six partitions leave reset at the same edge. Let E1 be the
first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high,
and E2, E3 the edges after it. Every port of the core domain
accepts a transfer sampled at E3 or later. A transfer sampled at E1 or E2
is not allowed, and ``rx_tag_ready`` and ``cell_valid`` are low at E1 and
E2. The same holds for ``aux_clk`` and ``aux_rst_n``, although no port is
clocked by ``aux_clk``.

1.2 A reset of one domain alone
-------------------------------

A reset of ``core_rst_n`` alone clears the whole core domain: receive
FIFO, pipeline, every tag's valid bit, the context write queue, bypass
register, residue write buffer, cell buffer free list, queues, sequence
numbers, counters and registers. The SRAM contents are not cleared, and
none is read before it is written again. From the second rising edge of
``core_clk`` after ``core_rst_n`` is asserted until E3, no credit is
returned, ``rx_tag_ready`` is low, and no cell or configuration response
is issued; the first edge still samples the outputs registered before the
reset. This holds at the cluster's pins too (``fab<j>_*``, ``cfg_tx_*``). The controllers' receive sides, the transmit paths'
tag ports, the fabric planes' receive sides and the configuration link
partner are reset with the cluster, so a TLP, cell or packet cut by the
reset is discarded at both ends. After the reset the controller starts
again from the initial credits of section 3.3, every plane returns its
whole cell credit, and a tag must be written again before completions for
it arrive.

A reset of ``aux_rst_n`` alone clears the idle timer and drops the idle
level, so the partition stays awake. Traffic in the core domain goes on
without loss.

2 Partition ports
=================

The partition ``seg_port`` has the following ports. The receive and tag
ports are on the south edge, the cell and configuration ports on the north
edge.

.. table:: seg_port ports

   ======================  ===  =====  ===============================================
   port                    dir  width  function
   ======================  ===  =====  ===============================================
   core_clk                in   1      core clock
   aux_clk                 in   1      aux clock
   core_rst_n              in   1      core reset, active low
   aux_rst_n               in   1      aux reset, active low
   port_id                 in   3      partition number, tied by the top
   rx_data                 in   256    TLP payload beat
   rx_hdr                  in   128    TLP header, valid with rx_sop
   rx_valid                in   1      beat valid
   rx_sop                  in   1      first beat of a TLP
   rx_eop                  in   1      last beat of a TLP
   rx_cr_ph                out  1      posted header credit returned
   rx_cr_pd                out  1      posted data credit returned
   rx_cr_nph               out  1      non-posted header credit returned
   rx_cr_npd               out  1      non-posted data credit returned
   rx_cr_cplh              out  1      completion header credit returned
   rx_cr_cpld              out  1      completion data credit returned
   rx_tag_valid            in   1      tag context write valid
   rx_tag_id               in   8      tag number
   rx_tag_context          in   64     tag context, section 4
   rx_tag_ready            out  1      tag context write accepted
   cell_data               out  256    cell beat
   cell_hdr                out  64     cell header beat
   cell_valid              out  1      beat 0 of a cell is presented
   cell_pending            out  1      another issued cell waits behind this one
   cell_ready              in   1      beat 0 accepted
   cfg_valid               in   1      configuration access
   cfg_write               in   1      1 write, 0 read
   cfg_addr                in   12     register byte address
   cfg_wdata               in   64     write data
   cfg_rvalid              out  1      read data valid
   cfg_rdata               out  64     read data
   scan_en                 in   1      scan shift enable
   test_mode               in   1      test mode, opens the unit clock gates
   scan_in                 in   9      scan chain inputs (8 core, 1 aux)
   scan_out                out  9      scan chain outputs
   ======================  ===  =====  ===============================================

The partition has one parameter, ``DESCRIPTOR_DEPTH``, the number of
descriptors in each queue (each channel has a posted and a completion
queue). The design uses 2, the allowed value
nearest the cell estimate (Thasos-SEG design specification, section 14).
Allowed values are 2 to 8.

3 Receive interface
===================

3.1 Beats
---------

A TLP arrives as one or more beats with ``rx_valid`` set. The first beat
has ``rx_sop`` set and carries the header on ``rx_hdr``; the last beat has
``rx_eop`` set. A TLP without data is one beat with both set. Beats of one
TLP are sent in consecutive valid cycles or with idle cycles between them,
and TLPs are never interleaved.

Payload doubleword k of the TLP (k = 0 is the first) is carried in beat
k / 8 at ``rx_data[32*(k%8)+31 : 32*(k%8)]``. Within a doubleword, byte j
of the doubleword (the byte at address 4n+j) is at bits ``[8j+7:8j]``. The
payload starts in the ``rx_sop`` beat. A TLP with L doublewords of data has
``ceil(L/8)`` beats. Doublewords of the last beat beyond L are don't care.

3.2 Header
----------

``rx_hdr`` holds the TLP header as four 32-bit words, DW0 in
``rx_hdr[31:0]``, DW1 in ``[63:32]``, DW2 in ``[95:64]`` and DW3 in
``[127:96]``. Within each word the bit numbering of the PCI Express Base
Specification header figures is used: bit 31 of DW0 is the first bit of
Fmt. A 3DW header leaves DW3 don't care. The fields that the design reads
are as follows.

.. table:: Header fields

   ============================  ==================  =====================================
   field                         bits                used for
   ============================  ==================  =====================================
   Fmt                           DW0[31:29]          3DW/4DW, with or without data
   Type                          DW0[28:24]          kind of TLP
   TC                            DW0[22:20]          channel, through the TC map
   Attr[2] (ID-based ordering)   DW0[18]             carried
   Attr[1:0] (RO, NS)            DW0[13:12]          carried
   Length                        DW0[9:0]            payload doublewords (0 means 1024)
   Requester ID                  DW1[31:16]          writes and requests
   Completer ID                  DW1[31:16]          completions, kept in the descriptor
   Last DW BE, First DW BE       DW1[7:4], [3:0]     writes
   Address                       DW2[31:2]           3DW requests
   Address                       DW2, DW3[31:2]      4DW requests (DW2 holds bits 63:32)
   Byte Count                    DW1[11:0]           completions (0 means 4096)
   Completion Status             DW1[15:13]          carried
   Requester ID, Tag             DW2[31:16], [15:8]  completions
   Lower Address                 DW2[6:0]            completions
   ============================  ==================  =====================================

The design sorts TLPs into three kinds.

.. table:: TLP kinds

   ===============  ============================================  ============  ===========
   kind             Fmt and Type                                  credit class  queue class
   ===============  ============================================  ============  ===========
   memory write     Type 00000, Fmt 010 or 011                    posted        posted
   completion       Type 01010 or 01011, any Fmt                  completion    completion
   other request    every other Type                              posted if     posted
                                                                  Type 10xxx,
                                                                  else
                                                                  non-posted
   ===============  ============================================  ============  ===========

Every TLP's channel is ``TC_MAP[TC]`` (section 9). A completion's channel
comes from its own TC, never from its tag's context. TLPs arrive without a
digest (TD 0), and completions carry 8-bit tags (T9 and T8 zero).

3.3 Credits
-----------

The receive FIFO holds eight beats, and the controller's sending is
limited by credits so that it never overflows. Header credits count TLPs
and are kept per class. Data credits count beats, one for every beat that
a TLP occupies on ``rx_*`` (a TLP without data uses one), and the three
classes share one pool.

.. table:: Initial credits after reset

   =====================  =======
   credit                 value
   =====================  =======
   posted headers         8
   non-posted headers     8
   completion headers     8
   beats (shared pool)    8
   =====================  =======

The pool is one counter at the controller, shared by the three classes,
and one beat credit stands for one beat of up to 32 bytes whatever the
class. A TLP of class c may start only while the controller holds a header
credit of class c, and every beat, the first included, may be sent only
while the controller holds a beat credit. The controller checks this beat
by beat, so a TLP longer than the pool (a 512-byte write is 16 beats, a
4 KB write 128) is sent whole, with gaps only where credits run out.

A credit is returned when the beat leaves the receive FIFO: ``rx_cr_ph``,
``rx_cr_nph`` or ``rx_cr_cplh`` is high for one cycle when a TLP's last
beat leaves, and ``rx_cr_pd``, ``rx_cr_npd`` or ``rx_cr_cpld`` is high for
one cycle for every beat that leaves. The three data outputs name the
class only for the controller's own accounting, are never high together,
and each returns one credit to the shared pool. The credit outputs come
from registers.

The credit loop is at most eight cycles, split between the two ends. A
beat sampled at edge N, with the pipeline not stalled (whole-block writes
and completions while every cell is taken in the cycle in which it is
presented), returns its credit
on ``rx_cr_*`` no later than the cycle that follows edge N+3. The
controller must be able to send a beat on that credit so that it is
sampled no later than edge N+8. Eight beat credits then sustain one beat
per cycle.

When a queue or the cell buffer is full, the pipeline behind the FIFO
stops, the FIFO stops draining and credit return stops with it. A completion that merges a parked residue is stalled only by a
completion of its own tag that does not park.

Dropped completions are slower. Each drop writes its tag's context back
in the cycle after it (design specification, section 3.6), so a run of
dropped 64-byte completions leaves the FIFO at about half a beat per
cycle. Their credits, and those of the TLP right behind them, can return
up to 12 edges after their beats were sampled, instead of 4. This holds
for a drop with at most one other drop ahead of it in the receive FIFO.

4 Tag context interface
=======================

Before a read request leaves the port's transmit path, the path writes the
tag's context on ``rx_tag_*``. A write is taken in a cycle with
``rx_tag_valid`` and ``rx_tag_ready`` both high. ``rx_tag_ready`` falls
while the context write queue is full. The queue holds four writes,
counting a write taken at the edge before, which joins it one cycle
later. The write queue is drained only in cycles in which the completion
engine does not use the context SRAM.

.. table:: rx_tag_context fields

   ===========  =======  =========================================================
   bits         name     meaning
   ===========  =======  =========================================================
   [7:0]        dest     fabric destination of the completion cells
   [20:8]       count    bytes requested, 1 to 4096
   [27:21]      addr     address bits 6:0 of the first requested byte
   [30:28]      attr     request attributes {IDO, RO, NS}
   [46:31]      reqid    requester ID
   [63:47]      --       reserved, written as zero
   ===========  =======  =========================================================

While the write queue is full, ``rx_tag_ready`` is low for at most four
consecutive cycles once every TLP whose first beat was sampled at or
before the edge that took the oldest queued write has returned its header
credit, counted from the cycle after that credit. A completion that waits only for a context write of its own tag
returns its first credit in the cycle after the credit of the beat ahead
of it.

A context write makes the tag valid and replaces whatever the tag held. A
context write and a completion can meet on one tag. The order is then
fixed by arrival: a completion whose first beat is sampled at an edge
before the one at which the write is accepted sees the old context, and
one whose first beat is sampled at that edge or later sees the new one. The transmit path
may write a tag again as soon as the last completion of the tag's previous request has been
sent on ``rx_*``, whether or not that completion has left the receive FIFO. No signal tells
the transmit path when the engine itself retires a tag, and none is needed, because the
order by arrival above keeps the old completion on the old context.

5 Cells
=======

5.1 Cell beats
--------------

A cell is four beats on ``cell_data`` with ``cell_hdr`` beside each beat.
It carries the bytes of one 128-byte-aligned block of the target address
space: byte i of the block (address ``base + i``) is in beat ``i / 32`` at
bits ``[8*(i%32)+7 : 8*(i%32)]``. Bytes of doublewords that the cell does
not carry are zero. Bytes inside carried doublewords are passed as
received, whatever the byte enables or the lower address say.

.. table:: cell_hdr by beat

   =====  ==============================================
   beat   cell_hdr
   =====  ==============================================
   0      routing word
   1      cell TLP header bits 63:0 (DW0 and DW1)
   2      cell TLP header bits 127:64 (DW2 and DW3)
   3      zero
   =====  ==============================================

.. table:: Routing word

   ========  ==========  =====================================================
   bits      name        meaning
   ========  ==========  =====================================================
   [7:0]     dest        fabric destination
   [10:8]    port        source partition, from port_id
   [12:11]   channel     channel, 0 to 3
   [13]      class       0 posted queue, 1 completion queue
   [14]      first       the cell's first byte is its TLP's first byte
   [15]      last        the cell's last byte is its TLP's last byte
   [27:16]   seq         sequence number of the cell in its channel
   [32:28]   dw_offset   block doubleword of the cell's first doubleword, 0 in
                         a header-only cell
   [38:33]   dw_count    doublewords carried, 0 to 32 (0: header only)
   [40:39]   kind        0 memory write, 1 completion, 2 other request
   [63:41]   --          zero
   ========  ==========  =====================================================

For a completion cell, a byte's TLP is the received completion that
carried it.

``seq`` counts the cells issued on a channel, both classes together, from
zero after reset, wrapping at 4096. The far end restores the channel's
order from it, because the cells of one channel can take different planes.

The cell TLP header is a well-formed TLP header for exactly the bytes that
the cell carries, in the layout of section 3.2, as detailed below.
Fields not named below are copied from the received header, and so is
DW3 of a 3DW header.

5.2 Memory writes
-----------------

A memory write is split at every 128-byte-aligned boundary of its
address; a 4 KB boundary is one of them. Its cells leave in address order,
all in the posted queue of its channel, and the destination comes from the
address map (section 9). A write whose address hits no enabled window is
dropped whole and counted in ``DROP_UNROUTED``; it still returns its
credits.

For each cell:

- Length is the number of doublewords in the cell.
- The address field holds the address of the cell's first doubleword, in
  the received header's 3DW or 4DW format.
- First DW BE is the received First DW BE in the TLP's first cell. In a
  later cell it is 1111, except that a one-doubleword last cell takes the
  received Last DW BE.
- Last DW BE is 0000 in a one-doubleword cell. Otherwise it is the
  received Last DW BE in the TLP's last cell and 1111 in other cells.

5.3 Other requests
------------------

Every TLP that is neither a memory write nor a completion passes as one
cell in the posted queue of its channel, with its header unchanged. Its
data, if any, starts at block doubleword 0 (``dw_offset`` is 0). A request
with more than 32 doublewords of data is dropped and counted in
``DROP_LONG``. Memory reads (Type 00000 and 00001) and I/O requests (Type
00010) take their destination from the address map, like writes, and are
dropped and counted in ``DROP_UNROUTED`` when no window hits. All others
go to ``DEFAULT_DEST``.

5.4 Completions
---------------

A completion with data is placed on its requester's 128-byte grid: its
first byte has block offset Lower Address, and its doublewords follow in
order. It goes to the completion queue of its channel, and its destination
is the tag's ``dest``. The engine keeps, for each tag, the bytes still
expected (``remaining``), starting at the context's ``count``.

The bytes of a completion are ``4 * Length - LowerAddress[1:0]``, but no
more than its Byte Count. After it, ``remaining`` falls by that number, to
no less than zero. When it reaches zero the tag retires and is no longer
valid. When a completion has more bytes than remaining, the tag retires,
and the Byte Count of its cells after the one in which remaining reaches
zero is free.

A completion is dropped and counted when:

- its tag is not valid (``DROP_TAG``), or
- it leaves ``remaining`` above zero and its last byte is not the last
  byte of the upper or lower half of a block (``DROP_SPLIT``), because the
  residue store holds only the lower half of a block.

A dropped completion changes no context. Its credits are returned as its
beats leave the receive FIFO (section 3.3), like those of any other TLP.

When a completion leaves ``remaining`` above zero and ends at the middle of
a block (its last byte has block offset 63), the lower half of that block
is parked as residue for its tag, and no cell is made for it yet. The next
completion for the tag starts at block offset 64 of the same block; its
first cell carries the parked bytes in beats 0 and 1 and its own bytes in
beats 2 and 3. A completion with data that ends anywhere else emits all
its blocks as cells.

The cell TLP header of a completion cell is the header that a completer
would have sent for exactly that cell's bytes:

- Length covers the doublewords of the cell's bytes.
- Lower Address is the block offset of the cell's first byte.
- Byte Count is the request's ``remaining`` before the cell's first byte.
- Requester ID and Tag come from the completion. Attr comes from the
  tag's context. All else comes from the completion that supplied the
  cell's last byte.

A completion without data (Type 01010 or 01011, Fmt 000) ends its
request: it passes as a header-only cell with its header unchanged, to the
tag's ``dest``, and the tag retires, discarding any residue parked for
it. For a tag that is not valid it is dropped
and counted in ``DROP_TAG``.

6 Ordering and issue
====================

Each channel has a posted queue and a completion queue of
``DESCRIPTOR_DEPTH`` descriptors each. Cells of one queue issue in the
order in which they entered it. A channel's posted-enqueue count and
posted-issue count count its posted cells, modulo 256. A completion cell is
stamped with the channel's posted-enqueue count when it is enqueued. The
head completion cell of a channel may issue when its tag's context has RO
set, or when the posted-issue count has reached its stamp, which means
every posted cell of the channel that entered before it has issued. Otherwise the
channel's posted head issues, if there is one. One cell issues every four
cycles at most, and a round-robin arbiter picks among the channels that
have a cell that may issue. When both heads of a channel may issue, the
channel takes them in turn: it issues the head of the class that did not
issue last in that channel. A posted head therefore waits behind at most
one completion cell of its own channel, however long the completion queue
stays backlogged. A channel whose head cell may issue waits behind at
most three cells of other channels issued after that cell became
issuable.

As seen at the ports: for every channel of a partition, cells of the posted
class leave in the order in which their TLPs arrived, and so do cells of
the completion class; a completion cell without RO leaves after every
posted cell of its channel whose TLP's first beat arrived before the
completion's. The order between channels is free within the round-robin bound
above.

7 Cell port
===========

The partition presents beat 0 of a cell with ``cell_valid`` high and holds
it, with its data and header, until a cycle in which ``cell_ready`` is
high. Beats 1, 2 and 3 follow in the next three cycles with ``cell_valid``
low. The next cell's beat 0 can be presented in the cycle after beat 3.
``cell_pending`` is high during beats 2 and 3 of a cell exactly when the
next cell's beat 0 will be presented in the cycle after beat 3 (it may
also be high in beat 1), and low otherwise. A cell issued
later is presented after a gap of at least one cycle, with
``cell_pending`` low. ``cell_ready`` is read only in cycles in which
``cell_valid`` is high.

8 Configuration bus of the partition
====================================

An access is a cycle with ``cfg_valid`` high. A write takes ``cfg_wdata``
into the register at ``cfg_addr``. A read sampled at edge N returns
``cfg_rvalid`` high with ``cfg_rdata`` in the cycle sampled at edge N+2,
and only then; ``cfg_rdata`` is zero in other cycles. Addresses are byte
addresses of 64-bit registers, bits 2:0 are ignored, and unused addresses
read zero and ignore writes. The top issues one access at a time.
Accesses can come in consecutive cycles, and each sees the writes before
it.

9 Partition registers
=====================

.. table:: seg_port registers

   =============  =============  ======  ==============================================
   address        name           access  contents
   =============  =============  ======  ==============================================
   0x000          ID             RO      [7:0] 0x5E, [10:8] port_id,
                                         [15:12] DESCRIPTOR_DEPTH, [23:16] revision 1
   0x008          CONTROL        RW      [15:0] IDLE_LIMIT, aux cycles of quiet
                                         before idle, reset value 64
   0x010          STATUS         RO      [0] idle, [8:4] free cell slots,
                                         [55:9] zero, [63:56] spare, reads zero
   0x018          TC_MAP         RW      [2k+1:2k] channel of TC k, reset value
                                         0xE4E4 (TC k to channel k mod 4)
   0x020          DEFAULT        RW      [7:0] DEFAULT_DEST, reset value 0
   0x040 + 16w    WIN_BASE       RW      window w (0 to 7): [63:12] first 4 KB page,
                                         [0] enable; reset value 0
   0x048 + 16w    WIN_LIMIT      RW      [63:12] last 4 KB page, [7:0] dest;
                                         reset value 0
   0x100          DROP_TAG       RO      completions for a tag that is not valid
   0x108          DROP_SPLIT     RO      non-final completions not ending on a half
                                         block
   0x110          DROP_UNROUTED  RO      requests that hit no window
   0x118          DROP_LONG      RO      other requests with over 32 doublewords
   =============  =============  ======  ==============================================

Bits that the table does not name read zero and ignore writes. A cell
holds a free cell slot from its first write into the cell buffer until its
beat 3 is on ``cell_*``.

An address hits window w when the window is enabled and its 4 KB page
lies between WIN_BASE and WIN_LIMIT, both included. The lowest hit window
gives the destination. The drop counters are 32 bits, start at zero after
reset and wrap. A register write takes effect on the TLPs whose first beat
is sampled from the fourth cycle after the write on ``cfg_*``; the order
between a write and TLPs in the pipeline at that time is free.

10 Top ports
============

Index i counts partitions and j counts planes, 0 at the west.

.. table:: seg_cluster ports

   =================================  ===  =====  ====================================
   port                               dir  width  function
   =================================  ===  =====  ====================================
   core_clk, aux_clk                  in   1      clocks (west edge)
   core_rst_n, aux_rst_n              in   1      resets (west edge)
   rx<i>_data, rx<i>_hdr              in   256,   partition i receive stream
                                           128
   rx<i>_valid, _sop, _eop            in   1      (south edge)
   rx<i>_cr_ph, _pd, _nph, _npd,      out  1      partition i credit returns
   _cplh, _cpld
   rx<i>_tag_valid                    in   1      partition i tag context
   rx<i>_tag_id                       in   8
   rx<i>_tag_context                  in   64
   rx<i>_tag_ready                    out  1
   fab<j>_data                        out  256    plane j cell beat (north edge)
   fab<j>_hdr                         out  64     plane j cell header beat
   fab<j>_valid                       out  1      beat valid
   fab<j>_sop                         out  1      beat 0 of a cell
   fab<j>_credit                      in   1      one cell credit returned
   cfg_rx_data                        in   64     configuration link in
   cfg_rx_valid, cfg_rx_sop           in   1
   cfg_tx_data                        out  64     configuration link out
   cfg_tx_valid, cfg_tx_sop           out  1
   scan_en, test_mode                 in   1      scan control (west edge)
   scan_in                            in   9      chain inputs (west edge)
   scan_out                           out  9      chain outputs (east edge)
   =================================  ===  =====  ====================================

The partitions' ``port_id`` is tied to i.

11 Crossbar and planes
======================

Each plane has a cell credit counter, zero after reset, that counts
``fab<j>_credit`` pulses (one cell each) and falls by one for every cell
granted to the plane. The plane's receive side returns its whole credit
after reset, one pulse a cycle, starting no earlier than E3.

A plane is free for a new grant from the fourth beat of its current cell.
Every cycle one request-grant-accept round matches partitions that have a
cell to send with free planes that have credit, with a rotating priority
on both sides. A grant connects the partition to the plane for exactly
four beats: ``fab<j>_valid`` is high for the four beats and ``fab<j>_sop``
marks beat 0, and ``fab<j>_data`` and ``fab<j>_hdr`` carry the
partition's beats unchanged. Outside a cell, ``fab<j>_valid`` and
``fab<j>_sop`` are low and ``fab<j>_data`` and ``fab<j>_hdr`` are zero.
Which plane a cell takes is free, and so is the order of cells on
different planes; cells of one partition leave in the order in which the
partition issued them. Beat 0 of a cell is on ``fab<j>_*`` in the cycle
after the one in which ``cell_valid`` and ``cell_ready`` are both high.
Without contention, a cell presented after a gap reaches ``fab<j>_*``
three cycles after it is first on ``cell_*``, and a cell presented right
after beat 3 with ``cell_pending`` reaches it one cycle after.

12 Configuration link
=====================

A packet is one or two 64-bit words on ``cfg_rx_data`` with
``cfg_rx_valid``; ``cfg_rx_sop`` marks word 0. A read is one word and a
write two, whose data word may follow word 0 after any number of idle
cycles.

.. table:: Packet word 0

   ========  =======  ==================================================
   bits      name     meaning
   ========  =======  ==================================================
   [11:0]    addr     register byte address
   [47:12]   --       zero
   [51:48]   op       1 read, 2 write, 3 read response
   [55:52]   target   0 to 5 partition, 8 top
   [63:56]   tag      transaction tag, echoed in the response
   ========  =======  ==================================================

Word 1 of a write is the write data. A read gets a response of two words
on ``cfg_tx_data`` with ``cfg_tx_valid``: word 0 is the request's word 0
with op 3 and ``cfg_tx_sop`` high, and word 1 is the read data. A write
gets no response. A word 0 with another op is discarded without a count,
and a write to another target is discarded with its data word. A read of
another target is answered with data zero. A word 0 that arrives while a
write waits for its data word drops that write. CFG_OVERFLOW and
CFG_DISCARD are 16 bits and wrap.

Accesses are served one at a time in arrival order. Packets that arrive
while an access is served wait in a four-packet queue. The link partner
leaves at least 16 cycles between the first words of consecutive packets;
a packet that finds the queue full is dropped and counted in
``CFG_OVERFLOW``. A word without ``cfg_rx_sop`` where word 0 is expected
is discarded and counted in ``CFG_DISCARD``. A read response starts no
later than 12 cycles after the request's word 0 when the queue was empty.

The order between a configuration write and traffic is given in section 9.
An access whose last word is sampled at edge N, with the queue empty,
reaches the partition's bus at edge N+3, from which section 9 counts. A
read and a write to one register are served in arrival order.

.. table:: seg_cluster registers (target 8)

   =============  ============  ======  =========================================
   address        name          access  contents
   =============  ============  ======  =========================================
   0x000          ID            RO      [7:0] 0x5C, [23:16] revision 1
   0x008          STATUS        RO      [15:0] CFG_OVERFLOW, [31:16] CFG_DISCARD
   0x010 + 8j     CREDIT        RO      [15:0] credit count of plane j
   =============  ============  ======  =========================================

Bits 2:0 of the address are ignored, other addresses read zero, and writes
to target 8 change nothing.

13 Idle
=======

The partition counts quiet time in ``aux_clk`` cycles. It becomes idle
once ``IDLE_LIMIT`` aux cycles have passed without a beat on ``rx_*``, a
context write, a cell in the pipeline or a configuration access, and then
closes the unit-level clock gates. The activity level is held for 63 core
cycles after the last event and crosses two synchronizers each way, so
idle starts up to ten aux cycles later than ``IDLE_LIMIT`` alone gives. A
configuration access is activity too, so STATUS bit 0 reads 1 when the
partition was idle up to the access. A read sampled one or two edges after
a beat, context write or cell event may still return 1. Idle
changes no behaviour at the ports: a beat that arrives in idle is accepted
in the same cycle, and the first cell after idle leaves with the same
latency as any other.

14 Scan
=======

In the RTL ``scan_out`` is driven low. Scan chains are inserted after
placement (eight chains in ``core_clk``, one in ``aux_clk``) and chain k
runs from ``scan_in[k]`` through the top's own segment and partitions 0
to 5 to ``scan_out[k]``. ``test_mode`` opens the unit clock gates, and ``scan_en`` the gates that
synthesis infers.

15 Throughput and latency
=========================

Each partition accepts one beat per cycle and issues one cell every four
cycles. For memory writes and completions whose payload fills whole
128-byte-aligned blocks this sustains one beat per cycle on ``rx_*``. A
cell always takes four beats, so a stream of writes that each fill n of
the 32 doublewords of their block gives n/32 of the beat rate on the
fabric side and is limited to one cell every four cycles.

The latency from a TLP's first beat on ``rx_*`` to its first cell's beat 0
on a ``fab<j>_*`` link is at most 22 cycles without contention.
