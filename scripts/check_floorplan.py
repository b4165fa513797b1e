#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : floorplan and scan targets of a placed design
# ===========================================================================
import argparse
import glob
import os
import re
import sys

# ---------------------------------------------------------------------------
# targets
# ---------------------------------------------------------------------------
TARGETS = {
    "seg_port": {
        "utilization": (0.44, 0.48),
        "aspect": (1.8, 2.2),
        "top_layer": "M6",
        "sides": [
            (r"^rx_", "south"),
            (r"^(cell_|cfg_|port_id|scan_en|test_mode)", "north"),
            (r"^(core_clk|aux_clk|core_rst_n|aux_rst_n)$", "north"),
            (r"^scan_in\[", "west"),
            (r"^scan_out\[", "east"),
        ],
        "centred": r"^(core_clk|aux_clk)$",
        "chains": (8, 1),
    },
    "seg_cluster": {
        "utilization": (0.30, 0.70),
        "aspect": (0.0, 10.0),
        "top_layer": "M7",
        "sides": [
            (r"^rx\d_", "south"),
            (r"^(fab\d_|cfg_)", "north"),
            (r"^(core_clk|aux_clk|core_rst_n|aux_rst_n|scan_en|test_mode)$", "west"),
            (r"^scan_in\[", "west"),
            (r"^scan_out\[", "east"),
        ],
        "centred": None,
        "chains": (8, 1),
        "channel": 12.0,
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MIRRORED = {"MY": "FN", "R0": "N"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ---------------------------------------------------------------------------
# inputs
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "rows": []}
    with open(path) as file:
        text = file.read()
    design["name"] = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
        design["rows"].append(tuple(int(value) for value in row.groups()))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        elif entry.strip().startswith("-"):
            name = entry.split()[1].replace("\\", "")
            design["components"][name] = (entry.split()[2], "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            special = "+ USE POWER" in entry or "+ USE GROUND" in entry
            if not special:
                design["pins"][name.replace("\\", "")] = (layer, int(x), int(y))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section.group(1)):
            layer, width, shape, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["special"].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0])
        design["nets"][net] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
    return design


# ---------------------------------------------------------------------------
# checks
# ---------------------------------------------------------------------------
def check_outline(design, settings, sizes, target, floorplan):
    units = design["units"]
    width = float(settings["core_width"])
    height = float(settings["core_height"])
    aspect = height / width
    low, high = target["aspect"]
    if not low <= aspect <= high:
        fail(f"outline: aspect {aspect:.2f} outside {low} to {high}")
    core_area = width * height
    used = 0.0
    for master, *_ in floorplan["components"].values():
        if master not in sizes:
            fail(f"utilization: no LEF size for {master}")
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = used / core_area
    low, high = target["utilization"]
    print(f"utilization at floorplan: {100 * utilization:.1f}% of {core_area:.0f} um2")
    if not low <= utilization <= high:
        fail(f"utilization: {100 * utilization:.1f}% outside {100 * low:.0f}% to {100 * high:.0f}%")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith(("fakeram", "fakeregfile")) or master in ("seg_port",):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes[name] = (master, status, orient, x, y, x + round(w * design["units"]), y + round(h * design["units"]))
    return boxes


