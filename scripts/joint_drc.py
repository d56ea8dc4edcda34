import os
import sys

import klayout.db as kdb

from measure_common import fail, kit_deck, read_top, run_deck, write_clip


if len(sys.argv) != 3:
    fail("usage: joint_drc.py FILE.gds RUN_FOLDER")
gds, run_folder = sys.argv[1:]
if not os.path.isfile(gds):
    fail(f"no file {gds}")
deck = kit_deck()
os.makedirs(run_folder, exist_ok=True)
margin = float(os.environ.get("JOINT_MARGIN", "10"))
border = float(os.environ.get("JOINT_BORDER", "10"))

layout, top = read_top(gds)
unit = layout.dbu

# abutting macro pairs
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        macros.append((instance.bbox(), name))
if not macros:
    fail(f"{gds} places no kit SRAM")
joints = []
for left_box, left_name in macros:
    for right_box, right_name in macros:
        if left_box.right == right_box.left and left_box.bottom == right_box.bottom and left_box.top == right_box.top:
            joints.append((left_box, right_box, left_name, right_name))
if not joints:
    fail("no two macros abut")
joints.sort(key=lambda j: (-j[0].bottom, j[0].right))

# A macro edge that faces a gap is checked the same way, so that markers of the macro's own
# layout can be told from those of a joint.
controls = []
for box, name in macros:
    neighbours = [other for other, _ in macros if other.bottom == box.bottom and other.left >= box.right]
    if neighbours:
        nearest = min(neighbours, key=lambda other: other.left)
        if nearest.left - box.right >= int(50 / layout.dbu):
            controls.append((box, None, name, "gap"))
controls.sort(key=lambda j: (-j[0].bottom, j[0].right))

# The kit's rules are run on a clip wider than the joint's window by a border, and only markers
# wholly inside the window are counted, because clipping cuts shapes into slivers at its edge.
window_half = int(margin / unit)
extra = int(border / unit)
chip = top.bbox()
total = 0
for number, (left_box, right_box, left_name, right_name) in enumerate(joints + controls):
    x = left_box.right
    window = kdb.Box(x - window_half, max(chip.bottom, left_box.bottom - window_half),
                     x + window_half, min(chip.top, left_box.top + window_half))
    clip_box = window.enlarged(extra, extra) & chip
    label = f"{'joint' if right_box else 'control'}{number}_{x * unit:.2f}_{left_box.bottom * unit:.2f}"
    clip_gds = write_clip(layout, top, clip_box, run_folder, label)
    markers, error = run_deck(deck, run_folder, label, clip_gds, unit)
    if error:
        fail(f"{label}: {error}")

    # markers inside the window
    inside = {}
    clipped = {}
    between = {}
    core_of_clip = clip_box.enlarged(-int(1.0 / unit), -int(1.0 / unit))
    for rule, shape_box in markers:
        if window.contains(shape_box.p1) and window.contains(shape_box.p2):
            inside[rule] = inside.get(rule, 0) + 1
        elif core_of_clip.contains(shape_box.p1) and core_of_clip.contains(shape_box.p2):
            between[rule] = between.get(rule, 0) + 1
        else:
            clipped[rule] = clipped.get(rule, 0) + 1
    count = sum(inside.values())
    if right_box is not None:
        total += count
    print(f"{left_name} | {right_name or 'gap'} at x {x * unit:.2f}, y {left_box.bottom * unit:.2f} to {left_box.top * unit:.2f}: "
          f"{count} markers in the {2 * margin:.0f} um window"
          + (" (" + ", ".join(f"{r} {n}" for r, n in sorted(inside.items())) + ")" if inside else "")
          + f", {sum(between.values())} between the window and the clip's edge"
          + (" (" + ", ".join(f"{r} {n}" for r, n in sorted(between.items())) + ")" if between else "")
          + f", {sum(clipped.values())} within 1 um of the clip's edge")
print(f"joints {len(joints)}, markers in their windows {total}; control edges {len(controls)}")
