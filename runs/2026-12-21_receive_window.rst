.. ===========================================================================
.. 2026-12-21_receive_window.rst : receive inputs at their first flops
.. ===========================================================================

===================================================
Receive window: receive inputs at their first flops
===================================================

The partition's whole run on the layout of ``1b31464`` missed setup at SS
from ``rx_tag_valid`` into the tag queue by -21.1 ps, through 13 cells and
240 ps inside the partition (input buffer, the accept, the write-select
decode and a 94 ps fanout tree)::

    rx_tag_valid (in) -> u_ingress.u_tag_port.entry_ahead[5]$_DFFE_PP_/D  slack -21.1 ps

``rx_valid`` and ``rx_sop`` were the enable of some 390 receive register
loads. At the top the same pins fail hold at FF by -48.7 ps on 23
endpoints while their setup at SS is -17.6 ps, so no hold buffer fits,
and the partition's timing view gave ``rx_tag_valid`` an internal path of
about 330 ps against about 125 ps for a header bit.

1 Change
========

Commits ``de429f7`` and ``20f3945`` move every receive input to its first
flop directly or through one gate. The receive register loads in every
cycle and ``held_valid`` qualifies it, so ``rx_valid`` and ``rx_sop`` no
longer reach an enable. A later beat of a TLP keeps its credit class in a
2-bit register, because its FIFO entry now holds the ``rx_hdr`` that came
with it. An accepted tag context write is registered with its ordering
count and written into the queue in the next cycle, and ``rx_tag_ready``
counts that write. The idle control takes ``rx_valid`` and
``rx_tag_valid`` into flops of their own. No cycle of latency is added:
the bench still measures 15 cycles, and the credit loop is unchanged.
The synthesis setting that kept the receive registers' enables out of
clock gating is dropped, because they have none left.

2 Placement
===========

Both placements ran ``make seg_port-place`` with three threads, the
partition's SDC unchanged (``rx_valid`` and ``rx_sop`` at -max 600 ps
outside, ``rx_tag_valid`` at 550 ps, the other receive inputs at 400 ps).
The before run is commit ``d374ad7``, which repeats the placement of the
fifth pass exactly. The slack below is the worst from each input at SS
with ideal clocks, and the inside figure is that path's delay from the
pin to the flop's D.

.. table:: Receive inputs at placement, SS

   ===================  ========  ========  =========  ========  ========  =========
   input                before    inside    endpoints  after     inside    endpoints
   ===================  ========  ========  =========  ========  ========  =========
   ``rx_valid``         +24.2     214.8     388        +168.7    64.9      1
   ``rx_sop``           +33.1     206.1     129        +195.3    33.6      1
   ``rx_eop``           +386.3    47.2      1          +411.1    22.9      1
   ``rx_data``          +357.0    76.3      256        +365.2    57.0      256
   ``rx_hdr``           +328.8    110.1     128        +244.2    169.0     128
   ``rx_tag_valid``     +24.4     264.7     191        +167.7    121.9     2
   ``rx_tag_id``        +339.7    99.0      32         +408.2    25.2      8
   ``rx_tag_context``   +353.9    84.2      188        +399.7    31.1      47
   ===================  ========  ========  =========  ========  ========  =========

Synthesis merges ``held_valid`` with the idle control's ``beat_event``,
which holds the same function, so ``rx_valid`` has one endpoint. It
shares the AND of ``rx_tag_valid`` and the reset between ``tag_event``
and ``taken_valid``, so the path to ``taken_valid`` has two gates::

    rx_tag_valid (in)                            1.5    551.5
    input7087/Y (BUFx2)                         40.5    592.0
    _75213_/Y (AND2x2)                          51.5    643.5
    _75214_/Y (AND2x2)                          28.3    671.9
    u_ingress.u_tag_port.taken_valid/D           0.0    671.9   slack 167.7

The whole placement did not close, as follows. Flops and their gated
share are from synthesis.

.. table:: Placement, commit ``d374ad7`` against ``20f3945``

   =============  ==========  ==========  ==========  ========  ========  =========  ===========
   run            setup (ps)  TNS (ps)    hold (ps)   cells     area um2  flops      gated
   =============  ==========  ==========  ==========  ========  ========  =========  ===========
   before         +16.6       0           -11.6       47,862    7,901     12,092     96.5%
   after          -51.7       -2,331      -11.2       47,210    7,844     12,152     96.0%
   =============  ==========  ==========  ==========  ========  ========  =========  ===========

The 72 failing endpoints are the FIFO entries' destination and
unrouted bits, at the end of the header decode through the address map.
Their logic is unchanged, but the header flops have lost the only timing
path that held them at the south pins, the enable from ``rx_valid`` and
``rx_sop``. Placement drew 20 of them (``held_hdr[20:22]``, ``[71]`` and
``[80:95]``) up to y = 170 to 235 um, beside the address windows'
registers in the north band, while before every header flop stood below
y = 78 um. The page select now reaches the compares over a long wire,
as on this path to one of the worst endpoints::

    u_ingress.u_rx_stage.held_hdr[29]/QN        82.6     82.6
    place5179/Y (BUFx24, 36.5 fF)               33.6    236.9
    place5177/Y (BUFx12f)                      130.8    367.7
    ...
    u_ingress.u_rx_stage.entry[7][43]/D         50.5    849.6   slack -35.7

Setup repair started from about the same worst slack in both runs
(-162.0 ps before, -167.1 ps after) but stopped at -53.0 ps after
4 buffers, against +15.4 ps after 56 buffers and 7 clones before. A
second ``repair_timing`` with the stage's own settings, run by hand on
the after placement and not kept, took it to +1.2 ps with no failing
endpoint (51 buffers, 7 clones). A tighter budget on ``rx_hdr``
(-max 600 ps) was tried as well. The header flops kept the same spread,
up to y = 234.6 um, placement ended at -23.3 ps, and the budget was not
kept.
A placement region for the receive register in the south band is the
likely fix and has not been tried.

3 Checks
========

``make function-checks`` with three jobs passed: the bench passes all
twelve runs at both levels, line and branch coverage stay at 100%
(``seg_port`` 813 of 813 lines and 420 of 420 branches, ``seg_cluster``
1,038 of 1,038 and 528 of 528), and the mutants score 29 of 30 and 19 of
20 at both levels, with the known survivors (9 and 109 in the
partition, 7 and 100 at the top). ``make gate-idle`` and
``make fourstate`` pass.
A write into an empty tag queue now drains a cycle later, so the reset
run reaches the 4-edge bound on ``rx_tag_ready`` on three ports, as
backpressure did before.

Not run: the clock tree, routing and sign-off of this RTL, the top, and
the Murphi RTL model, which takes writes straight into its queue.
