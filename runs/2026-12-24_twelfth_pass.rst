.. ===========================================================================
.. 2026-12-24_twelfth_pass.rst : stale residue mend, partition laid out again
.. ===========================================================================

====================================================================
Twelfth pass: the stale residue mend, and both levels laid out again
====================================================================

The machine was new and the build folder empty. The RTL changed after
the freeze (``14b6460``), so the partition was laid out again from
synthesis and the top on its new views. Slack is at SS with 5% OCV and
hold at FF; figures before extraction are the flow's own estimates.

1 Stale residue after a tag is written again
============================================

A context write's drain cleared only whole, unpinned write-buffer entries
of its tag. A park of the previous request that was still in the engine
stage or a realigner stage, or whose lower beat was still filling its
entry, landed after the drain, and the new request's merge pinned it. Two
named cases of the completion run show it (``8b868f2``, ``77634b5``):
``c2_reuse_abandoned`` at the pins' tightest spacing, and
``c2_reuse_timeout`` behind a stalled cell port with the 56,250-cycle
completion timeout between the parked completion and the new context
write. On the RTL of ``e4b087a`` the completion run failed in these two
cases alone::

    ERROR at 12763.8 ns: plane 2 cell at cycle 14353 port 0 channel 0 class 1 seq 268: data dword 0 is 00000000 expected e460cc6d
    INFO case c2_reuse_abandoned failed
    INFO case c2_reuse_timeout failed

The mend (``14b6460``) clears every entry of the tag that no completion
holds, filling or whole, and marks the tag's parks in the engine stage and
both realigner stages discarded. A discarded lower beat takes no entry,
and ``park_ahead`` no longer counts it. A park that a merge has claimed is
the oldest of its tag in flight and goes on. The drain is not delayed, so
the drain bound of the design specification, section 3.6, and the
``rx_tag_ready`` bound of the interface specification, section 4, are
untouched. With the mend both cases pass at every ``DESCRIPTOR_DEPTH``
from 2 to 8, with the other 73 named cases and the other 11 runs, at both
levels (``signoff run --only lock,design,bench``), and ``make fourstate``
passes. The top's coverage and mutants on this RTL: 100% and 29 of 30 and
19 of 20, survivors 7 and 101 as before.

2 The partition laid out again
==============================

``make seg_port-views`` with twelve threads, then fourteen from the ECO
on, took the partition from synthesis (46,236 cells) to the routed
database. The ECO stage needed three runs, of which the last is the
layout.

.. table:: Partition stages on the RTL of ``14b6460``

   ===============================  =========  ==================
   stage                            minutes    setup / hold
   ===============================  =========  ==================
   placement                        6          +15.4 / -12.5 ps
   clock tree                       8          +5.2 / +8.4 ps
   global route                     13         -1.0 / +3.6 ps
   detailed route, extracted        31         -36.9 / -10.2 ps
   ECO, touched nets (stopped)      62         --
   ECO, every wire                  31         -33.8 / +1.9 ps
   ECO, chains moved to macro pins  32         +8.8 / +1.5 ps
   finish, views                    8          --
   ===============================  =========  ==================

The detailed route was clean after eight passes (13,525 to 0). On its
extraction the ECO made 92 threshold swaps, sized two slew drivers up and
put in two repeaters, and chained 323 hold endpoints with 693 cells (the
signed-off layout of ``fc2f3fa`` needed 5). Routing the touched nets
alone, the partition's setting until then, left 43 violations after both
short rounds, all in the channel west of residue 1 (24 EOL keep-out, 11
shorts, 5 end-of-line spacing, 2 metal spacing, 1 cut spacing), and the
run was stopped. With every wire routed again from the guides, as at the
top, the route ended clean, but setup read -33.8 ps::

    cell_ready (in)                                     924.3
    place5488/Y (BUFx10_ASAP7_75t_SL)                  1018.5
    path_hold_2443_buffer/Y (HB1xp67_ASAP7_75t_L)      1160.7   10.0 fF, 188.9 ps slew
    u_cell_buffer.u_slice_3.u_macro/ren_in             1167.8   -33.8 ps

``chain_path_holds`` places a chain from its load's instance box, which
for a macro is the macro's corner, so the chain's HB1xp67 drove the wire
along the macro's edge. The ECO now moves such a chain's cells to the pin
before legalization (``5e4bbe3``), as ``chain_pin_holds`` already did for
partition pins. The third run ended with no violation at +8.8 ps of setup
and +1.5 ps of hold, 71,823 cells, and the final swap pass found nothing
to do.

3 The partition's whole run
===========================

