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

*seg_cluster routed and filled (layout of `47924c3`): six partitions in a
row over the receive strip, the crossbar's logic spread along the middle
of the band above them.*

## Targets and results

The RTL was frozen at commit `fb69a16` and the outlines at `2df7954`
(specification, section 15). Three changes have come since, each with the
report lines that called for it: the receive inputs reach their first
flops directly (`de429f7`, `20f3945`), the address windows, `TC_MAP` and
`DEFAULT_DEST` take the free-running clock (`2a01036`), and the
crossbar's select clock gates take the matcher's `select_load` as their
enable (`47924c3`). Figures name the run that made them; each is recorded
in `runs/`. This status was written at the landing that follows commit
`47924c3`; the layouts are those of that commit (record *Eleventh pass*).

**The partition `seg_port` is signed off**: `signoff run
signoff/seg_port.toml` whole ended `SIGNOFF PASS seg_port` at `07d316e`
on the layout of `fc2f3fa`, and again on its rebuild from an empty build
folder in the eleventh pass (27 passed): setup +6.4 ps at SS, hold
+7.3 ps at FF, port skew 35.5 ps, worst slew 306.2 ps, static drop
0.716% on VSS and 0.696% on VDD at 92.6 mW, DRC and LVS clean.

**The top `seg_cluster` is not signed off.** Its first whole run in
which every check reported, on the layout of `47924c3`, ended `SIGNOFF
FAIL seg_cluster: 27 passed; failed: electrical; open: slack`. Setup
misses by 14.8 ps at SS on 6 wire-bound crossbar paths from partition 0
(`u_port_0/cell_hdr[8]` to `fab0_hdr[8]`), and two AOI21x1 drivers carry
26.8 and 25.9 fF against 23.04 fF. Hold passes in both modes at every
corner, and equiv, rtl, clocks, sdc, constrained, exceptions, levels,
DRC, LVS, routing, power and IR pass.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | partition +6.4 ps, passes; top -14.8 ps (6 of 10,262 endpoints) | partition whole runs at `07d316e` and of the eleventh pass; top whole run of the eleventh pass |
| hold at SS, TT and FF | slack >= 0 | partition +20.0 / +14.6 / +7.3 ps; top passes in func and shift (+3.0 ps at FF) | the same runs |
| flat timing across the hierarchy | slack >= 0 | func SS setup -41.8 ps (`cell_ready[0]` into partition 0's macros, over its 500 ps input budget; 1,000 of 5,426 crossings), hold +12.8 ps SS, +3.0 ps FF; shift passes | `make flat-timing`, eleventh pass |
| latency, first TLP beat to first fabric beat | at most 22 cycles | 15 cycles | bench `+test=latency` |
| accepted beats per cycle, lowest port | 1.0 | 1.000 | bench `+test=workload` |
| partition outline | near 2:1 at 46% starting utilization | 133.056 x 250.56 um (1.88:1), 46.2% at floorplan, 53.4% final | `make utilization`, eleventh pass |
| channels between partitions | at most 12 um | 12.096 um (28 sites) | `make seg_cluster-floorplan` |
| SLVT share | at most 35% of cells | 1.1% (partition), 3.9% (top) | `make vt-mix`, eleventh pass |
| flops behind clock gates | at least 92% | 96.0% of 76,231 flops (partition 96.0%, top 94.7%) | `make clock-gating`, eleventh pass |
| idle standard-cell power | at most 15% of full load | 7.0% (1.831 of 26.157 mW) on quiet ports; 27.0% if the controller toggles its idle receive buses | `make idle-power`, eleventh pass |
| cells per partition, trial estimate | about 24,000 | 46,238 at `DESCRIPTOR_DEPTH` 2; 66,232 placed | `make seg_port-synth` at `2a01036`; `make vt-mix` |
| cells in the top, trial estimate | about 16,000 | 16,639 at synthesis; 39,012 in the final netlist | `make seg_cluster-synth`; `make vt-mix`, eleventh pass |
| line and branch coverage | at least 90% | 100% and 100% at both levels, no exclusion | whole runs of the eleventh pass |
| static IR drop | at most 3% per rail, both levels added | 2.43% (VSS 0.72% + 1.72%), 2.37% (VDD) | `make ir-total`, eleventh pass |
| skew at port registers | 5% of the period (44.5 ps) | partition 35.5 ps at SS; top clocks check passes | whole runs of the eleventh pass |
| routing, DRC, LVS, antennas | clean | clean at both levels (the kit has no antenna rules) | whole runs of the eleventh pass |

## Status

Closed:

- Specification, interface, review table, verification plan,
  constraints datasheet and integration notes, all in `doc/`; the Murphi
  models (`make model`, outside CI).
- The RTL at full size, frozen at `fb69a16`, with the three later
  changes above.
- The self-checking testbench, 100% line and branch coverage, mutants
  29 of 30 and 19 of 20 at both levels.
- The partition, signed off, and rebuilt from an empty build folder by
  make with the same figures at every stage (1 hour 18 minutes).
- The top built by make on the partition's views to GDS in 2 hours, with
  a transition limit on its design, hold timed at its scan inputs, 20 ps
  of SI hold margin, and an ECO stage on the routed database (threshold
  swaps, slew ladder, hold chains, route again).
- The project's scripts on the final netlists: scan shift, scan links,
  clock gating, SLVT, utilization, idle power and IR total PASS.

Open, with each miss in `signoff/pending`:

- Top setup -14.8 ps on 6 crossbar paths from partition 0, and 2
  capacitance pins (electrical). No second ECO pass was run.
- Flat timing fails at `cell_ready` into partition 0 (-41.8 ps): the top
  delivers it later than the partition's 500 ps budget.
- Idle power is 27.0% if a controller drives new values on an idle
  receive bus, because the receive register loads in every cycle
  (`de429f7`); the target's quiet ports give 7.0%.
- The ECO stage places a slew repeater for a partition pin at the
  partition's centre (`pin_centroid` reads the instance's box).
- The partition count is about 1.9 times the trial estimate;
  `DESCRIPTOR_DEPTH` is 2, the nearest allowed value.
- Neither revision's ECO has been made.
- Surviving mutants 7 and 101 at the top, and 9 and 109 at the
  partition (*Thasos-SEG verification*, section 5).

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
