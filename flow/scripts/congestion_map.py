# ===========================================================================
# congestion_map.py : routing use per gcell from the route guides
# ===========================================================================
import struct
import sys
import zlib
from collections import defaultdict

guide_file, image, table = sys.argv[1], sys.argv[2], sys.argv[3]
adjustment = float(sys.argv[4]) if len(sys.argv) > 4 else 0.25
bands = [band.split(":") for band in sys.argv[5:]]

# Track pitches and directions of the kit's routing layers, in nm.
pitches = {"M2": 39, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
horizontal = {"M2", "M4", "M6"}

# ---------------------------------------------------------------------------
# guides
# ---------------------------------------------------------------------------
# Every guide box is taken as one track through each gcell that it covers,
# so the figure is a demand estimate, close to the router's own count for
# long wires and pessimistic at pins.
boxes = []
with open(guide_file) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 5 and fields[4] in pitches:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            boxes.append((x0, y0, x1, y1, fields[4]))
gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in boxes)
xmax = max(box[2] for box in boxes)
ymax = max(box[3] for box in boxes)
columns, rows = (xmax + gcell - 1) // gcell, (ymax + gcell - 1) // gcell

demand = {layer: defaultdict(int) for layer in pitches}
for x0, y0, x1, y1, layer in boxes:
    for column in range(x0 // gcell, (x1 - 1) // gcell + 1):
        for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
            demand[layer][column, row] += 1

# ---------------------------------------------------------------------------
# use per gcell
# ---------------------------------------------------------------------------
used = [layer for layer in pitches if demand[layer]]
capacity = {layer: gcell / pitches[layer] * (1 - adjustment) for layer in used}
use = [[0.0] * columns for _ in range(rows)]
for row in range(rows):
    for column in range(columns):
        for direction in (horizontal, set(pitches) - horizontal):
            layers = [layer for layer in used if layer in direction]
            have = sum(capacity[layer] for layer in layers)
            need = sum(demand[layer][column, row] for layer in layers)
            if have:
                use[row][column] = max(use[row][column], need / have)

with open(table, "w") as file:
    file.write(f"gcell_um {gcell / 1000:.3f} columns {columns} rows {rows} adjustment {adjustment}\n")
    for layer in used:
        values = sorted(demand[layer][column, row] / capacity[layer] for column in range(columns) for row in range(rows))
        over = sum(1 for value in values if value > 1.0)
        file.write(f"{layer:3s} mean {sum(values) / len(values):5.2f}  p99 {values[int(0.99 * len(values))]:5.2f}"
                   f"  max {values[-1]:5.2f}  gcells_over_capacity {over}\n")
    for name, low, high in bands:
        low, high = int(float(low) * 1000) // gcell, int(float(high) * 1000) // gcell
        for layer in used:
            values = [demand[layer][column, row] / capacity[layer]
                      for row in range(low, high + 1) for column in range(columns)]
            file.write(f"band {name} {layer:3s} mean {sum(values) / len(values):5.2f}  max {max(values):5.2f}\n")
    for row in range(rows - 1, -1, -1):
        file.write("".join(" .:-=+*#%@"[min(9, int(value * 9))] for value in use[row]) + "\n")

# ---------------------------------------------------------------------------
# image
# ---------------------------------------------------------------------------
# White is empty, yellow half full, red full, black over capacity.
def colour(value):
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


scale = max(1, 900 // max(columns, rows))
lines = []
for row in range(rows - 1, -1, -1):
    pixels = b"".join(bytes(colour(value)) * scale for value in use[row])
    lines.extend([b"\x00" + pixels] * scale)
width, height = columns * scale, rows * scale


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(image, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    file.write(chunk(b"IEND", b""))
