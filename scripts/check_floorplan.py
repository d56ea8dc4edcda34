import math
import re
import sys
from pathlib import Path

import odb

import lane_pockets as lanes

# targets
UTILIZATION_PCT = 52.0
ASPECT = 1.6
SCAN_CHAINS = 8
JD_CHAINS = range(0, 7)
CTL_CHAINS = [7]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"west": {"Metal3"}, "east": {"Metal3"}, "north": {"Metal2", "Metal4"}, "south": {"Metal2", "Metal4"}}
SIDE_PINS_UM = 200.0
LANE_WIDTH_UM = 500.0
BANK_TOP_FRACTION = 0.65
BANK_METAL5_TRACKS = 1580
BANK_STRAP_STEP_MAX = 4
MASTERS = {"RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"}
STAGES_BEFORE_SCAN = {"2_floorplan.odb", "3_pdn.odb", "4_gplace.odb"}
STAGES_BEFORE_PLACEMENT = {"2_floorplan.odb", "3_pdn.odb"}
# Global placement puts a far port register at most 22 um inside the core edge, about 33 um from
# its pin, and the legalizer moves it on from there. The allowance covers that move, which averaged
# 2.5 um in r45's placement legalization.
PORT_REGISTER_ALLOWANCE_UM = 20.0
PORT_REGISTER_DEPTH = 4
UNTRACED_PORTS = re.compile(r"^(clk_|rst_|scan_|test_mode)")

