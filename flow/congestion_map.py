"""Congestion map of a global route: track demand of the route guides over track capacity, per gcell.

Writes a PNG (red at full use, white above it, macros outlined) and prints the vertical use in the
north and south corridors, which the soft blockages at mid-width mark.
"""

import collections
import struct
import sys
import zlib

guide_path, layout_path, image_path = sys.argv[1:4]

layers, macros, blockages = {}, [], []
with open(layout_path) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "die":
            die = list(map(int, words[1:5]))
        elif words[0] == "macro":
            macros.append(list(map(int, words[2:6])))
        elif words[0] == "layer":
            layers[words[1]] = (words[2], int(words[3]), float(words[4]))
        elif words[0] == "blockage":
            blockages.append(list(map(int, words[1:5])))

# Guides lie on the gcell grid. One that spans several gcells uses a track in each of them; one of a
# single gcell is pin access or a via and is left out.
demand = collections.Counter()
cell = None
with open(guide_path) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 5 or words[4] not in layers:
            continue
        x1, y1, x2, y2 = map(int, words[:4])
        size = min(x2 - x1, y2 - y1)
        cell = size if cell is None else min(cell, size)
        if max(x2 - x1, y2 - y1) > size:
            demand[words[4], x1, y1, x2, y2] += 1
if cell is None:
    sys.exit("congestion map: no guides on the routing layers")

columns = (die[2] - die[0] + cell - 1) // cell
rows = (die[3] - die[1] + cell - 1) // cell
use = {direction: [[0.0] * columns for _ in range(rows)] for direction in ("HORIZONTAL", "VERTICAL")}
for (layer, x1, y1, x2, y2), count in demand.items():
    direction = layers[layer][0]
    for row in range((y1 - die[1]) // cell, (y2 - die[1]) // cell):
        for column in range((x1 - die[0]) // cell, (x2 - die[0]) // cell):
            use[direction][row][column] += count


def covered(column, row, boxes):
    x, y = die[0] + column * cell + cell // 2, die[1] + row * cell + cell // 2
    return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)


# The macros block Metal1 to Metal4. Metal5 passes over them.
capacity = {direction: [[0.0] * columns for _ in range(rows)] for direction in use}
for row in range(rows):
    for column in range(columns):
        under_macro = covered(column, row, macros)
        for layer, (direction, pitch, adjustment) in layers.items():
            if under_macro and layer != "Metal5":
                continue
            capacity[direction][row][column] += cell / pitch * (1.0 - adjustment)

ratio = [[max(use[d][row][column] / capacity[d][row][column] if capacity[d][row][column] else
              (9.9 if use[d][row][column] else 0.0) for d in use) for column in range(columns)] for row in range(rows)]


def colour(value):
    if value > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 120, 200)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


scale = 3
width, height = columns * scale, rows * scale
pixels = [[(0, 0, 0)] * width for _ in range(height)]
for row in range(rows):
    for column in range(columns):
        shade = colour(ratio[row][column])
        for dy in range(scale):
            for dx in range(scale):
                pixels[height - 1 - (row * scale + dy)][column * scale + dx] = shade
for box in macros:
    left, right = (box[0] - die[0]) * scale // cell, min(width - 1, (box[2] - die[0]) * scale // cell)
    bottom, top = (box[1] - die[1]) * scale // cell, min(height - 1, (box[3] - die[1]) * scale // cell)
    for x in range(left, right + 1):
        pixels[height - 1 - bottom][x] = pixels[height - 1 - top][x] = (160, 160, 160)
    for y in range(bottom, top + 1):
        pixels[height - 1 - y][left] = pixels[height - 1 - y][right] = (160, 160, 160)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

print(f"gcell_um {cell / 1000:g}")
print(f"gcells_over_capacity {sum(value > 1.0 for line in ratio for value in line)}")
for name, box in zip(("south_corridor", "north_corridor"), sorted(blockages, key=lambda box: box[1])):
    cells = [(row, column) for row in range(rows) for column in range(columns) if covered(column, row, [box])]
    used = sum(use["VERTICAL"][row][column] for row, column in cells)
    available = sum(capacity["VERTICAL"][row][column] for row, column in cells)
    peak = max(use["VERTICAL"][row][column] / capacity["VERTICAL"][row][column] for row, column in cells if capacity["VERTICAL"][row][column])
    print(f"{name} vertical_use_pct {100 * used / available:.1f} peak_gcell_pct {100 * peak:.1f}")
