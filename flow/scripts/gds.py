# ===========================================================================
# gds.py : GDS of a routed design merged with its cells' GDS
# ===========================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--merge", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--wires")
arguments = parser.parse_args()

# ---------------------------------------------------------------------------
# routed design
# ---------------------------------------------------------------------------
# The LEF files are given by absolute path, because the platform's layer
# properties name them relative to a folder that a DEF here is not in, and
# a missing LEF only drops the vias with a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ---------------------------------------------------------------------------
# wire ends
# ---------------------------------------------------------------------------
# Where the router ends a wire on a short step with an explicit zero
# extension, the DEF reader stops the metal at that point, while the
# database keeps the default extension of the point before it, a few nm
# further. What the database's wires hold beyond the DEF's metal is added.
if arguments.wires:
    with open(arguments.tech) as file:
        layer_map = {name: (int(number), int(datatype)) for name, number, datatype
                     in re.findall(r"'(M\d+) : (\d+)/(\d+)'", file.read())}
    boxes = {}
    with open(arguments.wires) as file:
        scale = 1.0 / int(file.readline().split()[1])
        for line in file:
            name, *corners = line.split()
            boxes.setdefault(name, []).append(db.DBox(*(int(value) * scale for value in corners)))
    added = 0
    for name, layer_boxes in boxes.items():
        if name not in layer_map:
            sys.exit(f"gds: error: no GDS layer for {name}")
        index = layout.layer(db.LayerInfo(*layer_map[name]))
        wanted = db.Region([box.to_itype(layout.dbu) for box in layer_boxes])
        missing = (wanted - db.Region(layout.cell(top_index).begin_shapes_rec(index))).merged()
        layout.cell(top_index).shapes(index).insert(missing)
        added += missing.count()
        if missing.count():
            print(f"gds: {name}: {missing.count()} wire ends added from the database")
    print(f"gds: {added} wire ends added")

# ---------------------------------------------------------------------------
# cells and macros
# ---------------------------------------------------------------------------
for name in arguments.merge:
    layout.read(name)
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))

errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != arguments.top:
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no GDS and stays empty")
        else:
            print(f"gds: error: {cell.name} has no GDS")
            errors += 1
    elif cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
merged.write(arguments.gds_file)
print(f"gds: wrote {arguments.gds_file} with {merged.cells()} cells")
sys.exit(1 if errors else 0)
