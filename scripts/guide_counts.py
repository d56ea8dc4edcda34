# Nets whose guides leave their pins' box by over 200 and 500 um, and those whose guide length
# exceeds the half perimeter by as much (the count of run r18), from scripts/guide_detours.tcl.
import sys
rows=[l.split() for l in open(sys.argv[1])]
def beyond(r):
    x0,y0,x1,y1,gx0,gy0,gx1,gy1=map(float,r[5:13])
    return max(x0-gx0, gx1-x1, y0-gy0, gy1-y1, 0.0)
b=[beyond(r) for r in rows]
ex=[float(r[3])-float(r[4]) for r in rows]
print(sys.argv[1].split('/')[-1], 'nets', len(rows), 'beyond_box>200', sum(1 for v in b if v>200), '>500', sum(1 for v in b if v>500),
      '| excess_over_hpwl>200', sum(1 for e in ex if e>200), '>500', sum(1 for e in ex if e>500), '| guide_total_m', round(sum(float(r[3]) for r in rows)/1e6,3))
