.. ===========================================================================
.. 2026-12-20_seg_cluster_first_pass.rst : seg_cluster toward routing
.. ===========================================================================

==============================
seg_cluster toward routing
==============================

The top ran three times this session, each from its frozen synthesis
(16,639 cells), on three sets of partition views. Slack is at SS with 5%
OCV and hold at FF, with parasitics estimated from the placement or the
global route.

1 Trial on estimated views
==========================

To see the top's detailed route before the partition was routed, a private
run wrote partition views from the first pass's global route database,
with the committed ``views.tcl`` changed only to estimate parasitics from
the placement. That session set no wire resistance or capacitance
(EST-0018), so its views put the partition's insertion at 410 ps against
617 ps from the partition's own tree, and their timing is not a guide.
The committed stages then ran on three threads.

.. table:: Top on estimated views

   ======================  ========  ==========  =========  ========  =======
   stage                   WNS (ps)  TNS (ps)    hold (ps)  overflow  cells
   ======================  ========  ==========  =========  ========  =======
   clock tree, after tree  -235.8    -70,058     -553.4     --        --
   clock tree, repaired    -41.2     -718        -43.3      --        67,919
   global route            -132.0    -33,651     -62.1      0         68,002
   ======================  ========  ==========  =========  ========  =======

Hold repair added 17,538 buffers, and the tree took 60 minutes. The global
route came to 1,194,743 um without overflow. The detailed route had
12,982 violations at 80% of its first pass after 48 minutes on three
threads, and was stopped when the routed partition's views were ready.

2 On the routed partition's views
=================================

The top was placed on the views of the first pass's routed partition
(``2990380``) at +8.3 ps, hold -40.4 ps and 28,413 cells, and its tree
came to -272.7 ps and -536.0 ps of hold before repair. That run was
stopped once the partition's own trunk had been routed.

On the own trunk's views (``9f44ae1``) the top placed at +28.0 ps, hold
+12.9 ps, 28,397 cells and 66.4% utilization. Its tree, built by the
earlier construction, which the top still uses, ended before repair at::

    after tree: setup -312.6 ps, tns -55332.5 ps, hold -489.2 ps

The gate balancing aimed at 1,091 ps, and the chains that delay the top's
registers to the partitions' registers held 11 to 25 BUFx12 each, of which
the stage removed 5 to 7. The top's registers thus sit about a nanosecond
below the clock port, behind the same kind of delay chains that the
partition's own trunk removed. The stage then repaired and routed
globally, with four threads.

.. table:: Top on the own trunk's routed views

   ======================  ========  ==========  =========  ========  =======
   stage                   WNS (ps)  TNS (ps)    hold (ps)  overflow  cells
   ======================  ========  ==========  =========  ========  =======
   clock tree, after tree  -312.6    -55,333     -489.2     --        --
   clock tree, repaired    -150.2    -18,655     -121.5     --        67,177
   global route            -180.7    -51,824     -131.9     0         67,239
   ======================  ========  ==========  =========  ========  =======

Hold repair added 16,720 buffers. The top's registers arrive at 982.4 ps
on average at SS, spread over 180.1 ps (the limit at port registers is
44.5 ps), and 107 ps after the first partition's registers as its view
gives them (875.1 ps). The global route came to 1,204,004 um without
overflow, with the crossbar band's M2 at a mean demand of 0.39 of its
tracks in the congestion map.

3 Next
======

- Build the top's tree from an own trunk to the six partitions' clock pins
  and the band, as in the partition, and balance its registers to the
  partitions' view insertion with short chains at the branch heads.
- Route the top on the views of the partition at ``fc00acf``.
