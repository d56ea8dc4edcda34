import concurrent.futures
import os
import re
import sys

import klayout.db as kdb

from measure_common import fail, kit_deck, run_deck, write_clip


if len(sys.argv) < 4:
    fail("usage: joint_gap_drc.py FINAL.def RUN_FOLDER GAP_UM [GAP_UM ...]")
def_path, run_folder = sys.argv[1:3]
try:
    gaps = [float(text) for text in sys.argv[3:]]
except ValueError:
    fail(f"gap is not a number in {sys.argv[3:]}")
if any(gap < 0 for gap in gaps):
    fail("a gap must not be negative")
if not os.path.isfile(def_path):
    fail(f"no file {def_path}")
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
deck = kit_deck()
os.makedirs(run_folder, exist_ok=True)
margin = float(os.environ.get("JOINT_MARGIN", "10"))
border = float(os.environ.get("JOINT_BORDER", "10"))
reach = float(os.environ.get("JOINT_REACH", "5"))
workers = int(os.environ.get("JOINT_WORKERS", "3"))

# kit SRAMs in the DEF
with open(def_path) as stream:
    text = stream.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"{def_path} gives no UNITS DISTANCE MICRONS")
def_unit = 1.0 / int(units.group(1))
component = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", re.M)
macros = [(name, master, int(x) * def_unit, int(y) * def_unit, orient)
          for name, master, x, y, orient in component.findall(text)]
if not macros:
    fail(f"{def_path} places no kit SRAM")

sizes = {}
for master in {m[1] for m in macros}:
    lef = os.path.join(kit, "libs.ref/sg13g2_sram/lef", f"{master}.lef")
    gds = os.path.join(kit, "libs.ref/sg13g2_sram/gds", f"{master}.gds")
    if not (os.path.isfile(lef) and os.path.isfile(gds)):
        fail(f"no kit LEF or GDS for {master}")
    with open(lef) as stream:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
    if not size:
        fail(f"no SIZE in {lef}")
    sizes[master] = (float(size.group(1)), float(size.group(2)))

rotations = {"N": kdb.Trans.R0, "S": kdb.Trans.R180, "W": kdb.Trans.R90, "E": kdb.Trans.R270,
             "FN": kdb.Trans.M90, "FS": kdb.Trans.M0, "FW": kdb.Trans.M45, "FE": kdb.Trans.M135}


def footprint(master, orient):
    if orient not in rotations:
        fail(f"unknown orientation {orient}")
    width, height = sizes[master]
    return kdb.DTrans(rotations[orient], 0, 0) * kdb.DBox(0, 0, width, height)


# Neighbours are macros in one row with the same orientation, the right one starting no more
# than JOINT_REACH past the left one's footprint. The test layouts keep their masters and
# orientations and set the gap afresh.
pairs = []
for left in macros:
    left_box = footprint(left[1], left[4]).moved(kdb.DVector(left[2], left[3]) - footprint(left[1], left[4]).p1)
    for right in macros:
        if right is left or right[3] != left[3] or right[4] != left[4]:
            continue
        if left_box.right - 1e-6 <= right[2] <= left_box.right + reach:
            pairs.append((left, right))
if not pairs:
    fail(f"no two kit SRAMs in {def_path} sit side by side within {reach} um")
pairs.sort(key=lambda p: (-p[0][3], p[0][2]))

def master_cell(layout, master):
    # Each master is copied from its own kit layout, so that subcells of the same name in two
    # masters cannot be merged.
    cell = layout.cell(master)
    if cell is None:
        source = kdb.Layout()
        source.read(os.path.join(kit, "libs.ref/sg13g2_sram/gds", f"{master}.gds"))
        tops = [cell for cell in source.top_cells() if cell.name == master]
        if len(tops) != 1:
            fail(f"kit GDS of {master} has no top cell of that name")
        cell = layout.create_cell(master)
        cell.copy_tree(tops[0])
    return cell.cell_index()


def place(layout, top, master, orient, x):
    box = footprint(master, orient)
    shift = kdb.DVector(x, 0) - box.p1
    trans = kdb.DTrans(rotations[orient], shift.x, shift.y)
    top.insert(kdb.DCellInstArray(master_cell(layout, master), trans))


# test layouts
# Every joint is run three times on the same clip: both macros, the left one alone and the
# right one alone. A marker of the pair run that either lone run also reports is the macro's
# own (pin off-grid, clip slivers) and is not charged to the joint.
jobs = []
cases = []
for gap in gaps:
    for left, right in pairs:
        name = f"{left[0].split('.')[-2].removeprefix('u_mem_')}_{right[0].split('.')[-2].removeprefix('u_mem_')}_g{gap:.2f}"
        layouts = {}
        for part in ("pair", "left", "right"):
            layout = kdb.Layout()
            layout.dbu = 0.001
            top = layout.create_cell(f"{name}_{part}")
            width = footprint(left[1], left[4]).width()
            if part != "right":
                place(layout, top, left[1], left[4], 0)
            if part != "left":
                place(layout, top, right[1], right[4], width + gap)
            layouts[part] = (layout, top)
        unit = layouts["pair"][0].dbu
        chip = layouts["pair"][1].bbox()
        joint = int(round((width + gap / 2) / unit))
        window = kdb.Box(joint - int(margin / unit), chip.bottom, joint + int(margin / unit), chip.top)
        clip_box = window.enlarged(int(border / unit), 0) & chip
        layouts["pair"][0].write(os.path.join(run_folder, f"{name}.gds"))
        for part, (layout, top) in layouts.items():
            label = f"{name}_{part}"
            jobs.append((label, write_clip(layout, top, clip_box, run_folder, label), layout.dbu))
        cases.append((gap, left, right, name, window))

results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
    runs = {job[0]: pool.submit(run_deck, deck, run_folder, *job) for job in jobs}
    for label, run in runs.items():
        markers, error = run.result()
        if error:
            fail(f"{label}: {error}")
        results[label] = markers

# joint markers
for left, right in pairs:
    print(f"{left[0]} {left[1]} {left[4]} | {right[0]} {right[1]} {right[4]}")
dirty = 0
print(f"{'pair':<12} {'gap um':>6} {'joint':>6} {'own':>5}  rules at the joint")
for gap, left, right, name, window in cases:
    own = {}
    for marker in results[f"{name}_left"] + results[f"{name}_right"]:
        own[marker] = own.get(marker, 0) + 1
    joint = {}
    outside = 0
    own_count = 0
    for rule, box in results[f"{name}_pair"]:
        if own.get((rule, box), 0):
            own[(rule, box)] -= 1
            own_count += 1
        elif window.contains(box.p1) and window.contains(box.p2):
            joint[rule] = joint.get(rule, 0) + 1
        else:
            outside += 1
    count = sum(joint.values())
    dirty += count + outside
    pair = name.split("_g")[0]
    rules = ", ".join(f"{rule} {number}" for rule, number in sorted(joint.items())) or "none"
    if outside:
        rules += f"; {outside} new markers outside the window"
    print(f"{pair:<12} {gap:>6.2f} {count:>6} {own_count:>5}  {rules}")
if dirty:
    fail(f"{dirty} markers at the joints")
print(f"joints {len(cases)} clean")
