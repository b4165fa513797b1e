.. ===========================================================================
.. 2026-12-20_seg_port_clock_trunk.rst : seg_port clock trunk and leaf gates
.. ===========================================================================

=====================================
seg_port clock trunk and leaf gates
=====================================

These runs rebuilt the clock tree of ``seg_port`` on the placement of the
first pass (record *seg_port first pass to routing*, section 1: 46,963
cells, +15.6 ps with ideal clocks). Each idea was judged on the tree alone,
with a copy of ``cts.tcl`` cut after the "after tree" report, and the best
then ran as the whole stage. Every run used four threads or fewer. Slack is
at SS with 5% OCV and hold at FF, with parasitics estimated from the
placement.

1 Cause
=======

The committed tree loses its gating checks. The worst path launches from
``cell_write_channel[1]`` at 687.7 ps and is captured at the gate copy
``_75763__split_1`` at 527.4 ps. The 160 ps between them come from the
copy's own two-level BUFx12 subtree and from the BUFx2 chain at the unit
gate. The copies of one gate also share its enable, whose NOR2x1 drove
23.8 fF at a slew of 298 ps and took 123.4 ps::

     3   23.8  298.0  123.4 1488.1 ^ _75145_/Y (NOR2x1_ASAP7_75t_L)
                32.9    6.6 1600.0 ^ _75763__split_1/ENA (ICGx1_ASAP7_75t_L)
                            -244.8   slack (VIOLATED)

2 Changes
=========

The stage now builds the partition's tree as follows, with the settings in
the clock tree section of ``flow/settings/seg_port.tcl``. The top keeps the
earlier construction, since it sets none of these.

- The clock port feeds an own trunk of BUFx16f: one buffer midway between
  the north and south groups of sinks, and one at the centre of each. The
  unit gates hang on these taps, and the registers and gates outside any
  unit get a buffer of their own on each side. The tree builder builds
  only below those buffers and below the unit gates (``-clk_nets``).
- Every synthesised gate and copy below a unit is an ICGx4 that drives its
  registers directly, with no subtree. The 154 whose output slew passes
  60 ps at SS after the tree become ICGx5. Each original gate moves to the
  middle of the group of registers it keeps.
- A unit gate with more than 150 sinks is copied like the others, which
  splits the ingress gate in four and takes one or two buffer levels off
  its subtree.
- Each enable that reaches three or more gates gets a BUFx4 beside its
  driver (60 buffers).
- Branches are balanced by BUFx2 at their heads, in three passes to the
  latest branch's mean, then two passes that bring early leaf gates up to
  the median.
- The SRAMs of a unit hang on a copy of its unit gate, fed from the trunk
  tap ahead of the balancing, through a BUFx16f driver and a BUFx8 at each
  macro, and are trimmed while the lead is above 95 ps.

On the new tree the same path launches at 439.0 ps and is captured at
328.8 ps, and the NOR2x1 takes 15.7 ps behind its BUFx4. It stands at
-91.0 ps before repair, and no gating check is among the worst paths after
it. The worst is then +0.4 ps, from ``held_hdr[29]`` to ``entry[2][44]``.

3 Result
========

The table compares the whole stage with the committed scripts and with
the new ones, on the same placement.

.. table:: seg_port clock tree stage, before and after

   ============================================  ======================  ======================
   figure                                        committed               own trunk
   ============================================  ======================  ======================
   insertion at SS after the tree (ps)           644.4 (612.2 to 657.1)  398.4 (380.5 to 422.5)
   insertion at FF after the tree (ps)           391.5 (376.5 to 404.9)  260.0 (245.1 to 288.8)
   skew after the tree, SS / FF (ps)             44.9 / 28.4             42.0 / 43.7
   skew at port registers, SS (ps)               40.7                    32.9
   setup WNS / TNS after the tree (ps)           -244.8 / -73,627        -111.9 / -19,062
   hold WNS after the tree (ps)                  -83.7                   -66.5
   setup WNS / TNS after repair (ps)             -43.1 / -1,168          +0.4 / 0
   hold WNS / TNS after repair (ps)              -6.1 / -37.6            -2.0 / -2.1
   skew at SS after repair (ps)                  68.2                    41.9
   tree, balance and hold buffers                3,407, 702, 6,258       276, 113, 3,842
   cells after repair                            63,254                  56,971
   utilization after repair                      51.8%                   49.1%
   stage time                                    20:43                   9:47
   ============================================  ======================  ======================

