import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The odb readers run under openroad -python and the KLayout ones under $PYTHON_EXE, and neither
# interpreter has the other's module, so each is imported only where it is used.

script = os.path.splitext(os.path.basename(sys.argv[0]))[0]


def fail(message):
    print(f"{script}: {message}", file=sys.stderr)
    sys.exit(1)


# odb
def read_block(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None:
        fail(f"{database} holds no block")
    return db, db.getChip().getBlock()


# klayout
def read_top(gds):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    return layout, tops[0]


def kit_deck():
    deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(deck):
        fail(f"no kit DRC runner {deck}")
    return deck


def marker_box(values, unit):
    import klayout.db as kdb

    points = []
    for value in values:
        if ":" not in value:
            continue
        body = value.split(":", 1)[1]
        for pair in body.replace("(", ";").replace(")", ";").replace("|", ";").replace("/", ";").split(";"):
            if "," in pair:
                a, b = pair.split(",", 1)
                points.append((float(a), float(b)))
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return kdb.Box(int(round(min(xs) / unit)), int(round(min(ys) / unit)), int(round(max(xs) / unit)), int(round(max(ys) / unit)))


def write_clip(layout, top, clip_box, run_folder, label):
    import klayout.db as kdb

    clip_index = layout.clip(top.cell_index(), clip_box)
    layout.cell(clip_index).name = label
    options = kdb.SaveLayoutOptions()
    options.add_cell(clip_index)
    clip_gds = os.path.join(run_folder, f"{label}.gds")
    layout.write(clip_gds, options)
    return clip_gds


def run_deck(deck, run_folder, label, clip_gds, unit):
    folder = os.path.join(run_folder, label)
    command = [sys.executable, deck, f"--path={clip_gds}", f"--topcell={label}", f"--run_dir={folder}",
               "--disable_extra_rules", "--no_density", "--run_mode=flat", "--mp=1"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(run_folder, f"{label}.log"), "w") as stream:
        stream.write(result.stdout)
    databases = [os.path.join(folder, f) for f in os.listdir(folder) if f.endswith(".lyrdb")] if os.path.isdir(folder) else []
    if not databases:
        return None, f"the kit's DRC wrote no marker database (exit {result.returncode}), see {label}.log"

    # markers by rule
    markers = []
    for database in databases:
        root = ElementTree.parse(database).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            box = marker_box(values, unit)
            if box is None:
                return None, f"unparsed marker {values[:1]} for rule {rule}"
            markers.append((rule, box))
    return markers, None
