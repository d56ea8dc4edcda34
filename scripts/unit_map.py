"""Placement picture by unit: registers of each lane and spine unit as coloured dots, macros grey.

Run as: openroad -no_init -exit -python scripts/unit_map.py DATABASE.odb OUT.png
Only named cells (registers and wrappers) are drawn, since synthesis leaves the logic unnamed.
"""

import re
import struct
import sys
import zlib

import odb

COLOURS = {
    "lane0": (230, 25, 75), "lane1": (245, 130, 48), "lane2": (60, 180, 75), "lane3": (0, 130, 200),
    "u_sequencer": (145, 30, 180), "u_result": (240, 50, 230), "u_ranker": (128, 0, 0),
    "u_pivot": (0, 0, 128), "u_lanes": (170, 110, 40), "u_output": (128, 128, 0),
    "u_loader": (70, 240, 240), "memory ports": (128, 128, 128), "control": (0, 0, 0),
}
WIDTH, HEIGHT = 1200, 760


def unit(name):
    match = re.match(r"u_core\.u_lanes\.g_lane\\?\[(\d)", name)
    if match:
        return "lane" + match.group(1)
    for key in ("u_sequencer", "u_result", "u_ranker", "u_pivot", "u_output", "u_loader", "u_lanes"):
        if name.startswith("u_core." + key):
            return key
    if re.match(r"u_core\.(g_fac|g_wide|u_port|u_mem)", name):
        return "memory ports"
    if re.match(r"u_(regs|command|status|rst)", name):
        return "control"
    return None


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale_x = (WIDTH - 1) / die.dx()
scale_y = (HEIGHT - 1) / die.dy()
image = [[(255, 255, 255)] * WIDTH for _ in range(HEIGHT)]

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        for y in range(int(box.yMin() * scale_y), int(box.yMax() * scale_y) + 1):
            for x in range(int(box.xMin() * scale_x), int(box.xMax() * scale_x) + 1):
                image[HEIGHT - 1 - y][x] = (215, 215, 215)
for inst in block.getInsts():
    group = unit(inst.getName())
    if group is None or inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x = int((box.xMin() + box.xMax()) / 2 * scale_x)
    y = HEIGHT - 1 - int((box.yMin() + box.yMax()) / 2 * scale_y)
    for dx in (0, 1):
        for dy in (0, 1):
            if 0 <= x + dx < WIDTH and 0 <= y + dy < HEIGHT:
                image[y + dy][x + dx] = COLOURS[group]


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
with open(sys.argv[2], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
print("legend", {key: "#%02x%02x%02x" % colour for key, colour in COLOURS.items()})
