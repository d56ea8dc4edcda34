"""Holds a placed database and the flow's settings to the floorplan and scan targets.

Run as: openroad -no_init -exit -python scripts/check_floorplan.py build/camrose_jd/6_place.odb
"""

import re
import sys
from pathlib import Path

import odb

# targets
UTILIZATION_PCT = 52.0
ASPECT = 1.6
CHANNEL_NORTH_UM = 160.0
CHANNEL_SOUTH_UM = 110.0
CORRIDOR_UM = 300.0
SCAN_CHAINS = 8
JD_CHAINS = range(0, 7)
CTL_CHAINS = [7]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
MASTERS = {"RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"}
ROWS = {
    "cor0": ("A", "R0"), "cor1": ("A", "R0"), "rsp0": ("A", "R0"),
    "sol0": ("B", "MX"), "sol1": ("B", "MX"),
    "fac0": ("C", "R0"), "fac1": ("C", "R0"),
    "fac2": ("D", "MX"), "fac3": ("D", "MX"),
    "cb0": ("E", "MX"), "cb1": ("E", "MX"), "rsp1": ("E", "MX"),
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


if len(sys.argv) < 2 or not Path(sys.argv[1]).is_file():
    sys.exit(f"floorplan check: no database at {sys.argv[1:2]}")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"floorplan check: {sys.argv[1]} holds no design")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
flow = settings(sys.argv[2] if len(sys.argv) > 2 else "flow/settings.mk")


def um(value):
    return value / micron


core, die = block.getCoreArea(), block.getDieArea()

# flow settings
check(float(flow.get("CORE_UTILIZATION", 0)) == UTILIZATION_PCT, f"settings: CORE_UTILIZATION is {flow.get('CORE_UTILIZATION')}, not {UTILIZATION_PCT:g}")
check(float(flow.get("CORE_ASPECT", 0)) == ASPECT, f"settings: CORE_ASPECT is {flow.get('CORE_ASPECT')}, not {ASPECT:g}")
check(float(flow.get("CHANNEL_NORTH", 0)) == CHANNEL_NORTH_UM, "settings: CHANNEL_NORTH differs from the plan")
check(float(flow.get("CHANNEL_SOUTH", 0)) == CHANNEL_SOUTH_UM, "settings: CHANNEL_SOUTH differs from the plan")
check(float(flow.get("CORRIDOR_WIDTH", 0)) == CORRIDOR_UM, "settings: CORRIDOR_WIDTH differs from the plan")
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    check(flow.get(name) in SIGNAL_LAYERS, f"settings: {name} is {flow.get(name)}, outside Metal1 to Metal5")
for name in re.findall(r"(\w+) [\d.]+", flow.get("ROUTING_ADJUSTMENT", "")):
    check(name in SIGNAL_LAYERS, f"settings: routing adjustment on {name}")

# outline and utilization
width, height = um(core.dx()), um(core.dy())
check(abs(width / height - ASPECT) <= 0.05, f"outline: core aspect {width / height:.3f}, not {ASPECT:g}")
cell_area = macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif master.getType() != "CORE_SPACER":
        cell_area += area
placed_pct = 100.0 * (cell_area + macro_area) / (width * height)
record = Path(sys.argv[1]).parent / "reports" / "floorplan.txt"
if check(record.exists(), f"utilization: {record} is missing"):
    sized = float(re.search(r"cell_area_um2 (\S+)", record.read_text()).group(1))
    start_pct = 100.0 * (sized + macro_area) / (width * height)
    check(abs(start_pct - UTILIZATION_PCT) <= 1.0, f"utilization: the outline holds the synthesized cells at {start_pct:.1f}%, not {UTILIZATION_PCT:g}%")
    print(f"utilization: {start_pct:.1f}% at sizing, {placed_pct:.1f}% placed")
check(placed_pct <= UTILIZATION_PCT + 12, f"utilization: {placed_pct:.1f}% placed leaves too little room for the tree and repairs")

# macros
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() in MASTERS:
        keys = [key for key in ROWS if key in inst.getName().lower()]
        if check(len(keys) == 1, f"macros: {inst.getName()} matches {keys or 'no name'} of the plan"):
            macros[keys[0]] = inst