# macro places
# Each edge row lists its macros west to east, before and after its gap.
EDGE_ROWS = {
    "north": (["cb0", "rsp0"], ["cor0", "sol0"], "R0"),
    "south": (["cb1", "rsp1"], ["cor1", "sol1"], "MX"),
}
# The banks stand on the south row, each flush with its side edge or BANK_INNER_OFFSET in from it.
BANKS = {
    "fac0": ("west", "flush", "R90"),
    "fac1": ("west", "inner", "R90"),
    "fac2": ("east", "inner", "R270"),
    "fac3": ("east", "flush", "R270"),
}
# The global placer reads the pins of a mirrored and turned macro on the wrong side (run r21).
MISREAD_ORIENTS = {"MXR90", "MYR90"}
PORTS = [
    (r"bb_", "west"),
    (r"sym_", "east"),
    (r"reg_|clk_ctl$|rst_ctl_n$", "north"),
    (r"clk_jd$|rst_jd_n$|scan_|test_mode$", "south"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


if len(sys.argv) < 2 or not Path(sys.argv[1]).is_file():
    sys.exit(f"floorplan check: no database at {sys.argv[1:2]}")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"floorplan check: {sys.argv[1]} holds no design")
block = database.getChip().getBlock()
stage = Path(sys.argv[1]).name
micron = block.getDbUnitsPerMicron()
grid = database.getTech().getManufacturingGrid()
flow = lanes.settings(sys.argv[2] if len(sys.argv) > 2 else "flow/settings.mk")


def um(value):
    return value / micron


def setting(name):
    try:
        return float(flow[name])
    except (KeyError, ValueError):
        check(False, f"settings: {name} is {flow.get(name, 'not set')}, not a number")
        return 0.0


def extent(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def apart(first, second):
    """The clearance between two boxes along x and along y, negative where they overlap."""
    return max(first[0] - second[2], second[0] - first[2]), max(first[1] - second[3], second[1] - first[3])


core, die = block.getCoreArea(), block.getDieArea()
core_box = core.xMin(), core.yMin(), core.xMax(), core.yMax()

# flow settings
check(setting("CORE_UTILIZATION") == UTILIZATION_PCT, f"settings: CORE_UTILIZATION is {flow.get('CORE_UTILIZATION')}, not {UTILIZATION_PCT:g}")
check(setting("CORE_ASPECT") == ASPECT, f"settings: CORE_ASPECT is {flow.get('CORE_ASPECT')}, not {ASPECT:g}")
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_LAYER"):
    check(flow.get(name) in SIGNAL_LAYERS, f"settings: {name} is {flow.get(name)}, outside Metal1 to Metal5")
# A layer above the signal layers may reach the global router only with no capacity, since the
# router is given one so that Metal5 over the macros stays free.
for name, value in re.findall(r"(\w+) ([\d.]+)", flow.get("ROUTING_ADJUSTMENT", "")):
    check(name in SIGNAL_LAYERS or float(value) == 1.0, f"settings: routing adjustment {value} on {name}")
top = flow.get("GROUTE_TOP_LAYER", "")
check(top in SIGNAL_LAYERS or f"{top} 1.0" in flow.get("ROUTING_ADJUSTMENT", ""),
      f"settings: global-route top layer {top} has signal capacity")
check(set(flow.get("PIN_LAYER_HORIZONTAL", "").split()) <= PIN_LAYERS["west"], f"settings: PIN_LAYER_HORIZONTAL is {flow.get('PIN_LAYER_HORIZONTAL')}")
check(set(flow.get("PIN_LAYERS_VERTICAL", "").split()) <= PIN_LAYERS["north"], f"settings: PIN_LAYERS_VERTICAL is {flow.get('PIN_LAYERS_VERTICAL')}")
check(setting("SCAN_CHAINS_JD") == len(JD_CHAINS), f"settings: SCAN_CHAINS_JD is {flow.get('SCAN_CHAINS_JD')}, not {len(JD_CHAINS)}")
distances = {name: setting(name) for name in ("MACRO_HALO", "MACRO_JOINT_GAP", "BANK_ROW_CHANNEL", "BANK_INNER_OFFSET", "PORT_REGISTER_REACH")}
for name, value in distances.items():
    check(value > 0, f"settings: {name} is {flow.get(name)}, not a positive distance")
strap_step = setting("BANK_STRAP_STEP")
check(strap_step == int(strap_step) and 1 <= strap_step <= BANK_STRAP_STEP_MAX,
      f"settings: BANK_STRAP_STEP is {flow.get('BANK_STRAP_STEP')}, not a whole step of 1 to {BANK_STRAP_STEP_MAX} bands")
halo, joint, channel, inner_offset = (distances[name] for name in ("MACRO_HALO", "MACRO_JOINT_GAP", "BANK_ROW_CHANNEL", "BANK_INNER_OFFSET"))
halo_dbu, joint_dbu, channel_dbu, offset_dbu, lane_dbu = (round(value * micron) for value in (halo, joint, channel, inner_offset, LANE_WIDTH_UM))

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
plan = [key for west, east, _ in EDGE_ROWS.values() for key in west + east] + list(BANKS)
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        keys = [key for key in plan if re.search(rf"(^|[._]){key}($|[._])", inst.getName().lower())]
        if check(inst.getMaster().getName() in MASTERS and len(keys) == 1, f"macros: {inst.getName()} ({inst.getMaster().getName()}) matches {keys or 'no macro'} of the plan"):
            macros[keys[0]] = inst
check(len(macros) == len(plan), f"macros: {len(macros)} of {len(plan)} found, {sorted(set(plan) - set(macros))} missing")
boxes = {key: extent(inst) for key, inst in macros.items()}
for key, inst in macros.items():
    box = boxes[key]
    check(box[0] % grid == 0 and box[1] % grid == 0, f"macros: {inst.getName()} is off the manufacturing grid")
    check(core_box[0] <= box[0] and box[2] <= core_box[2] and core_box[1] <= box[1] and box[3] <= core_box[3], f"macros: {inst.getName()} leaves the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macros: {inst.getName()} is not fixed")


def pin_sides(inst):
    """The edges of a macro nearest to each of its signal pins."""
    box = extent(inst)
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        reach = {"west": pin.xMin() - box[0], "east": box[2] - pin.xMax(), "south": pin.yMin() - box[1], "north": box[3] - pin.yMax()}
        sides.add(min(reach, key=reach.get))
    return sides


# pins facing the core
# The strip in front of a macro's pin edge must lie in the core and hold no other macro, and the pin
# edge must face the core's centre rather than its nearest side. The strip is a channel deep in
# front of an edge row and a lane deep in front of a bank.
centre = ((core_box[0] + core_box[2]) / 2, (core_box[1] + core_box[3]) / 2)
facing = {}
for key, inst in macros.items():
    sides = pin_sides(inst)
    if not check(len(sides) == 1, f"pins facing the core: {inst.getName()} has signal pins on {sorted(sides) or 'no'} edges"):
        continue
    side = facing[key] = sides.pop()
    x0, y0, x1, y1 = boxes[key]
    depth = lane_dbu if key in BANKS else channel_dbu
    front = {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
             "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[side]
    check(core_box[0] <= front[0] and front[2] <= core_box[2] and core_box[1] <= front[1] and front[3] <= core_box[3],
          f"pins facing the core: {inst.getName()} faces the {side} edge of the core ({inst.getOrient()})")
    for other in macros:
        if other != key:
            check(max(apart(front, boxes[other])) >= 0, f"pins facing the core: {inst.getName()} faces {macros[other].getName()} within {um(depth):g} um")
    inward = {"west": centre[0] < x0, "east": centre[0] > x1, "south": centre[1] < y0, "north": centre[1] > y1}[side]
    check(inward, f"pins facing the core: {inst.getName()} faces {side}, away from the core's centre")

# spacing and halos
# Neighbours in an edge row stand exactly MACRO_JOINT_GAP apart, since their edge shapes broke the
# kit's spacing rules across a narrower joint. Every other pair of macros stands at least a halo apart.
neighbours = set()
for west, east, _ in EDGE_ROWS.values():
    for group in (west, east):
        neighbours |= {frozenset(pair) for pair in zip(group, group[1:])}
for first in macros:
    for second in macros:
        if first >= second:
            continue
        along_x, along_y = apart(boxes[first], boxes[second])
        names = f"{macros[first].getName()} and {macros[second].getName()}"
        if along_x < 0 and along_y < 0:
            check(False, f"spacing: {names} overlap")
        elif frozenset((first, second)) in neighbours:
            check(along_x == joint_dbu and along_y < 0, f"spacing: {names} stand {um(along_x):.2f} um apart in their row, not {joint:g} um")
        else:
            check(max(along_x, along_y) >= halo_dbu, f"spacing: {names} are {um(max(along_x, along_y)):.2f} um apart, inside the {halo:g} um halo")

# edge rows
gaps, row_bottom, row_top = {}, {}, {}
for edge, (west, east, orient) in EDGE_ROWS.items():
    keys = [key for key in west + east if key in macros]
    if not keys:
        continue
    row_bottom[edge] = min(boxes[key][1] for key in keys)
    row_top[edge] = max(boxes[key][3] for key in keys)
    for key in keys:
        inst, box = macros[key], boxes[key]
        check(inst.getOrient() == orient, f"edge rows: {inst.getName()} is {inst.getOrient()}, the {edge} row is {orient}")
        flush = box[3] == core_box[3] if edge == "north" else box[1] == core_box[1]
        check(flush, f"edge rows: {inst.getName()} is not flush with the {edge} edge of the core")
    order = sorted(keys, key=lambda key: boxes[key][0])
    check(order == [key for key in west + east if key in macros], f"edge rows: the {edge} row runs {', '.join(order)} from west to east")
    # The joints between neighbours are left to the spacing part, so the one span left is the gap.
    bounds = [(core_box[0], None)] + [(value, key) for key in order for value in (boxes[key][0], boxes[key][2])] + [(core_box[2], None)]
    free = [(bounds[index][0], bounds[index + 1][0]) for index in range(0, len(bounds), 2)
            if bounds[index + 1][0] > bounds[index][0] and frozenset((bounds[index][1], bounds[index + 1][1])) not in neighbours]
    if check(len(free) == 1, f"edge rows: the {edge} row has {len(free)} gaps ({', '.join(f'{um(low):.2f} to {um(high):.2f}' for low, high in free)}), not one"):
        gaps[edge] = free[0]
        low, high = free[0]
        between = west[-1] in macros and east[0] in macros and low == boxes[west[-1]][2] and high == boxes[east[0]][0]
        check(between, f"edge rows: the {edge} gap is not between {west[-1]} and {east[0]}")
        print(f"edge rows: {edge} gap {um(low):.2f} to {um(high):.2f} um ({um(high - low):.2f} um), joints of {joint:g} um")

# factor banks
top_limit = core_box[1] + BANK_TOP_FRACTION * core.dy()
for key, (side, place, orient) in BANKS.items():
    if key not in macros:
        continue
    inst = macros[key]
    x0, y0, x1, y1 = boxes[key]
    if inst.getOrient() in MISREAD_ORIENTS:
        check(False, f"banks: {inst.getName()} is {inst.getOrient()}, whose pins the global placer misreads")
    else:
        check(inst.getOrient() == orient, f"banks: {inst.getName()} is {inst.getOrient()}, not {orient}")
    check(y1 - y0 > x1 - x0, f"banks: {inst.getName()} is not upright ({um(x1 - x0):.2f} x {um(y1 - y0):.2f} um)")
    if "south" in row_top:
        check(abs(y0 - row_top["south"] - channel_dbu) <= grid, f"banks: {inst.getName()} stands {um(y0 - row_top['south']):.2f} um above the south row, not {channel:g}")
    check(y1 <= top_limit, f"banks: {inst.getName()} reaches {100 * (y1 - core_box[1]) / core.dy():.1f}% of the core's height, above {100 * BANK_TOP_FRACTION:g}%")
    inset = x0 - core_box[0] if side == "west" else core_box[2] - x1
    wanted = 0 if place == "flush" else offset_dbu
    check(abs(inset - wanted) <= grid, f"banks: {inst.getName()} stands {um(inset):.2f} um in from the {side} edge, not {um(wanted):g}")

# no wall of banks
# Banks that stand closer than a lane's width leave a compartment too narrow for a lane, and two at
# the same x stand one above the other, a wall that only Metal5 crosses.
for first in BANKS:
    for second in BANKS:
        if first < second and first in macros and second in macros:
            along_x = apart(boxes[first], boxes[second])[0]
            names = f"{macros[first].getName()} and {macros[second].getName()}"
            if along_x < 0:
                check(False, f"banks: {names} share {um(-along_x):.2f} um of x, a wall across the core")
            else:
                check(along_x >= lane_dbu, f"banks: {names} leave {um(along_x):.2f} um between them, less than a lane's {LANE_WIDTH_UM:g} um")
standing = sorted((key for key in BANKS if key in macros), key=lambda key: boxes[key][0])
compartments = [um(boxes[right][0] - boxes[left][2]) for left, right in zip(standing, standing[1:])]
print(f"banks: compartments of {', '.join(f'{width:.2f}' for width in compartments)} um, tops at "
      f"{', '.join(f'{100 * (boxes[key][3] - core_box[1]) / core.dy():.1f}%' for key in standing)} of the core's height")

# keep-outs
for key, inst in macros.items():
    near = boxes[key]
    reach = halo_dbu - 1
    inside = [row.getName() for row in block.getRows()
              if row.getBBox().xMin() < near[2] + reach and near[0] - reach < row.getBBox().xMax()
              and row.getBBox().yMin() < near[3] + reach and near[1] - reach < row.getBBox().yMax()]
    check(not inside, f"keep-outs: {len(inside)} rows, such as {inside[:1]}, enter the halo of {inst.getName()}")

# pins
side_banks = {side: boxes[key] for key, (side, place, _) in BANKS.items() if place == "flush" and key in macros}
misplaced = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers == {"TopMetal1"}, f"pins: supply {name} on {sorted(layers)}, not TopMetal1")
        continue
    pins = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not pins:
        misplaced.setdefault("not placed", []).append(name)
        continue
    box = pins[0]
    side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax() else
            "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
    wanted = next((edge for pattern, edge in PORTS if re.match(pattern, name)), None)
    if wanted is None:
        misplaced.setdefault("in no port group", []).append(name)
        continue
    if side != wanted:
        misplaced.setdefault(f"on the {side} edge, not {wanted}", []).append(name)
        continue
    layer = box.getTechLayer().getName()
    if layer not in PIN_LAYERS[side]:
        misplaced.setdefault(f"on {layer}, not {' or '.join(sorted(PIN_LAYERS[side]))}", []).append(name)
    if side in ("west", "east") and check(side in side_banks, f"pins: no bank above the {side} pins"):
        along = (box.yMin() + box.yMax()) / 2
        low, high = side_banks[side][3] + halo_dbu, side_banks[side][3] + SIDE_PINS_UM * micron
        if not low <= along <= high:
            misplaced.setdefault(f"outside y {um(low):.2f} to {um(high):.2f} above the {side} bank", []).append(f"{name} at {um(along):.2f}")
    elif side in gaps:
        along = (box.xMin() + box.xMax()) / 2
        low, high = gaps[side][0] + halo_dbu, gaps[side][1] - halo_dbu
        if not low <= along <= high:
            misplaced.setdefault(f"outside x {um(low):.2f} to {um(high):.2f} in the {side} gap", []).append(f"{name} at {um(along):.2f}")
for reason, names in misplaced.items():
    check(False, f"pins: {len(names)} {reason}: {', '.join(names[:3])}{' and more' if len(names) > 3 else ''}")

# lane buffers
# A repair buffer whose tree starts and ends in a pocket must stand in it too (flow/lane_fences.tcl).
pockets = lanes.lane_pockets(block, halo_dbu)
if check(pockets is not None, "lane buffers: the banks and cb1 that bound the pockets are not all found"):
    for lane, (_, _, within) in lanes.lane_buffers(block, pockets).items():
        outside = [inst for inst in within if not lanes.inside(inst, pockets[lane])]
        where = ", ".join(f"{inst.getName()} at ({um(lanes.centre(inst)[0]):.1f}, {um(lanes.centre(inst)[1]):.1f})" for inst in outside[:3])
        check(not outside, f"lane buffers: lane {lane} has {len(outside)} of its pocket's {len(within)} buffers outside the pocket, such as {where}")
        print(f"lane buffers: lane {lane} {len(within)} in its pocket's trees, {len(outside)} outside the pocket")

# port registers
# The register behind a port, traced as flow/port_registers.tcl traces it, or None.


def port_register(bterm):
    net = bterm.getNet()
    output = bterm.getIoType() == "OUTPUT"
    for _ in range(PORT_REGISTER_DEPTH):
        if net is None:
            return None
        if output:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[-1].getInst()
        else:
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(sinks) != 1 or len(net.getBTerms()) != 1:
                return None
            inst = sinks[0].getInst()
        if inst.getMaster().isSequential():
            return inst
        if not inst.getMaster().getName().startswith("sg13g2_buf_"):
            return None
        onward = [iterm for iterm in inst.getITerms()
                  if not iterm.isSpecial() and iterm.getNet() is not None and not iterm.getNet().isSpecial()
                  and (iterm.isInputSignal() if output else iterm.isOutputSignal())]
        if len(onward) != 1:
            return None
        net = onward[0].getNet()
    return None


reach = distances["PORT_REGISTER_REACH"] + PORT_REGISTER_ALLOWANCE_UM
if stage in STAGES_BEFORE_PLACEMENT:
    print(f"port registers: not checked, {stage} precedes global placement")
else:
    traced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL" or bterm.getNet() is None or UNTRACED_PORTS.match(bterm.getName()):
            continue
        register = port_register(bterm)
        if register is None:
            continue
        pin, box = bterm.getBBox(), register.getBBox()
        distance = um(math.hypot((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2,
                                 (box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2))
        traced.append((distance, bterm.getName(), register.getName()))
    traced.sort(reverse=True)
    distant = [f"{register} {distance:.1f} um from {port}" for distance, port, register in traced if distance > reach]
    if check(traced, "port registers: no port traces through buffers to a register"):
        print(f"port registers: {len(traced)} traced, farthest {traced[0][2]} {traced[0][0]:.1f} um from {traced[0][1]}")
    check(not distant, f"port registers: {len(distant)} stand over {reach:g} um from their pins, such as {', '.join(distant[:3])}")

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

# The chains are stitched after global placement, so a database of an earlier stage has none.
lengths = {}
if stage in STAGES_BEFORE_SCAN:
    print(f"scan: chains not checked, {stage} precedes their stitching")
else:
    chained = set()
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
metal5 = database.getTech().findLayer("Metal5")
bank_straps = {key: [] for key in BANKS if key in macros}
bank_vias = {key: [] for key in BANKS if key in macros}
stray = []
for net in block.getNets():
    special = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer().getName() if not box.isVia() else None
            if layer == "TopMetal2":
                check(False, f"layers: {net.getName()} uses TopMetal2")
            via = (box.getTechVia() or box.getBlockVia()) if box.isVia() else None
            if special and via is not None and via.getBottomLayer().getName() == "Metal4" and via.getTopLayer().getName() == "Metal5":
                for key in bank_vias:
                    if max(apart((box.xMin(), box.yMin(), box.xMax(), box.yMax()), boxes[key])) < 0:
                        bank_vias[key].append((net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if not special or layer != "Metal5":
                continue
            strap = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            for key in bank_straps:
                if max(apart(strap, boxes[key])) < 0:
                    bank_straps[key].append((net.getName(),) + strap)
            if box.getDX() > 20 * micron and not any(
                    boxes[key][0] - halo_dbu <= strap[0] and strap[2] <= boxes[key][2] + halo_dbu
                    and boxes[key][1] - halo_dbu <= strap[1] and strap[3] <= boxes[key][3] + halo_dbu for key in macros):
                stray.append(f"{net.getName()} at ({um(strap[0]):.1f}, {um(strap[1]):.1f})")
    wire = net.getWire()
    if wire is not None and not special:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                check(layer.getName() in SIGNAL_LAYERS, f"layers: signal {net.getName()} on {layer.getName()}")

check(not stray, f"layers: {len(stray)} Metal5 straps leave the macros, such as {', '.join(stray[:2])}")

# bank straps on their bands
# A turned bank's supply bands keep no single period (design review FR3), so they are read from its
# master and turned with it. Every Metal5 strap over a bank must lie exactly on a band of its own net
# with Via4 to it, every supply pin must be reached, and fewer than BANK_STRAP_STEP bands of a net may
# lie in a row without a strap.


def bands(inst):
    """The Metal4 supply shapes of a macro in the design's coordinates, with pin and net."""
    found = []
    transform = inst.getTransform()
    for mterm in inst.getMaster().getMTerms():
        iterm = inst.findITerm(mterm.getName())
        if mterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "Metal4":
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
                found.append((mterm.getName(), iterm.getNet().getName(), xs[0], ys[0], xs[1], ys[1]))
    return found


strapped_bands = {}
for key, straps in bank_straps.items():
    inst = macros[key]
    shapes = bands(inst)
    # the bands of a net, by height, each with the shapes that share it
    rows = {}
    for pin, net, x0, y0, x1, y1 in shapes:
        rows.setdefault((net, y0, y1), []).append(pin)
    straps = [strap for strap in straps if strap[3] - strap[1] > 20 * micron]
    vias = bank_vias[key]
    missed, floating, reached = [], [], set()
    for net, x0, y0, x1, y1 in straps:
        band = (net, y0, y1)
        if band not in rows:
            missed.append(f"{net} at {um((y0 + y1) / 2 - boxes[key][1]):.3f}")
            continue
        joined = [via for via in vias if via[0] == net and x0 <= via[1] and via[3] <= x1 and y0 <= via[2] and via[4] <= y1]
        if not joined:
            floating.append(f"{net} at {um((y0 + y1) / 2 - boxes[key][1]):.3f}")
        for pin, _, sx0, sy0, sx1, sy1 in shapes:
            if (sy0, sy1) == (y0, y1) and any(sx0 <= via[1] and via[3] <= sx1 for via in joined):
                reached.add((pin, sx0, sy0))
    name = f"{inst.getName()} ({inst.getOrient()})"
    check(not missed, f"bank straps: {len(missed)} Metal5 straps over {name} lie on no band of their own net, such as {', '.join(missed[:2])} um above its lower edge")
    check(not floating, f"bank straps: {len(floating)} Metal5 straps over {name} have no Via4 to their band, such as {', '.join(floating[:2])} um above its lower edge")
    pins = sorted({shape[0] for shape in shapes})
    counts = {pin: (sum(1 for shape in shapes if shape[0] == pin and (pin, shape[2], shape[3]) in reached), sum(1 for shape in shapes if shape[0] == pin)) for pin in pins}
    for pin, (joined, total) in counts.items():
        check(joined > 0, f"bank straps: no strap reaches {pin} of {name} ({total} shapes)")
    strapped_bands[key] = counts
    on_band = {(net, y0, y1) for net, _, y0, _, y1 in straps}
    for net in sorted({band[0] for band in rows}):
        order = sorted(band for band in rows if band[0] == net)
        hit = [index for index, band in enumerate(order) if band in on_band]
        runs = [hit[0], len(order) - 1 - hit[-1]] + [after - before - 1 for before, after in zip(hit, hit[1:])] if hit else [len(order)]
        check(max(runs) < strap_step, f"bank straps: {name} leaves {max(runs)} {net} bands in a row without a strap, more than {strap_step - 1:g}")

# Metal5 tracks across each bank
# The crossing count over a bank takes the tracks that a strap on every fourth band of each net
# leaves (about 1,590), so a denser strap pattern fails here.
tracks = block.findTrackGrid(metal5)
clearance = metal5.getSpacing() + metal5.getWidth() // 2
free_tracks = {}
for key, straps in bank_straps.items():
    x0, y0, x1, y1 = boxes[key]
    across = [y for y in (tracks.getGridY() if tracks is not None else []) if y0 <= y <= y1]
    free_tracks[key] = sum(1 for y in across if not any(low - clearance < y < high + clearance for _, _, low, _, high in straps))
    check(free_tracks[key] >= BANK_METAL5_TRACKS, f"layers: only {free_tracks[key]} of {len(across)} Metal5 tracks across {macros[key].getName()} are free, below {BANK_METAL5_TRACKS}")

print(f"macros: {len(macros)} placed, signal pins facing {', '.join(f'{key} {side}' for key, side in sorted(facing.items()))}")
print(f"layers: free Metal5 tracks across the banks {', '.join(f'{key} {count}' for key, count in sorted(free_tracks.items()))}")
for key, counts in sorted(strapped_bands.items()):
    print(f"bank straps: {key} shapes reached {', '.join(f'{pin} {joined} of {total}' for pin, (joined, total) in counts.items())}")
if lengths:
    print(f"scan: {len(lengths)} chains of {', '.join(str(lengths[index]) for index in sorted(lengths))} flops")
seen = set()
for message in failures:
    if message not in seen:
        print(f"FAIL {message}")
        seen.add(message)
if failures:
    print(f"floorplan check: {len(seen)} failures")
    sys.exit(1)
print("floorplan check: passed")
