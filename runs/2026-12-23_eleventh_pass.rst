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
