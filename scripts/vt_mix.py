#!/usr/bin/env python3
# ===========================================================================
# vt_mix.py : SLVT share of the standard cells at each level
# ===========================================================================
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import netlist

# Thasos-SEG design specification, section 11.5
LIMIT_PERCENT = 35.0
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def fail(message):
    print(f"FAIL vt_mix: {message}")


# Taps, fill and decap hold no logic and are left out of the count.
def count_level(path, design, masters):
    modules = netlist.read([path])
    if design not in modules:
        raise netlist.NetlistError(f"{path} holds no module {design}")
    counts = collections.Counter()
    for instance in modules[design].instances:
        master = masters.get(instance.cell)
        if master is None:
            if instance.cell in ("seg_port",):
                continue
            raise netlist.NetlistError(f"{design}: no LEF for cell {instance.cell} of {instance.name}")
        if not master.kind.startswith("CORE") or not master.signal_pins():
            continue
        flavour = next((name for suffix, name in FLAVOURS.items() if instance.cell.endswith(suffix)), None)
        if flavour is None:
            raise netlist.NetlistError(f"{design}: cannot tell the threshold of {instance.cell}")
        counts[flavour] += 1
    if not counts:
        raise netlist.NetlistError(f"{design}: no standard cells in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells against the specification's limit.")
    parser.add_argument("--port", default="build/seg_port/5_place.v", help="partition netlist")
    parser.add_argument("--top", default="build/seg_cluster/5_place.v", help="top netlist")
    args = parser.parse_args()

    figures = []
    passed = True
    try:
        masters = netlist.read_lef(gate_sim.lef_paths())
        for design, path in (("seg_port", args.port), ("seg_cluster", args.top)):
            counts = count_level(path, design, masters)
            total = sum(counts.values())
            share = 100.0 * counts["SLVT"] / total
            mix = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
            print(f"vt_mix: {design:<11} {total:6d} cells, {mix}")
            figures.append(f"{design} {counts['SLVT']} of {total} SLVT ({share:.1f}%)")
            if share > LIMIT_PERCENT:
                fail(f"{design}: {share:.1f}% of cells are SLVT, limit {LIMIT_PERCENT:.0f}%")
                passed = False
    except (netlist.NetlistError, gate_sim.SimError) as error:
        fail(str(error))
        print("VT_MIX FAIL")
        return 1

    print(f"VT_MIX {'PASS' if passed else 'FAIL'} {', '.join(figures)}, limit {LIMIT_PERCENT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
