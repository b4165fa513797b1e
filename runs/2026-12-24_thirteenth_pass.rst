.. ===========================================================================
.. 2026-12-24_thirteenth_pass.rst : the top closed on the mended partition
.. ===========================================================================

==========================================================
Thirteenth pass: a closing round for the top, and its runs
==========================================================

The build folder of the twelfth pass was still there: the partition laid
out and signed off on the RTL of ``14b6460``, and the top routed on it to
GDS through its ECO stage at -22.9 ps of setup and -1.4 ps of hold. The
RTL and the partition did not change in this pass. Slack is at SS with 5%
OCV and hold at FF.

1 CI
====

``make ci`` had failed on ``check_floorplan.py seg_cluster``: CI places
the partition alone, and the top's placement needs the routed partition's
views, so there was no ``4_global_place`` of the top to read. CI keeps the
partition's floorplan check in ``ci-flow``, and ``make check-floorplan``,
which checks both levels, is now an item of ``make signoff``
(``0cce6a8``). ``.ci/run`` on a fresh clone of that commit, with an empty
home folder, ended ``ci: 2 passed, 0 failed``.

2 The ECO's layout, read by sign-off
====================================

``signoff run --only parasitics,corners,slack,clocks,electrical,placement,routing,antenna``
on the top's GDS of the twelfth pass (eight cores, stopped once its
timing items had printed) read the same misses as the ECO stage, to the
tenth of a ps::

    fail slew/func/SS: 2 pins over; worst place18018/A 0.3309 ns (at most 0.32), u_port_1/cfg_wdata[49] 0.3291 ns (at most 0.32)
    fail setup/func/SS: -0.024099 ns (at least 0), u_port_5/cell_data[44] to fab3_data[44]$_DFFE_PP_/D; 3 of 10261 endpoints miss
    fail hold/func/FF: -0.001406 ns (at least 0), u_cfg_decode.word[63]$_DFFE_PP_/QN to u_cfg_decode.slot_data[191]$_DFFE_PP_/D; 4 of 10270 endpoints miss

The flow's own extraction of the ECO's database gives 330.9 and 329.1 ps
at the same two pins. Both hang on ``net18019``, the configuration write
bus from ``place18019`` (a BUFx4) to partition 1 and the next buffer: the
ECO judges slew before it routes, on a repeater's estimated wires, and
never again after. Setup: the worst path runs from ``u_port_5``'s
``cell_data[44]`` pin (x 745 um) to ``fab3_data[44]``'s register at the
port (x 115 um), through five SLVT repeaters, mostly on M4, and a three-gate
AO tree; the threshold swaps had nothing left to swap.

3 The closing round
===================

A stage ``8_close`` (``close.tcl``, ``7d5510e``) now follows the ECO for
the designs in ``FLOW_CLOSE_DESIGNS``, the top. It reads the ECO's
database and its final SPEF, and makes the ECO's final swaps itself. In a
trial on that database, sizing alone (``repair_timing`` with no buffering,
hold cells held) took setup from -22.9 to -11.1 ps on the unchanged
wires. The registers at the ends of the failing paths had room on their
other side:

.. table:: The band's output registers on the worst paths, ECO database

   ==================  ========  ======================  ==============
   register            setup     setup to its port       hold at D
   ==================  ========  ======================  ==============
   fab3_data[44]       -22.9 ps  +210.0 ps               +88.4 ps
   fab3_data[39]       -6.2 ps   +215.2 ps               +88.8 ps
   fab1_data[16]       -6.1 ps   +148.7 ps               +88.0 ps
   fab3_data[13]       -2.1 ps   +173.5 ps               +95.9 ps
   ==================  ========  ======================  ==============

so a register that sizing leaves under the margin gets up to three BUFx2
at its clock pin, stopping where its outgoing setup, its inputs' hold or
its distance from the port registers' mean clock arrival (40 ps, under
sign-off's 44.45 ps) would break. The port registers' arrival spread on the
ECO database was 843.3 to 900.0 ps at SS around a mean of 873.2 ps.

``make seg_cluster-close FLOW_THREADS=12`` took 42 minutes::

    close: start at setup -22.9 ps, hold -1.4 ps, 66 final swaps
    close: setup -11.1 ps after sizing
    close: slew round 1, 7 drivers, 4 upsized
    close: skew at fab3_data\[44\]$_DFFE_PP_, 2 cells, setup 18.6 ps
    close: setup 8.1 ps after 2 skew cells
    close: hold chains, pass 1: 25 cells
    close: 134 nets touched, every wire routed again

Sizing resized 57 cells (45 threshold swaps, 12 sizes). Three slew
drivers had no larger size in the ladder (a BUFx12f, an AO22x2 and a
partition pin); none was over 320 ps after the route. The route took five
passes to no violation. On the stage's own extraction: setup +4.4 ps
(``u_port_4`` to ``cfg_tx_data[19]``), hold +5.0 ps, no pin over its slew
or capacitance limit. Finish and the GDS took 4 minutes
(``runs/seg_cluster_route.png``).

4 The top's whole run
=====================

``make signoff-seg_cluster SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on
this layout (files of ``7d5510e``) ran in 2 hours 28 minutes, most of it
in the constraint audits and the routing check, and ended::

    SIGNOFF PASS seg_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rows of ``signoff/pending`` for the top's slack and electrical misses
of ``47924c3`` were taken out before the run.

