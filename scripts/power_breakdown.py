"""usage: power_breakdown.py ROLES BUILD SIGNOFF [DUTY]

ROLES holds the dumps of scripts/cell_roles.tcl, BUILD is the flow's build folder, SIGNOFF the
sign-off run's output folder and DUTY the duty.txt of scripts/enable_duty.sh.
"""

import collections
import json
import os
import re
import sys

STAGES = ["2_floorplan", "3_pdn", "4_gplace", "5_scan", "6_place", "8_cts", "9_repair", "10_grt",
          "11_route", "12_eco", "final"]

UNITS = [
    ("u_core.u_loader.", "loader"),
    ("u_core.u_lanes.g_lane[0].", "lane 0"),
    ("u_core.u_lanes.g_lane[1].", "lane 1"),
    ("u_core.u_lanes.g_lane[2].", "lane 2"),
    ("u_core.u_lanes.g_lane[3].", "lane 3"),
    ("u_core.u_lanes.", "lane array, shared"),
    ("u_core.u_pivot.", "pivot"),
    ("u_core.u_ranker.", "ranker"),
    ("u_core.u_sequencer.", "sequencer"),
    ("u_core.u_result.", "result path"),
    ("u_core.u_output.", "output"),
    ("u_regs.", "register file"),
    ("u_core.u_mem_", "memory wrappers"),
    ("u_core.g_fac[", "memory ports"),
    ("u_core.g_wide[", "memory ports"),
    ("u_core.u_port_", "memory ports"),
    ("u_command.", "command and status"),
    ("u_command_", "command and status"),
    ("u_status_", "command and status"),
    ("u_rst_sync", "reset synchronizers"),
    ("u_core.", "core, own logic"),
]

