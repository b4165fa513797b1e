.. ===========================================================================
.. 2026-12-22_ninth_pass.rst : the partition's M5 grid, hold on the hold path
.. ===========================================================================

======================================================
Ninth pass: the partition's M5 grid and hold chains
======================================================

The machine was new again, so the partition was rebuilt from the committed
files with the changes below, from synthesis to GDS, and judged by a whole
sign-off run. Slack is at SS with 5% OCV and hold at FF; figures before
extraction are the flow's own estimates. Placement and the clock tree ran
with seven threads, global route with twelve, detailed route, ECO and
finish with fourteen. The top was not rebuilt in this pass.

1 Grid: M5 at 4.32 um, M6 at 5.4 um
===================================

``pdn.tcl`` now takes ``pdn_m5_pitch`` for the M5 straps (core grid, and
half of it over the macros) where a level sets it; the partition sets
4.32 um and keeps M6 at 5.4 um (``0351cf4``), the variant that halved the
VSS drop on the placement in the grid study (record *Eighth pass*,
section 3). Placement came out as before (+19.3 ps, 47,149 cells); the
clock tree stage as before (-2.3 ps, hold +10.0 ps). The first global
route ended without overflow at -16.5 ps (TNS -283.6 ps) and 3,227,095
routing resources, against 3,257,304 at 5.4 um.

A second build with M5 at 4.86 um ran beside it to global route. It gave
-17.0 ps at the first route, and after a repair that then still chained
hold at the endpoints' pins (section 2) -64.9 ps against -48.4 ps at
4.32 um, so it was stopped there and 4.32 um kept.

2 Hold chains on the hold path
==============================

The whole run of ``2a01036`` read -6.6 ps at FF at the residue stores'
write data (``wd_in``), where the global route stage's estimate had closed
at +2.3 ps: the macros need 50 ps of hold. The global route stage now
gives chosen pins more margin (``grt_pin_hold_extra``): 12 ps more at the
four residue macros' ``wd_in`` pins.

Chained at ``wd_in`` itself, the extra margin took the stage's setup from
-16.5 to -48.4 ps (TNS -5,013.7 ps): 288 endpoints and 432 cells in the
first round, 282 and 250 in the second. The worst path was the tag
decode (``decode_tag[2]`` to ``wd_in[35]`` of ``u_residue_2``), whose last
gate is the same AO21 that the data register's short path passes, with
two chained pairs (HB1xp67 and the BUFx4 driver at a macro pin) at
``wd_in``.