.. table:: Top sign-off, this layout against the whole run of ``47924c3``

   ===========================  ======================  ======================
   figure                       ``7d5510e``             ``47924c3``
   ===========================  ======================  ======================
   setup, SS, func              +3.3 ps                 -14.8 ps
   hold, FF / TT / SS           +0.7 / +13.3 /          +3.0 ps at FF
                                +24.0 ps
   slew and capacitance         pass                    2 pins over 23.04 fF
   port skew                    29.3 ps                 --
   clock slew                   45.3 ps                 --
   static drop, top alone       1.72% (VDD)             1.72% (VSS)
   power, TT, workload          584.6 mW                583.3 mW
   placed cells, top            37,687                  39,012
   DRC, LVS, routing            clean                   clean
   mutants, all / control       29 of 30, 19 of 20      29 of 30, 19 of 20
   ===========================  ======================  ======================

The worst setup path is ``u_port_4`` to ``cfg_tx_data[19]``; the worst
hold, +0.7 ps at FF, is ``cfg_rx_data[21]`` into ``u_cfg_decode.word[21]``
in both modes, where the stage's own extraction had read +5.0 ps for the
design. The power figure counts each partition with the 92.77 mW of its
own run. The surviving mutants are 7 and 101, as before.

5 The top's hand-off views
==========================

``make seg_cluster-views FLOW_THREADS=2`` wrote the top's ten views in
``build/seg_cluster/abstract`` in 7 minutes, beside the whole run: LEF
(4,898 pins, 883.872 x 354.24 um), netlist, Liberty and SPEF of SS, FF and
TT, each corner in a session of its own, and the SDC of ``func`` (889 ps,
``scan_en`` and ``test_mode`` held at 0) and ``shift`` (10 ns, both at 1).
The Liberty views carry each corner's own clock-to-output: ``fab0_data[0]``
rises 1,154.9 ps after ``core_clk`` at SS and 703.2 ps at FF at the
lightest load.

6 The project's own checks on these layouts
===========================================

The scripts of ``make signoff`` but the whole runs, each by its own make
target, on the final netlists of both levels (partition ``14b6460``, top
``7d5510e``) and the parasitics of the two whole runs::

    FLOORPLAN PASS (seg_port and seg_cluster)
    SCAN_LINKS PASS 18 first scan flops, 6 partitions
    CLOCK_GATING PASS cluster 73187 of 76255 flops gated (96.0%), seg_port 96.0%, seg_cluster 94.7%, limit 92%
    VT_MIX PASS seg_port 606 of 66939 SLVT (0.9%), seg_cluster 1714 of 37687 SLVT (4.5%), limit 35%
    UTILIZATION PASS start/final seg_port 46.2%/53.5%, seg_cluster 65.9%/66.5%
    SCAN_SHIFT PASS 9 chains, 76229 of 76229 scan flops, longest 9503, 9759 cycles at 10 ns
    FLAT_TIMING FAIL func slow setup -38.4 hold 17.0 ps, func fast setup 164.9 hold 1.5 ps, shift slow setup 761.2 hold 18.0 ps, shift fast setup 823.7 hold 8.6 ps
    IR_TOTAL PASS worst rails 0.78% + 1.72% = 2.50%, limit 3.0%

Flat timing fails on the partitions' inputs: 227 of 5,426 crossings at
SS, worst ``cell_ready[0]`` into partition 0's cell buffer macros
(-38.4 ps) and ``rx0_hdr[41]`` into its receive register (-23.2 ps); hold
and the shift mode pass. The top passes the same paths by the partition's
Liberty view, which is lighter than the partition's own derated timing.
In a session on the partition's final database with its SS parasitics
and the ``func`` constraints, the path from ``cell_ready`` to
``u_cell_buffer.u_slice_3.u_macro/ren_in`` with 500 ps of input delay::

    with the 5% and 10% derates       slack +28.6 ps
    with every derate set to 1.0      slack +73.3 ps

and the view's setup arc at ``cell_ready`` is -102.1 ps, which is the
figure without derates (data 175.2 ps, macro setup 50.0 ps, capture clock
327.3 ps); with them it is -77.0 ps. ``write_timing_model`` builds its arcs
from delays without the SDC's derates, so every input arc of the views is
lighter by the derates of the path behind it. *Thasos-SEG timing
constraints*, section 2, said the views carry the derates; it and
*Thasos-SEG integration notes*, section 6, now say they do not. A mend is a view that carries them, and a
top laid out again on it; that was not done in this pass.

``make idle-power`` and ``make gate-idle`` were not run again: the
partition and the RTL are those of the twelfth pass, whose figures stand
(7.0% idle on quiet ports).

7 Not run or not checked
========================

- Flat timing's miss has no mend in this pass: a view that carries the
  derates changes the partition's views, and the top would be laid out
  again on them.
- ``make signoff`` as one command was not run; its items were run one by
  one as above, and ``make rebuild`` from an empty build folder was not
  run for the top's closing round (the stage ran on the ECO database of
  the twelfth pass, whose stamps it kept).
- ``make idle-power`` and ``make gate-idle`` (see section 6), and the runs
  other than the completion run at depths other than 2 (the long run
  fails at depth 8).
- The trial of section 2 was stopped before its clocks and routing items.
- ``close.tcl`` repeats code of other stages: the legalize-and-route
  block and the size ladder of ``eco.tcl``, and the swap reader of
  ``finish.tcl`` (``duplicates`` lists them). Moving them into a shared
  file changes ``eco.tcl`` and ``finish.tcl``, whose content the
  partition's stage stamps hash, so it waits for the partition's next
  layout.