check(len(macros) == len(ROWS), f"macros: {len(macros)} of {len(ROWS)} found")
grid = database.getTech().getManufacturingGrid()
macro_height = um(next(iter(macros.values())).getMaster().getHeight()) if macros else 0.0
top, bottom = um(core.yMax()), um(core.yMin())
row_bottom = {"A": top - macro_height}
row_bottom["B"] = row_bottom["A"] - CHANNEL_NORTH_UM - macro_height
row_bottom["C"] = row_bottom["B"] - macro_height
row_bottom["E"] = bottom
row_bottom["D"] = bottom + macro_height + CHANNEL_SOUTH_UM
for key, inst in macros.items():
    row, orient = ROWS[key]
    box = inst.getBBox()
    check(inst.getOrient() == orient, f"macros: {inst.getName()} is {inst.getOrient()}, row {row} wants {orient}")
    check(abs(um(box.yMin()) - row_bottom[row]) < 1.0, f"macros: {inst.getName()} at y {um(box.yMin()):.2f}, row {row} is at {row_bottom[row]:.2f}")
    check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"macros: {inst.getName()} is off the manufacturing grid")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          f"macros: {inst.getName()} leaves the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macros: {inst.getName()} is not fixed")
for first in macros.values():
    for second in macros.values():
        a, b = first.getBBox(), second.getBBox()
        if first.getName() < second.getName():
            check(not (a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()),
                  f"macros: {first.getName()} overlaps {second.getName()}")

# corridors, gaps and edges
middle = (um(core.xMin()) + um(core.xMax())) / 2
corridor = (middle - CORRIDOR_UM / 2, middle + CORRIDOR_UM / 2)
for key, inst in macros.items():
    box = inst.getBBox()
    if ROWS[key][0] in "BCD":
        check(um(box.xMax()) <= corridor[0] + 0.5 or um(box.xMin()) >= corridor[1] - 0.5, f"corridors: {inst.getName()} enters the corridor at mid-width")


def gap(row):
    """The free span of an outer row nearest to mid-width."""
    spans = sorted((um(macros[key].getBBox().xMin()), um(macros[key].getBBox().xMax())) for key in macros if ROWS[key][0] == row)
    edges = [um(core.xMin())] + [edge for span in spans for edge in span] + [um(core.xMax())]
    free = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2)]
    return min(free, key=lambda span: abs((span[0] + span[1]) / 2 - middle))


gaps = {"north": gap("A"), "south": gap("E")} if len(macros) == len(ROWS) else {}
for side, (low, high) in gaps.items():
    check(low <= middle <= high, f"gaps: the {side} gap ({low:.0f} to {high:.0f}) misses mid-width {middle:.0f}")
spine = (row_bottom["D"] + macro_height, row_bottom["C"])
for key, inst in macros.items():
    box = inst.getBBox()
    check(um(box.yMax()) <= spine[0] + 0.5 or um(box.yMin()) >= spine[1] - 0.5, f"edges: {inst.getName()} lies at the spine's height")

# keep-outs
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
for name, (low, high) in (("north", (row_bottom["C"], row_bottom["B"] + macro_height)), ("south", (row_bottom["D"], row_bottom["D"] + macro_height))):
    covers = [box for box in soft if um(box.xMin()) <= corridor[0] + 1 and um(box.xMax()) >= corridor[1] - 1
              and um(box.yMin()) <= low - 1 and um(box.yMax()) >= high + 1]
    check(covers, f"keep-outs: no soft blockage covers the {name} corridor and its mouths")
halo = float(flow.get("MACRO_HALO", 0))
check(halo > 0, "keep-outs: MACRO_HALO is not set")
for inst in macros.values():
    near = inst.getBBox()
    reach = halo * micron - 1
    inside = [row.getName() for row in block.getRows()
              if row.getBBox().xMin() < near.xMax() + reach and near.xMin() - reach < row.getBBox().xMax()
              and row.getBBox().yMin() < near.yMax() + reach and near.yMin() - reach < row.getBBox().yMax()]
    check(not inside, f"keep-outs: {len(inside)} rows, such as {inside[:1]}, enter the halo of {inst.getName()}")

# pins
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers == {"TopMetal1"}, f"pins: supply {name} on {sorted(layers)}, not TopMetal1")
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not check(boxes, f"pins: {name} is not placed"):
        continue
    box = boxes[0]
    side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax() else
            "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
    if re.match(r"bb_", name):
        wanted = "west"
    elif re.match(r"sym_", name):
        wanted = "east"
    elif re.match(r"reg_|clk_ctl$|rst_ctl_n$", name):
        wanted = "north"
    else:
        wanted = "south"
    check(side == wanted, f"pins: {name} on the {side} edge, not {wanted}")
    check(box.getTechLayer().getName() == PIN_LAYERS.get(side), f"pins: {name} on {box.getTechLayer().getName()}")
    along = um((box.xMin() + box.xMax()) / 2) if side in ("north", "south") else um((box.yMin() + box.yMax()) / 2)
    if side in ("west", "east"):
        check(spine[0] <= along <= spine[1], f"pins: {name} at y {along:.1f}, outside the spine {spine[0]:.0f} to {spine[1]:.0f}")
    elif side in gaps:
        check(gaps[side][0] <= along <= gaps[side][1], f"pins: {name} at x {along:.1f}, outside the {side} gap")

