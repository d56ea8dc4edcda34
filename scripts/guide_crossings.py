# Nets crossing each bank, gap and channel of the floorplan in a guide file.
# Run as: python3 scripts/guide_crossings.py GUIDES LAYOUT, LAYOUT holding "macro NAME x1 y1 x2 y2" lines in database units.
import sys, collections
guide, layout = sys.argv[1:3]
macros = {}
for line in open(layout):
    w = line.split()
    if w[0] == 'macro': macros[w[1]] = list(map(int, w[2:6]))
def m(key): return [v for k, v in macros.items() if key in k][0]
banks = {k: m('fac' + k[-1]) for k in ('fac0', 'fac1', 'fac2', 'fac3')}
gap_n = (m('rsp0')[2], m('cor0')[0]); north_y = m('rsp0')[1]
gap_s = (m('rsp1')[2], m('cor1')[0]); south_y = m('rsp1')[3]
bank_top = banks['fac0'][3]
hits = collections.defaultdict(set)
net = None
for line in open(guide):
    w = line.split()
    if len(w) == 1 and w[0] not in '()': net = w[0]; continue
    if len(w) != 5: continue
    x1, y1, x2, y2 = map(int, w[:4]); layer = w[4]
    for k, (bx1, by1, bx2, by2) in banks.items():
        if layer == 'Metal5' and x1 <= bx1 and x2 >= bx2 and y1 < by2 and y2 > by1:
            hits['over_' + k].add(net)
        if layer in ('Metal3', 'Metal5') and y1 < by1 and y2 > south_y and x1 < bx2 and x2 > bx1 and (x2 - x1) > (y2 - y1):
            hits['channel_under_' + k].add(net)
    if layer in ('Metal2', 'Metal4') and y1 < bank_top < y2:
        if not any(bx1 <= x1 and x2 <= bx2 for bx1, by1, bx2, by2 in banks.values()):
            hits['lanes_to_spine'].add(net)
    if layer in ('Metal2', 'Metal4') and y2 > north_y + 20000 and gap_n[0] <= x1 and x2 <= gap_n[1]:
        hits['north_gap'].add(net)
    if layer in ('Metal2', 'Metal4') and y1 < south_y - 20000 and gap_s[0] <= x1 and x2 <= gap_s[1]:
        hits['south_gap'].add(net)
for k in sorted(hits): print(f'{k:24s} {len(hits[k])}')