``flow/scripts/hold_procs.tcl`` (``2c39969``) puts a chain on the
endpoint's worst hold path instead, at the input pin with the most setup
slack through it, in passes until none is added (an endpoint's next worst
path shows once its worst has its chain). On the clock tree database, for
``wd_in[41]`` of ``u_residue_2`` that pin is the AO21's input from the data
register (565 ps of setup through it, against 87 ps at ``wd_in``), and the
endpoint went from +10.0 to +29.3 ps with setup unchanged. The global
route and ECO stages use it for every chain, and count 30 ps a chained
cell at SS (26.6 to 38.7 ps were measured) for the setup cap. Its first
run crashed on the input port ``cfg_valid`` (the timer's pin properties
fail on a level's own ports); the pins now come from the database's cell
pins (``61f8f03``).

.. table:: Partition global route stage, M5 at 4.32 um

   ==========================  ================  ================  ================
   figure                      chains at the     chains on the     eighth pass,
                               endpoint pin      hold path         5.4 um grid
   ==========================  ================  ================  ================
   setup WNS / TNS             -48.4 / -5,013.7  -7.5 / -7.5       -20.3 / -300.6
   hold WNS (estimate)         -3.1 ps           +6.3 ps           +2.3 ps
   hold cells at the stage     1,035             2,016             --
   cells                       70,129            71,110            69,972
   ==========================  ================  ================  ================

3 Detailed route and ECO
========================

The detailed route was clean after six passes (13,595, 1,842, 1,276, 27,
1 and 0 violations) in 21 minutes on fourteen threads, with a peak of
27.2 GB and 501,336 um of wire.

The ECO stage (``eco_repair`` with the changes of ``0351cf4``): a chain
now keeps 20 ps of setup at 30 ps a cell, slew gets six rounds, and up to
two rounds route again the nets that the router names in what it leaves.

- extracted: setup -28.6 ps, hold +5.9 ps;
- threshold swaps: 193 made (186 in the first pass, on 29 failing
  endpoints), none taken back; setup +6.5 ps (TNS 0), hold +5.9 ps, 2
  nets over 310 ps after 7 slew drivers were swapped;
- slew: ``place5352`` to BUFx4 and ``place5361`` to BUFx12 over six
  rounds; one net stays over the 310 ps aim;
- hold: 6 endpoints under the 8 ps margin, 5 cells in one pass;
- touched-net route of 12 nets: 258 violations after the first pass, 0
  after the seventh; no short round was needed.

The stage's figures on its re-extracted layout: setup +6.4 ps, hold
+7.5 ps, 71,115 cells, no DRC violation.

4 Whole run of the layout of ``61f8f03``
========================================

``make signoff-seg_port SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` on the
layout of sections 1 to 3 took about 18 minutes::

    SIGNOFF FAIL seg_port (not signed off): 24 passed; failed: ir, slack, record; open: electrical

Slack, ir and record failed only on their pending rows, which no longer
had anything to hold (``nothing fails under the pending row``); the rows
were removed. The one miss left is electrical.

.. table:: Partition whole runs

   ==========================  ====================  ====================
   figure                      ``2a01036``           ``61f8f03``
   ==========================  ====================  ====================
   setup at SS, func           +6.8 ps               +6.4 ps
   hold, worst corner          -6.6 ps (FF, 15)      +7.3 ps
   port skew at SS             35.5 ps               35.5 ps
   slew pins over 320 ps       7 at SS (471.6 ps)    4 at each corner
                                                     (490.2 ps)
   power                       92.6 mW               92.6 mW
   drop, VSS / VDD             1.0109 / 0.83%        0.716 / 0.696%
   placed cells                65,088                66,231
   wire                        500,400 um            501,362 um
   ==========================  ====================  ====================

The worst VSS drop is 5.01 mV at a cell buffer macro's clock trim buffer
(115.5, 198.2 um), the worst VDD drop 4.87 mV at ``u_slice_1``'s macro.
The four slew pins are the loads of one net: ``place5361``, which the ECO
ladder took from BUFx2 to BUFx12 in six rounds, drives window registers
and two buffers 118 um to the south (``window_limit[209]``,
``window_base[209]``, ``place5359``, ``place5360``), and reads 490 ps at
SS, TT and FF alike: the wire holds the slew, not the driver. The ECO
stage now gives such a net a repeater halfway (``fc2f3fa``).

5 The slew repeater, and the partition signed off
=================================================

The ECO stage ran again with the repeater of ``fc2f3fa`` on the same
routed database. The swaps, the ladder and the chains came out as in
section 3; then ``slew_repeater_1_buffer`` (BUFx4) went on ``net5361``,
placed at (71.3, 126.8) um before legalization, driving its four loads;
13 nets were routed again (4 violations after the fifth pass, 0 after the
seventh). The stage's figures: setup +6.4 ps, hold +7.5 ps, no slew net
over its 310 ps aim in the stage's session, 71,116 cells, no DRC
violation.

Its whole run with ``--record`` passed 26 checks and failed only on the
electrical row (``nothing fails under the pending row``): the four loads
now read at most 306.2 ps at SS (``place6315/A``), and no pin is over
320 ps at any corner. With that row removed (``07d316e``), the whole run
without ``--record``, ten jobs, at ``07d316e``::

    SIGNOFF PASS seg_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. table:: The partition's signed-off run (``07d316e``, layout of ``fc2f3fa``)

   ==============================  =================================================
   figure                          value
   ==============================  =================================================
   setup at SS / TT / FF, func     +6.4 / +88.7 / +122.0 ps
   hold at SS / TT / FF            +20.0 / +14.6 / +7.3 ps (FF: ``rx_data[248]`` to
                                   ``held_data[248]``)
   port skew at SS, ``core_clk``   35.5 ps (limit 44.45 ps)
   worst slew, SS                  306.2 ps (limit 320 ps)
   static drop, VSS / VDD          0.716% / 0.696% (5.01 / 4.87 mV), share 1.0%
   power, workload at TT           92.6 mW (macros 71.8 mW)
   placed cells, cell area         66,232; 9,655.6 um2; utilization 53.8%
   wire                            501,273 um
   ==============================  =================================================

The build began from an empty build folder on the committed files, with
the thread counts of the summary; the stages' hashes kept every stage
before the one that changed, so the ECO of ``fc2f3fa`` ran on the routed
database of ``61f8f03``, whose stages' inputs ``fc2f3fa`` leaves as they
were. No single rebuild from an empty folder at ``fc2f3fa`` has run.

6 The top, started on the signed-off partition
==============================================

``make seg_cluster-finish`` started on the partition's views of
``fc2f3fa``, with the top's changes of this pass: the ``aux_clk`` scan
head (``6b9e4f8``) and the ECO stage at the top (``bfa408b``). Placement
ended at +0.5 ps (hold -22.7 ps before the tree, 28,862 cells). Scan
stitching put 430 or 431 flops on each ``core_clk`` chain and
``aux_scan_head`` alone on chain 8. The clock tree stage's hook found the
head at 590.9 ps against the partitions' ``aux_clk`` registers at
665.9 ps and delayed it by 4 balance buffers to 660.1 ps. That build was
stopped at its global route for the SDC change of section 7 and started
again from global placement, which came out the same (+0.5 ps); the clock
tree stage ended at -97.2 ps of setup (``core_rst_n`` into ``u_port_5``,
then ``cfg_rx_data`` into the configuration decoder) and -32.6 ps of hold,
with 8,184 port hold cells and 327 endpoint hold cells (58,333 cells).

Its global route ended at -21.1 ps of setup (TNS -398.0 ps; partitions'
header bits into far fabric registers, fabric output ports and the
crossbar's clock gate enables) and -26.5 ps of hold, with 33 hold cells:
the chains on the hold path had skipped the worst endpoints, SI links
between neighbouring band registers (``fab5_data[207]`` to
``fab0_data[208]/SI``, -17.5 ps), because the flow leaves SI setup
untimed and the chains take their cap from a pin's setup slack. A hook
of the top's global route (``106eae0``) chains such endpoints at the SI
pin, counted from the margin alone; on the same clock tree database it
chained 80 SI endpoints with 102 cells, and the stage ended at hold
+0.5 ps and setup -30.6 ps (TNS -449.4 ps, 58,089 cells), the setup cost
of the route that followed. The top's detailed route was started on it
at landing; its ECO stage, finish and whole run have not run.

7 The top's exceptions in func with the partition's views
=========================================================

``make flow-checks`` on this build (the partition's views of ``fc2f3fa``
present) failed the top's early run on its synthesis netlist::

    FAIL  exceptions   2 of 3 items passed
            fail blanket: aux_clk setup in func, aux_clk hold in func: exceptions leave no path inside the clock timed against it (stop an idle clock by case analysis)

Without the views, as in CI, the same run passes. The functional SDC cut
every path to the partitions' ``scan_in`` pins and from the top's
``scan_in`` ports, and with the views nothing else at the top is timed
on ``aux_clk`` in func. The cut to the partitions now covers bits 0 to 7
(the ``core_clk`` chains, whose tails missed setup at 889 ps) and leaves
the ``aux_clk`` chain's bit 8 timed at 10 ns (``d4da9cf``); the early run with
the views then passes exceptions, constrained and sdc. The top's flow was
started again from global placement on that SDC.

8 Idle power on this machine
============================

``make idle-power`` on the signed-off partition did not run to a figure:
Verilator 5.046, the one on the path, stops with an internal error while
it compiles the bench (``V3Localize.cpp:210: AstVarRef not under
function`` at ``tb/seg_cluster_tb.sv:35``), and with ``-fno-localize``
with an internal fault; Debian's Verilator 5.032 builds it, but the
workload run then reports five planes' outputs active in reset at 2.2 ns
and fails. The script failed in each case, as it should. The README's
12.4% is still the figure of the ECO layout of ``3d23f01``.

9 Not run, and open
===================

- ``chain_path_holds`` (``hold_procs.tcl``) skips an endpoint whose only
  input pin on its hold path reads no setup slack, such as an SI pin in
  the flow; the partition's clock tree stage covers its scan inputs, the
  top's global route hook covers the top's, and its ECO does not. Fixing
  the procedure changes the signed-off partition's stage inputs, so it
  waits for the partition's next rebuild.

- The top's flow past its clock tree, its views, its whole run (both
  modes, DRC among the checks) and the project's scripts on both levels'
  new final netlists (scan shift, scan links, flat timing, gating, SLVT,
  utilization, IR total) did not run in this pass; their figures in the
  README still name the runs that made them.
- The aux scan head has not been through a shift timing run, an
  equivalence check or the scan shift simulation.
- The partition's ECO carries 193 threshold swaps, 2 resized drivers, one
  repeater and 5 hold cells on the routed database; the global route
  stage's hold chains number 2,016 cells, about 1,760 of them at the
  residue stores' write data.
