.. ===========================================================================
.. 2026-12-21_sixth_pass.rst : threshold ECO, the extraction fault, the top
.. ===========================================================================

=====================================================================
Sixth pass: threshold ECO, the extraction fault and the top's rebuild
=====================================================================

The partition's routed database of ``1b31464`` was taken through a new ECO
stage that only swaps threshold voltage, and run whole again. Its first
layout failed DRC exactly as the sizing ECO of the fifth pass had, though
no wire had been routed, which located that fault in the flow rather than
in the router. The top was rebuilt from its clock tree on the partition's
views of ``1b31464``. Slack is at SS with 5% OCV and hold at FF; figures
before extraction are the flow's own.

1 Threshold ECO on the routed partition
=======================================

The stage (``eco_mode threshold``, ``flow/scripts/eco_threshold.tcl``)
swaps LVT cells on the data part of failing paths for their SLVT twins.
The kit's two cell LEFs differ only in the implant layers (LVTN and LVTP
against SLVTN and SLVTP), so no cell, pin or wire moves and the detailed
route stands as it is. A swap is taken back if it leaves a path through
the cell under the 5 ps hold margin or gains nothing at the cell.
Registers, clock gates, macros and clock-network cells are left alone, so
the tree and the partition's views keep their clock arrivals.

.. table:: ECO stage on the detailed route of ``1b31464`` (flow timing, extracted)

   ===================  ===========  ===========
   figure               before       after
   ===================  ===========  ===========
   setup WNS at SS      -24.5 ps     -12.7 ps
   setup TNS at SS      -2,838 ps    -216 ps
   hold WNS             -0.2 ps      -0.2 ps
   swaps                --           279 (0 taken back)
   SLVT cells           1,823        2,102
   ===================  ===========  ===========

Three passes made 268, 11 and 0 swaps in about a minute. What is left
sits behind ``rx_tag_valid``, whose path is SLVT already: the tag queue's
entries, ``queue_context`` and four clock-gate enables. Within the
session, the timer's cached worst slack read -1,215 ps after the swaps
while its paths and a fresh session read -12.7 ps, so the stage judges by
paths and pins and reads the parasitics again before its figures.

The flow reads rx_tag_valid 8.4 ps better than sign-off does (-12.7
against -21.1 ps): the port budgets count from the register at the mean
clock arrival, and the two timers pick different registers
(``queue_context[14]`` at 438.3 ps, ``cell_hdr[31]`` at 446.7 ps).

2 The ECO layouts' DRC fault
============================

The first layout from the threshold stage failed sign-off with the same
classes as the fifth pass's rerouted ECO, though no wire had been
touched::

    FAIL  routing   ... Min_Area/M2: 19477 ... Corner_Spacing/M3: 3442 ...
    FAIL  drc       rule/V1.M2.EN.2: 19526 ... rule/M3.S.6: 1192 ... rule/M2.S.6: 149

Both stages had extracted the routed database in their own session and
then written it. OpenRCX reorders each net's wire in the database into
continuous paths, and in that form the router's short M2 patches between
a V1 and a V2 at the same point are gone. Net ``_00062_`` in the two
databases' DEF shows it::

    8_route:  + ROUTED M2 ( 67473 216495 ) ( 67689 * )
                NEW M3 ( 66861 217467 ) ( * 217665 )
                NEW M2 ( 66861 217467 ) ( 67689 * ) ...
    8_eco:    + ROUTED M1 ( 66861 217665 ) VIA12 VIA23 ( * 217467 ) VIA23 ( 67689 * ) VIA23 ...

The extraction now runs in a session of its own
(``flow/scripts/eco_extract.tcl``) that writes the SPEF and never the
database, and the sizing mode writes its database before extracting for
its figures. After the fix, the ECO database's NETS and SPECIALNETS
sections equal the detailed route's byte for byte. The same cause very
likely explains the fifth pass's other ECO findings (1,707,220 violations
when only the touched nets were rerouted, and the seven M2 wire ends that
LVS missed), but the sizing mode has not been run again to show it.

