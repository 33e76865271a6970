# probe of top-diodes-clock-probe-1 and grt-clock-layers-trial-1 and -2: clock nets whose global-route guides span beyond their pins (DB=odb, openroad -python)
# clock nets whose global-route guides span much more than their pins
import os, odb
from openroad import Design, Tech
tech = Tech(); design = Design(tech); design.readDb(os.environ["DB"]); block = design.getBlock()
rows = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" and not net.getName().startswith(("clknet", "clock_")):
        continue
    xs, ys = [], []
    for it in net.getITerms():
        b = it.getInst().getBBox(); xs.append((b.xMin()+b.xMax())/2000.0); ys.append((b.yMin()+b.yMax())/2000.0)
    for bt in net.getBTerms():
        bb = bt.getBBox(); xs.append((bb.xMin()+bb.xMax())/2000.0); ys.append((bb.yMin()+bb.yMax())/2000.0)
    if len(xs) < 2: continue
    hp = max(xs)-min(xs)+max(ys)-min(ys)
    g = net.getGuides()
    if not g: continue
    gx = [v for x in g for v in (x.getBox().xMin()/1000.0, x.getBox().xMax()/1000.0)]
    gy = [v for x in g for v in (x.getBox().yMin()/1000.0, x.getBox().yMax()/1000.0)]
    ghp = max(gx)-min(gx)+max(gy)-min(gy)
    rows.append((ghp - hp, net.getName(), hp, ghp, min(gx), min(gy), max(gx), max(gy)))
rows.sort(reverse=True)
print("clock nets with guides:", len(rows))
for r in rows[:12]:
    print("%-45s pins hpwl %7.1f guides hpwl %7.1f excess %7.1f  guides %.0f %.0f %.0f %.0f" % (r[1], r[2], r[3], r[0], r[4], r[5], r[6], r[7]))
