"""Reads the strict antenna deck's report (scripts/check_antenna_strict.sh) and decides the check.

Each Ant.b/Ant.e marker carries the cumulative metal ratio up to its layer, and each Ant.d/Ant.f
marker the cumulative via ratio; the deck writes one marker per gate polygon of the net. A marker at
most STAND times its rule's limit stands and is listed; one above it fails the check, as does any
marker of another antenna rule (poly and contact ratio, diode size and well), a report that does not
parse, or a marker whose ratio or limit cannot be read.

usage: python3 scripts/antenna_report.py REPORT.lyrdb STAND
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, stand = sys.argv[1], float(sys.argv[2])
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL check-antenna-strict: report {path} unreadable: {error}")
        return 1
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = re.search(r"= *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        if name and match:
            limits[name.strip("'")] = float(match.group(1))
    stands, fails = [], []
    markers = 0
    for item in root.iter("item"):
        markers += 1
        rule = (item.findtext("category") or "").strip("'")
        values = {}
        where = ""
        for value in item.iter("value"):
            text = value.text or ""
            prop = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if prop:
                values[prop.group(1)] = float(prop.group(2))
            elif text.startswith("polygon:") and not where:
                points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                where = f"({sum(xs) / len(xs):.2f}, {sum(ys) / len(ys):.2f})" if points else ""
        match = re.match(r"Ant\.([bdef])_(\w+)$", rule)
        key = None
        if match:
            key = (METALS if match.group(1) in "be" else VIAS).get(match.group(2))
        if key is None or key not in values or rule not in limits:
            fails.append(f"{rule} at {where or '?'}: no ratio or limit read")
            continue
        ratio, limit = values[key], limits[rule]
        line = f"{rule} at {where}: {ratio:.1f} against {limit:g}"
        (stands if ratio <= stand * limit else fails).append(line)
    for line in stands:
        print(f"stands {line}")
    for line in fails:
        print(f"over {line}")
    print(f"markers {markers}, standing {len(stands)} (at most {stand:g} times the limit), over {len(fails)}")
    if fails:
        print("FAIL check-antenna-strict")
        return 1
    print("PASS check-antenna-strict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
