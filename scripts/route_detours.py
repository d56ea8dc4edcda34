import os

import odb

from measure_common import fail, read_block


database = os.environ.get("DETOUR_ODB", "")
output = os.environ.get("DETOUR_OUT", "")
if not database or not output:
    fail("DETOUR_ODB and DETOUR_OUT must be set")
if not os.path.isfile(database):
    fail(f"no database {database}")

db, block = read_block(database)
unit = block.getDbUnitsPerMicron()

# routed wires against the pins' box
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
walker = odb.dbWirePathItr()
rows = []
unrouted = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if len(points) < 2:
        continue
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        continue
    wx0 = wy0 = float("inf")
    wx1 = wy1 = float("-inf")
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            rect = shape.shape
            wx0 = min(wx0, rect.xMin())
            wy0 = min(wy0, rect.yMin())
            wx1 = max(wx1, rect.xMax())
            wy1 = max(wy1, rect.yMax())
    if wx0 == float("inf"):
        unrouted += 1
        continue
    x0 = min(p[0] for p in points)
    x1 = max(p[0] for p in points)
    y0 = min(p[1] for p in points)
    y1 = max(p[1] for p in points)
    beyond = max(x0 - wx0, wx1 - x1, y0 - wy0, wy1 - y1, 0) / unit
    half_perimeter = (x1 - x0 + y1 - y0) / unit
    rows.append((net.getName(), net.getSigType(), len(points), wire.getLength() / unit, half_perimeter, beyond,
                 x0 / unit, y0 / unit, x1 / unit, y1 / unit, wx0 / unit, wy0 / unit, wx1 / unit, wy1 / unit))

if not rows:
    fail(f"{database} has no routed signal net")

with open(output, "w") as stream:
    for row in sorted(rows, key=lambda r: -r[5]):
        stream.write(f"{row[0]} {row[1]} {row[2]} " + " ".join(f"{v:.3f}" for v in row[3:]) + "\n")

# counts
for kind in ("SIGNAL", "CLOCK", None):
    chosen = [r for r in rows if kind is None or r[1] == kind]
    label = kind.lower() if kind else "all"
    over200 = sum(1 for r in chosen if r[5] > 200)
    over500 = sum(1 for r in chosen if r[5] > 500)
    excess200 = sum(1 for r in chosen if r[3] - r[4] > 200)
    print(f"{os.path.basename(database)} {label} nets {len(chosen)} beyond_box>200 {over200} >500 {over500}"
          f" excess_over_hpwl>200 {excess200} wire_m {sum(r[3] for r in chosen) / 1e6:.3f}")
print(f"unrouted nets with two or more pins: {unrouted}")
for row in sorted(rows, key=lambda r: -r[5])[:15]:
    print(f"  {row[0]} {row[1]} pins {row[2]} beyond {row[5]:.1f} um, wire {row[3]:.1f} um, hpwl {row[4]:.1f} um")
