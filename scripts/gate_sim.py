# ===========================================================================
# gate_sim.py : cell models and Verilator builds for netlist simulation
# ===========================================================================
import glob
import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LEF_FILES = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"]


class SimError(Exception):
    pass


def lef_paths():
    paths = [os.path.join(PLATFORM, name) for name in LEF_FILES]
    paths += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    for path in paths:
        if not os.path.exists(path):
            raise SimError(f"no LEF {path}")
    return paths


def macro_models():
    return [os.path.join(ROOT, "sim", f"{macro}.sv") for macro in MACROS]


def liberty_paths(corner):
    paths = []
    for vt in ("LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")))
    paths = [path for path in paths if not re.search(r"DFFHQN[VH]|FAKE", path)]
    if not paths:
        raise SimError(f"no {corner} Liberty under {PLATFORM}")
    return paths


# ---------------------------------------------------------------------------
# cell models
# ---------------------------------------------------------------------------
# Yosys turns each Liberty function, flop and latch into a module. It leaves
# out the integrated clock gate, whose model is written here: the enable is
# latched while the clock is low.
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
"""


def write_cell_models(cells, masters, folder):
    os.makedirs(folder, exist_ok=True)
    wanted = sorted(cell for cell in cells if masters.get(cell) and masters[cell].kind.startswith("CORE"))
    gates = [cell for cell in wanted if cell.startswith("ICG")]
    empty = [cell for cell in wanted if not masters[cell].signal_pins()]
    from_liberty = [cell for cell in wanted if cell not in gates and cell not in empty]

    script = os.path.join(folder, "cells.ys")
    library = os.path.join(folder, "liberty_cells.v")
    with open(script, "w") as file:
        for path in liberty_paths("TT"):
            file.write(f"read_liberty -ignore_miss_func {path}\n")
        file.write(f"select -none\n")
        for cell in from_liberty:
            file.write(f"select -add {cell}\n")
        file.write(f"write_verilog -noattr -selected {library}\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "cells.log"))

    with open(library) as file:
        text = file.read()
    missing = [cell for cell in from_liberty if not re.search(rf"\bmodule {cell}\b", text)]
    if missing:
        raise SimError(f"no Liberty model for {', '.join(missing)}")

    models = os.path.join(folder, "cells.v")
    with open(models, "w") as file:
        file.write(text)
        for cell in gates:
            file.write(CLOCK_GATE.format(name=cell))
        for cell in empty:
            file.write(f"\nmodule {cell};\nendmodule\n")
    return models


# ---------------------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------------------
def run(command, log, cwd=None, timeout=None, environment=None):
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            raise SimError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise SimError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as file:
            tail = file.readlines()[-15:]
        raise SimError(f"{command[0]} failed, see {log}\n" + "".join(tail))


def verilate(sources, top, folder, threads, extra=()):
    if shutil.which("verilator") is None:
        raise SimError("verilator is not installed")
    objects = os.path.join(folder, "obj")

    # One copy of the partition's code serves all six placements.
    settings = os.path.join(folder, "build.vlt")
    with open(settings, "w") as file:
        file.write('`verilator_config\nno_inline -module "seg_port"\n')

    # The DFG pass ran for over 12 minutes on the cluster without ending, and
    # unoptimised C++ builds twice as fast while the runs still take seconds.
    command = ["verilator", "--binary", "--timing", "--top-module", top, "--Mdir", objects, "-o", "simulation",
               "-j", str(threads), "--build-jobs", str(threads), "--output-split", "20000",
               "--x-initial", "unique", "--x-assign", "unique", "-fno-dfg",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", *extra, settings, *sources]
    run(command, os.path.join(folder, "verilate.log"))
    return os.path.join(objects, "simulation")
