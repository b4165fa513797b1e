.. ===========================================================================
.. 2026-12-23_tenth_pass.rst : the top routed and run whole
.. ===========================================================================

==================================================
Tenth pass: the top routed, ECO and its whole run
==================================================

The build folder of the ninth pass was still in place, so the top's
detailed route started from its global route database (``de5d36c``, on
the signed-off partition's views of ``fc2f3fa``). Detailed route ran with
twelve threads, the ECO stage and finish with fourteen. Slack is at SS
with 5% OCV and hold at FF; figures before extraction are the flow's own
estimates.

1 Detailed route and the ECO's route
====================================

The top's detailed route was clean after six passes (19,807, 4,730,
4,226, 255, 11 and 0 violations) in 34 minutes, against nine passes and
1 hour 53 minutes for the top of ``d374ad7``. Its own estimate
read setup -28.8 ps (TNS -394.7 ps) and hold +0.5 ps.

The ECO stage (threshold swaps, then repair) read the extracted layout at
setup -54.8 ps and hold -6.2 ps. The swaps took setup to -23.6 ps (431
swaps; 26 endpoints left, all at the crossbar's clock gate enables),
and the slew ladder and 72 repeaters left no net over its 310 ps aim in
the stage's session. Routing only the 313 touched nets then stopped at
60% of the first pass::

    [ERROR DRT-1231] Pin u_cfg_decode.overflow_count\[8\]$_DFFE_PP_/SE does not have access point

on a net the stage had not touched. The top now routes every wire again
from the guides (``eco_reroute all``, ``0c4f247``): clean after six
passes (19,768 violations after the first) in 35 minutes. The stage's figures on its re-extracted
layout: setup -42.3 ps, hold -7.0 ps, 58,164 cells.

.. table:: Top ECO stage

   ==========================  ================
   figure                      value
   ==========================  ================
   extracted, before the ECO   -54.8 / -6.2 ps
   after the swaps             -23.6 / -6.2 ps
   threshold swaps             431 (562 with slew)
   slew drivers sized up       117
   slew repeaters              72
   hold cells                  3 (71 endpoints under 5 ps)
   after the route, extracted  -42.3 / -7.0 ps
   ==========================  ================

The worst setup path after the route is new: ``bus_addr[3]`` into
``u_port_0/cfg_addr[3]`` at -42.3 ps, through ``slew_repeater_5_buffer``
(BUFx4), which drives 65.6 fF at 733.8 ps of slew. The repeater was put
at (300.3, 199.3) um, in the channel between partitions 1 and 2 and 62 um
below the band, because the stage takes a partition pin's place as the
partition's centre (``pin_centroid`` in ``clock_tree_procs.tcl`` reads the
instance's box). Section 5 gives the cause of these slews. The hold
misses are SI links between band registers, whose launching flop sits
behind a clock gate (``fab2_hdr[24]`` to ``gen_slice[8].u_slice.clear[4]/SI``,
-7.0 ps): the ECO's chains on the hold path skip them, since the flow
leaves SI setup untimed (record *Ninth pass*, section 6).

2 Idle power on this machine
============================

``make idle-power`` had stopped before any figure since the machine
changed. Verilator 5.046 stopped in its localize pass on the traced power
bench::

    %Error: Internal Error: tb/seg_cluster_tb.sv:35:13: ../V3Localize.cpp:210: AstVarRef not under function

The fault needs the gate pass and a trace that reaches the bench's clock
loop: the all-RTL bench with the bench's scope traced stops the same way,
and with ``-fno-gate`` both build and run (``775e24a``). Debian's 5.032,
tried in the ninth pass, gives no edge on a reset driven low at time
zero, so with random initial values some reset synchronizers started
released and the workload run failed ``output active in reset`` at
2.2 ns. The power runs now start every variable at one, so that the
bench's resets fall at time zero; the all-RTL bench passes so with seeds
1, 3 and 4 under 5.046.

The script's run on the signed-off partition (netlist of ``fc2f3fa``,
extracted TT parasitics of the partition's whole run, Verilator 5.046,
16 minutes)::

    IDLE_POWER FAIL idle 7.073 mW, full load 26.157 mW, 27.0% (limit 15%)

Both runs printed BENCH PASS and 100% of pins were annotated.

.. table:: Standard-cell power of the measured placement, TT

   ==============  ===============  ===============
   group           full load, mW    idle, mW
   ==============  ===============  ===============
   sequential      8.170            2.315
   combinational   12.168           3.708
   clock           5.819            1.050
   total           26.157           7.073
   ==============  ===============  ===============

The miss is real on this bench. With ``rx_valid`` low the bench drives
new filler on ``rx_data``, ``rx_hdr`` and ``rx_tag_context`` every cycle,
and since ``de429f7`` the receive register loads in every cycle (no
receive port reaches an enable), so ``u_ingress.u_rx_stage`` and the
decode behind it follow the filler: 3.52 M of the 7.70 M value changes in
the idle window are in the receive stage. Whether the layout that gave
12.4% at ``3d23f01`` already held that change was not checked.
The idle window is 222 ns (250 cycles). Power was not split by instance.

3 The top's whole run
=====================

``make signoff-seg_cluster SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on
the finished layout of ``0c4f247``. A restart of the machine ended it
after about 85 minutes, in the shift mode's timing audit at SS, so it has
no verdict and wrote no record line. The checks that had reported:

