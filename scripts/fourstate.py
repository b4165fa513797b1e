#!/usr/bin/env python3
# ===========================================================================
# fourstate.py : Icarus four-state check of seg_cluster control outputs
# ===========================================================================
"""Runs tb/fourstate_tb.sv on the RTL in Icarus Verilog.

Usage: scripts/fourstate.py [--rtl FILE ...]
Exits 1 unless the run ends with FOURSTATE PASS.
"""

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def macro_models(design):
    """Simulation models of the kit macros that the design names."""
    models = []
    for macro in design.get("macros") or []:
        if isinstance(macro, dict):
            model = macro.get("model")
        else:
            model = os.path.join("sim", macro + ".sv")
        if model and os.path.exists(model) and model not in design["files"] + models:
            models.append(model)
    return models


def design_files():
    path = os.path.join(ROOT, "designs", "seg_cluster.json")
    if not os.path.exists(path):
        path = os.path.join(ROOT, "design.json")
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        return list(design["files"]) + macro_models(design)
    return sorted(glob.glob("rtl/*.sv")) + sorted(glob.glob("sim/*.sv"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="*", help="RTL and model files instead of the design's")
    parser.add_argument("--include", action="append", default=[], help="include folder")
    args = parser.parse_args()
    os.chdir(ROOT)

    files = args.rtl if args.rtl else design_files()
    missing = [name for name in files if not os.path.exists(name)]
    if not files or missing:
        print("FOURSTATE FAIL: missing files %s" % (missing or "(none listed)"))
        return 1
    out = os.path.join("build", "fourstate")
    os.makedirs(out, exist_ok=True)
    image = os.path.join(out, "fourstate.vvp")

    # compile
    command = ["iverilog", "-g2012", "-s", "fourstate_tb", "-o", image]
    command += ["-I" + folder for folder in args.include]
    command += files + ["tb/fourstate_tb.sv"]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("FOURSTATE FAIL: iverilog did not run: %s" % error)
        return 1
    sys.stdout.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print("FOURSTATE FAIL: iverilog exit %d" % compiled.returncode)
        return 1

    # simulate
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("FOURSTATE FAIL: vvp did not finish: %s" % error)
        return 1
    sys.stdout.write(run.stdout + run.stderr)
    lines = [line.strip() for line in run.stdout.splitlines() if line.strip()]
    finals = [line for line in lines if line.startswith("FOURSTATE ")]
    if run.returncode != 0 or finals != ["FOURSTATE PASS"]:
        print("FOURSTATE FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
