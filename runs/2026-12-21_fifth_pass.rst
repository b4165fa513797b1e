.. ===========================================================================
.. 2026-12-21_fifth_pass.rst : the partition's next layout, with its ECO stage
.. ===========================================================================

==========================================================
Fifth pass: the partition's next layout and its ECO stage
==========================================================

The machine's build cache was empty at the start of this pass, so the
partition was rebuilt by make from synthesis on, with every change of the
fourth pass (commits ``65961f0`` to ``1853c9a``: global route by
resistance, two rounds of hold chains and a fanout limit for the repair;
the receive registers kept out of clock gating and three receive pins on
a tighter budget). The ECO stage on the routed database was then made to
repair setup as well as hold and put in the chain ahead of finish. Slack
is at SS with 5% OCV and hold at FF; figures before extraction are the
flow's own estimates.

1 Partition flow from an empty build folder
===========================================

``make seg_port-views`` with twelve threads, stage by stage (commit
``1853c9a`` up to detailed route):

.. table:: Partition stages, commit ``1853c9a``

   ================  ==========  ==========  ==========  ========  =========
   stage             setup (ps)  TNS (ps)    hold (ps)   cells     ends at
   ================  ==========  ==========  ==========  ========  =========
   synthesis         --          --          --          46,535    11:38
   placement         +16.6       0           -11.6       47,862    11:51
   clock tree        -23.9       -1,640      -21.4       69,968    12:09
   global route      -35.0       -2,353      +1.2        70,907    12:38
   detailed route    -34.7       -2,334      +1.1        70,907    13:36
   ================  ==========  ==========  ==========  ========  =========

Synthesis, placement and the built tree before its repair repeated the
figures of the receive window trial in the fourth pass exactly (record
*Fourth pass*, section 8: 96.5% of flops gated, placement +16.6 ps, tree
-142.6 ps before repair), on another machine and a fresh build folder. The global route left no overflow
and 668 hold cells. The detailed route was clean after five passes
(12,986, 1,541, 752, 15 and 0 violations) in 48 minutes, with a peak of
26.2 GB.

The worst paths after global route run from ``u_ingress.decode_tag`` into
``u_residue_1``'s write data (-35.0 ps)::

    place4646/Y (BUFx6f, 39 loads)       52.8   978.8
    _60629_/Y (AO21x1)                   78.9  1057.7
    place4344/Y (BUFx3)                  44.5  1114.2
    pin_hold_12585_buffer/Y (HB1xp67)    38.7  1152.9
    pin_hold_12584_buffer/Y (HB1xp67)    26.6  1179.4
    pin_hold_12583_buffer/Y (BUFx4)      36.2  1215.7
    u_residue_1.u_macro/wd_in[109]        0.8  1216.4

The hold chain's two cells and driver take 101.5 ps at SS, where its
sizing counted 18 ps a cell and half a cell for the driver: the first
cell's input slew is 54 ps behind a long wire. The residue SRAMs lead
their drivers by only 20 to 34 ps at FF on the tree's estimate (53 to
69 ps at SS), against the macros' 50 ps of input hold, so the chains are
needed. The global route's setup repair runs before the chains and does
not see them.

2 ECO stage on the routed partition
===================================

The ECO stage (``make seg_port-eco``) reads the routed database, extracts
it and reads the parasitics into every corner. It now repairs setup before
its hold chains, with every HB cell of the earlier stages held
``dont_touch`` so that the repair works ahead of a chain, and finish reads
its result (``FLOW_ECO_DESIGNS``). Three tries were needed.

.. table:: ECO stage tries on the routed partition

   ===  ==============================================  ===================================================
   try  change                                          result
   ===  ==============================================  ===================================================
   1    ``repair_timing -setup`` without buffer         stopped in the repair:
        removal or pin swaps                            ``RSZ-0074 Failed to build tree from global routes``
   2    sizing and threshold swaps only; the 415        1,707,220 violations at 80% of the first pass,
        touched nets rerouted, every other net's        stopped
        guides cleared
   3    as 2, with every wire destroyed and the         clean after seven passes (12,820, 1,442, 911, 27,
        whole design routed again from its guides       1, 1, 0) in 53 minutes, with a peak of 28.1 GB
   ===  ==============================================  ===================================================

The buffering moves rebuild a net's tree from its global route, which the
routed database no longer matches, so the repair keeps to sizing and
threshold voltage swaps. Only new and resized cells are legalized, and the
unchanged ones stay where they are, so the untouched nets' guides still
fit and the full reroute takes about as long as the stage's own detailed
route. The stage's figures after its own extraction:

.. table:: Partition before and after the ECO stage (OpenROAD extraction)

   ==================  ==========  ==========
   figure              routed      after ECO
   ==================  ==========  ==========
   setup WNS           -24.5 ps    -18.7 ps
   hold WNS at FF      -0.2 ps     +3.9 ps
   resized cells       --          185 (80 up, 105 threshold)
   hold cells          --          21 at 22 endpoints
   DRC violations      0           0
   cells               70,907      70,928
   ==================  ==========  ==========

The whole run of the ECO's layout (section 3) then failed DRC, where the
router had reported none: in the 73 of 364 windows that the deck drew,
19,453 V1 cuts without a 5 nm M2 end-cap (V1.M2.EN.2), 1,248 M3 and 145 M2
corner-to-corner spacings, and 3 V1 corner spacings, all in rules that
stock blocks do not break. One of them, at (90.26, 39.54) um, is a V1 cut
stacked under a V2 cut on an M1 pin, with no M2 beyond the via's own
28 by 18 nm landing::

    V1  VIA_VIA12  (90.252,39.528;90.27,39.546)
    M2  VIA_VIA12  (90.247,39.528;90.275,39.546)
    M2  VIA_VIA23  (90.247,39.528;90.275,39.546)

