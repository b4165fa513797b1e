.. ===========================================================================
.. 2026-12-20_synthesis_depth.rst : first synthesis and DESCRIPTOR_DEPTH
.. ===========================================================================

======================================
First synthesis and DESCRIPTOR_DEPTH
======================================

The first synthesis of ``seg_port`` (``make seg_port-synth``, ASAP7 LVT at
the SS corner, clock gates inferred, macros as black boxes) was run at the
three depths on the RTL of commit ``a21c2cd`` with the ingress of that
hour. Every depth came out at about twice the requirements' trial
estimate of 24,000 cells.

.. table:: Synthesized seg_port by depth

   ================  =======  ======  ===================================
   DESCRIPTOR_DEPTH  cells    flops   cell area, macros excluded (um2)
   ================  =======  ======  ===================================
   2                 48,966   12,007  6,670
   4                 51,024   12,396  6,895
   8                 54,692   13,247  7,400
   ================  =======  ======  ===================================

About 4,600 of the cells are BUFx2 and 5,900 INVx1 that ABC leaves. The
flops are mostly the receive FIFO (8 entries), the header table (16
entries), the residue write buffer and the realigner, as planned. The
count moves little with the depth, because the queues hold only a slot
number, a stamp and the fields kept for the ordering change.

The depth was set to 2, the allowed value nearest the estimate, in commit
``4fb4755``. The bench's workload keeps one beat per cycle at depths 2 and
8 (``scripts/depth_sweep.py``: 1.000 at both).

The size check of the sign-off command allows 1.5 times the locked
``cells`` of 48,000, so 72,000, and the count is within it. The gap to the
trial estimate is not closed: it stays listed in the README.