3 Partition whole run on the ECO layout
=======================================

``make signoff-seg_port`` with seven jobs, beside the top's detailed
route, on the layout of commit ``3d23f01`` (55 minutes)::

    SIGNOFF FAIL seg_port (not signed off): 25 passed; failed: electrical; open: slack

DRC, LVS and routing pass again. Electrical failed only on its pending
row, since no pin is over the slew limit any more, and the row was
removed; ``--only electrical,slack`` then gave electrical PASS and slack
OPEN. The whole run was not repeated, so its verdict with the row gone
(``SIGNOFF OPEN``, slack alone) is inferred, not run. Idle power on the
ECO layout (``make idle-power``) is 12.4% (2.865 of 23.184 mW), against
12.3% before the swaps.

.. table:: Partition whole runs, before and after the ECO

   ==========================  ====================  ====================
   figure                      ``1b31464``           ``3d23f01``
   ==========================  ====================  ====================
   setup at SS, func           -24.5 ps (392)        -21.1 ps (116)
   TNS at SS                   -3.59 ns              -0.87 ns
   hold at FF                  +2.0 ps               +2.0 ps
   slew pins over 320 ps       2 at SS (321.1 ps)    none (313.6 ps worst)
   power                       89.3 mW               89.3 mW
   ==========================  ====================  ====================

The worst paths that still miss start at ``rx_tag_valid``, whose budget
inside the partition leaves about 220 ps from the pin to the tag queue
against the 240 ps that its decode and fanout tree take. The RTL change
that this calls for is in the record *Receive window: receive inputs at
their first flops*; section 6 gives its first flow run.

4 Top rebuilt on the partition of ``1b31464``
=============================================

``make seg_cluster-finish`` with ten threads, from the clock tree on
(the placement of the fifth pass), on the partition's views of
``1b31464``, before its ECO. The top's stages are those of commit
``d374ad7``; the run took 4 hours 6 minutes beside the partition's work.

.. table:: Top stages, commit ``d374ad7``

   =======================  ==========  ==========  ========  ========  =======
   stage                    WNS (ps)    TNS (ps)    hold      overflow  cells
   =======================  ==========  ==========  ========  ========  =======
   placement                +2.7        0           -7.6      --        29,007
   clock tree, after tree   -200.7      -44,276     -570.5    --        --
   clock tree, repaired     -161.6      -33,739     -25.6     --        56,444
   global route             -88.4       -29,075     -35.9     0         --
   global route, repaired   -5.8        -24.7       +2.9      0         55,999
   detailed route           -4.9        -21.3       +0.4      --        55,999
   =======================  ==========  ==========  ========  ========  =======

The clock tree stage added 6,119 hold cells at the partitions' pins and
329 at other endpoints. Its repair stopped at ``core_rst_n`` into
partition 5 (-161.6 ps, a 291 ps wire with 875 ps of slew on the
placement estimate) and the configuration link's inputs (-94.6 ps); the
global route's repair took both past, to -5.8 ps. The detailed route,
capped at 20 passes, was clean after nine (19,307, 4,826, 4,418, 262,
17, 6, 2, 2 and 0 violations) in 1 hour 53 minutes, with a peak of
16.2 GB; the layout of ``c8736a5`` had stopped at 6 after five.

.. figure:: seg_cluster_route_d374ad7.png

   The top routed and filled: six partitions in a row, the crossbar's
   logic in the band above them.

5 Top checks on the layout of ``d374ad7``
=========================================

The top was judged in two partial runs with their own output folders,
DRC left out, since it takes most of a whole run (about 2.4 hours with
fourteen jobs on the last top). The first, with three jobs, took the
checks that read the RTL and the synthesised netlist; the second, with
nine jobs, took the rest and was stopped at the landing after 75
minutes:

