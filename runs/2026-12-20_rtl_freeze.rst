.. ===========================================================================
.. 2026-12-20_rtl_freeze.rst : last RTL changes and the frozen placement
.. ===========================================================================

===================================
Last RTL changes and frozen outline
===================================

These runs led to the last RTL changes before the freeze at ``fb69a16``
and to the partition's final outline. Slack is at SS with 5% OCV and
ideal clocks unless a clock tree is named, and hold at FF. Placement
parasitics are estimated, and the SRAM figures rest on the kit's
typical-only views, so every figure is an estimate.

1 Port terms in clock-gate enables
==================================

The first tree of the flow's clock tree stage, on the RTL of ``ce550bf``,
split the synthesized gates into leaf-level copies, which closed every
gate whose enable starts at a register. The unit gate of the ingress did
not close, because its enable took ``rx_valid`` straight from the port::

       0* | ... |  -99.292 |   -18946.0 |      -99.3 |   1092 | u_gate_ingress.u_icg/ENA

The gate is clocked the depth of its subtree ahead of the registers,
while the port's 400 ps outside budget counts from their mean arrival.
The receive register and the tag port moved to the ungated clock behind
their own data-enable gates, and the port left the unit gate's enable
(``02908a3``).

2 Events across the partition
=============================

The next placement missed setup by 39.7 ps, from ``cfg_valid`` on the
north edge through the idle control's quiet term, which also takes the
receive events from the south edge, into the gate of its hold counter::

    _75625_/ENA (ICGx1_ASAP7_75t_L)       817.0  856.7  -39.7 (VIOLATED)
    u_idle_ctrl.hold_count[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  833.9  866.1  -32.2 (VIOLATED)

The events are now registered beside their ports, and idle falls one
edge after an event (``fb69a16``). The ingress gate's enable takes
``receive_pending`` for that edge. A first version without the tag queue
in that term lost a context write whose drain fell in the closed edge,
and the bench's latency, completion, long and backpressure runs caught it
(``no quiet after 8000 cycles: 1 cells missing``) before it was
committed.

3 Gating of registers with a reset
==================================

The top's synthesis gated 3,129 of its 3,443 flops, 90.9%, below the
specification's 92%. Yosys's ``clockgate`` leaves alone a flop whose
synchronous reset has been merged into it, so every register with both
a reset and an enable ran on the free clock (``cfg_tx_data``, the
matcher's grant and accept starts, its beat counters). Synchronous resets
now stay logic ahead of D and join the enable, since the kit has no flop
with one (``46cc350``).

.. table:: Synthesis before and after the reset change

   ===========  ==========================  ==========================
   level        before                      after
   ===========  ==========================  ==========================
   seg_cluster  16,926 cells, 90.9% gated   16,639 cells, 94.7% gated
   seg_port     48,839 cells, 99.3% gated   45,859 cells, 99.7% gated
   ===========  ==========================  ==========================

4 Frozen placement and outline
==============================

With the freeze's synthesis the partition's outline of 128.736 x 257.04 um
started at 44.2% utilization. The core lost five rows, to 246.24 um, and
starts at 46.1%. The partition was then placed in a build folder of its
own (``make seg_port-place FLOW_BUILD=build/freeze FLOW_THREADS=4``,
commit ``2df7954``, 13 min)::

    setup_wns_ps             16.3
    setup_tns_ps             0.0
    hold_wns_ps              -12.1
    cells                    46771
    utilization_pct          47.6

.. table:: seg_port placement before and after the freeze

   ==========================================  ========  ========  =========  ======
   run                                         WNS (ps)  TNS (ps)  hold (ps)  cells
   ==========================================  ========  ========  =========  ======
   before the review's changes, ``6c5a1bd``    +5.5      0         -8.0       49,819
   turn bit and Completer ID, ``86bf6a0``      -9.5      -238      -12.4      49,770
   receive ports off the gate, ``46cc350``     -39.7     -234      -12.4      46,607
   frozen RTL and outline, ``2df7954``         +16.3     0         -12.1      46,771
   ==========================================  ========  ========  =========  ======

The worst endpoints are again the receive FIFO entries behind the
address-window lookup (``entry[*][21]``, +16.3 ps). Hold is repaired
after the clock tree.
