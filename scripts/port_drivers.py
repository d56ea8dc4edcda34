import fnmatch
import os

from measure_common import fail, read_block


database = os.environ.get("PORT_ODB", "")
spef = os.environ.get("PORT_SPEF", "")
pattern = os.environ.get("PORT_PATTERN", "")
if not database or not spef or not pattern:
    fail("PORT_ODB, PORT_SPEF and PORT_PATTERN must be set")
for name in (database, spef):
    if not os.path.isfile(name):
        fail(f"no file {name}")

db, block = read_block(database)
unit = block.getDbUnitsPerMicron()
ports = sorted((b for b in block.getBTerms() if fnmatch.fnmatchcase(b.getName(), pattern)),
               key=lambda b: (len(b.getName()), b.getName()))
if not ports:
    fail(f"no port matches {pattern}")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# walk back through buffers to the register
chains = {}
for port in ports:
    if port.getIoType() != "OUTPUT":
        fail(f"{port.getName()} is not an output")
    net = port.getNet()
    nets = [net]
    cells = []
    while True:
        driver = driver_of(net)
        if driver is None:
            fail(f"{net.getName()} has no driver")
        master = driver.getInst().getMaster()
        if master.isSequential():
            break
        inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
        if len(inputs) != 1 or len(cells) > 20:
            fail(f"{port.getName()} is driven by {driver.getInst().getName()} ({master.getName()}), not a register or buffer")
        cells.append(driver.getInst())
        net = inputs[0].getNet()
        nets.append(net)
    chains[port.getName()] = (port, driver, cells, nets)

# total capacitance of every net on the chains
wanted = {}
for _, _, _, nets in chains.values():
    for net in nets:
        wanted[net.getName().replace("\\", "")] = None
index = {}
capacitance = {}
with open(spef) as stream:
    in_map = False
    for line in stream:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                key, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wanted:
                    index[key] = name
                continue
            if line.strip() == "":
                continue
            in_map = False
        if line.startswith("*D_NET"):
            _, key, value = line.split()
            name = index.get(key, key.replace("\\", ""))
            if name in wanted:
                capacitance[name] = float(value)
missing = [name for name in wanted if name not in capacitance]
if missing:
    fail(f"{spef} has no D_NET for {', '.join(missing[:5])}")

# table
print(f"{'port':<14} {'register':<52} {'buffers':>7} {'distance_um':>11} {'wire_um':>8} {'cap_fF':>7}")
rows = []
for name, (port, driver, cells, nets) in chains.items():
    px, py = centre(port.getBBox())
    rx, ry = centre(driver.getBBox())
    distance = abs(px - rx) + abs(py - ry)
    if any(n.getWire() is None for n in nets):
        fail(f"{name}: a net between the register and the pin has no routed wire")
    wire = sum(n.getWire().getLength() / unit for n in nets)
    cap = sum(capacitance[n.getName().replace("\\", "")] for n in nets) * 1000
    rows.append((name, distance, wire, cap))
    print(f"{name:<14} {driver.getInst().getName():<52} {len(cells):>7} {distance:>11.1f} {wire:>8.1f} {cap:>7.1f}"
          f"   at {rx:.1f}, {ry:.1f}, pin at {px:.1f}, {py:.1f}")
    for cell in cells:
        cx, cy = centre(cell.getBBox())
        print(f"{'':<14} through {cell.getName()} ({cell.getMaster().getName()}) at {cx:.1f}, {cy:.1f}")
worst = max(rows, key=lambda r: r[3])
print(f"worst {worst[0]}: {worst[1]:.1f} um from its register, {worst[2]:.1f} um of wire, {worst[3]:.1f} fF")
print(f"ports {len(rows)}, over 100 um from their register {sum(1 for r in rows if r[1] > 100)}")
