import os
import sys

import klayout.db as kdb

from measure_common import fail, read_top


if len(sys.argv) != 2:
    fail("usage: layer_density.py FILE.gds (DENSITY_LAYER, DENSITY_WINDOW and DENSITY_STEP in the environment)")
gds = sys.argv[1]
if not os.path.isfile(gds):
    fail(f"no file {gds}")
layer_name = os.environ.get("DENSITY_LAYER", "TopMetal1")
window = float(os.environ.get("DENSITY_WINDOW", "800"))
step = float(os.environ.get("DENSITY_STEP", "400"))

# kit layer numbers: drawing, filler, slit
layers = {"Metal5": (67, 0, 22, 24), "TopMetal1": (126, 0, 22, 24), "TopMetal2": (134, 0, 22, 24)}
if layer_name not in layers:
    fail(f"unknown layer {layer_name}")
number, drawing, filler, slit = layers[layer_name]

layout, top = read_top(gds)


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


# The kit's density deck takes the chip from prBoundary (189/0) when there is one, else the extent.
boundary = region(189, 0)
if boundary.is_empty():
    boundary = kdb.Region(top.bbox())
    source = "layout extent"
else:
    source = "prBoundary"
material = (region(number, drawing) + region(number, filler)).merged() - region(number, slit)
if material.is_empty():
    fail(f"{gds} has no {layer_name} shape")
unit = layout.dbu
chip_area = boundary.area() * unit * unit
area = (material & boundary).area() * unit * unit
print(f"{os.path.basename(gds)} {layer_name}: chip {chip_area / 1e6:.4f} mm2 ({source}), "
      f"layer {area / 1e6:.4f} mm2, global density {100 * area / chip_area:.2f}%")
print(f"  filler shapes {region(number, filler).count()}, slit shapes {region(number, slit).count()}")

# fill estimate
# The kit's TopMetal fill macro lays 5 x 10 um boxes at 8.05 x 13.05 um steps, 3 um clear of the
# drawn layer, so at most that share of the free area is filled.
if layer_name in ("TopMetal1", "TopMetal2"):
    clearance = int(3.0 / layout.dbu)
    free = boundary - material.sized(clearance, clearance, 2)
    free_area = free.area() * layout.dbu * layout.dbu
    share = 5.0 * 10.0 / (8.05 * 13.05)
    print(f"  free for fill {free_area / 1e6:.4f} mm2, density with the kit's fill pattern at most "
          f"{100 * (area + share * free_area) / chip_area:.1f}% (estimate)")

# stepped windows, the last in each direction ending on the chip's edge
box = boundary.bbox()
size = int(window / unit)
stride = int(step / unit)


def starts(low, high):
    if high - low <= size:
        return [low]
    values = list(range(low, high - size, stride))
    return values + [high - size]


results = []
for y in starts(box.bottom, box.top):
    for x in starts(box.left, box.right):
        tile = kdb.Region(kdb.Box(x, y, min(x + size, box.right), min(y + size, box.top))) & boundary
        tile_area = tile.area()
        if tile_area > 0:
            bounds = tile.bbox()
            results.append(((material & tile).area() / tile_area, bounds.left * unit, bounds.bottom * unit,
                            bounds.right * unit, bounds.top * unit))
low = min(results)
high = max(results)
print(f"  {len(results)} windows of {window:.0f} um at {step:.0f} um steps: lowest {100 * low[0]:.2f}% "
      f"at ({low[1]:.0f}, {low[2]:.0f}) to ({low[3]:.0f}, {low[4]:.0f}), highest {100 * high[0]:.2f}% "
      f"at ({high[1]:.0f}, {high[2]:.0f}) to ({high[3]:.0f}, {high[4]:.0f})")
