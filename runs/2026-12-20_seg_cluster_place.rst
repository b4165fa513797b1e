.. ===========================================================================
.. 2026-12-20_seg_cluster_place.rst : seg_cluster placement and reset budget
.. ===========================================================================

======================================
seg_cluster placement and reset budget
======================================

The top was placed on the partition's abstract (LEF and slow and fast
Liberty written from the placed partition, one corner per session). The
core is 858.8 x 360.7 um, with the six partitions in R0 along the south
edge. Figures are at SS with 5% OCV and ideal clocks, and rest on the
abstract, so they are estimates.

1 Partition parameter in the netlist
====================================

OpenROAD could not read the top's netlist::

    STA-0171 ... seg_port #(.DESCRIPTOR_DEPTH(...))

because synthesis kept the parameter on the six hardened instances.
Synthesis now strips parameters from instances of hardened blocks.

2 Scan links between partitions
===============================

The first placement missed by 97.2 ps on ``u_port_0/scan_in[3]``, because
the flow leaves ``scan_en`` free and so timed the chain links at the
functional period. The flow now sets a setup false path on scan inputs
during placement only, with its reason beside it; hold on the chains is
still timed, and sign-off times the shift mode at 100 MHz.

3 Reset release
===============

The next run missed by 27 ps on the reset release into partition 5::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_port_5 (rising edge-triggered flip-flop clocked by core_clk)
    ...      300.0  300.0 ^ input external delay
    ...      170.0  861.7 ^ u_port_5/core_rst_n (seg_port)
                            -27.0   slack (VIOLATED)

The release had just been made a timed synchronous input, so that every
synchronizer leaves reset at the same edge, with 300 ps outside the top.
The wire runs about 860 um from the west pin, and the last net had a 512
ps slew. The chip's reset register sits beside the west edge, so the
budget outside the top was cut to 150 ps and that outside each partition
raised to 650 ps (commit ``7fbe228``). The top has not been placed again
since.

.. table:: Top placement runs

   ====================  ========  ========  =========  ======  ============
   run                   WNS (ps)  TNS (ps)  hold (ps)  cells   utilization
   ====================  ========  ========  =========  ======  ============
   scan links timed      -97.2     --        --         --      --
   scan links excluded   -27.0     -27.0     -2.0       28,798  68.7%
   ====================  ========  ========  =========  ======  ============

Four max-slew misses remain on the reset net. The top's synthesis gave
16,947 cells and 3,443 flops, 90.9% of them behind clock gates. With the
partition's 12,447 gated flops of 12,519 from the same hour, the cluster
has (6 x 12,447 + 3,130) / (6 x 12,519 + 3,443) = 99.1% of its flops
behind clock gates, against the 92% target.

4 Scan controls and chain outputs
=================================

The next top run, on the partition's depth-2 abstract, missed by 496.4 ps
on ``test_mode`` into ``u_port_5/test_mode``, which the flow left free with
a 400 ps input delay against a 321 ps setup at the partition pin. Sign-off
holds it static in both modes, so the flow now keeps it, like the chains
and ``scan_en``, out of setup repair. The top's ``scan_out`` pins had sat
in the band 160 to 260 um from partition 5's chain outputs, with no room
for a repeater over the partition, which gave four slew misses of 387 ps;
they now sit level with partition 5's.

.. table:: Top placement after the fixes

   ==============  ========  ========  =========  ======  =====  ===========
   stage           WNS (ps)  TNS (ps)  hold (ps)  cells   SLVT   utilization
   ==============  ========  ========  =========  ======  =====  ===========
   global place    -439.7    --        --         --      --     --
   placement       +6.7      0         -1.6       28,753  0.3%   68.7%
   ==============  ========  ========  =========  ======  =====  ===========

The reset release into ``u_port_5/core_rst_n`` now has 72.2 ps to spare.
The worst path is ``fab4_credit`` to ``gen_plane[4].u_credit.credit_returned``
at +6.7 ps: the credit pins sit at the east end of the north edge and the
credit registers near the centre. The run was repeated from the
flow's own build folder with ``make seg_cluster-place FLOW_THREADS=6`` and
gave the same figures. One slew miss remains, on a dead tie buffer
that scan stitching leaves on each chain output (359 ps).
