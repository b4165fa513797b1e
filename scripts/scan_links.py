#!/usr/bin/env python3
# ===========================================================================
# scan_links.py : proof behind the functional false path to scan inputs
# ===========================================================================
# The top's functional SDC cuts every path to the partitions' scan_in pins
# and every path from its own scan_in ports. That holds when, on the final
# netlists:
#   1. inside the partition, each scan_in[k] port reaches, through buffers,
#      delay cells and inverters, nothing but SI pins of scan flops (SDFH);
#   2. every such flop's SE pin is driven from the partition's scan_en port
#      through buffers and an even count of inverters;
#   3. at the top, each partition's scan_en pin is driven from the top's
#      scan_en port the same way;
#   4. at the top, each scan_in[k] port reaches, through the same cells,
#      nothing but partitions' scan_in pins and SI pins of the top's own
#      scan flops, whose SE pins are driven from scan_en as in 2.
# The functional SDC holds the top's scan_en at 0, so every SE pin reads 0,
# each scan flop takes D, and no value on a scan_in pin or port is
# captured. Shift mode times the same links at the shift clock.
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import netlist

PARTITIONS = [f"u_port_{index}" for index in range(6)]
CORE_CHAINS = 8
AUX_CHAINS = 1
PASS_THROUGH = {"BUF": False, "HB": False, "INV": True, "CKINVDC": True}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL scan_links: {message}")


def single_output(instance, masters):
    outputs = [pin for pin in instance.pins if pin in masters[instance.cell].outputs()]
    if len(outputs) != 1:
        raise netlist.NetlistError(f"{instance.name} ({instance.cell}) has {len(outputs)} outputs")
    return instance.pins[outputs[0]][0]


def scan_input_loads(connectivity, masters, port_bit):
    """Every load reached from port_bit through pass-through cells, as
    (instance, pin) pairs, and the cells passed."""
    loads = []
    passed = 0
    pending = [connectivity.find(port_bit)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin, _ in connectivity.loads.get(net, []):
            family = netlist.cell_family(instance.cell)
            if family in PASS_THROUGH and pin == "A":
                passed += 1
                pending.append(connectivity.find(single_output(instance, masters)))
            else:
                loads.append((instance, pin))
    return loads, passed


def driven_from_port(connectivity, masters, bit, port, limit=256):
    """Whether bit is driven from the input port through pass-through cells
    with an even count of inversions, and a reason when it is not."""
    inversions = 0
    net = connectivity.find(bit)
    for _ in range(limit):
        entry = connectivity.driver(net)
        if entry is None:
            if net == port:
                if inversions % 2:
                    return False, f"reaches {port} through {inversions} inverters"
                return True, ""
            return False, f"net {net} has no driver and is not {port}"
        instance, pin, _ = entry
        family = netlist.cell_family(instance.cell)
        if family not in PASS_THROUGH:
            return False, f"driven by {instance.name} ({instance.cell}), not from {port}"
        inversions += PASS_THROUGH[family]
        net = connectivity.find(instance.pins["A"][0])
    return False, f"more than {limit} cells before {port}"


def check_partition(module, masters):
    connectivity = netlist.Connectivity(module, masters)
    flops = set()
    for k in range(CORE_CHAINS + AUX_CHAINS):
        bit = f"scan_in[{k}]"
        loads, passed = scan_input_loads(connectivity, masters, bit)
        if not loads:
            fail(f"seg_port {bit} reaches no load")
        wrong = [(instance, pin) for instance, pin in loads
                 if not (netlist.cell_family(instance.cell) == "SDFH" and pin == "SI")]
        for instance, pin in wrong[:5]:
            fail(f"seg_port {bit} reaches {instance.name}/{pin} ({instance.cell}), not a scan flop's SI")
        if len(wrong) > 5:
            fail(f"seg_port {bit} reaches {len(wrong) - 5} more pins that are not SI")
        flops.update(instance.name for instance, pin in loads if (instance, pin) not in wrong)
        print(f"seg_port {bit}: {len(loads)} SI pins through {passed} cells")
    by_name = {instance.name: instance for instance in module.instances}
    for name in sorted(flops):
        instance = by_name[name]
        good, reason = driven_from_port(connectivity, masters, instance.pins["SE"][0], "scan_en")
        if not good:
            fail(f"seg_port {name}/SE: {reason}")
    print(f"seg_port: SE of {len(flops)} first flops traced to scan_en")
    return len(flops)


def check_top(module, masters, modules):
    connectivity = netlist.Connectivity(module, masters, modules)
    placements = {instance.name: instance for instance in module.instances}
    for name in PARTITIONS:
        if name not in placements:
            fail(f"seg_cluster has no {name}")
            continue
        good, reason = driven_from_port(connectivity, masters, placements[name].pins["scan_en"][0], "scan_en")
        if not good:
            fail(f"seg_cluster {name}/scan_en: {reason}")
    print(f"seg_cluster: scan_en of {len(PARTITIONS)} partitions traced to scan_en")
    by_name = {instance.name: instance for instance in module.instances}
    flops = set()
    for k in range(CORE_CHAINS + AUX_CHAINS):
        bit = f"scan_in[{k}]"
        loads, passed = scan_input_loads(connectivity, masters, bit)
        if not loads:
            fail(f"seg_cluster {bit} reaches no load")
        links = 0
        for instance, pin in loads:
            if netlist.cell_family(instance.cell) == "SDFH" and pin == "SI":
                flops.add(instance.name)
            elif instance.cell == "seg_port" and pin == "scan_in":
                links += 1
            else:
                fail(f"seg_cluster {bit} reaches {instance.name}/{pin} ({instance.cell}), "
                     "not a scan flop's SI or a partition's scan_in")
        print(f"seg_cluster {bit}: {len(loads) - links} SI pins and {links} partition scan_in pins "
              f"through {passed} cells")
    for name in sorted(flops):
        good, reason = driven_from_port(connectivity, masters, by_name[name].pins["SE"][0], "scan_en")
        if not good:
            fail(f"seg_cluster {name}/SE: {reason}")
    print(f"seg_cluster: SE of {len(flops)} first flops traced to scan_en")
    return len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist of seg_cluster")
    parser.add_argument("--port", required=True, help="final netlist of seg_port")
    options = parser.parse_args()
    try:
        masters = netlist.read_lef(gate_sim.lef_paths())
        modules = netlist.read([options.port])
        if "seg_port" not in modules:
            raise netlist.NetlistError(f"no module seg_port in {options.port}")
        checked = check_partition(modules["seg_port"], masters)
        top = netlist.read([options.top])
        if "seg_cluster" not in top:
            raise netlist.NetlistError(f"no module seg_cluster in {options.top}")
        checked += check_top(top["seg_cluster"], masters, {"seg_port": modules["seg_port"]})
    except (netlist.NetlistError, gate_sim.SimError, KeyError) as error:
        fail(f"cannot check: {error}")
    if failures:
        print(f"SCAN_LINKS FAIL {len(failures)} findings")
        return 1
    print(f"SCAN_LINKS PASS {checked} first scan flops, {len(PARTITIONS)} partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
