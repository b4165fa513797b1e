.. ===========================================================================
.. 2026-12-20_top_clock_tree_route.rst : top clock tree, route and finish trial
.. ===========================================================================

======================================
Top clock tree, route and finish trial
======================================

These runs took ``seg_cluster`` from a fresh placement through the clock
tree, global route and detailed route with four threads. The partition's
routed views do not exist yet, so the top was built on the outline of
133.056 x 261.36 um partitions that its placement-level abstract gives,
and on timing views written in trial sessions, one corner each, from the
partition's clock-tree databases (``6_cts_tree.odb`` of 05:54 for the
placement and the first tree, ``6_cts.odb`` of 06:17 from then on) with
``estimate_parasitics -placement`` in place of extraction. Slack is at SS
with 5% OCV, hold at FF, and every figure comes from the flow's estimate,
so all of them are estimates.

1 Placement
===========

The placement met setup with ideal clocks. Hold is repaired after the
tree. The figures are as follows.

.. table:: Top placement on the trial views

   =========================  ===========
   figure                     value
   =========================  ===========
   setup WNS, TNS             +1.5 ps, 0
   hold WNS                   -75.5 ps
   cells (no taps)            28,424
   utilization                67.1%
   floorplan, grid            17 s, 541 s
   global place, place        428 s, 110 s
   =========================  ===========

2 Clock tree
============

The first tree put the band's registers 180 to 213 ps after the
partitions' registers at SS and 55 to 108 ps after them at FF. The tree
builder takes each partition's insertion from its view and delays the
registers to match by chains of up to 39 ``delaybuf`` cells, and it
overshot::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 277 delay buffers

The gate balancing then raised every gate to the latest gate's mean
(1,447.9 ps), because the top has no unit gates and the first level of
balancing treats each synthesised gate as one. That took 590 of its 623
buffers.

The tree builder also clustered partitions 0 and 5 with sinks 155 to 190
um away. Their clock pins, 28 fF each, were driven over that wire::

    44.4   20.4   32.0  562.0 ^ wire29650/Y (BUFx16f_ASAP7_75t_SL)
          344.4  113.9  675.9 ^ u_port_0/core_clk (seg_port)

A slew of 344 ps at a block's clock pin is not in its view, whose arcs are
scalar.

The clock tree stage now does three things for a top with blocks. Each
block clock pin gets a BUFx12 of its own at the pin. Each delay chain
with registers below it and no block is then cut back by the number of
buffers that brings those registers' mean nearest the blocks' registers
at SS and FF together, where a block's registers are its pin's arrival
plus the midpoint of its view's clock tree path. The gates are balanced
at the second level only. The stage's clock report gives each block's
pin arrival, insertion and offset.

.. table:: Top clock tree before and after the changes

   ===========================================  ===============  ===============
   figure                                       first tree       changed tree
   ===========================================  ===============  ===============
   top registers, mean at SS / FF               1,435.4 / 899.2  1,242.7 / 783.7
   top registers later than blocks, SS          179 to 213 ps    -12 to 52 ps
   top registers later than blocks, FF          55 to 108 ps     -26 to 0 ps
   skew at the top's registers, SS / FF         101.5 / 66.5     50.8 / 49.9
   port registers off their mean, SS / FF       80.8 / 45.4      28.2 / 19.9
   slew at the block clock pins, SS             25 to 344 ps     25 to 29 ps
   delay buffers, removed, balance buffers      277, 0, 623      281, 53, 357
   setup WNS, TNS after the tree                -362.6, -24,344  -270.0, -90,905
   hold WNS after the tree                      -578.0           -534.8
   ===========================================  ===============  ===============

The two trees read different partition views (the first its tree before
repair), so the rows compare the method and not the last picosecond. TNS
grew because the crossbar paths out of the partitions lost the 200 ps by
which the first tree's late registers had favoured them.

3 Timing after the tree
=======================

The changed tree left 1,647 setup endpoints. A path search after the tree
returned 1,542 of them, by kind as follows.