def check_macros(design, settings, sizes):
    units = design["units"]
    margin = round(float(settings["core_margin"]) * units)
    core = (margin, margin, margin + round(float(settings["core_width"]) * units),
            margin + round(float(settings["core_height"]) * units))
    boxes = macro_boxes(design, sizes)
    wanted = {}
    for key in ("macro_residue", "macro_context", "macro_cell_buffer", "macro_partitions"):
        values = settings.get(key, [])
        for index in range(0, len(values), 2):
            wanted[values[index]] = values[index + 1]
    for short, orientation in wanted.items():
        matches = [name for name in boxes if re.search(rf"(^|[./]){short}([./]u_macro)?$", name)]
        if len(matches) != 1:
            fail(f"macro {short}: {len(matches)} instances")
            continue
        master, status, orient, x0, y0, x1, y1 = boxes[matches[0]]
        if orient != MIRRORED.get(orientation, orientation):
            fail(f"macro {short}: orientation {orient}, wanted {orientation}")
        if status not in ("FIXED", "FIRM"):
            fail(f"macro {short}: {status}")
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            fail(f"macro {short}: outside the core")
        for edge, distance in (("west", x0 - core[0]), ("east", core[2] - x1)):
            if 0 < distance < 2 * units:
                fail(f"macro {short}: {distance / units:.3f} um off the {edge} core edge, neither flush nor clear")
    halo = round(float(settings.get("macro_halo", 0)) * units)

    # plain channels between neighbouring partitions
    if "channel" in TARGETS[design["name"]]:
        limit = TARGETS[design["name"]]["channel"]
        row = sorted((box for box in boxes.values() if box[0] == "seg_port"), key=lambda box: box[3])
        if len(row) < 2:
            fail(f"channels: {len(row)} partitions placed")
        for left, right in zip(row, row[1:]):
            channel = (right[3] - left[5]) / units
            if channel > limit:
                fail(f"channels: {channel:.3f} um between partitions at x {left[3] / units:.3f} and {right[3] / units:.3f} um, over {limit} um")
        if len(row) >= 2:
            print(f"channels: {len(row) - 1} between partitions, widest {max((b[3] - a[5]) / units for a, b in zip(row, row[1:])):.3f} um")

    # Rows are cut around each macro's halo, which keeps the legalizer out.
    row_ys = sorted({row[1] for row in design["rows"]})
    row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0)
    rows = 0
    for x, y, count, _, step in design["rows"]:
        for macro, (_, _, _, mx0, my0, mx1, my1) in boxes.items():
            if x < mx1 + halo and mx0 - halo < x + count * step and y < my1 + halo and my0 - halo < y + row_height:
                rows += 1
                if rows <= 5:
                    fail(f"keep-out: row at y {y / units:.3f} within {halo / units} um of {macro}")
    if rows > 5:
        fail(f"keep-out: {rows} rows inside macro halos")

    # Global placement spreads cells by density alone and lets them overlap
    # fixed areas, so cells are judged only once they stand on rows.
    standing = [entry for name, entry in design["components"].items()
                if name not in boxes and entry[0] in sizes and not entry[0].startswith("TAPCELL")]
    row_set = set(row_ys)
    on_rows = sum(1 for entry in standing if entry[3] in row_set)
    if on_rows < len(standing):
        print(f"keep-out: {len(standing) - on_rows} of {len(standing)} cells off the rows, "
              f"so cells are not judged against the halos at this stage")
        return boxes
    cells = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if name in boxes or master.startswith("TAPCELL") or master not in sizes:
            continue
        w, h = sizes[master]
        x1, y1 = x + round(w * units), y + round(h * units)
        for macro, (_, _, _, mx0, my0, mx1, my1) in boxes.items():
            if x < mx1 + halo and mx0 - halo < x1 and y < my1 + halo and my0 - halo < y1:
                cells += 1
                if cells <= 5:
                    fail(f"keep-out: {name} within {halo / units} um of {macro}")
    if cells > 5:
        fail(f"keep-out: {cells} cells inside macro halos")
    return boxes


def check_pins(design, target):
    units = design["units"]
    x_low, y_low, x_high, y_high = design["die"]
    centre = (x_low + x_high) / 2
    for name, (layer, x, y) in design["pins"].items():
        distances = {"south": y - y_low, "north": y_high - y, "west": x - x_low, "east": x_high - x}
        side = min(distances, key=distances.get)
        if distances[side] > units:
            side = "inside"
        for pattern, wanted in target["sides"]:
            if re.search(pattern, name):
                if side != wanted:
                    fail(f"pin {name}: on the {side} side, wanted {wanted}")
                break
        else:
            fail(f"pin {name}: no side rule")
        if LAYERS.index(layer) > LAYERS.index(target["top_layer"]):
            fail(f"pin {name}: on {layer}, above {target['top_layer']}")
        if target["centred"] and re.search(target["centred"], name) and abs(x - centre) > 5 * units:
            fail(f"pin {name}: {abs(x - centre) / units:.1f} um from the north centre")


def check_layers(design, settings, target, boxes):
    top = LAYERS.index(target["top_layer"])
    low, high = settings["route_layers"]
    if LAYERS.index(high) > top or LAYERS.index(low) < 0:
        fail(f"routing layers {low} to {high} leave M1 to {target['top_layer']}")
    for layer in {wire[0] for wire in design["special"]}:
        if LAYERS.index(layer) > top:
            fail(f"power grid uses {layer}, above {target['top_layer']}")
    if target["top_layer"] == "M6":
        for name, (master, _, _, x0, y0, x1, y1) in boxes.items():
            straps = [wire for wire in design["special"] if wire[0] == "M5" and wire[1] > 0 and x0 <= wire[2] <= x1
                      and min(wire[5], y1) - max(wire[3], y0) >= 0.9 * (y1 - y0)]
            if not straps:
                fail(f"power grid: no M5 strap crosses {name}")