.. table:: Top checks on the layout of ``d374ad7``

   ================================  ============  ==================================================
   check                             result        note
   ================================  ============  ==================================================
   design, size, bench, coverage     PASS          first run, 18 minutes
   mutants                           PASS          29 of 30 and 19 of 20, survivors 7 and 100
   lock, structure, equiv, rtl       PASS          second run
   gatesim                           PASS          24 of 24
   placement, grid, macros           PASS
   crossings                         PASS          ``core_rst_n`` listed with its reason
   power                             PASS          each partition counted at its own 89.32 mW
   lvs                               PASS          7 of 7; failed only on the lost layout's pending row
   slack, electrical, clocks, sdc    not reported  still running at the landing
   constrained, exceptions, corners  not reported  still running at the landing
   parasitics, routing, ir, levels   not reported  still running at the landing
   drc                               not run
   ================================  ============  ==================================================

The project's scripts ran on the final netlists of the partition of
``1b31464`` and this top, with the top's parasitics from the second run:

.. table:: Project checks, final netlists of ``1b31464`` and ``d374ad7``

   ============  =======  =================================================================
   script        result   figure
   ============  =======  =================================================================
   scan links    PASS     9 first scan flops, 6 partitions
   scan shift    PASS     9 chains, 75,970 of 75,970 scan flops, longest 9,473
   clock gating  PASS     73,289 of 75,996 flops gated (96.4%)
   SLVT share    PASS     2.8% (partition), 5.0% (top)
   utilization   PASS     53.5% (partition), 66.5% (top, partitions counted)
   flat timing   FAIL     func SS setup -117.6 ps, hold -8.1 ps; FF hold -20.7 ps;
                          shift FF hold -9.8 ps
   IR total      NOT RUN  no run of the top has reached its IR check
   ============  =======  =================================================================

Flat timing's worst setup is a scan input of the top's own fabric
register (``fab4_data[13]/SI``, -117.6 ps), then the crossbar's clock gate
enables (-60.5 ps, as in the fourth pass). Of 6,626 edge crossings in
func, 223 miss setup at SS, led by ``core_rst_n`` into partition 5
(-47.6 ps), ``cfg_rvalid`` into the configuration return (-27.0 ps) and
receive data into ``held_data`` (-24.5 ps). Hold at FF misses on three
crossings only, all at ``rx3_tag_valid`` (-20.7 ps at
``u_tag_port.fill[1]``), against 154 crossings at -34.9 ps in the fourth
pass; the receive window change removes that path's fanout.

6 The partition of the receive window change
============================================

The receive window change was merged at ``d2c758b`` and the partition
rebuilt from synthesis with five threads (``make seg_port-views``, commit
``5fc12e6``), beside the top's checks. Synthesis gave 46,017 cells with
96.0% of flops gated. Placement repaired setup in two rounds: the first
stopped at -53.1 ps, as in the change's own trial, and the second reached
-12.9 ps; the stage ended at -11.1 ps (TNS -93 ps, hold -11.2 ps, 47,233
cells). The clock tree stage ended at -62.6 ps (TNS -3,817 ps) with hold
at +9.7 ps, against -23.9 ps in the fifth pass. Global route ended at
-37.6 ps (TNS -2,262 ps, hold -2.5 ps, 69,504 cells), against -35.0 ps in
the fifth pass, and its worst paths have moved from the tag queue to the
header decode::

    u_ingress.u_rx_stage.held_hdr[29] -> u_ingress.u_rx_stage.entry[5][41]   -37.2 ps
    u_ingress.u_rx_stage.held_hdr[29] -> u_ingress.u_rx_stage.entry[4][47]   -36.7 ps

The run was in its detailed route when this pass landed and was stopped
there; its stages up to global route are kept in the build folder.
The header flops still stand away from the south pins, so a placement
region for the receive register is the next step.

7 Not run or left open
======================

- DRC and a whole run of the top of ``d374ad7``.
- The sizing mode of the ECO stage since the extraction fix, and the
  threshold stage on the top (``make seg_cluster-eco``).
- The clock tree, routing and sign-off of the receive window change.
- The whole partition run was not repeated after its electrical row was
  removed.
- The partition SDC's comment on the tighter ``rx_tag_valid`` budget still
  names the write-select decode that the change removed; the budget
  itself is unchanged.
