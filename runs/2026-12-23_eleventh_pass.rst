.. ===========================================================================
.. 2026-12-23_eleventh_pass.rst : both levels rebuilt, the top run whole
.. ===========================================================================

=================================================
Eleventh pass: both levels rebuilt and run whole
=================================================

The machine was new and the build folder empty, so both levels were
rebuilt by make from synthesis. The partition's inputs are those of its
signed-off layout (``fc2f3fa``); the top carries the changes of the
tenth pass's section 5 (``917e100``, ``47924c3``). Slack is at SS with
5% OCV and hold at FF; figures before extraction are the flow's own
estimates.

1 The partition from an empty build folder
==========================================

``make seg_port-cts FLOW_THREADS=7``, then ``seg_port-global-route`` with
twelve threads and ``seg_port-views`` with fourteen, took the partition
from synthesis to its hand-off views in 1 hour 18 minutes. Every stage
gave the figures of the ninth pass, so the signed-off layout rebuilds
from the committed files.

.. table:: Partition stages, this build against the ninth pass

   ================  =========  ==================  ==================
   stage             minutes    this build          ninth pass
   ================  =========  ==================  ==================
   placement         6          +19.3 / -12.3 ps    +19.3 / -12.3 ps
   clock tree        9          -2.3 / +10.0 ps     -2.3 / +10.0 ps
   global route      14         -7.5 / +6.3 ps      -7.5 / +6.3 ps
   detailed route    24         -28.6 / +5.9 ps     -28.6 / +5.9 ps
   ECO               19         +6.4 / +7.5 ps      +6.4 / +7.5 ps
   finish, views     6          --                  --
   ================  =========  ==================  ==================

The detailed route was clean after seven passes (13,595, 1,842, 1,276,
27, 1, 1 and 0 violations). The ECO made the same 186 threshold swaps,
the slew ladder and repeater on ``net5361`` and 5 hold cells. Detailed
route figures are the ECO stage's extracted ones.

2 The partition's whole run
===========================

``make signoff-seg_port SIGNOFF_JOBS=3`` on this build ended::

    SIGNOFF PASS seg_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

in 41 minutes, beside the top's flow. Its figures are those of the signed-off
run of the ninth pass: setup +6.4 ps at SS and hold +7.3 ps at FF in func,
port skew 35.5 ps at SS, worst slew 306.2 ps against 320 ps, clock slew
49.6 ps, static drop 0.716% on VSS and 0.696% on VDD, 92.6 mW at TT on
the workload, DRC and LVS clean, mutants 29 of 30 and 19 of 20.

3 Idle power on quiet ports
===========================

