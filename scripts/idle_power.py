#!/usr/bin/env python3
# ===========================================================================
# idle_power.py : idle against full-load standard-cell power of seg_port
# ===========================================================================
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Thasos-SEG design specification, section 9
LIMIT_PERCENT = 15.0
# Below this share of annotated pins the figure would rest on guessed activity.
ANNOTATED_PERCENT = 95.0

PLACEMENT = "u_port_0"
SCOPE = f"seg_power_tb.bench.dut.{PLACEMENT}"
# Quiet ports hold their buses in idle (idle_bus_held). The run whose
# receive buses carry new filler in every cycle is reported beside it,
# because the receive register loads in every cycle.
WINDOWS = {
    "workload": (["test=workload"], "steady_from_ns", "steady_to_ns"),
    "idle": (["test=idle", "idle_bus_held"], "quiet_from_ns", "quiet_to_ns"),
    "toggling": (["test=idle"], "quiet_from_ns", "quiet_to_ns"),
}
TIMEOUT_SECONDS = 3600

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL idle_power: {message}")


# ---------------------------------------------------------------------------
# gate-level bench
# ---------------------------------------------------------------------------
# The top and five partitions stay RTL. The measured placement is the
# netlist, under a module name of its own in build copies of the netlist and
# of the top, since only one module can be called seg_port.
GATES = "seg_port_gates"


def build(args, masters):
    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    rtl = [os.path.join(ROOT, path) for path in design["files"] if os.path.basename(path) != "seg_cluster.sv"]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    wrapper = os.path.join(ROOT, "tb", "seg_power_tb.sv")

    modules = netlist.read([args.netlist])
    if "seg_port" not in modules:
        raise netlist.NetlistError(f"{args.netlist} holds no seg_port")
    models = gate_sim.write_cell_models({item.cell for item in modules["seg_port"].instances}, masters, args.build)

    gates = os.path.join(args.build, f"{GATES}.v")
    with open(args.netlist) as source, open(gates, "w") as target:
        text, count = re.subn(r"\bmodule\s+seg_port\b", f"module {GATES}", source.read())
        target.write(text)
    top = os.path.join(args.build, "seg_cluster.sv")
    with open(os.path.join(ROOT, "rtl", "seg_cluster.sv")) as source, open(top, "w") as target:
        text, placed = re.subn(rf"\bseg_port(\s+{PLACEMENT}\b)", rf"{GATES}\1", source.read())
        target.write(text)
    if count != 1 or placed != 1:
        raise gate_sim.SimError(f"cannot put the netlist in place of {PLACEMENT}")

    tracing = os.path.join(args.build, "tracing.vlt")
    with open(tracing, "w") as file:
        file.write("`verilator_config\n")
        file.write('tracing_off -scope "*"\n')
        file.write(f'tracing_on -scope "{SCOPE}"\n')
        file.write(f'tracing_on -scope "{SCOPE}.*"\n')

    sources = [tracing, models] + gate_sim.macro_models()
    sources += [gates] + rtl + [top] + bench + [wrapper]

    # Verilator 5.046 stops in its localize pass (AstVarRef not under
    # function) on this traced build, and builds it with the gate pass off.
    return gate_sim.verilate(sources, "seg_power_tb", args.build, args.threads,
                             extra=["--trace", "--trace-underscore", "-fno-gate", "-I" + os.path.join(ROOT, "tb")])


def simulate(binary, name, folder):
    plusargs, start, end = WINDOWS[name]
    dump = os.path.join(folder, f"{name}.vcd")
    log = os.path.join(folder, f"{name}.log")

    # Every variable starts at one, so the resets that the bench drives low at
    # time zero fall and clear the RTL synchronizers, and the netlist's, which
    # hold QN, start asserted. Random values left some released until the
    # first clock edge, and the planes then carried data in reset. Verilator
    # 5.032 gives no edge at time zero and leaves the RTL ones released.
    command = [binary, "+verilator+seed+1", "+verilator+rand+reset+1"] + [f"+{item}" for item in plusargs]
    command += ["+period_ns=0.889", f"+vcd={dump}"]
    gate_sim.run(command, log, cwd=ROOT, timeout=TIMEOUT_SECONDS)

    figures = {}
    verdict = None
    with open(log) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["FIGURE"] and len(words) == 3:
                figures[words[1]] = float(words[2])
            elif words[:1] == ["BENCH"]:
                verdict = words[1]
    if verdict != "PASS":
        raise gate_sim.SimError(f"the {name} run on the netlist did not pass, see {log}")
    if start not in figures or end not in figures:
        raise gate_sim.SimError(f"the {name} run printed no {start} and {end}, see {log}")
    return dump, figures[start], figures[end]


