# Prints each net of a SPEF whose resistor network does not join every pin to its driver, by its
# name in the database (SPEF escapes the dots of flattened names, the database does not).
# Run as: python3 flow/open_nets.py DESIGN.spef
import collections
import sys


def nets(path):
    names = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                break
        for line in spef:
            if line.startswith("*D_NET"):
                break
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].strip()
        lines = [line]
        for line in spef:
            if line.startswith("*D_NET"):
                yield names, lines
                lines = []
            lines.append(line)
        yield names, lines


def unreached(lines):
    section = None
    pins = []
    links = collections.defaultdict(set)
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif section == "*CONN" and fields[0] in ("*I", "*P"):
            pins.append((fields[1], fields[2]))
        elif section == "*RES" and len(fields) >= 4:
            links[fields[1]].add(fields[2])
            links[fields[2]].add(fields[1])
    drivers = [pin for pin, direction in pins if direction in ("O", "B")]
    if not drivers or len(pins) < 2:
        return []
    reached = {drivers[0]}
    stack = [drivers[0]]
    while stack:
        for node in links[stack.pop()]:
            if node not in reached:
                reached.add(node)
                stack.append(node)
    return [pin for pin, _ in pins if pin not in reached]


count = 0
for names, lines in nets(sys.argv[1]):
    if not lines[0].startswith("*D_NET"):
        continue
    count += 1
    if unreached(lines):
        key = lines[0].split()[1]
        print(names.get(key, key).replace("\\.", "."))
if count == 0:
    sys.exit(f"open_nets: no net in {sys.argv[1]}")
