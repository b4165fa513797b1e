#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py : flat timing of the cluster across the partition edges
# ===========================================================================
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(ROOT, "signoff", "seg_cluster.limits.toml")
TIMEOUT_SECONDS = 3600

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL flat_timing: {message}")


def clock_limits():
    with open(LIMITS, "rb") as file:
        limits = tomllib.load(file)
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        for mode in clock.get("modes", []):
            periods[(mode, clock["name"])] = clock["period_ns"]
    if not periods:
        raise ValueError(f"no [[timing.clock]] in {LIMITS}")
    return periods


def pairs(entries, name):
    found = {}
    for entry in entries or []:
        corner, _, path = entry.partition("=")
        if not path:
            raise ValueError(f"--{name} takes CORNER=PATH, not '{entry}'")
        found[corner] = path
    return found


# ---------------------------------------------------------------------------
# one sta session
# ---------------------------------------------------------------------------
def run_session(args, mode, corner, top_spef, port_spef):
    folder = os.path.join(args.build, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "figures.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, FLAT_ROOT=ROOT, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report,
                       FLAT_TOP_NETLIST=os.path.abspath(args.top), FLAT_PORT_NETLIST=os.path.abspath(args.port),
                       FLAT_TOP_SPEF=os.path.abspath(top_spef) if top_spef else "",
                       FLAT_PORT_SPEF=os.path.abspath(port_spef) if port_spef else "",
                       FLAT_IDEAL_CLOCKS="1" if args.ideal_clocks else "0")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = os.path.join(folder, "sta.log")
    started = time.time()
    with open(log, "w") as file:
        try:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit",
                                     os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                    stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=TIMEOUT_SECONDS)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return mode, corner, status, report, log, time.time() - started


def read_figures(report):
    figures = {"crossing": []}
    with open(report) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "crossing":
                figures["crossing"].append(line.strip())
            elif words[0] in ("wns", "tns"):
                figures[(words[0], words[1])] = float(words[2])
            elif words[0] == "crossings":
                figures[("crossings", words[1])] = (int(words[2]), int(words[4]))
            elif words[0] == "clock":
                figures[("clock", words[1])] = float(words[2])
            elif words[0] == "parasitics":
                figures["parasitics"] = words[2] == "1" and words[4] == "1"
            elif words[0] == "ideal_clocks":
                figures["ideal_clocks"] = words[1] == "1"
            elif words[0] in ("endpoints", "done"):
                figures[words[0]] = words[1:]
    if "done" not in figures:
        raise ValueError(f"{report} is incomplete")
    return figures


# ---------------------------------------------------------------------------
# main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold of the top with six partition copies.")
    parser.add_argument("--top", default="build/seg_cluster/5_place.v", help="top netlist")
    parser.add_argument("--port", default="build/seg_port/5_place.v", help="partition netlist")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=PATH", help="top parasitics of a corner")
    parser.add_argument("--port-spef", action="append", metavar="CORNER=PATH", help="partition parasitics of a corner")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--build", default="build/scripts/flat_timing")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2, help="sessions side by side")
    parser.add_argument("--ideal-clocks", action="store_true", help="ideal clocks, for a netlist without a tree")
    args = parser.parse_args()
    started = time.time()

    try:
        periods = clock_limits()
        top_spefs = pairs(args.top_spef, "top-spef")
        port_spefs = pairs(args.port_spef, "port-spef")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
        print("FLAT_TIMING FAIL")
        return 1
    for path in [args.top, args.port] + list(top_spefs.values()) + list(port_spefs.values()):
        if not os.path.exists(path):
            fail(f"cannot read {path}")
    if shutil.which(args.sta) is None:
        fail(f"{args.sta} is not installed")
    if failures:
        print("FLAT_TIMING FAIL")
        return 1

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(run_session, args, mode, corner, top_spefs.get(corner), port_spefs.get(corner))
                for mode, corner in sessions]
        results = [job.result() for job in jobs]

    summary = []
    for mode, corner, status, report, log, seconds in results:
        try:
            if status != 0:
                raise ValueError(f"sta stopped ({status}), see {log}")
            figures = read_figures(report)
        except (OSError, ValueError) as error:
            fail(f"{mode} {corner}: {error}")
            summary.append(f"{mode} {corner} not run")
            continue

        for clock in ("core_clk", "aux_clk"):
            limit = periods.get((mode, clock), periods.get((mode, "*")))
            found = figures.get(("clock", clock))
            if limit is None or found is None or abs(found * 1e-3 - limit) > 1e-6:
                fail(f"{mode} {corner}: {clock} period {found} ps, the specification's is {limit} ns")
        if not figures.get("parasitics"):
            fail(f"{mode} {corner}: no parasitics for both levels, so the figures are estimates")
        if figures.get("ideal_clocks"):
            fail(f"{mode} {corner}: clocks are ideal, so the figures are estimates")

        setup, hold = figures[("wns", "setup")] * 1e12, figures[("wns", "hold")] * 1e12
        setup_tns, hold_tns = figures[("tns", "setup")] * 1e12, figures[("tns", "hold")] * 1e12
        crossing_setup = figures[("crossings", "setup")]
        crossing_hold = figures[("crossings", "hold")]
        print(f"flat_timing: {mode} {corner:<4} setup WNS {setup:8.1f} ps TNS {setup_tns:11.1f} ps, "
              f"hold WNS {hold:7.1f} ps TNS {hold_tns:9.1f} ps, crossing endpoints failing "
              f"setup {crossing_setup[1]} of {crossing_setup[0]}, hold {crossing_hold[1]} of {crossing_hold[0]} "
              f"({seconds:.0f} s)")
        for line in figures["crossing"][:3] + [line for line in figures["crossing"] if " hold " in line][:3]:
            print(f"flat_timing:   {line}")
        if setup < 0:
            fail(f"{mode} {corner}: setup WNS {setup:.1f} ps")
        if hold < 0:
            fail(f"{mode} {corner}: hold WNS {hold:.1f} ps")
        summary.append(f"{mode} {corner} setup {setup:.1f} hold {hold:.1f} ps")

    figure = ", ".join(summary)
    print(f"flat_timing: {time.time() - started:.0f} s")
    if failures:
        print(f"FLAT_TIMING FAIL {figure}")
        return 1
    print(f"FLAT_TIMING PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