# ---------------------------------------------------------------------------
# activity window
# ---------------------------------------------------------------------------
# The dump is cut to the window and starts again at zero, with every value
# that holds at the window's start.
def cut_window(source, target, start_ns, end_ns):
    values = {}
    scale = None
    with open(source) as file, open(target, "w") as out:
        for line in file:
            out.write(line)
            match = re.match(r"\s*\$timescale\s+(\d+)\s*(\w+)", line)
            if match:
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[
                    match.group(2)]
            if "$enddefinitions" in line:
                break
        if scale is None:
            raise gate_sim.SimError(f"{source} has no timescale")
        start = round(start_ns / scale)
        end = round(end_ns / scale)

        now = 0
        written = None
        for line in file:
            if not line.strip() or line.startswith("$"):
                continue
            if line.startswith("#"):
                now = int(line[1:])
                if now > start and written is None:
                    out.write("#0\n$dumpvars\n")
                    out.writelines(f"{value}{code}\n" if len(value) == 1 else f"{value} {code}\n"
                                   for code, value in values.items())
                    out.write("$end\n")
                    written = 0
                if now > end:
                    break
                if written is not None:
                    written = now - start
                    out.write(f"#{written}\n")
                continue
            if written is not None:
                out.write(line)
            elif line[0] in "bBrR":
                value, code = line[1:].split()
                values[code] = line[0].lower() + value
            else:
                values[line[1:].strip()] = line[0]
        if written is None or now < end:
            raise gate_sim.SimError(f"{source} ends before the window {start_ns} to {end_ns} ns")
        if written != end - start:
            out.write(f"#{end - start}\n")


# ---------------------------------------------------------------------------
# power in sta
# ---------------------------------------------------------------------------
def power(args, name, dump):
    report = os.path.join(args.build, f"{name}_power.json")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, POWER_ROOT=ROOT, POWER_NETLIST=os.path.abspath(args.netlist),
                       POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
                       POWER_VCD=dump, POWER_SCOPE=SCOPE.replace(".", "/"), POWER_REPORT=report)
    environment.setdefault("FLOW_HOME", gate_sim.FLOW_HOME)
    gate_sim.run([args.sta, "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "idle_power.tcl")],
                 os.path.join(args.build, f"{name}_sta.log"), timeout=TIMEOUT_SECONDS, environment=environment)
    try:
        with open(report) as file:
            groups = json.load(file)
    except (OSError, ValueError) as error:
        raise gate_sim.SimError(f"cannot read {report}: {error}")

    counts = {}
    with open(report + ".annotation") as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    if "unannotated" not in counts:
        raise gate_sim.SimError(f"cannot read the annotation counts in {report}.annotation")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    return groups, 100.0 * annotated / (annotated + counts["unannotated"])


def standard_cells(groups, name):
    try:
        return sum(float(groups[group]["total"]) for group in ("Sequential", "Combinational", "Clock"))
    except (KeyError, TypeError, ValueError):
        raise gate_sim.SimError(f"the {name} power report has no sequential, combinational and clock groups")


# ---------------------------------------------------------------------------
# main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of one partition.")
    parser.add_argument("--netlist", default="build/seg_port/5_place.v", help="partition netlist")
    parser.add_argument("--spef", help="partition parasitics at the typical corner")
    parser.add_argument("--build", default="build/scripts/idle_power")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)

    results = {}
    try:
        if args.spef and not os.path.exists(args.spef):
            raise gate_sim.SimError(f"cannot read {args.spef}")
        masters = netlist.read_lef(gate_sim.lef_paths())
        binary = build(args, masters)
        built = time.time()
        for name in WINDOWS:
            dump, start, end = simulate(binary, name, args.build)
            window = os.path.join(args.build, f"{name}_window.vcd")
            cut_window(dump, window, start, end)
            groups, annotated = power(args, name, window)
            results[name] = (standard_cells(groups, name), float(groups["Macro"]["total"]), annotated,
                             start, end)
            os.remove(dump)
    except (netlist.NetlistError, gate_sim.SimError, OSError) as error:
        fail(str(error))
        print("IDLE_POWER FAIL")
        return 1

    for name, (cells, macros, annotated, start, end) in results.items():
        print(f"idle_power: {name:<8} {start:7.1f} to {end:7.1f} ns, standard cells {cells * 1e3:8.3f} mW, "
              f"macros {macros * 1e3:7.3f} mW (left out), {annotated:5.1f}% of pins annotated")
        if annotated < ANNOTATED_PERCENT:
            fail(f"{name}: only {annotated:.1f}% of pins have recorded activity")
    if not args.spef:
        fail("no parasitics, so the figures are estimates")

    share = 100.0 * results["idle"][0] / results["workload"][0]
    if share > LIMIT_PERCENT:
        fail(f"idle standard-cell power is {share:.1f}% of full load, limit {LIMIT_PERCENT:.0f}%")
    toggling = 100.0 * results["toggling"][0] / results["workload"][0]
    print(f"idle_power: idle with the receive buses toggling {results['toggling'][0] * 1e3:.3f} mW, "
          f"{toggling:.1f}% of full load (reported, outside the target's quiet ports)")
    print(f"idle_power: build {built - started:.0f} s, runs and power {time.time() - built:.0f} s")
    figure = (f"idle {results['idle'][0] * 1e3:.3f} mW, full load {results['workload'][0] * 1e3:.3f} mW, "
              f"{share:.1f}% (limit {LIMIT_PERCENT:.0f}%)")
    if failures:
        print(f"IDLE_POWER FAIL {figure}")
        return 1
    print(f"IDLE_POWER PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
