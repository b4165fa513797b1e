#!/usr/bin/env python3
# ===========================================================================
# gate_idle.py : unit clock gates closed in idle, on the RTL
# ===========================================================================
"""Builds the testbench with tb/seg_tb_gate_watch.sv bound into every
seg_clock_gate and makes each run of the bench.

Usage: scripts/gate_idle.py [--threads 2]
Exits 1 unless every run ends with BENCH PASS and watches all 42 gates.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WATCH = "tb/seg_tb_gate_watch.sv"

# six unit gates in each of u_port_0 to u_port_5 and u_partition
GATES = 42
RUN_SECONDS = 300
HELD = re.compile(r"INFO partition \d+: unit clock gates held to idle for (\d+) cycles")


def design():
    with open("design.json") as handle:
        data = json.load(handle)
    files = list(data["files"])

    # kit macros named without a model use the ones in sim/
    for macro in data.get("macros") or []:
        model = "sim/%s.sv" % macro
        if os.path.exists(model) and model not in files:
            files.append(model)
    period = data["clocks"][0]["period_ns"]
    return files, data["bench"], period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build", default=os.path.join("build", "gate_idle"))
    args = parser.parse_args()
    os.chdir(ROOT)

    files, bench, period = design()
    sources = files + bench["files"] + [WATCH]
    missing = [name for name in sources if not os.path.exists(name)]
    if missing:
        print("GATE_IDLE FAIL: missing files %s" % " ".join(missing))
        return 1

    # build
    shutil.rmtree(args.build, ignore_errors=True)
    os.makedirs(args.build)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
               "-Mdir", os.path.join(args.build, "obj"), "-o", "Vbench", "-Itb", "-Irtl"] + sources
    try:
        built = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print("GATE_IDLE FAIL: verilator did not run: %s" % error)
        return 1
    with open(os.path.join(args.build, "build.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    if built.returncode != 0:
        sys.stdout.write(built.stderr[-3000:])
        print("GATE_IDLE FAIL: build exit %d" % built.returncode)
        return 1

    # runs
    binary = os.path.join(args.build, "obj", "Vbench")
    failed = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [binary] + plusargs.split() + ["+gates_watched=%d" % GATES, "+period_ns=%g" % period]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "run past %d s\n" % RUN_SECONDS
        with open(os.path.join(args.build, name + ".log"), "w") as handle:
            handle.write(output)

        # Verilator's own closing lines start with a dash
        lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        watched = [line for line in lines if line.startswith("INFO %d unit clock gates watched" % GATES)]
        held = [match.group(1) for match in (HELD.match(line) for line in lines) if match]
        errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
        passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines and not errors
        if not passed or len(watched) != 1:
            failed += 1
            for line in errors[:10]:
                print("  " + line)
            print("FAIL %-24s %s" % (name, "no watch of all %d gates" % GATES if passed else "bench failed"))
        else:
            print("pass %-24s idle cycles per partition %s" % (name, " ".join(held)))

    print("GATE_IDLE %s (%d of %d runs failed)" % ("FAIL" if failed else "PASS", failed, len(bench["plusargs"])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
