import collections
import os

import odb

from measure_common import fail, read_block


database = os.environ.get("GAP_ODB", "")
if not database:
    fail("GAP_ODB must be set")
if not os.path.isfile(database):
    fail(f"no database {database}")
if "MACRO_HALO" not in os.environ:
    fail("MACRO_HALO must be set (um)")
halo_um = float(os.environ["MACRO_HALO"])
adjustment = {}
words = os.environ.get("ROUTING_ADJUSTMENT", "").split()
for layer, value in zip(words[::2], words[1::2]):
    adjustment[layer] = float(value)

db, block = read_block(database)
tech = db.getTech()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / unit


# edge-row gaps
macros = [inst for inst in block.getInsts() if inst.isBlock()]
if not macros:
    fail(f"{database} has no macro")
gaps = []
for side in ("north", "south"):
    if side == "north":
        row = [m for m in macros if m.getBBox().yMax() >= core.yMax() - unit]
    else:
        row = [m for m in macros if m.getBBox().yMin() <= core.yMin() + unit]
    row.sort(key=lambda m: m.getBBox().xMin())
    for left, right in zip(row, row[1:]):
        x0 = left.getBBox().xMax()
        x1 = right.getBBox().xMin()
        if x1 - x0 < 50 * unit:
            continue
        y0 = min(left.getBBox().yMin(), right.getBBox().yMin())
        y1 = max(left.getBBox().yMax(), right.getBBox().yMax())
        if side == "north":
            region = odb.Rect(x0, y0, x1, die.yMax())
            inner = y0
        else:
            region = odb.Rect(x0, die.yMin(), x1, y1)
            inner = y1
        halo = int(halo_um * unit)
        gaps.append((side, left.getName(), right.getName(), region, inner, halo))
if not gaps:
    fail("no gap of 50 um or more between the macros of an edge row")


def unit_of(name):
    if "." in name:
        return ".".join(name.split(".")[:2]) if name.startswith("u_core.") else name.split(".")[0]
    return name.rstrip("0123456789_") + " (flow)"


vertical = [layer for layer in tech.getLayers()
            if layer.getType() == "ROUTING" and layer.getDirection() == "VERTICAL"
            and layer.getRoutingLevel() <= 5]
if not any(net.getWire() is not None for net in block.getNets() if not net.isSpecial()):
    fail(f"{database} has no routed wire")
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
walker = odb.dbWirePathItr()

for side, left, right, region, inner, halo in gaps:
    x0, x1 = region.xMin(), region.xMax()
    width = um(x1 - x0) - 2 * um(halo)
    middle = (max(region.yMin(), core.yMin()) + min(region.yMax(), core.yMax())) // 2
    print(f"{side} gap between {left} and {right}: x {um(x0):.2f} to {um(x1):.2f} um, "
          f"{um(x1 - x0):.2f} um wide, {width:.2f} um between {um(halo):.1f} um halos")

    # tracks
    total = 0
    usable = 0.0
    for layer in vertical:
        tracks = int(width / um(layer.getPitch()))
        total += tracks
        usable += tracks * (1 - adjustment.get(layer.getName(), 0.0))
        print(f"  {layer.getName()} tracks {tracks}, after adjustment {tracks * (1 - adjustment.get(layer.getName(), 0.0)):.0f}")
    print(f"  vertical tracks {total}, usable {usable:.0f}")

    # nets
    in_gap = set()
    through = set()
    used = collections.Counter()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                rect = shape.shape
                if rect.xMax() <= x0 or rect.xMin() >= x1:
                    continue
                if rect.yMax() <= region.yMin() or rect.yMin() >= region.yMax():
                    continue
                in_gap.add(net.getName())
                if rect.yMin() < inner < rect.yMax() and not rect.isVia():
                    through.add(net.getName())
                if rect.yMin() < middle < rect.yMax() and not rect.isVia():
                    used[shape.layer.getName()] += 1

    # A port buffer placed in the gap takes the pin net's crossing onto its other net, so each pin
    # is followed through one buffer.
    pins = {}
    for bterm in block.getBTerms():
        box = bterm.getBBox()
        if not (x0 <= box.xMin() and box.xMax() <= x1 and region.yMin() <= box.yMin() and box.yMax() <= region.yMax()):
            continue
        net = bterm.getNet()
        names = {net.getName()}
        iterms = list(net.getITerms())
        if len(iterms) == 1 and iterms[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            for other in iterms[0].getInst().getITerms():
                if other.getNet() is not None and other.getSigType() == "SIGNAL" and other.getNet() is not net:
                    names.add(other.getNet().getName())
        pins[bterm.getName()] = names
    port_nets = set().union(*pins.values()) if pins else set()
    crossing_pins = sum(1 for names in pins.values() if names & through)
    print(f"  nets with wires in the gap {len(in_gap)}, crossing the row's inner edge {len(through)}")
    print(f"  pins in the gap {len(pins)}, whose net or port buffer's net crosses {crossing_pins}, "
          f"other nets crossing {len(through - port_nets)}")
    print(f"  crossing nets against usable tracks {len(through)} of {usable:.0f}, against all vertical tracks {len(through)} of {total}")
    print("  wire shapes across the gap's mid-height by layer: "
          + ", ".join(f"{name} {count}" for name, count in sorted(used.items())))
    print(f"  vertical tracks taken at mid-height {sum(used[layer.getName()] for layer in vertical)} of {total}")
    ends = collections.Counter()
    for name in sorted(through - port_nets):
        units = set()
        for iterm in block.findNet(name).getITerms():
            units.add(unit_of(iterm.getInst().getName()))
        ends[" / ".join(sorted(units))] += 1
    for key, count in sorted(ends.items(), key=lambda item: (-item[1], item[0]))[:15]:
        print(f"    crossing, no pin in the gap, between {key}: {count}")

    # supply shapes
    supply = collections.Counter()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.xMax() <= x0 or box.xMin() >= x1 or box.yMax() <= region.yMin() or box.yMin() >= region.yMax():
                    continue
                if box.isVia():
                    supply["via " + (box.getTechVia() or box.getBlockVia()).getName()] += 1
                else:
                    supply[box.getTechLayer().getName()] += 1
    print("  supply shapes in the gap: " + (", ".join(f"{k} {v}" for k, v in sorted(supply.items())) or "none"))

    # cells
    cells = collections.Counter()
    kinds = collections.Counter()
    listed = []
    for inst in block.getInsts():
        if inst.isBlock():
            continue
        box = inst.getBBox()
        if box.xMax() <= x0 or box.xMin() >= x1 or box.yMax() <= region.yMin() or box.yMin() >= region.yMax():
            continue
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
            kinds["filler or tap"] += 1
            continue
        name = inst.getName()
        cells[unit_of(name)] += 1
        kinds[master.getName()] += 1
        listed.append((um(box.xMin()), um(box.yMin()), name, master.getName()))
    print(f"  cells in the gap {sum(cells.values())} (fillers and taps {kinds['filler or tap']})")
    for name, count in cells.most_common():
        print(f"    {name} {count}")
    for master, count in kinds.most_common(12):
        if master != "filler or tap":
            print(f"    master {master} {count}")
    between = [c for c in listed if um(x0 + halo) <= c[0] <= um(x1 - halo)]
    print(f"  cells between the halos {len(between)}")
    for x, y, name, master in sorted(listed, key=lambda c: c[1] if side == "north" else -c[1])[:10]:
        print(f"    at {x:.2f}, {y:.2f} {name} {master}")
