.. ===========================================================================
.. 2026-12-20_top_global_route.rst : top global route and the widest cut
.. ===========================================================================

================================
Top global route and widest cut
================================

The trial global route of ``seg_cluster`` (record *First clock tree and
global route runs*, section 4) never reached zero overflow. These runs
found the cause on copies of the top's placement of 03:11, on the
partition's placement-level abstract, with M2 to M7 at an adjustment of
0.25 on every layer and 2 threads. Timing below is from
``estimate_parasitics -global_routing`` with ideal clocks, before any
repair after routing, so every figure is an estimate.

1 Cause
=======

The run ended with all its overflow on M2::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2938660        846691           28.81%             1 /  0 / 1868
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:03:33

Every overflowing gcell of the congestion report reads::

    violation type: Horizontal congestion
        srcs: net:net30357
        comment: capacity:0 usage:1 overflow:1

and lies on one of eight nets, the links from the top's scan segment into the chain pins
``u_port_0/scan_in[*]``. Those pins sit on the west edge of partition 0,
which the floorplan put flush with the core edge, with no rows beside it.
Placement repair buffered each link along a straight line from the chain
tails in the band, and the buffers could be legalized only into the
channels, so the links crossed partitions 0 and 1 at mid-height. Over a
partition the abstract blocks M1 to M6 and M7 runs vertically, so the top
has no horizontal track there, and the router's extra passes cannot clear
overflow on gcells without capacity.

The congestion map of the trial scripts did not show this, because it
ignores blockages, and it counted pin shapes as tracks, so it marked
about 9,000 M2 gcells of the band over capacity where the router found
none.

2 Fix
=====

The top outline gets the west and east margins of the specification's
outline (10.368 um each, 24 sites), which widens the core from 858.816 to
879.552 um. Each link from the top's segment into a partition is to run
through a buffer at the foot of the margin beside that partition, so
that it stays in the band and the margin. The router's extra passes are
capped at 10, so that a run left with overflow stops.

.. table:: Top global route before and after the fix

   ==============================  ============================  ======================
   figure                          before (trial)                after
   ==============================  ============================  ======================
   overflow                        1,868 on M2, stuck            0 after 2 extra passes
   global route time               3 min 33 s, unfinished        1 min 10 s
   wire length                     1,170,147 um                  1,177,784 um
   setup WNS after placement       +6.7 ps                       +6.1 ps
   hold WNS after placement        -1.6 ps                       +12.5 ps
   cells, utilization              28,753, 68.7%                 28,888, 67.1%
   setup WNS after global route    -18.0 ps                      -24.3 ps
   ==============================  ============================  ======================

The fixed run reported::

    Total         16672528       1935680           11.61%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:10

The two placements differ, so the timing rows do not compare like for
like. A first attempt with the margins and each top chain ending at the
strip end nearer its pin still left 940 overflow on four nets.

3 Widest cut (review finding R12)
=================================

The widest cut of the crossbar is the vertical line through the channel
between partitions 2 and 3, across the 90.72 um band. Demand was counted
from the route guides of the fixed run, and capacity as tracks less the
power straps.

.. table:: Widest cut of the crossbar band

   ======  =============  ==============  ========
   layer   nets crossing  tracks          use
   ======  =============  ==============  ========
   M2      642            2,016           32%
   M4      632            1,890           33%
   M6      242            1,213           20%
   all     1,516          5,119           30%
   ======  =============  ==============  ========

With the 0.25 adjustment the use is 40%, and on M4 and M6 alone, the
specification's basis, 49%. Before the fix the 1,529 crossing nets were
958 crossbar sources (766 ``cell_data``, 192 ``cell_hdr``), about 318
configuration nets and about 228 others (clock, reset, scan, credit and
repeater nets). The specification's estimate of 1,246 wires over 3,281
tracks (38%) undercounts the demand by about 23% and does not subtract
the 204 M6 tracks that the 34 straps take, but the band has room. M7 over
the partitions carries almost nothing.

4 Not checked
=============

The crossbar's timing cannot be judged on the placement-level views,
whose slow view gives ``core_clk`` a clock tree path of 3,094.8 ps, so
every crossbar path shows about 2.8 ns of slack. The clock tree, detailed
route and the slew of the unbuffered margin links after routed repair
were not run.