.. table:: Setup misses after the changed tree

   ======================================  =========  ========
   paths                                   endpoints  worst
   ======================================  =========  ========
   partition outputs to band registers     1,171      -126.6
   band registers to band registers        275        -89.8
   band registers to gate enables          72         -199.2
   receive valid inputs to partitions      12         -107.6
   ``core_rst_n`` to partition reset pins  3          -271.3
   other paths                             9          -125.3
   ======================================  =========  ========

Both sides of every path between the band and a partition carry about
1.2 ns of clock at SS, 600 ps of it in the partition's own tree, so the
5% derate costs a crossbar path about 100 ps, which its ideal-clock
margin of 1.5 ps cannot cover. The delay chains sit on seven branches, so
paths between them get no pessimism removal on some 600 ps each side,
which also gave 1,105 hold misses between band registers (worst -105.6 ps
at FF). The enables of gates lose the depth below the gate, as in the
partition. The reset crosses the die from the west edge to partition 5
through placement buffers with slews up to 318 ps.

Setup repair at four passes made no step in ten minutes and was stopped.
Hold repair found 3,859 endpoints (-534.8 ps, TNS -146,435 ps) and
stopped at its cap of 10% (RSZ-0060, 5,098 buffers). Of those endpoints,
2,658 are receive inputs into the partitions, where the partition's
views ask for more hold than a 0 ps budget gives once both clocks are
derated, and six are ``aux_rst_n`` and ``scan_in[8]``, whose tree
reaches the partitions 280 to 540 ps after the ideal edge that their
budgets count from, since the top has no ``aux_clk`` register. The tree
was carried on without setup or hold repair, in a copy of the stage's
last part, to reach routing.

The tree itself can give back much of the derate. Fed from a trunk of
their own at the root, the partition pins would clock about 300 ps
earlier than the 614 to 677 ps that they take now, and the band's
registers could follow them. One delay chain at the root of the register
tree, shared by every band register, would let pessimism removal cover
it on every path inside the band. Neither was tried here.

4 Global route
==============

The route had no overflow on the first pass and again after
``repair_design`` (116 buffers on 110 nets)::

    Total         16672000       1938247           11.63%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:50

.. table:: Top global route

   ================================  ==================
   figure                            value
   ================================  ==================
   overflow                          0
   wire length                       1,177,484 um
   setup WNS, TNS                    -335.5, -156,355
   hold WNS                          -593.4
   stage time (two routes)           372 s
   ================================  ==================

5 Detailed route and finish
===========================

The first detailed route stopped in pin access::

    [ERROR DRT-0073] No access point for u_port_0/scan_in[0] (seg_port).

The partition's abstract draws its west and east chain pins 0.024 um
wide and 0.24 um long in y on the horizontal M4, across their own tracks,
and the top's own 24 pins on the west and east edges are drawn the same
way. ``edge_pin`` in ``floorplan.tcl`` now runs a pin along its layer, so
both levels come out right from their next floorplan. For this trial the
18 chain pins in a run-time copy of the abstract and the top's 24 pins in
a copy of the global route's DEF were reshaped to 0.24 x 0.024 um at the
same places, and the route was started from that DEF and the global
route's guides. Pin access then passed in 4.5 minutes.

The router was still in its first pass when this record was written. It
had worked through 60% of the die in 49 minutes on four threads::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 738 violations.
        Completing 50% with 8715 violations.
        Completing 60% with 9875 violations.

The final violation count, the routed timing, the fill and the GDS are
therefore not known.

6 Not checked
=============

The crossbar's timing, the port budgets and hold cannot be judged until
the partition's routed views exist, written from an SDC without driving
cells. The trial views came from unrouted partition databases with
estimated parasitics, and their receive-pin hold arcs and reset setup arc
(466 ps) belong to a partition that was not yet repaired for hold. The
top's placement, tree and routes are on the old partition outline, and
the outline of the RTL freeze (250.56 um) was not run. No setup or hold
repair was made after the tree, and the global route ran a copy of its
stage without them. No fill, GDS or sign-off run was reached.
