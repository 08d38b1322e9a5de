import collections
import glob
import os
import re
import sys

# CELL OUTLINES
# Usage: drc_markers_by_cell.py ROUTER_DRC_REPORT DEF
lef_sizes = {}
for f in glob.glob(os.environ['FLOW_HOME'] + '/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef') + glob.glob(os.environ['FLOW_HOME'] + '/platforms/asap7/lef/fakeregfile_*.lef'):
    macro = None
    for line in open(f):
        m = re.match(r'\s*MACRO\s+(\S+)', line)
        if m: macro = m.group(1)
        m = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if m and macro: lef_sizes[macro] = (float(m.group(1)), float(m.group(2)))
comps = []
text = open(sys.argv[2]).read()
sec = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
for m in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', sec):
    name, master, x, y, orient = m.groups()
    if re.match(r'(FILLER|DECAP|TAPCELL)', master): continue
    w, h = lef_sizes.get(master, (0, 0))
    if orient in ('E','W','FE','FW'): w, h = h, w
    comps.append((master, int(x)/1000, int(y)/1000, w, h))
grid = collections.defaultdict(list)
for c in comps:
    for gx in range(int(c[1]//2), int((c[1]+c[3])//2)+1):
        for gy in range(int(c[2]//2), int((c[2]+c[4])//2)+1):
            grid[(gx,gy)].append(c)
# MARKERS
# Each marker on M1, M2, V1 or V2 is counted against the cell under its
# centre, physical cells aside.
markers = []
cur = {}
for line in open(sys.argv[1]):
    m = re.match(r'violation type: (.*)', line)
    if m: cur = {'type': m.group(1).strip()}
    m = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)', line)
    if m:
        x0,y0,x1,y1 = map(float, m.groups()[:4]); cur['box']=(x0,y0,x1,y1); cur['layer']=m.group(5); markers.append(cur)
hits = collections.Counter(); total = collections.Counter()
for c in comps: total[re.sub(r'_ASAP7.*','',c[0])] += 1
lowm = 0
for mk in markers:
    if mk['layer'] not in ('M1','M2','V1','V2'): continue
    lowm += 1
    x0,y0,x1,y1 = mk['box']; cx=(x0+x1)/2; cy=(y0+y1)/2
    found=None
    for c in grid[(int(cx//2), int(cy//2))]:
        if c[1] <= cx <= c[1]+c[3] and c[2] <= cy <= c[2]+c[4]: found=c; break
    hits[re.sub(r'_ASAP7.*','',found[0]) if found else 'none'] += 1
print('markers', len(markers), 'on M1/M2/V1/V2', lowm)
rows = [(k, v, total.get(k, 0), v / total[k] if total.get(k) else 0.0) for k, v in hits.items()]
rows.sort(key=lambda r: -r[1])
for r in rows[:25]: print('%-22s %6d markers  %6d cells  %.3f per cell' % r)