The SRAMs lead their registers as follows (SS / FF, ps). The cell buffer's
lead, which the committed tree could not give, is now 86 to 95 / 49 to 60.
The ingress SRAMs lead by 56 to 81 / 22 to 39, against 98 to 114 / 52 to
79 before.

4 Trials that failed
====================

.. table:: Trials on the tree alone

   ==================================================  ===================================================
   trial                                               result
   ==================================================  ===================================================
   copies without a subtree, stock tree above          -255.6 ps, skew 77.5 ps; the delay chains stayed
   own trunk without register subtree heads            -115.4 ps, skew 96.4 ps; far original gates at 520 ps
   ICGx8DC as leaf or strong gate                      -177.7 and -130.4 ps; enable setup up to 99.5 ps
   BUFx12 trunk instead of BUFx16f                     -144.3 ps against -130.4 ps
   gate balancing to the 90th percentile               327 more BUFx2, TNS -25,577 against -19,075 ps
   gate clock nets split after the tree (whole stage)  -45.9 ps after repair, skew 86.0 ps
   ingress unit gate not copied                        -199.7 ps
   sink clusters of 8, ``-balance_levels``             no change
   ==================================================  ===================================================

5 Open
======

- Register clock pins may fail sign-off's clock slew. On the stage's
  database, 16 register clock pins pass 60 ps at TT (worst 84.7 ps at
  ``u_ingress.u_rx_stage.held_hdr[109]``), and gates on the south trunk's
  gate tree reach 127 to 134 ps at their clock pins at SS. The tree builder
  ends a branch at 15 gate clock pins, too much load at 2.1 fF each. The
  committed tree had 37 register pins over 60 ps at SS. These figures use
  placement parasitics and were not read by ``signoff``.
- The ingress SRAMs lead by only 22 to 39 ps at FF, where the macros' hold
  is checked; hold repair closed to -2.0 ps.
- The top was not run with these scripts.

6 Global and detailed route
===========================

``make seg_port-route`` then took the new tree through global and detailed
route, with four and eight threads. The global route ended without overflow
(527,646 um, against 568,231 um on the first pass's tree), and the router
was clean after its seventh pass, in 35 min 48 s at a peak of 23.4 GB,
against 2 h 49 min on the first pass's tree.

.. table:: seg_port route on the own trunk

   ==================================  ========  ==========  =========  ==========
   state                               WNS (ps)  TNS (ps)    hold (ps)  violations
   ==================================  ========  ==========  =========  ==========
   clock tree, placement estimate      +0.4      0           -2.0       --
   first global route                  -50.3     -4,430      -21.8      --
   after repair_design, second route   -42.4     -2,846      -16.1      --
   detailed route, first pass          --        --          --         12,143
   detailed route, last pass           -42.5     -2,841      -28.2      0
   ==================================  ========  ==========  =========  ==========

The slack after detailed route is still the global route's estimate.

7 Run with the scan and naming fixes
====================================

The partition was then rebuilt from the floorplan at ``fc00acf``, whose
scan stage opens the inferred gates with ``scan_en`` and whose tree names
its buffers apart from their nets (record *seg_port first whole sign-off
runs*, section 2), with six threads to global placement and eight from
there on. The new scan wiring moved the placement, so the figures differ
from the runs above.

.. table:: seg_port at fc00acf

   ==================================  ========  ==========  =========  ==========
   state                               WNS (ps)  TNS (ps)    hold (ps)  violations
   ==================================  ========  ==========  =========  ==========
   clock tree, after the tree          -94.8     -20,436     -82.8      --
   clock tree, after repair            -29.2     -1,364      -0.5       --
   first global route                  -114.8    -34,037     -31.1      --
   after repair_design, second route   -98.6     -8,493      -28.3      --
   detailed route, last pass           -98.3     -8,441      -28.3      0
   ==================================  ========  ==========  =========  ==========

The tree came to 394.6 ps of mean insertion at SS with 55.9 ps of skew
over all registers (47.3 ps at the port registers), 137 strong leaf gates
and 3,886 hold buffers, in 57,166 cells. The global route ended without
overflow at 538,357 um, and the detailed route was clean after 35 min. The
worst path after routing runs inside the receive stage, from
``u_ingress.u_rx_stage.held_hdr[29]`` to ``entry[6][44]``.