.. table:: Top whole run on the layout of ``0c4f247``, before the restart

   ============  ========  ==================================================
   check         result    figure or first failing item
   ============  ========  ==================================================
   lock, design  PASS
   bench         PASS
   coverage      PASS
   size          PASS
   structure     PASS
   gatesim       PASS
   mutants       PASS      survivors 7 and 100, as before
   grid          PASS
   placement     PASS
   crossings     PASS      1,761 s
   macros        PASS
   lvs           PASS
   parasitics    PASS
   corners       PASS
   frozen        N/A
   rebuilt       N/A
   antenna       N/A
   equiv         FAIL      1 of 3,354 macro inputs differ: u_port_0/scan_in[8]
   rtl           FAIL      the same input
   electrical    OPEN      4 slew pins at SS, worst 593.6 ps; 1 pin 194.4 fF
                           over 184.3 fF
   slack         OPEN      setup -40.6 ps func SS; hold -1.9 / -3.5 / -7.0 ps
                           func SS / TT / FF; hold -89.0 ps shift SS
   drc           FAIL      only its pending row: nothing fails under it
   ============  ========  ==================================================

Clocks, sdc, constrained, exceptions, power, ir, routing, levels and the
record were not reported. The DRC deck ran on 641 of 3,204 windows and
took about 70 minutes with twelve jobs.

The equiv and rtl failures are the sign-off configuration's: the
``aux_clk`` scan head at the top now drives ``u_port_0/scan_in[8]``, and
the comparison held only the core chains' inputs (``fcc0b78``). The
electrical pins are the ECO's slew repeaters (``slew_repeater_3_buffer/Y``
at 593.6 ps and 194.4 fF, ``slew_repeater_1_buffer/Y`` at 499.6 ps).
The func setup misses are ``bus_addr[3]`` into ``u_port_0/cfg_addr[3]``
(40 of 10,269 endpoints, 0.589 ns in all), then the crossbar's clock gate
enables at -29.4 ps. The func hold misses are at
``gen_slice[8].u_slice.clear[4]/SI`` from ``fab2_hdr[24]`` (1, 2 and 3
endpoints), and the shift hold misses at ``scan_in[3]`` into
``fab3_data[1]/SI`` (7 endpoints, -89.0 ps at SS, -71.4 ps at TT,
-63.4 ps at FF).

4 The project's scripts on the final netlists
=============================================

The scripts ran on the partition's netlist of ``fc2f3fa`` and the top's
of ``0c4f247``.

.. table:: Project scripts on the layout of ``0c4f247``

   ===============  =======  =================================================
   script           verdict  figure
   ===============  =======  =================================================
   scan shift       PASS     9 chains, 76,205 scan flops, longest 9,503;
                             9,759 cycles at 10 ns
   scan links       PASS     18 first scan flops, 6 partitions
   clock gating     PASS     73,163 of 76,231 flops (96.0%); partition 96.0%,
                             top 94.7%
   Vt mix           PASS     SLVT 715 of 66,232 (1.1%) partition,
                             2,358 of 37,964 (6.2%) top
   utilization      PASS     partition 46.2% / 53.4%, top 65.9% / 66.6%
   flat timing      FAIL     func SS setup -161.3 ps, hold -1.9 ps; func FF
                             setup +161.6, hold -7.0 ps; shift SS +744.7 /
                             +24.0 ps; shift FF +814.6 / +12.0 ps (552 s)
   idle power       FAIL     27.0% (section 2)
   IR total         not run  it reads the top's report, which the run did
                             not write
   ===============  =======  =================================================

Flat timing's worst path is ``bus_addr[3]`` into
``u_port_0/u_cfg_regs.request_index[0]`` at -161.3 ps; 1,396 of 5,426
crossings fail, and ``bus_wdata[60]`` into ``u_port_5`` reads -104.3 ps.
These are the same slow partition inputs as in section 5.

5 Cause: no transition limit on the partitions' pins
====================================================

The partition's views carry no ``max_transition`` on their input pins,
and the top's constraints set none, so the resizer never repaired the
slew at partition pins. A probe on the placement of this pass found 212
partition input pins over 320 ps, up to 1,090 ps at
``u_port_5/cfg_addr[1]``: the configuration bus and the crossbar's
source bits are long nets with many partition loads. The ECO's slew
ladder then met them only after route.

With ``set_max_transition 320`` on the top design, a placement trial
left only the six ``core_clk`` pins over (the clock is still ideal
there), at +1.0 ps of setup against +0.5 ps and with 28,817 cells. This
and two other top changes went into ``917e100``:

- func cuts only setup from the ``scan_in`` ports, so that the flow's
  hold repair sees the shift links (-89.0 ps in section 3);
- SI endpoints get 20 ps of hold margin at global route, since they lost
  7.5 ps from the estimate to the routed ECO.

The crossbar's clock gate enables are fixed in the RTL (``47924c3``): the
select copies' gates now take the matcher's ``select_load``, a few gates
from its registers, in place of ``select_next``.

6 Not run or not checked
========================

- The top's whole run has no verdict, and its unreported checks are
  listed in section 3.
- The IR total did not run.
- The ECO stage puts slew repeaters at a partition's centre for a
  partition pin (``pin_centroid``). It was not changed, because the
  partition's clock tree stage uses the same procedure.
