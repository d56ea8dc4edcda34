"""Cell count and area of each top-level unit, from Yosys's stat -json of the mapped netlist."""

import json
import os
import re
import sys

report, top = sys.argv[1], sys.argv[2]

areas = {}
for path in os.environ["SLOW_LIBS"].split():
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
        areas[match.group(1)] = float(match.group(2))

with open(report) as handle:
    modules = {name.lstrip("\\"): data for name, data in json.load(handle)["modules"].items()}


def counts(module):
    """Leaf cells of a module, its own submodules included."""
    found = {}
    for kind, number in modules[module].get("num_cells_by_type", {}).items():
        kind = kind.lstrip("\\")
        inner = counts(kind) if kind in modules else {kind: 1}
        for leaf, count in inner.items():
            found[leaf] = found.get(leaf, 0) + number * count
    return found


def row(name, cells):
    logic = {kind: count for kind, count in cells.items() if kind.startswith("sg13g2_")}
    buffers = sum(count for kind, count in logic.items() if kind.startswith("sg13g2_buf_"))
    flops = sum(count for kind, count in logic.items() if re.match(r"sg13g2_s?df", kind))
    gates = sum(count for kind, count in logic.items() if "lgcp" in kind)
    macros = sum(count for kind, count in cells.items() if kind.startswith("RM_"))
    area = sum(areas[kind] * count for kind, count in logic.items())
    total = sum(logic.values())
    return f"{name:<40} {total:>8} {total - buffers:>8} {flops:>7} {gates:>6} {macros:>6} {area:>12.1f}"


def instance_name(kind, parent):
    """The uniquified module of an instance is named MODULE$PARENT_PATH.INSTANCE."""
    return kind.split("$", 1)[1].split(".", 1)[1] if "$" in kind and "." in kind else kind


def own_cells(module):
    return {kind.lstrip("\\"): number for kind, number in modules[module].get("num_cells_by_type", {}).items()
            if kind.lstrip("\\") not in modules}


def units(module):
    return [kind.lstrip("\\") for kind in modules[module].get("num_cells_by_type", {}) if kind.lstrip("\\") in modules]


print(f"{'instance':<40} {'cells':>8} {'no_buf':>8} {'flops':>7} {'gates':>6} {'macros':>6} {'area_um2':>12}")
for unit in units(top):
    print(row(instance_name(unit, top), counts(unit)))
    inner = units(unit)
    for part in inner:
        print(row("  " + instance_name(part, unit).split(".", 1)[-1], counts(part)))
    if inner:
        print(row("  (own logic)", own_cells(unit)))
print(row("(top level)", own_cells(top)))
print(row("total, by unit", counts(top)))
if len(sys.argv) > 3:
    with open(sys.argv[3]) as handle:
        flat = {name.lstrip("\\"): data for name, data in json.load(handle)["modules"].items()}
    print(row("total, flat netlist", {kind.lstrip("\\"): number for kind, number in flat[top]["num_cells_by_type"].items()}))
