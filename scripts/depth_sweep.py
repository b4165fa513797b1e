#!/usr/bin/env python3
# ===========================================================================
# depth_sweep.py : workload throughput at DESCRIPTOR_DEPTH 2 and 8
# ===========================================================================
"""Builds the testbench on a run-time copy of the RTL with DESCRIPTOR_DEPTH
set to 2 and to 8, runs +test=workload and prints rx_beats_per_cycle.

Usage: scripts/depth_sweep.py [--depths 2 8] [--threads 4]
Exits 1 when a run fails, a figure is missing or a figure is below 1.0.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tb/seg_tb_pkg.sv", "tb/seg_tb_port.sv", "tb/seg_tb_plane.sv", "tb/seg_cluster_tb.sv"]
PARAMETER = re.compile(r"(parameter\s+(?:int\s+(?:unsigned\s+)?)?DESCRIPTOR_DEPTH\s*=\s*)(\d+)")


def design():
    for path in ("designs/seg_cluster.json", "design.json"):
        if os.path.exists(path):
            with open(path) as handle:
                data = json.load(handle)
            files = list(data["files"])

            # kit macros named without a model use the ones in sim/
            for macro in data.get("macros") or []:
                model = macro.get("model") if isinstance(macro, dict) else "sim/%s.sv" % macro
                if model and os.path.exists(model) and model not in files:
                    files.append(model)
            return files, list(data.get("inc") or [])
    return sorted(glob.glob("rtl/*.sv")) + sorted(glob.glob("sim/*.sv")), []


def sweep(depth, threads, files, includes):
    folder = os.path.join("build", "depth_sweep", "depth%d" % depth)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))

    # set the depth in the copy of seg_port
    port = os.path.join(folder, "rtl", "seg_port.sv")
    with open(port) as handle:
        text = handle.read()
    text, count = PARAMETER.subn(lambda match: match.group(1) + str(depth), text, count=1)
    if count != 1:
        print("depth %d: DESCRIPTOR_DEPTH parameter not found in rtl/seg_port.sv" % depth)
        return None
    with open(port, "w") as handle:
        handle.write(text)
    copied = [os.path.join(folder, name) if name.startswith("rtl/") else name for name in files]

    # build
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "seg_cluster_tb", "-Mdir", os.path.join(folder, "obj"),
               "-o", "Vbench", "-Itb"]
    command += ["-I" + os.path.join(folder, name) if name.startswith("rtl") else "-I" + name
                for name in includes]
    command += [BENCH[0]] + copied + BENCH[1:]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        sys.stdout.write(built.stdout[-3000:] + built.stderr[-3000:])
        print("depth %d: build failed" % depth)
        return None

    # run
    try:
        run = subprocess.run([os.path.join(folder, "obj", "Vbench"), "+test=workload", "+period_ns=0.889"],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("depth %d: run timed out" % depth)
        return None
    # Verilator's own closing lines start with a dash
    lines = [line.strip() for line in run.stdout.splitlines()
             if line.strip() and not line.startswith("- ")]
    figures = [line.split()[2] for line in lines if line.startswith("FIGURE rx_beats_per_cycle ")]
    depths = {line.split()[4] for line in lines if "DESCRIPTOR_DEPTH" in line and line.startswith("INFO port")}
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        sys.stdout.write("\n".join(line for line in lines if line.startswith("ERROR")) + "\n")
        print("depth %d: workload failed (rx_beats_per_cycle %s)" % (depth, " ".join(figures) or "missing"))
        return None
    if depths != {str(depth)}:
        print("depth %d: the ID register reports depths %s" % (depth, sorted(depths)))
        return None
    if len(figures) != 1:
        print("depth %d: no rx_beats_per_cycle figure" % depth)
        return None
    return float(figures[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", type=int, nargs="+", default=[2, 8])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.chdir(ROOT)
    files, includes = design()
    failed = False
    for depth in args.depths:
        figure = sweep(depth, args.threads, files, includes)
        if figure is None:
            failed = True
            continue
        verdict = "pass" if figure >= 1.0 else "FAIL"
        print("DESCRIPTOR_DEPTH %d  rx_beats_per_cycle %.3f  %s" % (depth, figure, verdict))
        failed = failed or figure < 1.0
    print("DEPTH SWEEP %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
