# probe on top-diodes-2's global route: nets with vertical guides in a stretch of the channel (DB=odb, openroad -python)
# nets whose global-route guides run through the channel stretch, by layer and name prefix
import os, re, collections, odb
from openroad import Design, Tech
tech = Tech(); design = Design(tech); design.readDb(os.environ["DB"]); block = design.getBlock()
x0, x1, y0, y1 = 1300e3, 1354e3, 600e3, 680e3
by_layer = collections.Counter(); kinds = collections.Counter()
for net in block.getNets():
    hit = set()
    for g in net.getGuides():
        b = g.getBox()
        if b.xMax() > x0 and b.xMin() < x1 and b.yMax() > y0 and b.yMin() < y1 and (b.yMax()-b.yMin()) > (b.xMax()-b.xMin()):
            hit.add(g.getLayer().getName())
    if hit:
        for l in hit: by_layer[l] += 1
        n = net.getName()
        k = re.sub(r"[\[\\].*", "", n)
        k = re.sub(r"\d+", "N", k)
        kinds[k] += 1
print("nets crossing y 600-680 in x 1300-1354 with a vertical guide, by layer:", dict(by_layer))
for k, v in kinds.most_common(15): print("  ", v, k)