# scan chains


def loads(net):
    return [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def through_buffers(net):
    """Nets reached from a net through buffers and the hold repair's delay cells."""
    found = [net]
    for iterm in loads(net):
        if re.match(r"sg13g2_(buf_|dlygate)", iterm.getInst().getMaster().getName()):
            found += through_buffers(iterm.getInst().findITerm("X").getNet())
    return found


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None and not net.getBTerms():
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst().getMaster().getName()
        pin = "CLK" if "lgcp" in cell else "A"
        net = driver.getInst().findITerm(pin).getNet() if driver.getInst().findITerm(pin) else None
    return net.getBTerms()[0].getName() if net is not None else None


flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
check(not [inst for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())], "scan: plain flops remain")
chained, lengths = set(), {}
for index in range(SCAN_CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    if not check(port is not None and port.getNet() is not None, f"scan: scan_in[{index}] drives nothing"):
        continue
    nets, order = through_buffers(port.getNet()), []
    while True:
        steps = [iterm.getInst() for net in nets for iterm in loads(net) if iterm.getMTerm().getName() == "SCD"]
        outputs = [bterm.getName() for net in nets for bterm in net.getBTerms()]
        if not steps:
            check(f"scan_out[{index}]" in outputs, f"scan: chain {index} ends at {outputs or 'nothing'}, not scan_out[{index}]")
            break
        if not check(len(steps) == 1 and steps[0].getName() not in chained, f"scan: chain {index} forks or loops at {steps[0].getName()}"):
            break
        order.append(steps[0])
        chained.add(steps[0].getName())
        nets = through_buffers(steps[0].findITerm("Q").getNet())
    lengths[index] = len(order)
    domains = {clock_port(inst) for inst in order}
    wanted = "clk_ctl" if index in CTL_CHAINS else "clk_jd"
    check(domains == {wanted}, f"scan: chain {index} holds flops of {sorted(map(str, domains))}, not only {wanted}")
    if order:
        check("sync" not in order[-1].getName().lower(), f"scan: chain {index} ends on the synchronizer flop {order[-1].getName()}")
check(len(lengths) == SCAN_CHAINS, f"scan: {len(lengths)} chains, not {SCAN_CHAINS}")
missing = sorted(set(flops) - chained)
check(not missing, f"scan: {len(missing)} flops on no chain, such as {missing[:3]}")
for group in (JD_CHAINS, CTL_CHAINS):
    counts = [lengths[index] for index in group if index in lengths]
    check(not counts or max(counts) - min(counts) <= 1, f"scan: chains {list(group)} are unbalanced ({counts})")

# layers
for net in block.getNets():
    special = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName() if not box.isVia() else None
            if layer == "TopMetal2":
                check(False, f"layers: {net.getName()} uses TopMetal2")
            if special and layer == "Metal5" and box.getDX() > 20 * micron:
                reach = halo * micron
                check(any(inst.getBBox().xMin() - reach <= box.xMin() and box.xMax() <= inst.getBBox().xMax() + reach
                          and inst.getBBox().yMin() - reach <= box.yMin() and box.yMax() <= inst.getBBox().yMax() + reach
                          for inst in macros.values()),
                      f"layers: a Metal5 strap of {net.getName()} leaves the macros at ({um(box.xMin()):.1f}, {um(box.yMin()):.1f})")
    wire = net.getWire()
    if wire is not None and not special:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                check(layer.getName() in SIGNAL_LAYERS, f"layers: signal {net.getName()} on {layer.getName()}")

print(f"scan: {len(lengths)} chains of {', '.join(str(lengths[index]) for index in sorted(lengths))} flops")
print(f"macros: {len(macros)} placed in rows {''.join(sorted(ROWS[key][0] for key in macros))}")
seen = set()
for message in failures:
    if message not in seen:
        print(f"FAIL {message}")
        seen.add(message)
if failures:
    print(f"floorplan check: {len(seen)} failures")
    sys.exit(1)
print("floorplan check: passed")
