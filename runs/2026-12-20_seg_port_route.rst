.. ===========================================================================
.. 2026-12-20_seg_port_route.rst : seg_port global and detailed route
.. ===========================================================================

========================================
seg_port global route and detailed route
========================================

This run took the clock tree of 06:18 (record *seg_port clock tree runs*,
section 3) through ``make seg_port-global-route``, ``seg_port-route`` and
``seg_port-finish`` with seven threads. Slack is at SS with 5% OCV and
hold at FF, with parasitics estimated from the global route.

1 Global route
==============

The partition routed on M2 to M6 with the platform's adjustment of 0.25
and no overflow on any layer::

    Total          3701212        794195           21.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 554757 um

The kit's LEF carries no antenna rules, so ``repair_antennas`` and
``check_antennas`` found nothing (ANT-0001, ANT-0002).

The first attempt repaired timing inside an incremental route, as the
trial script did. It stopped in setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (91, 428) usage=65526 limit=3300

The stage now repairs on the first route's parasitics and then routes the
design again whole.

Setup repair on the global route's parasitics took 14 minutes and moved
TNS from -39,260 to -5,906 ps, but the worst path (``_75625_/ENA``, fed
by ``cfg_valid``) stayed at -232.8 ps. Hold repair after it then reported
5,213 endpoints and made no step in 21 minutes, and the run was stopped.
Both repairs are off in this stage until the port-fed enables are fixed
in the RTL, and the stage keeps only ``repair_design``. The frozen RTL
(``fb69a16``) registers those events, but no global route has run on it.

.. table:: seg_port global route

   ==================================  ========  ==========  =========  ========
   state                               WNS (ps)  TNS (ps)    hold (ps)  overflow
   ==================================  ========  ==========  =========  ========
   clock tree, placement estimate      -170.5    -3,119      -33.3      --
   first global route                  -230.7    -39,260     -36.2      0
   after repair_design, second route   -235.0    -25,012     -40.1      0
   ==================================  ========  ==========  =========  ========

Setup reads about 60 ps worse on the routed estimate than on the
placement estimate, on the same paths.

2 Detailed route and finish
===========================

The first detailed route stopped at once on a deprecated option
(DRT-0509, ``-bottom_routing_layer``), which the stage no longer passes,
since ``set_routing_layers`` already limits it to M2 to M6. The second
stopped in pin access::

    [ERROR DRT-0074] No access point for PIN/scan_in[1].
    ...
    [ERROR DRT-0074] No access point for PIN/scan_out[8].

The floorplan drew every edge pin 0.024 um wide and 0.24 um long in y, so
the chain pins on the west and east edges, on the horizontal M4, were cut
across their own tracks. ``edge_pin`` in ``floorplan.tcl`` now runs a pin
along its layer's direction, which also serves the top's west and east
pins. To save the placement and tree, this run's global route database was
patched by a one-off script instead (18 pins reshaped to 0.24 x 0.024 um
at the same places), so this run does not rebuild from the committed files
as it stands. The next run from the floorplan does not need the patch.

The detailed route then ran with seven threads and ``-droute_end_iter 64``.
Pin access took about 11 minutes, and the first of the router's iterations
was 60% done after 35 minutes, at 19.5 GB::

    Completing 50% with 4081 violations.
    elapsed time = 00:21:27, memory = 18293.11 (MB).
    Completing 60% with 7727 violations.
    elapsed time = 00:35:08, memory = 19522.89 (MB).

The run had not ended when this record was written, so there is no routed
database, DRC count, fill, GDS or picture from it yet.

3 Not done
==========

- The detailed route, the finish stage (fill, final database, GDS merged by
  ``gds.py``) and the hand-off views have not completed on this design.
  ``gds.py`` was tried on the placed DEF of 02:15 and merged the cell GDS
  with the three fakeram cells left empty, since the kit ships no GDS for
  them. ``views.tcl`` has not run.
- No sign-off run was made, since there is no routed GDS.
- The top was not taken past its placement.
- Setup is 235.0 ps short at global route, on the port-fed enables and
  the idle control (record *seg_port clock tree runs*, section 3), which
  want a change in the RTL or the budgets. Hold is 40.1 ps short, with no
  repair after the clock tree stage's. The hold repair at global route
  must converge, or give way to an ECO stage on the routed database,
  before it is turned on again.
- The congestion map drawn from the guides shows 13,902 gcells on M2 and
  11,837 on M3 over their estimated capacity, densest in the core around
  the residue row, while the router counted no overflow. The map counts
  every guide as a full track and is pessimistic at pins.
