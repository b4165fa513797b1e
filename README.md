# Thasos-SEG

Thasos-SEG is the PCIe-to-fabric cell segmenter cluster of a disaggregated
I/O switch, in ASAP7 at 1.125 GHz. One cluster serves six PCIe Gen5 x8
ports. Each port partition `seg_port` turns its controller's
transaction-layer receive stream into 128-byte fabric cells: it splits
memory writes at block boundaries, realigns completions onto their
requester's grid with a 256-tag context store and a residue store for
64-byte split completions, and keeps posted and completion ordering on four
channels. The top `seg_cluster` holds six placements of the hardened
partition and sprays their cells over six fabric planes through a
bit-sliced, credit-arbitrated crossbar, and decodes in-band configuration
packets. The design has 54 SRAM macros, nine in each partition.

![seg_port after placement](runs/seg_port_place.png)

*seg_port after placement at RTL freeze: the four residue macros across
the middle as two mirrored pairs, the context store at the west of the
south band, the cell buffer above the two channels.*

![seg_cluster routed](runs/seg_cluster_route.png)

*seg_cluster routed and filled (layout of `c8736a5`): six partitions in a
row over the receive strip, the crossbar's logic spread along the middle
of the band above them.*

## Targets and results

The RTL was frozen at commit `fb69a16` and the outlines at `2df7954`
(specification, section 15). Two changes have come since, each with the
report lines that called for it: the receive inputs reach their first
flops directly (`de429f7`, `20f3945`; record *Receive window: receive
inputs at their first flops*), and the address windows, `TC_MAP` and
`DEFAULT_DEST` take the free-running clock (`2a01036`; record *Seventh
pass*, section 3). Figures name the run that made them; each is recorded
in `runs/`. This status was written at the landing that follows commit
`106eae0`.

