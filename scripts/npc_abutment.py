#!/usr/bin/env python3
"""Master pairs that break npc.2 when abutted (needs the klayout module)."""
import collections
import re
import sys

import klayout.db as db

import os
PDK = os.environ.get('PDK_ROOT', '/opt/pdk')
lef=open(PDK + '/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef').read()
size={m:(float(w),float(h)) for m,w,h in re.findall(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)',lef,re.S)}
used=set()
for line in open(sys.argv[1]):
    m=re.match(r'\s*- \S+ (sky130_fd_sc_hd__\S+) ',line)
    if m: used.add(m.group(1))
ly=db.Layout(); ly.read(PDK + '/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds')
npc=ly.layer(95,20)
dbu=ly.dbu
strip=int(0.4/dbu)
prof={}
for c in ly.each_cell():
    n=c.name
    if n not in used: continue
    w=int(round(size[n][0]/dbu)); h=int(round(size[n][1]/dbu))
    r=db.Region(c.begin_shapes_rec(npc)).merged()
    if r.is_empty(): continue
    for mirror in (False,True):
        rr=r.dup()
        if mirror: rr=rr.transformed(db.Trans(db.Trans.M90, w, 0))
        left=rr & db.Region(db.Box(0,-1000,strip,h+1000))
        right=(rr & db.Region(db.Box(w-strip,-1000,w,h+1000))).moved(-w,0)
        prof[(n,mirror)]=(left,right)
bad=collections.Counter(); pairs=[]
keys=list(prof)
for a in keys:
    ra=prof[a][1]
    if ra.is_empty(): continue
    for b in keys:
        lb=prof[b][0]
        if lb.is_empty(): continue
        u=(ra+lb).merged()
        v=u.space_check(int(0.27/dbu))
        if v.count():
            pairs.append((a,b))
            bad[('right',)+a]+=1; bad[('left',)+b]+=1
print(len(pairs),'violating pairs of',len(keys)**2)
for k,v in bad.most_common(30): print(v,k)
for a,b in pairs: print("pair", a, "|", b)
