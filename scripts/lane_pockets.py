import re
import sys
from pathlib import Path

import odb

LANE_CELL = re.compile(r"^u_core\.(?:u_lanes\.g_lane\\?\[|g_fac\\?\[|u_mem_fac)([03])")
REPAIR_BUFFER = re.compile(r"^[a-z_]+\d+$")
BUFFER_MASTER = re.compile(r"^sg13g2_(?:buf|inv)_")


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


# pockets, as flow/gplace.tcl draws them
def lane_pockets(block, halo):
    """The pocket of lanes 0 and 3, or None where the banks are not all found."""
    macros = {}
    for inst in block.getInsts():
        match = re.search(r"u_mem_(fac\d|cb1)\.macro$", inst.getName())
        if inst.getMaster().isBlock() and match:
            macros[match.group(1)] = inst.getBBox()
    if sorted(macros) != ["cb1", "fac0", "fac1", "fac2", "fac3"]:
        return None
    south = macros["cb1"].yMax() + halo
    top = macros["fac0"].yMax()
    return {
        0: (macros["fac0"].xMax() + halo, south, macros["fac1"].xMin() - halo, top),
        3: (macros["fac2"].xMax() + halo, south, macros["fac3"].xMin() - halo, top),
    }


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def inside(inst, pocket):
    left, bottom, right, upper = pocket
    box = inst.getBBox()
    return left <= box.xMin() and box.xMax() <= right and bottom <= box.yMin() and box.yMax() <= upper


def is_repair_buffer(inst):
    return bool(BUFFER_MASTER.match(inst.getMaster().getName()) and REPAIR_BUFFER.match(inst.getName()))


def pins(inst):
    source = sink = None
    for iterm in inst.getITerms():
        if iterm.getNet() is None or not iterm.getMTerm().getSigType() == "SIGNAL":
            continue
        if iterm.isOutputSignal():
            sink = iterm.getNet()
        elif iterm.isInputSignal():
            source = iterm.getNet()
    return source, sink


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# root driver, through repair buffers upstream
def root(inst):
    seen = set()
    while is_repair_buffer(inst) and inst.getName() not in seen:
        seen.add(inst.getName())
        source, _ = pins(inst)
        if source is None or source.getBTerms():
            return None
        inst = driver(source)
        if inst is None:
            return None
    return inst


# leaf loads, through repair buffers downstream; None stands for a port
def leaves(inst, found, seen):
    _, sink = pins(inst)
    if sink is None:
        return
    if sink.getBTerms():
        found.append(None)
    for iterm in sink.getITerms():
        if not iterm.isInputSignal():
            continue
        load = iterm.getInst()
        if is_repair_buffer(load):
            if load.getName() not in seen:
                seen.add(load.getName())
                leaves(load, found, seen)
        else:
            found.append(load)


def lane_buffers(block, pockets):
    """For each lane, the count of repair buffers that drive its cells and of those outside its
    pocket, and the buffers whose driver and loads all lie in the pocket."""
    found = {lane: [0, 0, []] for lane in pockets}
    for inst in block.getInsts():
        if not is_repair_buffer(inst):
            continue
        _, sink = pins(inst)
        head = root(inst)
        loads = None
        for lane, pocket in pockets.items():
            if sink is not None and any(
                iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()
                and LANE_CELL.match(iterm.getInst().getName())
                and LANE_CELL.match(iterm.getInst().getName()).group(1) == str(lane)
                for iterm in sink.getITerms()
            ):
                found[lane][0] += 1
                found[lane][1] += not inside(inst, pocket)
            if head is None or not inside(head, pocket):
                continue
            if loads is None:
                loads = []
                leaves(inst, loads, {inst.getName()})
            if loads and all(load is not None and inside(load, pocket) for load in loads):
                found[lane][2].append(inst)
    return found


def main():
    if len(sys.argv) < 2 or not Path(sys.argv[1]).is_file():
        sys.exit(f"lane pockets: no database at {sys.argv[1:2]}")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"lane pockets: {sys.argv[1]} holds no design")
    earlier = set()
    if len(sys.argv) > 2:
        older = odb.dbDatabase.create()
        odb.read_db(older, sys.argv[2])
        earlier = {inst.getName() for inst in older.getChip().getBlock().getInsts()}
    flow = settings("flow/settings.mk")
    unit = block.getDbUnitsPerMicron()
    pockets = lane_pockets(block, round(float(flow["MACRO_HALO"]) * unit))
    if pockets is None:
        sys.exit("lane pockets: the banks and the south row's cb1 are not all found")

    stage = Path(sys.argv[1]).name
    failed = False
    for lane, (driving, outside_driving, within) in lane_buffers(block, pockets).items():
        outside = [inst for inst in within if not inside(inst, pockets[lane])]
        older = sum(inst.getName() in earlier for inst in outside)
        print(f"{stage} lane {lane}: buffers driving lane cells {driving}, outside the pocket {outside_driving}")
        line = f"{stage} lane {lane}: buffers with driver and loads in the pocket {len(within)}, outside it {len(outside)}"
        if earlier:
            line += f" ({older} from the earlier database, {len(outside) - older} new)"
        print(line)
        for inst in outside[:5]:
            x, y = centre(inst)
            print(f"  {inst.getName()} {inst.getMaster().getName()} at {x / unit:.1f}, {y / unit:.1f} um")
        failed |= bool(outside)

    if failed:
        print("lane pockets: FAIL, buffers of pocket nets lie outside their pocket")
        sys.exit(1)
    print("lane pockets: pass")


if __name__ == "__main__":
    main()
