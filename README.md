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

## Targets and results

The RTL is frozen at commit `fb69a16` and the outlines at `2df7954`
(specification, section 15). Figures name the run that made them; each is
recorded in `runs/`. Nothing here is signed off. The partition's layout of
`c2c904d` was built from an empty build folder by make and run whole
through `signoff run`: every check passes but slack, clocks and electrical
(record *Second pass of both levels to sign-off*). The top was then built
by make on that partition's views, with its own column trunk, and reached
detailed route, which was still converging at the end of the session
(4,782 violations after its third pass); it has had no whole run.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | partition -79.3 ps routed and extracted (480 endpoints), no repair after detailed route | whole run on the layout of `c2c904d` |
| top, setup at SS with 5% OCV | 889 ps, slack >= 0 | -252.5 ps after global route without overflow (estimate); the worst path is `core_rst_n` into partition 0 behind a hold chain placed at the partition's corner | `make seg_cluster-global-route` on the layout of `91f363e` |
| hold at SS, TT and FF | slack >= 0 | partition +14.8 ps at SS, -11.2 ps at FF (247 endpoints); top -33.1 ps after global route (estimate) | whole run on the layout of `c2c904d`; top global route at `91f363e` |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency`, whole run of `c2c904d` |
| accepted beats per cycle, lowest port | 1.0 | 1.000, every controller at its latest allowed credit reuse | bench `+test=workload`, whole run of `c2c904d` |
| partition outline | near 2:1 at 46% starting utilization | 133.056 x 250.56 um (1.88:1), 46.1% at floorplan, 53.6% routed | `scripts/utilization.py`, `2df7954`; whole run of `c2c904d` |
| channels between partitions | at most 12 um | 12.096 um (28 sites) | `make seg_cluster-floorplan` |
| SLVT share | at most 35% of cells | 0.5% (partition placement), 0.3% (top placement) | `5_place_figures.txt`, `c2c904d` |
| flops behind clock gates | at least 92% | 99.7% (partition), 94.7% (top) at synthesis | `scripts/clock_gating.py`, `46cc350` |
| idle standard-cell power | at most 15% of full load | 11.0% (2.53 of 23.06 mW), routed partition with extracted parasitics | `make idle-power` on the layout of `c2c904d` |
| cells per partition, trial estimate | about 24,000 | 45,859 at `DESCRIPTOR_DEPTH` 2; 64,526 placed after routing, 12,227 of them hold chains at scan inputs | `make seg_port-synth`, `fb69a16`; whole run of `c2c904d` |
| cells in the top, trial estimate | about 16,000 | 16,639 at synthesis; 57,571 after global route, 7,977 of them hold chains | `make seg_cluster-synth`, `46cc350`; top global route at `91f363e` |
| line and branch coverage | at least 90% | 100% and 100% at both levels, no exclusion | whole runs |
| static IR drop | at most 3% per rail, both levels added | partition alone 0.89% at 89.1 mW; top not measured | whole run of `c2c904d` |
| skew at port registers | 5% of the period (44.5 ps) | partition 61.9 ps at SS (31 of 1,119 port registers over); top 29.8 ps at SS after its tree (estimate) | whole run of `c2c904d`; top clock tree at `91f363e` |
| clock slew at register pins | 60 ps | partition passes, worst 52.8 ps | whole run of `c2c904d` |
| routing, DRC, LVS, antennas | clean | partition clean (the kit has no antenna rules); top global route without overflow; detailed route not finished, 4,782 violations after its third pass | whole run of `c2c904d`; top global route at `91f363e` |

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
  route is clean (78 minutes on eight threads), and its whole sign-off
  run of the layout of `c2c904d` passes every check but slack, clocks and
  electrical: lock, design, bench, coverage, mutants, gatesim, size,
  equiv, rtl, structure, crossings, placement, macros, grid, routing,
  drc, lvs, power (89.1 mW), ir (0.89%), parasitics, corners, sdc,
  constrained and exceptions.
- The top's clock trunk, repeated every 100 um and balanced by
  construction for `core_clk` and `aux_clk`: its registers spread over
  53.8 ps at SS (180.1 ps with the tree builder's own tree), and the
  partitions' clock pins within 4 ps of each other. The top's global
  route ends without overflow, as it did when the crossbar's widest cut
  was measured from it (review finding R12: 30% of the tracks).
- The project's own scripts (scan shift, flat timing, idle power, gating,
  SLVT, utilization, IR total) and `make signoff`, each seen to fail on a
  bad input. Idle power on the routed partition: 11.0% of full load.

Open, with each miss in `signoff/pending`:

- The partition's timing: setup -79.3 ps (480 endpoints, worst at a gate
  copy's enable) and hold -11.2 ps at FF (247 endpoints, worst at a
  residue SRAM's write data), with no repair after detailed route; port
  skew 61.9 ps at SS, where 31 port registers sit below a buffer that the
  slew splits added; 15 data pins over the slew limit at FF. A hold ECO
  on the routed database (`make seg_port-eco`) placed 867 cells at 424
  endpoints on a copy, but its incremental route failed with 742,007
  violations at 30% of its first pass, so it is not in the chain. That
  route and a split that keeps port registers balanced come next.
- The top: its detailed route, GDS, whole run and timing. Its detailed
  route converges slowly (15,649, 5,120 and 4,782 violations after its
  first three passes, in 100 minutes on eight threads), and was still
  running at the end of the session. After global route it reads
  -252.5 ps and -33.1 ps of hold (estimate). The worst
  paths run 700 um from a partition's cell outputs to the far end of the
  crossbar band, and `core_rst_n` into partition 0 passes a hold chain
  that the clock tree stage placed at the partition's corner instead of
  at its pin (fixed in the flow after this layout, not yet run).
- Flat timing, the scan shift on final netlists, gating, SLVT share and
  the IR total, which need the top's final netlist.
- The partition count is about 1.9 times the requirements' trial estimate
  of 24,000 cells; `DESCRIPTOR_DEPTH` is 2, the nearest allowed value.
- Neither revision's ECO has been made.
- Surviving mutants, with 29 of 30 and 19 of 20 caught at both levels
  (*Thasos-SEG verification*, section 5). At the partition, a realigner
  ready term only returns a credit a cycle later inside a stall, where the
  interface leaves the timing free, and the segmenter's byte counter
  reaches no output. At the top, a clock gate's test enable stuck open and
  an idle-entry reset value make no difference at the ports under the
  specified clocks. The partition's `cfg_rvalid` in reset and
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

It runs the bench, coverage and mutants at both levels beside the flow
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
| `make seg_port-eco` | hold chains on the routed database from extracted slack; beside the chain, since finish does not read it, and its first route failed (record *Second pass of both levels to sign-off*, section 5) |
| `make signoff` | every level to GDS, `signoff run` whole at each, then the project's own scripts, one line each |
| `make bench` | the bench at both levels through `signoff run --only` |
| `make model` | the Murphi models |
| `make fourstate` | the Icarus four-state run of the control outputs |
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