The ECO's DEF holds 47,438 such stacks (``VIA12 VIA23`` with no point
between), and the stage's own detailed route, from the same guides, holds
none, so the full reroute in the ECO's session routes pins differently
from the first route. The cause inside the router was not found. Finish
reads the detailed route's database again (``FLOW_ECO_DESIGNS`` is empty),
and the ECO stage stays outside the chain with this result.

3 Partition whole runs
======================

The ECO's layout was run whole first (``make signoff-seg_port`` with eight
jobs). It was stopped after about 47 minutes, once every check but routing had
reported, since its DRC and LVS had failed:

.. table:: Whole run of the ECO's layout, checks that reported

   ==========  ======  ===============================================================
   check       result  figure
   ==========  ======  ===============================================================
   slack       OPEN    setup -25.9 ps at SS (140 endpoints, 1.36 ns in all), from
                       ``rx_tag_valid`` into the tag queue; hold passes everywhere
   electrical  OPEN    2 pins at 324.9 ps of slew at SS
   clocks      FAIL    passes; failed only on its stale pending row (port skew)
   lvs         FAIL    7 M2 wire ends of the database missing from the GDS
   drc         FAIL    the four rules of section 2
   others      PASS    the other 21 checks, mutants and gatesim among them
   ==========  ======  ===============================================================

The LVS miss came from the DEF reader: where the router ends a wire on a
step of 3 nm with an explicit zero extension, KLayout joins the path and
stops the metal there ("Joining path ... because of short-edged begin or
end segments"), while the database keeps the default extension of the
point before, 6 nm further. Finish now writes the database's wire
rectangles and the GDS step adds the metal that the DEF lacks (commit
``1b31464``): 7 pieces on the ECO's layout, none on the detailed route's.

The detailed route's layout, finished again at ``1b31464``, was then run
whole with ten jobs in 32 minutes::

    SIGNOFF OPEN seg_port (not signed off): 25 passed; open: slack, electrical

.. table:: Partition whole runs, before and after this pass

   ==========================  ====================  ====================
   figure                      ``c2c904d``           ``1b31464``
   ==========================  ====================  ====================
   setup at SS, func           -79.3 ps (480)        -24.5 ps (392)
   TNS at SS                   --                    -3.59 ns
   hold at FF / TT / SS        -11.2 / -- / +14.8    +2.0 / +11.3 / +13.3
   port skew at SS             61.9 ps (fails)       25.3 ps
   clock slew                  52.8 ps               49.9 ps
   slew pins over 320 ps       15 at FF              2 at SS (321.1 ps)
   DRC, LVS, routing           pass                  pass
   power, IR drop              89.1 mW, 0.89%        89.3 mW, 0.87%
   placed cells                64,526                66,023
   utilization                 53.1%                 53.9%
   mutants                     --                    96.7%
   ==========================  ====================  ====================

Hold and port skew now pass. The worst port register of ``c2c904d`` was
the receive stage's held header behind a clock gate, and the receive
registers are now out of clock gating, which is the likely reason. The worst setup paths end at ``u_residue_1``'s write data
(-24.5 ps, from ``u_realigner.stage2_park_beat``, behind a hold chain as in
section 1), at the tag queue's ``entry_ahead[5]`` from ``rx_tag_valid``
(-21.1 ps) and at ``u_ingress.queue_context[45]`` (-19.8 ps). The two slew
pins exceed the limit by 1.1 ps. The run recorded its figures in
``runs/signoff.csv``. The finished layout is drawn in
``runs/seg_port_route_1b31464.png``.

4 Idle power on the new layout
==============================

``scripts/idle_power.py`` on the final netlist with the whole run's TT
parasitics::

    IDLE_POWER PASS idle 2.861 mW, full load 23.180 mW, 12.3% (limit 15%)

The share rose from 11.0%, most likely because the 385 receive registers
are now clocked every cycle; the split was not measured. The other project scripts read both levels' final netlists
and did not run, since the top has not been rebuilt.

5 The top
=========

The top's layout of ``c8736a5`` was lost with the build cache, and its
next build waits for the partition. Its global route now repairs slew
with 25% of margin (commit ``7c7a095``), after the 19 slew pins of the
fourth pass. The top was started on the final partition views at
``1b31464`` beside the partition's whole run: its placement gave +2.7 ps
of setup, -7.6 ps of hold, 29,007 cells and 66.4% utilization, and its
clock tree stage was running when this pass ended. Its routed results and
whole run belong to the next pass.

6 Not run, and open
===================

- The partition misses setup by 24.5 ps on 392 endpoints, and two pins
  exceed the slew limit by 1.1 ps. The ECO stage, which took the extracted
  setup from -24.5 to -18.7 ps and hold from -0.2 to +3.9 ps, is out of
  the chain until its reroute keeps V1 cuts on M2 end-caps.
- The residue SRAMs' hold chains are sized at 18 ps a cell at SS and take
  26 to 39 ps each, and the SRAMs lead their drivers by only 20 to 34 ps at
  FF against 50 ps of input hold.
- The top has not been rebuilt, so scan shift, scan links, flat timing,
  clock gating, SLVT share, utilization and the IR total were not run on
  this pass, and the top has no whole run with a verdict.
- ``make gate-idle`` (the unit clock gates closed in idle) is new in this
  pass. Mutant 7 at the top still survives the sign-off mutants, which
  cannot see the gates.