``make signoff-seg_port SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` on this
layout (files of ``5e4bbe3``) ran in 42 minutes beside the top's flow and
ended::

    SIGNOFF PASS seg_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Partition sign-off, this layout against the signed-off layout of ``fc2f3fa``

   ===========================  ==================  ==================
   figure                       ``14b6460``         ``fc2f3fa``
   ===========================  ==================  ==================
   setup, SS, func              +5.8 ps             +6.4 ps
   hold, FF / TT / SS           +1.5 / +12.2 /      +7.3 / +14.6 /
                                +17.0 ps            +20.0 ps
   port skew, SS                42.3 ps             35.5 ps
   clock slew                   48.6 ps             49.6 ps
   static drop, worst rail      0.78%               0.72%
   power, TT, workload          92.8 mW             92.6 mW
   placed cells                 66,939              66,232
   line / branch coverage       99.3% / 99.3%       100% / 100%
   mutants, all / control       29 of 30, 20 of 20  29 of 30, 19 of 20
   DRC, LVS, routing            clean               clean
   ===========================  ==================  ==================

Coverage fell under 100% for the first time: the bench never drains a
context write while the tag's park is held in the engine stage
(``seg_cpl_engine.sv`` line 411) or in realigner stage 1 or stage 2
(``seg_realigner.sv`` lines 143 and 179), so those three branches of the
mend are untested; the cases of section 1 reach the drain after the park
has moved on or landed. The survivor is mutant 9, as before.

The completion run then took 28 more named cases (``01cd8ef``): the
abandoned completion arrives with idle cycles between its beats, so that
the drain meets its park in the engine stage, in stage 1 or in stage 2,
and 8 cases in which a merge has claimed the park before the tag is
written again. All pass; on the RTL before the mend the drain cases
``c2_discard_d01`` to ``d09`` and ``c2_discard_cell_*`` fail, while the
claimed cases pass there too, so those have not been seen to fail.
``signoff run --only lock,design,bench,coverage`` on ``01cd8ef`` gave
100% of lines and branches at both levels (837 of 837 lines, 433 of 433
branches at the partition). The partition's whole run above was not made
again on that bench.

4 Idle power
============

``make idle-power SCRIPT_THREADS=2`` on the partition's final netlist and
the TT parasitics of its whole run took 17 minutes::

    idle_power: idle with the receive buses toggling 7.165 mW, 27.2% of full load (reported, outside the target's quiet ports)
    IDLE_POWER PASS idle 1.841 mW, full load 26.322 mW, 7.0% (limit 15%)

``scripts/gate_idle.py`` passes its 12 runs on the bench of ``01cd8ef``.

5 Hand-off views
================

``make views`` now writes both levels' views (``ada1726``): LEF and
netlist, Liberty and SPEF of each corner in a session a corner, and the
SDC of ``func`` and ``shift`` from each mode's file as sign-off reads it,
in a session a mode. The partition's views of this layout were written
so, ten files in ``build/seg_port/abstract``; the two SDC views hold
2,917 lines each, with ``scan_en`` and ``test_mode`` held at 0 in
``func`` and 1 in ``shift`` and the shift clocks at 10 ns.

6 The top on the new partition
==============================

The top's floorplan places the partitions 27 sites apart (11.664 um,
``2de273b``), and ``make check-floorplan`` now measures every channel::

    channels: 5 between partitions, widest 11.664 um
    check_floorplan: seg_cluster passes

On a copy of the floorplan DEF with partition 5 moved one site east, the
check failed as it should::

    FAIL channels: 12.096 um between partitions at x 592.704 and 737.856 um, over 12.0 um

``make seg_cluster-finish FLOW_THREADS=14`` ran from the floorplan on the
partition's new views.

.. table:: Top stages, this pass against the eleventh

   ================  =========  =====================  =====================
   stage             minutes    this pass              eleventh pass
   ================  =========  =====================  =====================
   placement         10         +0.4 / -2.6 ps         +1.9 / -22.6 ps
   clock tree        13         -99.5 / +0.1 ps        -89.3 / +0.2 ps
   global route      37         -14.2 / +4.5 ps        -23.7 / -3.3 ps
   detailed route    39         -67.7 / -14.6 ps       -42.5 / -19.1 ps
   ECO, extracted    36         -22.9 / -1.4 ps        -13.4 / +3.0 ps
   ================  =========  =====================  =====================

The clock tree stage chained the top's input ports with 6,965 cells
(7,934 in the eleventh pass) and 464 endpoints with more. Global route
first read -104.8 ps of setup and -28.1 ps of hold; the SI hook chained
1,318 scan input endpoints with 1,788 cells, and after the repair the
estimate was -14.2 ps (TNS -170.0 ps) with hold +4.5 ps.

The detailed route was clean after six passes (20,388, 5,031, 4,605, 218,
15 and 0 violations). On its extraction the ECO stage read -67.7 ps of
setup and -14.6 ps of hold, against -42.5 and -19.1 ps in the eleventh
pass, and its 407 threshold swaps left -22.0 ps (-6.9 ps in the eleventh
pass). The slew ladder sized drivers up over six rounds and put seven
repeaters on nets that stayed over 310 ps; these now stand in the band
between driver and loads, (161.8, 262.0) to (483.2, 269.5) um, where the
eleventh pass had put its one at a partition's centre.
It then chained 95 hold endpoints with 180 cells and routed every wire
again from the guides, clean after six passes (20,606 to 0). On its own
extraction the stage read -22.9 ps of setup and -1.4 ps of hold; the
final swap pass made 66 swaps, which left the worst path, ``u_port_5`` to
``fab3_data[44]`` (a far crossbar path from the east partition), at
-22.9 ps. Finish wrote the GDS (``runs/seg_cluster_route.png``). The
top's views and whole run were not made in this pass.

7 Not run or not checked
========================

- The top's whole run on the new layout, and therefore its sign-off,
  its hand-off views and sign-off's check of the ECO's capacitance
  repair at the top; the session's time ran out with the top's finish.
- Flat timing, scan shift, scan links, clock gating on the final
  netlists, SLVT share, utilization and the IR total on this pass's
  layouts; their figures in the README are of the eleventh pass.
- The partition's whole run was made on the bench of ``77634b5``; the
  bench of ``01cd8ef`` was run with coverage only.
- The runs other than the completion run at depths other than 2 (the long
  run fails at depth 8).
