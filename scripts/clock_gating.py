#!/usr/bin/env python3
# ===========================================================================
# clock_gating.py : share of flops behind integrated clock gates
# ===========================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import netlist

# Thasos-SEG design specification, section 9
LIMIT_PERCENT = 92.0
PLACEMENTS = 6
FLOP = re.compile(r"^(SDF|DFF)")
CONSTANT_HIGH = ("1'b1",)


def fail(message):
    print(f"FAIL clock_gating: {message}")


# A gate whose enable is tied high never closes, so its flops count as free.
def gate_closes(connectivity, name, instances):
    gate = instances[name]
    enable = connectivity.find(gate.pins["ENA"][0])
    if enable in CONSTANT_HIGH:
        return False
    driver = connectivity.driver(enable)
    return not (driver and driver[0].cell.startswith("TIEHI"))


def count_level(modules, design, masters):
    if design not in modules:
        raise netlist.NetlistError(f"no module {design} in the netlists")
    module = modules[design]
    others = {name: item for name, item in modules.items() if name != design}
    connectivity = netlist.Connectivity(module, masters, others)
    instances = {item.name: item for item in module.instances}

    counts = {"flops": 0, "gated": 0, "scan": 0, "scan_gated": 0, "plain": 0, "plain_gated": 0}
    free = []
    for instance in module.instances:
        if not FLOP.match(instance.cell):
            continue
        root, gates = netlist.clock_root(connectivity, instance.pins["CLK"][0])
        if root is None:
            raise netlist.NetlistError(f"{design}: cannot follow the clock of {instance.name} to a port")
        gated = any(gate_closes(connectivity, gate, instances) for gate in gates)
        kind = "scan" if instance.cell.startswith("SDF") else "plain"
        counts["flops"] += 1
        counts[kind] += 1
        if gated:
            counts["gated"] += 1
            counts[f"{kind}_gated"] += 1
        else:
            free.append(instance.name)
    if counts["flops"] == 0:
        raise netlist.NetlistError(f"{design}: no flops")
    return counts, free


def main():
    parser = argparse.ArgumentParser(description="Count the flops behind clock gates at each level.")
    parser.add_argument("--port", default="build/seg_port/5_place.v", help="partition netlist")
    parser.add_argument("--top", default="build/seg_cluster/5_place.v", help="top netlist")
    parser.add_argument("--list", type=int, default=5, help="ungated flops to name at each level")
    args = parser.parse_args()

    passed = True
    levels = {}
    try:
        masters = netlist.read_lef(gate_sim.lef_paths())
        modules = netlist.read([args.port, args.top])
        for design in ("seg_port", "seg_cluster"):
            levels[design] = count_level(modules, design, masters)
    except (netlist.NetlistError, gate_sim.SimError) as error:
        fail(str(error))
        print("CLOCK_GATING FAIL")
        return 1

    for design, (counts, free) in levels.items():
        share = 100.0 * counts["gated"] / counts["flops"]
        print(f"clock_gating: {design:<11} {counts['gated']:6d} of {counts['flops']:6d} flops gated ({share:5.1f}%), "
              f"scan {counts['scan_gated']} of {counts['scan']}, "
              f"synchronizers and other plain flops {counts['plain_gated']} of {counts['plain']}")
        for name in free[:args.list]:
            print(f"clock_gating: {design:<11} ungated {name}")
        if share < LIMIT_PERCENT:
            fail(f"{design}: {share:.1f}% of flops gated, limit {LIMIT_PERCENT:.0f}%")
            passed = False

    port, top = levels["seg_port"][0], levels["seg_cluster"][0]
    gated = PLACEMENTS * port["gated"] + top["gated"]
    total = PLACEMENTS * port["flops"] + top["flops"]
    share = 100.0 * gated / total
    if share < LIMIT_PERCENT:
        fail(f"cluster: {share:.1f}% of flops gated, limit {LIMIT_PERCENT:.0f}%")
        passed = False
    verdict = "PASS" if passed else "FAIL"
    print(f"CLOCK_GATING {verdict} cluster {gated} of {total} flops gated ({share:.1f}%), "
          f"seg_port {100.0 * port['gated'] / port['flops']:.1f}%, "
          f"seg_cluster {100.0 * top['gated'] / top['flops']:.1f}%, limit {LIMIT_PERCENT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