**The partition `seg_port` is signed off**: `signoff run
signoff/seg_port.toml` whole, at `07d316e` on the layout of `fc2f3fa`,
ended `SIGNOFF PASS seg_port: 28 passed` (record *Ninth pass*, section
5): setup +6.4 ps at SS, hold +7.3 ps at FF, port skew 35.5 ps, worst slew
306.2 ps, static drop 0.716% on VSS and 0.696% on VDD at 92.6 mW, DRC and
LVS clean. The ninth pass took it there from the whole run of `2a01036`
(hold -6.6 ps at FF, 7 slew pins, VSS drop 1.0109%) with three changes:
M5 straps at 4.32 um with M6 kept at 5.4 um (`pdn_m5_pitch`), hold
chains placed on the hold path at the pin with the most setup slack
(`flow/scripts/hold_procs.tcl`, with 12 ps more margin at the residue
stores' write data), and an ECO stage that repairs what its threshold
swaps leave (one driver sized up the ladder, a repeater halfway on a
wire-held net, 5 hold cells, 13 nets routed again).

**The top `seg_cluster` is not signed off.** It was last built at
`d374ad7` on the partition's views of `1b31464` and routed clean; three
partial runs judged it, DRC left out (design, size, bench, coverage,
mutants, lock, structure, equiv, rtl, gatesim, placement, grid, macros,
crossings, power, LVS, routing, IR, corners and parasitics pass; slack
and electrical open; clocks, sdc, constrained and exceptions did not
report). This pass added an `aux_clk` scan head register to the top, for
the -447.7 ps shift hold at `scan_in[8]`, and the ECO stage at the top,
for its slew and receive-pin hold; the top was started on the signed-off
partition's views (placement +0.5 ps; the head's clock balanced to
660.1 ps against the partitions' `aux_clk` registers at 665.9 ps); its
global route, with a hook that chains hold at the top's SI pins, ended at
setup -30.6 ps and hold +0.5 ps (estimate, no overflow), and its detailed
route was running at landing. None of these changes has been through a
routed top or a sign-off run yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | partition +6.4 ps routed and extracted, passes (+88.7 ps at TT, +122.0 ps at FF) | partition whole run at `07d316e` (SIGNOFF PASS) |
| top, setup at SS with 5% OCV | 889 ps, slack >= 0 | -121.9 ps in func at a top scan input (`scan_in[5]` to `fab4_data[13]/SI`, cut in func since `c2ea7a0`), 122 of 10,267 endpoints, 2.228 ns in all; then the crossbar's select paths and clock gate enables at -60.5 ps | `signoff run --only timing,routing,ir` on the layout of `d374ad7` |
| hold at SS, TT and FF | slack >= 0 | partition +20.0 / +14.6 / +7.3 ps, passes; top -21.5 ps at FF (61 endpoints at the receive pins), -16.2 ps at TT, -8.1 ps at SS in func, and -447.7 ps at SS in shift at `scan_in[8]` into partition 0 | partition whole run at `07d316e`; top `--only timing,routing,ir` on `d374ad7` |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency`, partition whole run of `1b31464` |
| accepted beats per cycle, lowest port | 1.0 | 1.000, every controller at its latest allowed credit reuse | bench `+test=workload`, partition whole run of `1b31464` |
| partition outline | near 2:1 at 46% starting utilization | 133.056 x 250.56 um (1.88:1), 46.1% at floorplan, 53.9% final | partition whole run of `1b31464` (sign-off's utilization) |
| channels between partitions | at most 12 um | 12.096 um (28 sites) | `make seg_cluster-floorplan` |
| SLVT share | at most 35% of cells | 2.8% (partition, 1,823 of 66,023 before the ECO; 2,102 cells after it), 5.0% (top), final netlists | `make vt-mix` on the partition of `1b31464` and the top of `d374ad7` |
| flops behind clock gates | at least 92% | 96.4% of the cluster's 75,996 flops (partition 96.5%, top 94.7%), final netlists; both RTL changes leave the partition at 96.0% at synthesis | `make clock-gating` on the partition of `1b31464` and the top of `d374ad7`; synthesis at `2a01036` |
| idle standard-cell power | at most 15% of full load | 12.4% (2.865 of 23.184 mW), routed partition after the ECO, extracted parasitics | `make idle-power` on the ECO layout of `3d23f01` |
| cells per partition, trial estimate | about 24,000 | 46,238 at `DESCRIPTOR_DEPTH` 2 (`2a01036`); 66,232 placed in the signed-off layout (71,116 in the flow's count, taps included) | `make seg_port-synth` at `2a01036`; partition whole run at `07d316e` and the flow at `fc2f3fa` |
| cells in the top, trial estimate | about 16,000 | 16,639 at synthesis; 35,799 in the final netlist (55,999 placed with taps), after 6,448 hold cells from the clock tree stage and 149 from global route | `make seg_cluster-synth`, `46cc350`; `make vt-mix` and the flow on the top of `d374ad7` |
| line and branch coverage | at least 90% | 100% and 100% at both levels, no exclusion | `signoff run --only coverage,mutants` at both levels, `2a01036` |
| static IR drop | at most 3% per rail, both levels added | 2.53% (VSS: partition 0.87% + top 1.66%; VDD 0.83% + 1.61%), top fed over its pin shapes on M7; the signed-off partition alone drops 0.716% on VSS and 0.696% on VDD (share 1.0%); the total has not been run on it | `python3 scripts/ir_total.py` on the partition's whole run of `1b31464` and the top's `--only timing,routing,ir` run on `d374ad7`; partition whole run at `07d316e` |
| skew at port registers | 5% of the period (44.5 ps) | partition 35.5 ps at SS, passes; top not reported (its timing audit ran past the default patience) | partition whole run at `07d316e` |
| clock slew at register pins | 60 ps | partition passes, worst 49.9 ps | partition whole run of `1b31464` |
| routing, DRC, LVS, antennas | clean | partition clean (the kit has no antenna rules); top: routing and LVS clean, DRC not run | partition whole run at `07d316e`; top partial runs on `d374ad7` |

## Status

Closed:

- Specification, interface, review table (R1 to R31, each with its
  covering run), verification plan with the first ECO's test cases,
  constraints datasheet and integration notes, all in `doc/`.
- Murphi models of channel ordering, now with the turn between a
  channel's posted and completion heads, and of the completion pipeline
  as built (`make model`, outside CI).
- The RTL at full size, frozen at `fb69a16`. The last changes came from a
  second review of the plan (a channel takes its posted and completion
  heads in turn, and the completion descriptor carries the Completer ID)
  and from the first clock tree and placement runs (no receive port in a
  clock gate's enable, idle events registered beside their ports). After
  the freeze, the receive inputs were taken to flops at the pins
  (`de429f7`, `20f3945`), called for by the partition's setup miss from
  `rx_tag_valid` and the top's hold misses at the receive pins.
- The self-checking testbench, with twelve runs at both levels, each of
  the second review's cases checked at the ports, 100% line and branch
  coverage, and mutants: 29 of 30 and 19 of 20 at both levels.
- Constraints by mode, and the flow through placement at both levels,
  with the partition placed at +15.6 ps on the frozen RTL and outline.
- Both levels' flow through make from an empty build folder, with the
  partition taken to GDS and hand-off views (a timing view and SPEF for
  each corner, each written in a session of its own). The partition's
  tree is an own trunk with leaf-level gates, 410 ps of insertion at SS,
  clock slew within 60 ps after sizing and splitting its slow drivers,
  and hold chains of the kit's hold buffer at scan inputs. Its detailed
  route is clean (48 minutes on twelve threads, with global route by
  resistance and two rounds of endpoint hold chains). A threshold-voltage
  ECO stage on the routed database (279 SLVT swaps, no wire moved) took
  setup from -24.5 to -21.1 ps and cleared the slew misses, and the
  whole run of its layout (`3d23f01`) passes every check but slack
  (electrical failed there only on its stale pending row, and passed
  alone once the row was removed):
  lock, design, bench, coverage, mutants (96.7%), gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, routing, drc, lvs,
  power (89.3 mW), ir (0.87%), parasitics, corners, clocks (port skew
  25.3 ps), electrical, sdc, constrained and exceptions.
- The ECO layouts' DRC fault: extraction reorders the database's wires
  and drops the router's M2 patches between stacked vias, so a stage
  that extracted and then wrote its database failed DRC. Extraction for
  the ECO now runs in a session of its own (`eco_extract.tcl`).
- The partition, signed off: `SIGNOFF PASS seg_port: 28 passed` in its
  whole run at `07d316e` on the layout of `fc2f3fa` (record *Ninth
  pass*). The address windows are seeded by the receive FIFO and take
  the free-running clock, and the configuration unit's registers and the
  unit gates are seeded by the north edge (record *Seventh pass*); M5
  straps at 4.32 um bring the VSS drop to 0.716%; hold chains sit on the
  hold path, off the long paths into the same gate; the ECO stage sizes
  slew drivers up a ladder and gives a wire-held net a repeater.
- The unit clock gates are checked closed in idle on the RTL
  (`make gate-idle`, in CI), seen to fail with one gate's test enable
  forced high.
- The top's clock trunk, repeated every 100 um and balanced by
  construction for `core_clk` and `aux_clk`: the top's registers and the
  partitions' registers meet within 19.2 ps at SS and 27.0 ps at FF
  (means), and the partitions' clock pins within 4 ps of each other.
- The top built by make to GDS on the partition's views of `1b31464`
  (`d374ad7`): setup -5.8 ps and hold +2.9 ps at global route
  (estimate), no overflow, and a detailed route clean after nine passes
  (1 hour 53 minutes, 16.2 GB).
- The project's own scripts (scan shift, flat timing, idle power, gating,
  SLVT, utilization, IR total) and `make signoff`, each seen to fail on a
  bad input. On the final netlists of the partition of `1b31464` and the
  top of `d374ad7`: scan shift through all 9 chains and 75,970 scan
  flops, the functional scan cut proved (`make scan-links`), 96.4% of
  flops behind clock gates, 2.8% and 5.0% SLVT, utilization 53.5%
  (partition) and 66.5% (top, partitions counted), all PASS; idle power
  12.4% on the partition's ECO layout, PASS; IR total 2.53% on the
  partition of `1b31464` and the top of `d374ad7`, PASS.

Open, with each miss in `signoff/pending`:

- The top of `d374ad7`, on the partition of `1b31464`, in partial runs:
  setup -121.9 ps at SS in func at a top scan input (cut in func since
  `c2ea7a0`), then the crossbar's select paths and clock gate enables
  (-60.5 ps), the configuration decoder's inputs and partitions'
  `cell_data` into far fabric registers (122 endpoints in all); hold
  -21.5 ps at FF at the receive pins and -447.7 ps at SS in shift at
  `scan_in[8]`, whose input delay counts from an ideal clock because the
  top has no `aux_clk` register; slew over 320 ps at 22 pins at SS. Its
  clocks, sdc, constrained and exceptions checks did not report (audit
  past the hour of the default patience; now 6). Flat timing across the
  final netlists of `1b31464` and `d374ad7` gives setup -117.6 ps and
  hold -20.7 ps at FF (record *Sixth pass*).
- The top's DRC and a whole run of the top have not run. Its rebuild on
  the signed-off partition's views started in the ninth pass (placement
  +0.5 ps, clock tree under way at landing) with the `aux_clk` scan head
  and the ECO stage at the top, neither yet judged by a run. A whole run
  takes about four hours with fourteen jobs, DRC most of it.
- Idle power has no figure on the signed-off partition: on this machine
  Verilator 5.046 stops with an internal error compiling the bench, and
  Debian's 5.032 builds it but fails the workload run at reset (record
  *Ninth pass*, section 8); the 12.4% above is the layout of `3d23f01`.
- The top's functional SDC now keeps the `aux_clk` chain's partition
  inputs timed (`d4da9cf`), since with the partition's views in place
  the exceptions check failed on `aux_clk` having no timed path in func;
  only the top's early run has read it.
- The project's scripts have not run on the signed-off partition's final
  netlist with a top built on it: scan shift, scan links, flat timing,
  gating, SLVT, utilization and IR total still name the runs of
  `1b31464` and `d374ad7`.
- The partition count is about 1.9 times the requirements' trial estimate
  of 24,000 cells; `DESCRIPTOR_DEPTH` is 2, the nearest allowed value.
- Neither revision's ECO has been made.
- Surviving mutants, with 29 of 30 and 19 of 20 caught at both levels
  (*Thasos-SEG verification*, section 5). At the partition, a realigner
  ready term only returns a credit a cycle later inside a stall, where the
  interface leaves the timing free, and the segmenter's byte counter
  reaches no output. At the top, a clock gate's test enable stuck open and
  an idle-entry reset value make no difference at the ports under the
  specified clocks. The stuck test enable is caught by `make gate-idle`,
  which watches every unit gate in idle on the RTL, but the mutant runs
  have no gate left to watch. The partition's `cfg_rvalid` in reset and
  `cell_pending` while beat 0 waits are caught by a seventh copy of
  the partition that the bench drives at its own pins.
- Rates below one beat per cycle for traffic that does not fill whole
  blocks are stated in the specification: 64-byte split completions that
  park and merge a residue run at about 0.67 beat per cycle, and a run of
  dropped completions at about half a beat per cycle.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with
read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and, for `make model` only, the Debian package
rumur. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the bench, coverage and mutants at both levels and the unit
clock gates in idle (`make gate-idle`) beside the flow
through global placement of `seg_port` with its constraint, macro and
supply checks, the early sign-off runs of both levels and the floorplan
and scan check, and closes with a count of the two groups. A trial of
`.ci/run` from a fresh clone of `99669c3`, with an empty HOME, two flow
threads and one signoff job beside the place-and-route runs, passed in
59 minutes (`ci: 2 passed, 0 failed`), most of it in the mutant runs.
CI on the landing of `083c647` passed in 19 minutes.

Other targets:

| target | does |
|---|---|
| `make seg_port-place`, `make seg_cluster-place` | synthesis, floorplan, power grid, placement |
| `make seg_port-finish`, `make seg_cluster-finish` | clock tree, global and detailed route, fill and GDS, on the placement |
| `make seg_port-eco`, `make seg_cluster-eco` | on the routed database, from its extracted slack: threshold-voltage swaps, then what they leave (slew drivers up a size ladder, a repeater on a wire-held net, hold chains on the hold path) with only the touched nets routed again; finish reads it at both levels (records *Sixth pass*, *Eighth pass* and *Ninth pass*) |
| `make signoff` | every level to GDS, `signoff run` whole at each, then the project's own scripts, one line each |
| `make bench` | the bench at both levels through `signoff run --only` |
| `make model` | the Murphi models |
| `make fourstate` | the Icarus four-state run of the control outputs |
| `make gate-idle` | the bench on the RTL with a watcher on every unit clock gate, which must stay closed in idle |
| `make depth-sweep` | the workload at `DESCRIPTOR_DEPTH` 2 and 8 |

Build results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the kit's SRAM macros |
| `tb/` | the top-level testbench, its activity wrapper and the four-state bench |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | stimulus and expected cells written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts and their settings |
| `signoff/` | sign-off configurations and the pending list |
| `doc/` | specification, interface, review, verification, models, constraints, integration |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
