#!/usr/bin/env python3
# ===========================================================================
# utilization.py : starting and final utilization of each level
# ===========================================================================
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan

# Requirements: the partition starts at 46% utilization. The top has no
# target of its own, so its figures are reported only.
STARTING = {"seg_port": (0.44, 0.48)}
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"UTILIZATION FAIL {message}")
    sys.exit(1)


def used_area(design, sizes, core_width, core_height, physical):
    area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if not physical and master.startswith(PHYSICAL_ONLY):
            continue
        area += sizes[master][0] * sizes[master][1]
    return area / (core_width * core_height)


def main():
    parser = argparse.ArgumentParser(description="Report each level's utilization at floorplan and at the end.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--port-def", required=True, help="final DEF of the partition")
    parser.add_argument("--top-def", required=True, help="final DEF of the top")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = glob.glob(os.path.join(platform, "lef", "*.lef"))
    lefs += glob.glob(os.path.join(arguments.build, "seg_port", "abstract", "*.lef"))
    if not lefs:
        fail("no LEF found")
    sizes = check_floorplan.read_lef_sizes(lefs)

    failed = False
    figures = []
    for design, final in (("seg_port", arguments.port_def), ("seg_cluster", arguments.top_def)):
        settings = check_floorplan.read_settings(os.path.join("flow", "settings", f"{design}.tcl"))
        width = float(settings["core_width"])
        height = float(settings["core_height"])
        try:
            start = check_floorplan.read_def(os.path.join(arguments.build, design, "2_floorplan.def"))
            end = check_floorplan.read_def(final)
        except (OSError, AttributeError) as error:
            fail(f"{design}: cannot read its DEF: {error!r}")
        starting = used_area(start, sizes, width, height, physical=False)
        final_cells = used_area(end, sizes, width, height, physical=False)
        print(f"utilization: {design:<12} core {width:.3f} x {height:.3f} um, "
              f"{100 * starting:.1f}% at floorplan, {100 * final_cells:.1f}% final (fill and taps left out)")
        if design in STARTING:
            low, high = STARTING[design]
            if not low <= starting <= high:
                print(f"utilization: {design} starts at {100 * starting:.1f}%, outside {100 * low:.0f}% to {100 * high:.0f}%")
                failed = True
        figures.append(f"{design} {100 * starting:.1f}%/{100 * final_cells:.1f}%")

    status = "FAIL" if failed else "PASS"
    print(f"UTILIZATION {status} start/final " + ", ".join(figures))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
