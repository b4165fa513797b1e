.. ===========================================================================
.. 2026-12-22_seventh_pass.rst : the receive change's partition, and the top's timing
.. ===========================================================================

==================================================================
Seventh pass: the partition of the receive change, and top timing
==================================================================

The partition of the receive window change was taken through placement,
the clock tree and global route in five trials, each judged at global
route, and the one that kept was routed. The top of ``d374ad7`` had its
timing, routing and IR checks run for the first time. Slack is at SS with
5% OCV and hold at FF; figures before extraction are the flow's own.

1 The address windows and the header decode
===========================================

The sixth pass's rebuild of the receive change ended global route at
-37.6 ps on ``held_hdr -> decode -> FIFO destination bits``. Its
placement showed why: the 904 window registers sat by the configuration
port at the north edge (mean y = 206 um), and the window compare was
built beside them (y = 175 to 220 um), so each header bit ran 150 um
north from the receive register and each decoded destination bit 190 um
back south to the FIFO (y = 3 to 81 um). The fix is to hold the window
registers by the FIFO.

``flow/scripts/global_place.tcl`` now seeds registers before global
placement: ``place_seeds`` lists boxes, each with a row step and groups
of instance names or glob patterns, and each group fills a strip of its
box on every n-th row; ``place_seed_cells`` holds single cells at a point.
Seeds are locked through global placement, so the logic between them
gathers round them, and freed before legalisation and repair.

2 Five trials at global route
=============================

All five start from the same synthesis (46,017 cells) except E, whose
RTL differs (section 3). Each ran with seven or eight threads.

.. table:: Partition trials of the receive change (flow timing)

   =====  ==============================================  =========  ==========  ===================  ==============  ============
   trial  seeds and changes                               placement  clock tree  clock skew, SS       global route    kept
   =====  ==============================================  =========  ==========  ===================  ==============  ============
   A      windows in the south band (``ce57187``)         +15.6      -69.8       94.7 (port 75.7)     -30.8 / -932    no
   B      A, and request and read registers by the port   +15.3      -128.4      123.2 (port 120.8)   stopped         no
   C      B, and the six unit gates seeded (``04034d2``)  +16.9      -131.7      101.4 (port 87.3)    -139.0 / -166   no
   D      C, and the configuration gate copied in two     +16.9      -136.6      86.8 (port 73.0)     -181.2 / -1870  no
   E      C, windows on the free clock (``2a01036``)      +18.9      -2.3        71.6 (port 70.0)     -20.3 / -301    routed
   =====  ==============================================  =========  ==========  ===================  ==============  ============

Slack is in ps after each stage's repair (WNS / TNS at global route);
skew is the spread of all registers' clock arrivals and of the port
registers' at SS, from the clock tree stage's report. The sixth pass's
rebuild, without seeds, had ended the clock tree at -62.6 ps and global
route at -37.6 ps.

A. The windows moved south and the decode path closed at placement, but
the configuration unit's registers, the idle control and the order
queues followed them 100 to 170 um south (``cfg_rdata`` registers at
y = 76 um, 175 um from their pins), the unit gates with them, and the
tree's mean insertion rose from 467 to 548 ps. The cell port's registers
at the north edge were clocked 100 ps after the mean.

B. With the request, ``cfg_rdata`` and ``cfg_rvalid`` registers seeded by
the port, the unit gates still stood in the middle of the partition
(y = 92 to 139 um), where the clock trunk, built for five gates by the
clock port, does not expect them. The tree was worse, and the run was
stopped at global route.

C. With the unit gates seeded where global placement had put them before
(``u_gate_cfg_regs`` at 57.2, 222.2 um), global route left one path
beyond -10.1 ps: ``cfg_valid`` into the configuration gate's enable,
-139.0 ps. That gate clocked a tree from the north edge down to the
windows in the south band, so its clock pin stood 340 ps ahead of the
register at the mean arrival, and the request registers arrived 110 ps
after the mean.

D. Copying the configuration gate once for each half of its sinks (a
trial change to ``cts.tcl``, not kept) put each copy at the middle of its
half, 80 and 190 um from ``cfg_valid``, and both enables failed
(-181.2 and -151.8 ps); the cell port's inputs into the cell buffer
lost 47 to 57 ps as well.

