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

The RTL is frozen at commit `fb69a16` and the outlines at `2df7954`
(specification, section 15). Figures name the run that made them; each is
recorded in `runs/`. Nothing here is signed off. The partition's layout
is that of the fifth pass, built by make from an empty build folder and
finished at `1b31464` (record *Fifth pass: the partition's next layout and
its ECO stage*). Its whole run through `signoff run` gave `SIGNOFF OPEN`
with 25 checks passed and two open: slack (setup -24.5 ps) and electrical
(two pins 1.1 ps over the slew limit). The top's last layout (`c8736a5`,
on the third pass's partition) was lost with the build cache, and its whole
run at `7bcf04b` was ended by a machine restart before its verdict and
before routing, ir, clocks, sdc, constrained, exceptions and levels had
reported (record *Fourth pass: the top's whole run and the next layout*).
Top figures below come from that run; the top has not yet been rebuilt on
the new partition.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | partition -24.5 ps routed and extracted (392 endpoints, 3.59 ns in all), worst at a residue SRAM's write data behind a hold chain | partition whole run on the layout of `1b31464` |
| top, setup at SS with 5% OCV | 889 ps, slack >= 0 | -338.4 ps routed and extracted in func (92 endpoints): three of partition 0's scan inputs from the top segment's tail (-338.4, -263.8, -248.6 ps), then clock gate enables from the crossbar's grant at -54.5 ps; passes in shift. The scan inputs are cut in func from `c551173` on, with a proof (`make scan-links`) | top whole run at `7bcf04b` (timing reports) |
| hold at SS, TT and FF | slack >= 0 | partition passes: +2.0 ps at FF, +11.3 ps at TT, +13.3 ps at SS; top -48.7 ps at FF (23 endpoints, the receive window at `rx_tag_valid` and `rx_valid`, then `rx_sop`), -25.6 ps at TT (13), -8.2 ps at SS (2) | partition whole run on the layout of `1b31464`; top whole run at `7bcf04b` |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency`, partition whole run of `1b31464` |
| accepted beats per cycle, lowest port | 1.0 | 1.000, every controller at its latest allowed credit reuse | bench `+test=workload`, partition whole run of `1b31464` |
| partition outline | near 2:1 at 46% starting utilization | 133.056 x 250.56 um (1.88:1), 46.1% at floorplan, 53.9% final | partition whole run of `1b31464` (sign-off's utilization) |
| channels between partitions | at most 12 um | 12.096 um (28 sites) | `make seg_cluster-floorplan` |
| SLVT share | at most 35% of cells | 2.0% (partition), 4.5% (top), final netlists | `make vt-mix` on the layouts of `c2c904d` and `c8736a5` |
| flops behind clock gates | at least 92% | 99.5% of the cluster's 75,990 flops (partition 99.7%, top 94.7%), final netlists of the third pass; the partition of `1b31464` keeps its receive registers ungated, 96.5% at synthesis, and the script has not run on it | `make clock-gating` on the layouts of `c2c904d` and `c8736a5`; synthesis at `1b31464` |
| idle standard-cell power | at most 15% of full load | 12.3% (2.86 of 23.18 mW), routed partition with extracted parasitics | `scripts/idle_power.py` on the layout of `1b31464` |
| cells per partition, trial estimate | about 24,000 | 46,535 at `DESCRIPTOR_DEPTH` 2; 66,023 placed after routing, among them 12,271 hold cells at scan inputs and 668 endpoint hold cells from global route | `make seg_port-synth` and the partition whole run of `1b31464` |
| cells in the top, trial estimate | about 16,000 | 16,639 at synthesis; 36,196 in the final netlist (56,396 placed with taps), after 7,640 hold cells from the clock tree stage | `make seg_cluster-synth`, `46cc350`; layout of `c8736a5` |
| line and branch coverage | at least 90% | 100% and 100% at both levels, no exclusion | whole runs |
| static IR drop | at most 3% per rail, both levels added | partition alone 0.87% at 89.3 mW; top not yet reported | partition whole run of `1b31464` |
| skew at port registers | 5% of the period (44.5 ps) | partition 25.3 ps at SS, passes; top not yet reported | partition whole run of `1b31464` |
| clock slew at register pins | 60 ps | partition passes, worst 49.9 ps | partition whole run of `1b31464` |
| routing, DRC, LVS, antennas | clean | partition clean (the kit has no antenna rules); top: 6 detailed-route violations after five passes, 2 of them shorts that LVS reports; DRC passed on the 641 of 3,204 windows that the deck drew | partition whole run of `1b31464`; top whole run at `7bcf04b` |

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
  clock gate's enable, idle events registered beside their ports).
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
  resistance and two rounds of endpoint hold chains), and its whole
  sign-off run of the layout of `1b31464` passes every check but slack
  and electrical: lock, design, bench, coverage, mutants (96.7%),
  gatesim, size, equiv, rtl, structure, crossings, placement, macros,
  grid, routing, drc, lvs, power (89.3 mW), ir (0.87%), parasitics,
  corners, clocks (port skew 25.3 ps), sdc, constrained and exceptions.
- The unit clock gates are checked closed in idle on the RTL
  (`make gate-idle`, in CI), seen to fail with one gate's test enable
  forced high.
- The top's clock trunk, repeated every 100 um and balanced by
  construction for `core_clk` and `aux_clk`: the top's registers and the
  partitions' registers meet within 19.2 ps at SS and 27.0 ps at FF
  (means), and the partitions' clock pins within 4 ps of each other.
- The top built by make to GDS on the partition's views (layout of
  `c8736a5`): its placement spread at a density of 0.30, its global route
  assigning layers by resistance (the worst estimate of one database went
  from -349.1 to -55.8 ps), setup repaired at global route to -27.6 ps
  (estimate) without overflow, and a detailed route capped at five passes.
- The project's own scripts (scan shift, flat timing, idle power, gating,
  SLVT, utilization, IR total) and `make signoff`, each seen to fail on a
  bad input. On the final netlists and layouts: scan shift through all 9
  chains and 75,964 scan flops, 99.5% of flops behind clock gates, 2.0%
  and 4.5% SLVT, utilization 53.1% (partition) and 66.5% (top, partitions
  counted), idle power 11.0% of full load, all PASS.

Open, with each miss in `signoff/pending`:

- The partition's timing on the layout of `1b31464`: setup -24.5 ps at SS
  (392 endpoints), worst at a residue SRAM's write data behind a chain of
  hold buffers whose sizing counted 18 ps a cell where they take 26 to
  39 ps at SS, then `rx_tag_valid` into the tag queue at -21.1 ps; two
  pins 1.1 ps over the slew limit at SS. Hold, port skew and clock slew
  pass. The ECO stage on the routed database (`make seg_port-eco`) sizes
  cells for setup with the hold chains held, adds hold chains and routes
  the design again from its guides: it took the extracted setup from
  -24.5 to -18.7 ps and hold from -0.2 to +3.9 ps, but its reroute left
  47,438 stacked V1-V2 vias without an M2 end-cap, which sign-off's DRC
  fails (19,453 V1.M2.EN.2 in 73 windows), so finish still reads the
  detailed route and the ECO is out of the chain.
- The top's timing, from its whole run at `7bcf04b`: setup -338.4 ps
  at SS in func (92 endpoints), led by three of partition 0's scan
  inputs driven from the top segment's tail across the die, then clock
  gate enables from the crossbar's grant at -54.5 ps; hold -48.7 ps at FF
  on the receive inputs `rx_tag_valid`, `rx_valid` and `rx_sop`, whose
  window at the partition's pin is smaller than 5% OCV on two uncommon
  clock paths of about a nanosecond (record *Third pass*, section 3),
  -25.6 ps at TT and -8.2 ps at SS; 19 slew pins at SS, 4 at TT and 3 at
  FF. The scan inputs are cut in func from `c551173` on, with the proof
  of `make scan-links`; the receive registers are kept out of clock
  gating and the three pins get a tighter budget from `5285798` on; the
  partition's layout of `1b31464` has them, but no top has been built on
  it. Flat timing across the third pass's netlists (`make flat-timing`,
  with the cut) fails: setup -79.3 ps at SS inside
  the partitions, and 389 of 6,782 edge crossings, led by the receive
  window at -38.5 ps and the configuration bus into a partition at -33.7
  ps; hold -17.5 ps at SS, -34.9 ps at FF (154 crossings) and -43.8 ps at
  FF in shift.
- The top's layout: 6 violations left by the capped detailed route, 2 of
  them shorts that LVS reports; a cap of 21 passes (`bdff389`) has not
  run. The whole run at `7bcf04b` read the renamed netlist: structure,
  equiv, rtl, gatesim, crossings, parasitics and power passed, and DRC
  passed on the 641 of 3,204 windows that the deck drew. It was ended by
  a machine restart before routing, ir, clocks, sdc, constrained,
  exceptions and levels reported, so the top has no IR figure and the IR
  total over both levels has not run.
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
| `make seg_port-eco` | hold chains on the routed database from extracted slack, routing only their own nets; beside the chain, since finish does not read it, and its route has not yet finished (record *Third pass: the top to GDS and its whole run*, section 5) |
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
