.. ===========================================================================
.. 2026-12-22_eighth_pass.rst : the partition rebuilt, its grid and its ECO
.. ===========================================================================

=====================================================
Eighth pass: the partition rebuilt, grid and ECO
=====================================================

The partition of ``2a01036`` was rebuilt from an empty build folder on a
new machine, with a trial of a denser power grid, a study of grid variants
on its placement, and the ECO stage's new repair of what threshold swaps
leave. Slack is at SS with 5% OCV and hold at FF; figures before
extraction are the flow's own. The top was not rebuilt in this pass.

1 Rebuild from the committed files
==================================

``make seg_port-route FLOW_THREADS=12`` from an empty build folder gave
the same figures as trial E of the seventh pass (record *Seventh pass*,
section 2): 46,238 cells at synthesis (45 s), placement +19.3 ps, clock
tree -2.3 ps with hold +10.0 ps, global route -20.3 ps (TNS -300.6 ps,
hold +2.3 ps, 69,972 cells, no overflow), and a detailed route with no
violation after five passes (about 45 minutes on twelve threads).

2 A grid at 4.32 um on M5 and M6 (not kept)
============================================

The whole run of the layout of ``2a01036`` read a VSS drop of 1.0109%
against the partition's 1.0% share. The first attempt set
``pdn_strap_pitch`` from 5.4 to 4.32 um, which moves both the M5 and the
M6 straps. Placement and the clock tree came out as before (the straps
block no site), but the first global route ended with 3 overflows on M5
(GRT-0115; none at 5.4 um), with 1.5% fewer routing resources in all
(3,209,718 against 3,257,304), and the
repair at global route ended at -82.8 ps (TNS -10,523 ps) against
-20.3 ps. The congestion maps of the two final routes are alike (M5
gcells over the 0.25 adjustment: 2,868 against 2,248; M2 12,792 against
12,756), so the loss came from the first route's detours on M5, which
the repair then chased. The pitch went back to 5.4 um.

3 Grid variants on the placement
================================

``make seg_port-ir-study`` (``flow/scripts/ir_study.tcl``) rebuilds the
grid on one placement and runs OpenROAD's static analysis, fed over every
M6 strap, from the placement's vectorless power at SS. The figures
compare grids only; sign-off's own analysis, on the routed layout and its
own activity, gave 1.0109% for the first row's grid.

.. table:: Worst static drop on the placement, mV at 0.63 V

   ================  ================  ==============  =========  =========
   M5 pitch (um)     M6 pitch (um)     M5 width (um)   VDD        VSS
   ================  ================  ==============  =========  =========
   5.4               5.4               0.12            2.95       3.42
   4.32              5.4               0.12            2.10       1.79
   5.4               4.32              0.12            3.05       3.34
   5.4               5.4               0.216           2.96       3.08
   5.4               5.4               0.312           2.88       3.00
   ================  ================  ==============  =========  =========

The M5 pitch is the lever: it nearly halves the VSS drop, where the M6
pitch and wider M5 straps gain 2 to 12%. The worst cell at 5.4 um is the
cell buffer's unit clock gate (54.4, 200.3 um), among the unit gates
seeded by the north edge; at 4.32 um on M5 the drop spreads over the
cell buffer macros' edges. The next grid trial is M5 alone at 4.32 um,
with M6 at 5.4 um, judged at global route against -20.3 ps.

4 The ECO stage's repair after the threshold swaps
==================================================

The whole run of the layout of ``2a01036`` left 7 pins over the 320 ps
slew limit at SS behind BUFx2 placement buffers on single long loads,
and 15 endpoints at FF under hold (-6.6 ps, the residue stores' write
data), which swaps of threshold voltage alone cannot mend. With
``eco_repair`` set, the ECO stage now goes on after the swaps: each
driver of a net still over 310 ps takes the next size of its ladder
(``eco_slew_ladder``), up to three rounds; each endpoint under 8 ps of
hold (flat timing reads hold inside a block 4 to 6 ps worse) gets a chain
of HB1xp67 at its pin, held to its setup slack; the new and resized
cells are legalized with every other cell locked, and only the touched
nets are routed again, with the extraction in a session of its own.

On the rebuilt layout (extracted: setup -14.0 ps, hold -6.6 ps):

- threshold swaps: 194 made, 3 taken back; setup +6.8 ps (TNS 0), hold
  -6.6 ps, 6 nets still over 310 ps, as in the seventh pass;
- slew: three rounds sized 6 drivers up (``place5203``, ``place6091``,
  ``place6092`` and ``place6095`` to BUFx5, ``place6101`` to BUFx4,
  ``place5329`` to BUFx3), the rounds finding 6, 5 and 4 nets;
- hold: 94 endpoints under 8 ps took 185 hold cells; 286 nets touched
  and routed again from their guides;
- the touched-net detailed route went from 1,532 violations after its
  first pass to 2 (two M2 shorts, each between a new hold cell's net and
  a neighbour's: ``pin_hold_13072`` with ``net5950`` at (46.5, 159.5) um
  and ``pin_hold_13062`` with ``_11246_`` at (85.5, 143.4) um) after its
  fifth, and stayed at 2 to its last pass (46.6 minutes for the ECO and
  finish stages together, twelve threads).

The stage's own figures on its re-extracted layout: setup -15.2 ps at SS
(from +6.8 ps after the swaps), hold +4.6 ps at FF (from -6.6 ps), 3 nets
still over 310 ps, 70,157 cells. The repair took hold out and cost setup
and two shorts, so its layout is no better than the swaps alone: the
hold cells were held to the setup slack of the estimate at their own pin,
while the reroute of 286 nets and the cells' legalization moved the
slack of the paths around them, and the router packed the new cells'
pins into M2 where the touched nets' neighbours stood. The finish stage
made GDS from it; no sign-off run judged it in this pass.

5 What follows
==============

- The ECO's repair: chain hold cells only where the routed setup slack
  keeps 20 ps after the chain, size slew drivers in place of chains
  where both are needed, and let the router take the two shorts' nets up
  again (destroy the shorted nets' wires and route once more); judge it
  against the swaps' +6.8 ps and -6.6 ps.
- The grid: M5 alone at 4.32 um (section 3), judged at global route.
- The top, on the partition's views, with its own fixes, and its whole
  run.