The target's condition is all ports trained but quiet. The bench had
driven new filler on the receive and tag buses in every idle cycle, which
a quiet port does not do, and the receive register loads in every cycle,
so the figure of the tenth pass (27.0%) measured that filler. The idle
run now holds the buses (``+idle_bus_held``, ``822a71d``) and the run with
the filler is kept and reported beside it. ``make idle-power`` on the
netlist of this build and the TT parasitics of section 2 (Verilator
5.046, 16 minutes on two threads)::

    idle_power: idle with the receive buses toggling 7.073 mW, 27.0% of full load (reported, outside the target's quiet ports)
    IDLE_POWER PASS idle 1.831 mW, full load 26.157 mW, 7.0% (limit 15%)

All three runs printed BENCH PASS and annotated 100% of pins.

.. table:: Standard-cell power of the measured placement, TT, mW

   ==============  =========  ================  =====================
   group           full load  idle, quiet bus   idle, toggling bus
   ==============  =========  ================  =====================
   sequential      8.170      0.706             2.315
   combinational   12.168     0.075             3.708
   clock           5.819      1.050             1.050
   total           26.157     1.831             7.073
   ==============  =========  ================  =====================

A controller that drives new values on an idle receive bus would put the
partition at 27.0%, over the limit. That stays a weakness of the receive
stage, whose register was taken out of the load enable for the receive
window's timing (``de429f7``).

4 The top on the rebuilt partition
==================================

The top ran from its floorplan on the partition's new views with ten
threads to global route and fourteen from detailed route on
(``make seg_cluster-global-route FLOW_THREADS=10``, then
``seg_cluster-finish FLOW_THREADS=14``): 2 hours from floorplan to GDS.
Its inputs differ from the tenth pass's in the changes of ``917e100`` and
``47924c3`` only.

.. table:: Top stages, this pass against the layout of ``0c4f247`` (ninth and tenth passes)

   ================  =========  =====================  =====================
   stage             minutes    this pass              ``0c4f247``
   ================  =========  =====================  =====================
   placement         8          +1.9 / -22.6 ps        +0.5 ps
   clock tree        15         -89.3 / +0.2 ps        -97.2 / -32.6 ps
   global route      35         -23.7 / -3.3 ps        -30.6 / +0.5 ps
   detailed route    29         -21.4 / -0.7 ps        -28.8 / +0.5 ps
   ECO, extracted    33         -13.4 / +3.0 ps        -42.3 / -7.0 ps
   ================  =========  =====================  =====================

Placement repair found 164 slew and 16 capacitance violations, now that
the design's transition limit reaches the partition pins, and inserted
463 buffers in 166 nets; it left no pin over the limit. The clock tree
stage's chains at the top's input ports took 7,934 cells (6,448 in the
ninth pass), and 457 more went to endpoints.

Global route first read -82.6 ps of setup and -38.5 ps of hold. The
SI hook, now at 20 ps of margin, chained 1,424 SI endpoints with 1,943
cells, against a handful at 5 ps: the band's scan links between
neighbouring registers are short, and most sit under 20 ps. After the
repair and the second route the estimate was -23.7 ps (TNS -594.5 ps)
with hold -3.3 ps and no overflow. The worst paths at that point were
fabric header outputs (``fab3_hdr[55]``, -23.7 ps), whose registers sit
in the band and drive 400 ps of buffered wire to the north edge.

The detailed route was clean after eight passes (19,159, 4,930, 4,002,
361, 13, 3, 3 and 0 violations). On the extracted layout the ECO stage
read -42.5 ps and -19.1 ps. Its 385 threshold swaps left 3 failing
endpoints (-6.9 ps); one slew net took a repeater, three drivers were
sized up, and 57 hold cells went to 46 endpoints. The whole design was
routed again from the guides in seven passes (19,461 to 0), and the
stage's re-extracted figures are setup -13.4 ps and hold +3.0 ps, with
59,212 cells.

The remaining setup misses are the crossbar's far paths from
``u_port_0``: ``u_port_0/cell_hdr[8]`` leaves the partition at 544 ps,
runs through six BUFx6f repeaters (about 460 ps) to the multiplexer of
its slice, and reaches ``fab0_hdr[8]``'s register at -13.4 ps; the same
bit into planes 5, 4, 3 and 1 reads -8.8 to -6.2 ps. The route after the
swaps cost 6.5 ps on them. The slew repeater was again placed at a
partition's centre, (739.4, 199.3) um, since ``pin_centroid`` takes a
partition pin's place from the instance's box; that net met its limit.

5 The top's whole run
=====================

``make signoff-seg_cluster SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on
this layout (files of ``feba15f``) in 1 hour 47 minutes and ended::

    SIGNOFF FAIL seg_cluster (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every check reported, for the first time at the top. Equiv and rtl pass
with ``u_port_0/scan_in[8]`` held; clocks, sdc, constrained, exceptions,
levels, DRC (641 windows), LVS, routing, power and IR pass.

.. table:: The top's open items

   ============  ======  ========================================================
   check         result  figure
   ============  ======  ========================================================
   slack         OPEN    setup -14.8 ps at SS in func, ``u_port_0/cell_hdr[8]`` to
                         ``fab0_hdr[8]``, 6 of 10,262 endpoints, 0.059 ns in all;
                         hold passes in both modes at every corner
   electrical    FAIL    2 pins over 23.04 fF in every mode and corner:
                         ``_23692_/Y`` 26.8 fF, ``_23671_/Y`` 25.9 fF (AOI21x1)
   ============  ======  ========================================================

The slew misses of the tenth pass are gone; the two capacitance pins
are small AOI21 drivers that the ECO stage's slew ladder does not look
at, since it judges slew only. The -89.0 ps of shift hold and the SI hold
misses are closed.

6 The project's scripts
=======================

The scripts ran on the final netlists of this build, and flat timing and
the IR total on the parasitics and reports of sections 2 and 5.

.. table:: Project scripts

   ===============  =======  ===============================================
   script           verdict  figure
   ===============  =======  ===============================================
   scan shift       PASS     9 chains, 76,205 scan flops, longest 9,503
   scan links       PASS     18 first scan flops, 6 partitions
   clock gating     PASS     96.0% (partition 96.0%, top 94.7%)
   Vt mix           PASS     SLVT 1.1% partition, 3.9% top
   utilization      PASS     partition 46.2% / 53.4%
   idle power       PASS     7.0% on quiet ports (27.0% with toggling buses)
   IR total         PASS     2.43% (VSS 0.72% + 1.72%), limit 3%
   flat timing      FAIL     func SS setup -41.8 ps, hold +12.8 ps; func FF
                             +161.0 / +3.0 ps; shift SS +744.7 / +21.0 ps;
                             shift FF +814.6 / +3.5 ps
   ===============  =======  ===============================================

Flat timing's misses are led by ``cell_ready[0]`` into the read enables
of partition 0's cell buffer macros (-41.8 ps; 1,000 of 5,426 crossings,
TNS -11.8 ns). The top delivers ``cell_ready`` to the far partition
later than the partition's 500 ps input budget, which the partition's
view assumes, so the hierarchical run cannot see it. The budget or the
ready register's place has to change; neither was tried.

7 Not run or not checked
========================

- No second ECO pass was run on the top for its 6 setup endpoints and
  2 capacitance pins.
- The ECO's slew repeater is still placed at a partition's centre.