UNIT_ORDER = ["loader", "lane 0", "lane 1", "lane 2", "lane 3", "lane array, shared", "pivot", "ranker",
              "sequencer", "result path", "output", "register file", "memory wrappers", "memory ports",
              "command and status", "reset synchronizers", "core, own logic", "SRAM macros", "spares",
              "ports", "clock tree, shared", "flow-added, between units"]

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_slgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def lines(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


if len(sys.argv) not in (4, 5):
    fail(__doc__.strip().splitlines()[0])
roles, build, signoff = sys.argv[1:4]
duty_path = sys.argv[4] if len(sys.argv) == 5 else None

# stage databases
cells = {}
first_stage = {}
for stage in STAGES:
    rows = lines(f"{roles}/{stage}.cells")
    if rows[0].split("\t")[:4] != ["instance", "master", "type", "area_um2"]:
        fail(f"{roles}/{stage}.cells: unexpected header {rows[0]!r}")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 7:
            fail(f"{roles}/{stage}.cells:{number}: cannot parse {row!r}")
        first_stage.setdefault(fields[0], stage)
        if stage == "final":
            cells[fields[0]] = {"master": fields[1], "type": fields[2], "area": float(fields[3])}

# synthesized netlist, one flat module
synthesized = set()
instance_line = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\($")
for row in lines(f"{build}/1_synth.v"):
    if re.match(r"^\s*(sg13g2_|RM_)", row):
        match = instance_line.match(row)
        if not match:
            fail(f"1_synth.v: cannot parse instance line {row!r}")
        synthesized.add(match.group(2))
if not synthesized:
    fail("1_synth.v holds no instances")
for name in synthesized:
    if first_stage.get(name) == "2_floorplan":
        first_stage[name] = "1_synth"

# connectivity of the final database
drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
outputs = collections.defaultdict(list)
inputs = collections.defaultdict(list)
port_nets = {}
for number, row in enumerate(lines(f"{roles}/final.nets"), 1):
    fields = row.split("\t")
    if len(fields) < 2:
        fail(f"final.nets:{number}: cannot parse {row!r}")
    net = fields[0]
    for pin in fields[2:]:
        parts = pin.rsplit("/", 2)
        if len(parts) != 3 or parts[2] not in ("INPUT", "OUTPUT", "INOUT"):
            fail(f"final.nets:{number}: cannot parse pin {pin!r}")
        inst, term, direction = parts
        if inst == "PORT":
            port_nets[term] = net
            (drivers if direction == "INPUT" else loads)[net].append(("PORT", term))
        elif direction == "OUTPUT":
            drivers[net].append((inst, term))
            outputs[inst].append(net)
        else:
            loads[net].append((inst, term))
            inputs[inst].append((net, term))

# clock nets, from each clock port through buffers, inverters and clock gates
clock_nets = {}
gate_of_sink = {}
clock_sinks = collections.defaultdict(list)
other_clock_loads = []
for clock in ("clk_jd", "clk_ctl"):
    if clock not in port_nets:
        fail(f"no net on port {clock}")
    stack = [(port_nets[clock], None)]
    while stack:
        net, gate = stack.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = clock
        for inst, term in loads[net]:
            master = cells[inst]["master"]
            if GATE.match(master) and term == "CLK":
                stack += [(out, inst) for out in outputs[inst]]
            elif BUFFER.match(master):
                stack += [(out, gate) for out in outputs[inst]]
            elif (FLOP.match(master) and term == "CLK") or (master.startswith("RM_") and term == "A_CLK"):
                gate_of_sink[inst] = gate
                clock_sinks[clock].append(inst)
            else:
                other_clock_loads.append((inst, term))
clock_cells = {inst: clock_nets[net] for net in clock_nets for inst, _ in drivers[net] if inst != "PORT"}
flops = [name for name, cell in cells.items() if FLOP.match(cell["master"])]
unclocked = [name for name in flops if name not in gate_of_sink]
if unclocked:
    fail(f"{len(unclocked)} flops are on no clock tree, {unclocked[:3]}")


def unloaded(inst):
    return all(not loads[net] for net in outputs[inst])


# area roles
def area_role(name, cell):
    stage = first_stage[name]
    if cell["type"] == "BLOCK":
        return "SRAM macros"
    if cell["type"] == "CORE_SPACER":
        return "fill"
    if cell["type"] == "CORE_ANTENNACELL":
        return "antenna"
    if "tap" in cell["master"]:
        return "tap"
    if name.startswith("spare_"):
        return "spares"
    if unloaded(name):
        return "cells without a load"
    if GATE.match(cell["master"]):
        return "clock gates"
    if name in clock_cells:
        return "clock tree"
    if re.match(r"^sg13g2_tie", cell["master"]):
        return "tie cells"
    if stage == "1_synth":
        return "function"
    if stage == "4_gplace":
        return "port buffers" if re.match(r"^(input|output)\d", name) else "placement buffers"
    if stage == "5_scan" and name.startswith("scan_"):
        return "port buffers"
    if name.startswith("hold"):
        return f"hold buffers, {stage.split('_', 1)[1]} stage"
    if stage in ("6_place", "9_repair", "12_eco"):
        return f"repair buffers, {stage.split('_', 1)[1]} stage"
    return f"other, {stage}"


AREA_ORDER = ["function", "tie cells", "clock tree", "clock gates", "port buffers", "placement buffers",
              "repair buffers, place stage", "repair buffers, repair stage", "repair buffers, eco stage",
              "hold buffers, repair stage", "hold buffers, eco stage", "spares", "cells without a load",
              "antenna"]
OUTSIDE = ["SRAM macros", "fill", "tap"]
roles_of = {name: area_role(name, cell) for name, cell in cells.items()}
extra = sorted(set(roles_of.values()) - set(AREA_ORDER) - set(OUTSIDE))
if extra:
    fail(f"cells of no known role: {extra}")
count = collections.Counter(roles_of.values())
area = collections.Counter()
for name, role in roles_of.items():
    area[role] += cells[name]["area"]
figures = json.load(open(f"{signoff}/report.json"))["figures"] if os.path.isfile(f"{signoff}/report.json") \
    else fail(f"missing file {signoff}/report.json")
stated_area = figures["cell_area_um2"]

print("cells and area by role, final.odb")
print(f"{'role':<32} {'cells':>8} {'area_um2':>12} {'share':>7}")
standard = sum(area[role] for role in AREA_ORDER)
for role in AREA_ORDER:
    print(f"{role:<32} {count[role]:>8} {area[role]:>12.1f} {100 * area[role] / standard:>6.2f}%")
print(f"{'standard cells':<32} {sum(count[r] for r in AREA_ORDER):>8} {standard:>12.1f}")
print(f"{'sign-off cell_area_um2':<32} {'':>8} {stated_area:>12.1f} difference {standard - stated_area:.4f}")
for role in OUTSIDE:
    print(f"{role + ' (outside the figure)':<32} {count[role]:>8} {area[role]:>12.1f}")
unloaded_masters = collections.Counter((cells[n]["master"], first_stage[n]) for n, r in roles_of.items()
                                       if r == "cells without a load")
print("cells without a load:", ", ".join(f"{n} {m} from {s}" for (m, s), n in sorted(unloaded_masters.items())))
print(f"clock loads other than flops, SRAMs, buffers and gates: {len(other_clock_loads)}",
      " ".join(f"{inst}/{term} ({cells[inst]['master']})" for inst, term in other_clock_loads))


# unit of every cell; flow-added cells take the unit of the cells their nets join
def endpoint_units(start):
    found = set()
    seen = {start}
    members = [start]
    stack = [start]
    while stack:
        inst = stack.pop()
        for net in list(outputs[inst]) + [net for net, _ in inputs[inst]]:
            ends = loads[net] + drivers[net]
            for other, term in ends:
                if other == "PORT":
                    found.add("ports")
                elif other not in seen:
                    seen.add(other)
                    unit = unit_of_name(other)
                    if unit and other in first_stage and first_stage[other] in ("1_synth", "2_floorplan"):
                        found.add("SRAM macros" if cells[other]["type"] == "BLOCK" else unit)
                    elif cells[other]["type"] == "CORE":
                        stack.append(other)
                        members.append(other)
    return members, found


# a clock cell takes the units of the sinks below it
below = collections.defaultdict(set)
driver_of = {}
for net in clock_nets:
    for inst, _ in drivers[net]:
        for other, _ in loads[net]:
            driver_of[other] = inst
for clock in clock_sinks:
    for sink in clock_sinks[clock]:
        inst = driver_of.get(sink)
        while inst and inst != "PORT":
            if unit_of_name(sink) in below[inst] and len(below[inst]) > 1:
                break
            below[inst].add(unit_of_name(sink) or "spares")
            inst = driver_of.get(inst)

unit_of = {}
group_units = {}
for name, cell in cells.items():
    if cell["type"] in ("CORE_SPACER",):
        continue
    if cell["type"] == "BLOCK":
        unit_of[name] = "SRAM macros"
    elif name.startswith("spare_"):
        unit_of[name] = "spares"
    elif first_stage[name] in ("1_synth", "2_floorplan") and unit_of_name(name):
        unit_of[name] = unit_of_name(name)
    else:
        clocked = name in clock_cells
        if clocked:
            found = set(below[name])
        else:
            # every added cell of one connected group joins the same synthesized cells
            if name not in group_units:
                members, found = endpoint_units(name)
                for member in members:
                    group_units[member] = found
            found = set(group_units[name])
        if len(found) == 1:
            unit_of[name] = found.pop()
        else:
            unit_of[name] = "clock tree, shared" if clocked else "flow-added, between units"

# clock-pin internal energy of each flop master at typical, from its Liberty
power_tcl = "\n".join(lines(f"{signoff}/power/power.tcl"))
libraries = re.search(r'set ::so::libs \[list ([^\]]*)\]', power_tcl)
if not libraries:
    fail("power.tcl names no Liberty files")
standard_lib = [path.strip('"') for path in libraries.group(1).split() if "stdcell" in path]
if len(standard_lib) != 1:
    fail(f"power.tcl: expected one standard-cell Liberty, found {standard_lib}")
liberty = "\n".join(lines(standard_lib[0]))


def group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    fail("unbalanced Liberty group")


def table_at(block, kind, slew):
    match = re.search(kind + r"\s*\(\s*(\w+)\s*\)\s*\{", block)
    if not match:
        fail(f"Liberty: no {kind} table")
    body = group(block, match.start())
    values = [float(v) for v in re.search(r'values\s*\(([^;]*)\)\s*;', body).group(1)
              .replace("\\", "").replace('"', "").replace(",", " ").split()]
    if match.group(1) == "scalar":
        return values[0]
    index = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    for low in range(len(index) - 1):
        if index[low] <= slew <= index[low + 1]:
            part = (slew - index[low]) / (index[low + 1] - index[low])
            return values[low] + part * (values[low + 1] - values[low])
    fail("slew outside the Liberty table")


CLOCK_SLEW_NS = 0.1
clock_energy = {}
for master in sorted({cells[name]["master"] for name in flops}):
    match = re.search(r'cell\s*\(\s*"?' + master + r'"?\s*\)', liberty)
    if not match:
        fail(f"Liberty has no cell {master}")
    cell_text = group(liberty, match.start())
    pin = re.search(r'pin\s*\(\s*"?CLK"?\s*\)', cell_text)
    pin_text = group(cell_text, pin.start())
    energies = []
    for power in re.finditer(r"internal_power\s*\(\s*\)", pin_text):
        block = group(pin_text, power.start())
        when = re.search(r'when\s*:\s*"([^"]*)"', block)
        # functional mode only: out of reset and scan enable low
        if when is None or ("!SCE" in when.group(1) and "!RESET_B" not in when.group(1)):
            energies.append(table_at(block, "rise_power", CLOCK_SLEW_NS) + table_at(block, "fall_power",
                                                                                    CLOCK_SLEW_NS))
    if not energies:
        fail(f"Liberty: no functional clock-pin power on {master}")
    clock_energy[master] = sum(energies) / len(energies) * 1e-12

# activity of the sign-off power run
activity = {}
setter = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for number, row in enumerate(lines(f"{signoff}/activity/activity.tcl"), 1):
    if not row.startswith("set "):
        continue
    match = setter.match(row)
    if not match:
        fail(f"activity.tcl:{number}: cannot parse {row!r}")
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
clock_rate = {clock: activity[clock][0] / 2 for clock in ("clk_jd", "clk_ctl")}

# power of each instance
power = {}
rows = lines(f"{signoff}/power/instances.tsv")
if rows[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
    fail(f"instances.tsv: unexpected header {rows[0]!r}")
for number, row in enumerate(rows[1:], 2):
    fields = row.split("\t")
    if len(fields) != 6:
        fail(f"instances.tsv:{number}: cannot parse {row!r}")
    if fields[0] not in cells:
        fail(f"instances.tsv:{number}: {fields[0]} is not in final.odb")
    power[fields[0]] = [float(v) for v in fields[2:5]]
missing = [name for name in cells if name not in power]
if missing:
    fail(f"{len(missing)} instances of final.odb have no power, {missing[:3]}")

clock_pin = {}
for name in flops:
    key = f"{name}.CLK"
    if key not in activity:
        fail(f"activity.tcl has no {key}")
    clock_pin[name] = min(clock_energy[cells[name]["master"]] * activity[key][0] / 2, power[name][0])

GROUPS = ["clock network", "flop clock pins", "registers", "combinational", "SRAM macros", "leakage"]
by_group = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
for name, (internal, switching, leakage) in power.items():
    cell = cells[name]
    unit = unit_of.get(name, "fill")
    if cell["type"] == "BLOCK":
        share = {"SRAM macros": internal + switching}
    elif name in clock_cells:
        share = {"clock network": internal + switching}
    elif name in clock_pin:
        share = {"flop clock pins": clock_pin[name], "registers": internal - clock_pin[name] + switching}
    else:
        share = {"combinational": internal + switching}
    share["leakage"] = leakage
    for key, value in share.items():
        by_group[key] += value
        by_unit[unit][key] += value
total = sum(by_group.values())

print()
print("power by group, typical, workload activity of the sign-off power check (mW)")
for key in GROUPS:
    print(f"{key:<32} {1e3 * by_group[key]:>8.3f} {100 * by_group[key] / total:>6.1f}%")
print(f"{'total':<32} {1e3 * total:>8.3f}   sign-off power_mw {figures['power_mw']:.3f}")
print(f"clock-pin energy a cycle at {CLOCK_SLEW_NS} ns slew: "
      + ", ".join(f"{m} {1e15 * e:.2f} fJ" for m, e in clock_energy.items()))
print("sign-off groups (mW): " + ", ".join(f"{k} {figures[k + '_power_mw']:.3f}"
                                          for k in ("clock", "sequential", "combinational", "macro")))
checks = {"clock": by_group["clock network"],
          "sequential": by_group["flop clock pins"] + by_group["registers"]}
print("same groups here, leakage apart (mW): " + ", ".join(f"{k} {1e3 * v:.3f}" for k, v in checks.items()))
if abs(1e3 * total - figures["power_mw"]) > 0.05:
    fail(f"instance power sums to {1e3 * total:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")

print()
print("power by unit (mW)")
print(f"{'unit':<28} " + " ".join(f"{k[:10]:>10}" for k in GROUPS) + f" {'total':>8} {'cells':>7}")
cells_in = collections.Counter(unit_of.values())
for unit in UNIT_ORDER:
    if unit not in by_unit:
        continue
    values = by_unit[unit]
    print(f"{unit:<28} " + " ".join(f"{1e3 * values[k]:>10.3f}" for k in GROUPS)
          + f" {1e3 * sum(values.values()):>8.3f} {cells_in[unit]:>7}")
if by_unit["fill"] and max(by_unit["fill"].values()) > 0:
    fail(f"fill cells draw {1e3 * sum(by_unit['fill'].values()):.6f} mW")
if set(by_unit) - set(UNIT_ORDER) - {"fill"}:
    fail(f"units not in the table: {set(by_unit) - set(UNIT_ORDER)}")

# clock gates
gates = [name for name, cell in cells.items() if GATE.match(cell["master"])]
behind = collections.Counter(gate_of_sink[name] for name in flops)
rtl_duty = {}
if duty_path:
    for number, row in enumerate(lines(duty_path), 1):
        match = re.match(r"^DUTY gate camrose_jd_tb\.dut\.(\S+)\.u_enable_duty cycles (\d+) enabled (\d+) "
                         r"scan_en (\d+)$", row)
        if match:
            rtl_duty[match.group(1) + ".u_cell"] = int(match.group(3)) / int(match.group(2))
        elif not row.startswith("DUTY memory"):
            fail(f"{duty_path}:{number}: cannot parse {row!r}")
    unmatched = [name for name in rtl_duty if name not in cells]
    if unmatched:
        fail(f"{len(unmatched)} clock gates of the RTL run are not in final.odb, {unmatched[:3]}")

print()
print("clock gates: enabled cycles over cycles of the workload run")
print(f"{'gate':<64} {'unit':<20} {'flops':>5} {'netlist':>8} {'rtl':>8} {'clock_mW':>9}")
gate_rows = []
for name in gates:
    clock = clock_cells.get(name)
    rate = activity.get(f"{name}.GCLK")
    if clock is None or rate is None:
        fail(f"clock gate {name} is on no clock tree or has no activity")
    duty = rate[0] / 2 / clock_rate[clock]
    pins = sum(clock_pin[f] for f in flops if gate_of_sink[f] == name)
    gate_rows.append((duty, name, unit_of[name], behind[name], rtl_duty.get(name), pins))
for duty, name, unit, number, rtl, pins in sorted(gate_rows, reverse=True):
    rtl_text = f"{rtl:>8.4f}" if rtl is not None else f"{'':>8}"
    print(f"{name:<64} {unit:<20} {number:>5} {duty:>8.4f} {rtl_text} {1e3 * pins:>9.3f}")
flops_gated = sum(behind[g] for g in gates)
weighted = sum(d * n for d, _, _, n, _, _ in gate_rows) / max(flops_gated, 1)
print(f"{len(gates)} gates, {flops_gated} flops behind them, flop-weighted duty {weighted:.4f}")
if duty_path:
    worst = max((abs(d - r), n) for d, n, _, _, r, _ in gate_rows if r is not None)
    print(f"{len(rtl_duty)} gates also in the RTL run, largest duty difference {worst[0]:.5f} ({worst[1]})")

ungated = [name for name in flops if gate_of_sink[name] is None]
print()
print("flops behind no clock gate")
print(f"{'unit':<28} {'flops':>6} {'clock_pin_mW':>13}")
by = collections.defaultdict(list)
for name in ungated:
    by[unit_of_name(name) or unit_of[name]].append(name)
for unit in UNIT_ORDER:
    if unit in by:
        print(f"{unit:<28} {len(by[unit]):>6} {1e3 * sum(clock_pin[n] for n in by[unit]):>13.3f}")
ungated_pins = sum(clock_pin[n] for n in ungated)
print(f"{'all':<28} {len(ungated):>6} {1e3 * ungated_pins:>13.3f}   of {len(flops)} flops and "
      f"{1e3 * by_group['flop clock pins']:.3f} mW of clock-pin power "
      f"({100 * ungated_pins / by_group['flop clock pins']:.1f}%)")

# power of each area role
print()
print("power by area role (mW)")
role_power = collections.Counter()
for name, values in power.items():
    role_power[roles_of[name]] += sum(values)
for role in AREA_ORDER + OUTSIDE:
    print(f"{role:<32} {count[role]:>8} {1e3 * role_power[role]:>8.3f}")

# clock cells above the gates, behind them, or above ungated flops only
place_of = {}
for sink, gate in gate_of_sink.items():
    inst, passed = driver_of.get(sink), gate is None
    while inst and inst != "PORT":
        if inst == gate:
            passed = True
        kind = "ungated only" if gate is None else ("behind a gate" if not passed else "above a gate")
        if inst == gate:
            kind = "clock gate"
        if place_of.get(inst) not in (None, kind):
            kind = "above a gate"
        place_of[inst] = kind
        inst = driver_of.get(inst)
print()
print("clock network by position and kind (mW, internal and switching)")
kinds = collections.defaultdict(lambda: [0, 0.0])
for inst in clock_cells:
    match = re.match(r"^clk_(jd|ctl)_([a-z]+)", inst)
    kind = (place_of.get(inst, "unreached"), match.group(2) if match else cells[inst]["master"])
    kinds[kind][0] += 1
    kinds[kind][1] += power[inst][0] + power[inst][1]
for (where, kind), (number, value) in sorted(kinds.items(), key=lambda item: -item[1][1]):
    print(f"{where:<14} {kind:<20} {number:>6} {1e3 * value:>8.3f}")

# how often an ungated flop changes
print()
changes = sorted((activity[f"{name}.Q"][0] / clock_rate[clock_cells.get(driver_of[name]) or "clk_jd"], name)
                 for name in ungated if f"{name}.Q" in activity)
if len(changes) != len(ungated):
    fail(f"{len(ungated) - len(changes)} ungated flops have no activity on Q")
for limit in (0.01, 0.05, 0.10, 0.25):
    chosen = [name for rate, name in changes if rate < limit]
    print(f"ungated flops whose Q changes in under {100 * limit:.0f}% of cycles: {len(chosen)}, "
          f"clock-pin power {1e3 * sum(clock_pin[n] for n in chosen):.3f} mW")
rarely = collections.Counter(unit_of_name(name) or unit_of[name] for rate, name in changes if rate < 0.10)
print("of those under 10%, by unit: " + ", ".join(f"{unit} {rarely[unit]}" for unit in UNIT_ORDER if rarely[unit]))
enabled = [name for rate, name in changes if re.search(r"\$_(S?DFF|ALDFF|DFFSR)C?E_", name)]
print(f"ungated flops that synthesis mapped from an enable register: {len(enabled)}, clock-pin power "
      f"{1e3 * sum(clock_pin[n] for n in enabled):.3f} mW; by unit: "
      + ", ".join(f"{unit} {number}" for unit, number in collections.Counter(
          unit_of_name(n) or unit_of[n] for n in enabled).most_common()))

# clock gates by family, indices folded
print()
print("clock gates by family")
print(f"{'family':<58} {'gates':>5} {'flops':>6} {'duty_min':>8} {'duty_max':>8} {'clock_pin_mW':>12}")
families = collections.defaultdict(list)
for duty, name, unit, number, rtl, pins in gate_rows:
    families[re.sub(r"\[\d+\]", "[*]", re.sub(r"\d+", "N", name) if "._c" in name else name)].append(
        (duty, number, pins))
for family, members in sorted(families.items(), key=lambda item: -max(d for d, _, _ in item[1])):
    print(f"{family:<58} {len(members):>5} {sum(n for _, n, _ in members):>6} "
          f"{min(d for d, _, _ in members):>8.4f} {max(d for d, _, _ in members):>8.4f} "
          f"{1e3 * sum(p for _, _, p in members):>12.3f}")