E. The root of C and D is that the windows, which the header decode needs
by the receive FIFO, hung on a gate whose enable needs it by the
configuration port. Section 3 takes them off that gate. With the
configuration unit's counters and idle limit seeded by the port too,
the clock tree stage ended at -2.3 ps (one endpoint, ``rx_tag_valid``
into ``taken_valid``) with hold at +10.0 ps and a mean insertion of
465.9 ps, as before the change. Global route ended at -20.3 ps (TNS
-301 ps, hold +2.3 ps, 69,972 cells, no overflow), led by the completion
engine's tag decode into the residue stores
(``u_ingress.decode_tag[6] -> u_residue_2``), against -37.6 ps without
seeds.

The port registers still spread over 70.0 ps at the clock tree stage
(limit 44.5 ps at sign-off): two tag queue context registers at 496 ps
and one ``taken_context`` register at 426 ps stand outside a spread of
445 to 484 ps. The partition of ``1b31464`` read 44.8 ps at this stage
and 25.3 ps at sign-off.

3 RTL change: the windows on the free-running clock
===================================================

Commit ``2a01036``, called for by trial C's clock tree and global route
reports. The eight address windows, ``TC_MAP`` and ``DEFAULT_DEST``
(``rtl/seg_cfg_regs.sv``) take ``core_clk`` instead of the configuration
unit's gated clock. They are written only from the request registers,
which change only on that gated clock, so a write repeated while the
gate is closed writes the same value. Their write enables still gate
them in synthesis: 96.0% of flops are behind clock gates, as before.
Synthesis gave 46,238 cells and 12,131 flops (46,017 and 12,152 before;
21 fewer bits of the realigner's ``carry`` register were kept).

.. table:: Checks on the change

   ===========================  ======  ===============================================
   check                        result  figure
   ===========================  ======  ===============================================
   bench, both levels           PASS    16 of 16 runs, latency 15 cycles, 1.000 beat
   coverage, both levels        PASS    100% lines and branches (815 and 421 at the
                                        partition)
   mutants, both levels         PASS    29 of 30 and 19 of 20; survivors 9 and 109 at
                                        the partition, 7 and 100 at the top, as before
   ``make gate-idle``           PASS    0 of 12 runs failed
   ``make fourstate``           PASS
   ===========================  ======  ===============================================

4 Top timing on the layout of ``d374ad7``
=========================================

``signoff run signoff/seg_cluster.toml --only timing,routing,ir`` with six
jobs, on the top of ``d374ad7`` and the partition views of ``1b31464``,
from a checkout of ``74568d3`` (before the scan input false path of
section 5). Parasitics and corners pass; each failed only on its stale
pending row.

.. table:: Top timing checks, layout of ``d374ad7``

   =========================  ======================================================================
   item                       result
   =========================  ======================================================================
   setup, func, SS            -121.9 ps at ``scan_in[5] -> fab4_data[13]/SI``; 122 of 10,267
                              endpoints, 2.228 ns in all
   hold, func, SS / TT / FF   -8.1 / -16.2 / -21.5 ps; at FF 61 endpoints, led by
                              ``rx3_tag_valid`` and ``rx4_data`` into the partitions
   hold, shift, SS / TT / FF  -447.7 / -368.5 / -320.3 ps at ``scan_in[8] -> u_port_0/scan_in[8]``
   slew                       22 pins over 320 ps at SS (worst 379.6 ps at a placement buffer)
   =========================  ======================================================================

The setup misses other than the scan input are the crossbar's
``grant_start -> select`` paths and its clock gate enables (-60.5 ps),
``cfg_rx_data`` into the configuration decoder, and the partitions'
``cell_data`` into far fabric registers. ``scan_in[8]`` is the aux
chain's input, which goes straight to partition 0: the top has no
register on ``aux_clk``, so ``at_mean_arrival aux_clk`` has no register
to measure and the input delay counts from an ideal clock, 530 ps before
the partition's clock pin.

5 Scan inputs in functional mode
================================

Commit ``c2ea7a0`` cuts every path from the top's own ``scan_in`` ports
in func (``constraints/seg_cluster_func.sdc``), as the partitions'
``scan_in`` pins already were. ``scripts/scan_links.py`` proves it too:
each top ``scan_in`` port reaches, through buffers and hold cells, only
SI pins of the top's first scan flops, whose SE pins follow ``scan_en``,
and partitions' ``scan_in`` pins. It passes on the final netlists of
``1b31464`` and ``d374ad7`` (17 first flops), and fails on a copy of the
top's netlist with one flop's D and SI swapped::

    FAIL scan_links: seg_cluster scan_in[5] reaches fab4_data[13]$_DFFE_PP_/D
    (SDFHx1_ASAP7_75t_L), not a scan flop's SI or a partition's scan_in

``rx_tag_valid`` returns to the partition's 600 ps outside budget of
``rx_valid`` and ``rx_sop`` (``ce57187``): since the receive change it
reaches one register through one gate.

6 Partition of ``2a01036``, routed
==================================

``make seg_port-views`` on trial E (``2a01036``). The first detailed
route, with twelve threads, was stopped by the kernel's out-of-memory
killer 17 minutes in, when it held 21 GB beside four sessions of the
top's timing audit; that audit was stopped and the route started again
with fourteen threads alone. It was clean after five passes (13,068,
1,788, 1,202, 27 and 0 violations) in 45 minutes, with a peak of 27 GB.

.. table:: Partition of ``2a01036`` after routing (flow timing)

   ====================  ==========  ==========
   figure                detailed    after the
                         route       ECO stage
   ====================  ==========  ==========
   setup WNS at SS       -14.0 ps    +6.8 ps
   hold WNS at FF        -6.6 ps     -6.6 ps
   ====================  ==========  ==========

Both are extracted figures. The threshold ECO made 188 SLVT swaps in one
pass, none taken back, and swapped 9 slew drivers, leaving 6 nets over
its 310 ps aim. The hold misses are the residue stores' write data
(``u_residue_buffer.data -> u_residue_2/wd_in``, -6.6 ps): at FF the
macros' clocks arrive some 30 ps after the registers that drive them, and
the macros need 50 ps of hold. The threshold stage adds no delay, so it
leaves them.

The partition's whole run, ``signoff run signoff/seg_port.toml -j12`` at
``3b0ccd6`` on this layout, took 29 minutes::

    SIGNOFF FAIL seg_port (not signed off): 24 passed; failed: ir, electrical, record; open: slack

.. table:: Partition whole runs, before and after both RTL changes

   ==========================  ====================  ====================
   figure                      ``3d23f01``           ``2a01036``
   ==========================  ====================  ====================
   setup at SS, func           -21.1 ps (116)        +6.8 ps
   setup at TT / FF            --                    +65.0 / +92.7 ps
   hold at SS / TT / FF        +13.3 / +11.3 /       +19.0 / +12.2 /
                               +2.0 ps               -6.6 ps (15)
   port skew at SS             25.3 ps               35.5 ps
   slew pins over 320 ps, SS   none                  7 (worst 471.6 ps)
   power                       89.3 mW               92.6 mW
   drop, VSS / VDD             0.87 / 0.83%          1.0109 / 0.83%
   placed cells                --                    65,088
   ==========================  ====================  ====================

Lock, design, bench, coverage, size, structure, crossings, mutants,
placement, equiv, grid, macros, LVS, parasitics, corners, gatesim, power,
routing, rtl, DRC, exceptions, constrained, clocks and sdc pass. The slew
pins are single loads behind BUFx2 placement buffers (``place6095``,
``place6092``, ``place5203``), long wires that only a larger driver
mends; the worst drop sits at a cell buffer macro's clock trim buffer
at (17.6, 198.2) um, 0.011 points over the partition's locked share.
``record`` fails because ``runs/signoff.csv`` holds the whole run of
``3d23f01``; this run was not made with ``--record``.

.. figure:: seg_port_route_2a01036.png

   The partition of ``2a01036`` routed and filled: the address windows'
   eight strips under the residue row, the configuration registers seeded
   by the port at the north edge.

7 Not run or left open
======================

- The top was not rebuilt on the new partition (its views were written),
  so its layout, its whole run and DRC and flat timing remain those of
  earlier partitions or not run; the IR total (2.53%) is that of the
  partition of ``1b31464`` and the top of ``d374ad7``.
- The top's clocks, sdc, constrained and exceptions checks, whose audit
  ran past the default patience; a rerun with four jobs beside the
  partition's detailed route was stopped when that route was killed for
  memory.
- The top's shift-mode hold at ``scan_in[8]`` needs an input delay that
  counts from the partitions' aux clock, or a hold chain; neither is
  made.
- The partition's hold at the residue stores' write data, its 7 slew
  pins and its VSS drop: the ECO stage's sizing mode, not run since the
  extraction fault was removed, and a denser grid or less power.
- A whole partition run with ``--record`` on the layout of ``2a01036``.