def check_chains(design, target):
    drivers = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"].get(instance, ("",))[0]
            if pin in ("QN", "Q", "Y", "GCLK") or (pin.startswith("scan_out") and master == "seg_port"):
                drivers[net] = (instance, pin)
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    flops = {name for name, (master, *_) in design["components"].items() if master.startswith("SDFH")}

    def clock_port(instance):
        for _ in range(32):
            net = net_of.get((instance, "CLK")) or net_of.get((instance, "A"))
            if net is None:
                return None
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            instance = drivers[net][0]
        return None

    # Repair may put buffers or inverters on a chain, which the walk passes.
    def reached(net):
        found = set()
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for instance, pin in loads.get(current, []):
                    master = design["components"].get(instance, ("",))[0]
                    if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        following.append(net_of.get((instance, "Y")))
                    else:
                        found.add((instance, pin))
                for instance, pin in design["nets"].get(current, []):
                    if instance == "PIN":
                        found.add((instance, pin))
            frontier = [item for item in following if item]
            if not frontier:
                break
        return found

    core_count, aux_count = target["chains"]
    seen = set()
    lengths = []
    for k in range(core_count + aux_count):
        net = next((n for n, c in design["nets"].items() if ("PIN", f"scan_in[{k}]") in c), None)
        if net is None:
            fail(f"chain {k}: scan_in[{k}] drives nothing")
            continue
        chain = []
        partitions = 0
        while True:
            found = reached(net)
            following = [instance for instance, pin in found if pin == "SI" and instance in flops]
            blocks = [instance for instance, pin in found if pin == f"scan_in[{k}]" and instance != "PIN"]
            if not following and len(blocks) == 1:
                partitions += 1
                net = net_of.get((blocks[0], f"scan_out[{k}]"))
                if net is None:
                    break
                continue
            if len(following) != 1:
                if following:
                    fail(f"chain {k}: forks after {chain[-1] if chain else 'scan_in'} into {len(following)} flops")
                break
            instance = following[0]
            if instance in seen:
                fail(f"chain {k}: loops at {instance}")
                break
            seen.add(instance)
            chain.append(instance)
            net = net_of.get((instance, "QN"))
            if net is None:
                break
        if net is None or ("PIN", f"scan_out[{k}]") not in reached(net):
            fail(f"chain {k}: does not reach scan_out[{k}] ({len(chain)} flops)")
        if chain and re.search(r"first_stage", chain[-1]):
            fail(f"chain {k}: ends on synchronizer first stage {chain[-1]}")
        wanted = "core_clk" if k < core_count else "aux_clk"
        wrong = [flop for flop in chain if clock_port(flop) != wanted]
        if wrong:
            fail(f"chain {k}: {len(wrong)} flops not on {wanted}, for example {wrong[0]}")
        lengths.append(len(chain))
        print(f"chain {k}: {len(chain)} flops on {wanted}" + (f", then {partitions} partitions" if partitions else ""))
    missing = flops - seen
    if missing:
        fail(f"chains: {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    core_lengths = lengths[:core_count]
    if core_lengths and max(core_lengths) > 1.1 * max(1, min(core_lengths)):
        fail(f"chains: core chains from {min(core_lengths)} to {max(core_lengths)} flops")


# ---------------------------------------------------------------------------
# main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=sorted(TARGETS))
    parser.add_argument("--stage", default="5_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file")
    arguments = parser.parse_args()

    target = TARGETS[arguments.design]
    out = os.path.join(arguments.build, arguments.design)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = glob.glob(os.path.join(platform, "lef", "*.lef"))
    lefs += glob.glob(os.path.join(arguments.build, "*", "abstract", "*.lef"))
    if not lefs:
        raise SystemExit("check_floorplan: no LEF found")
    sizes = read_lef_sizes(lefs)
    settings = read_settings(os.path.join("flow", "settings", f"{arguments.design}.tcl"))
    placed = read_def(arguments.def_file or os.path.join(out, f"{arguments.stage}.def"))
    floorplan = read_def(os.path.join(out, "2_floorplan.def"))

    check_outline(placed, settings, sizes, target, floorplan)
    boxes = check_macros(placed, settings, sizes)
    check_pins(placed, target)
    check_layers(placed, settings, target, boxes)
    check_chains(placed, target)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print(f"check_floorplan: {arguments.design} passes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, IndexError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot read the design or settings: {error!r}")
        sys.exit(2)
