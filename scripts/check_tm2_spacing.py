import sys

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
micron = 1 / layout.dbu

# TopMetal2 drawing, and the parts of it wider than 5 um
topmetal2 = db.Region(top.begin_shapes_rec(layout.layer(134, 0))).merged()
half = round(2.5 * micron)
wide = topmetal2.sized(-half).sized(half)

# TM2.bR asks for 5 um from a wide line wherever the two run side by side for more than 50 um
pairs = topmetal2.separation_check(wide, round(5.0 * micron), False, db.Metrics.Projection, None, round(50.0 * micron) + 1, None)

print(f"{gds}: {topmetal2.count()} TopMetal2 shapes, {wide.count()} wider than 5 um")
if topmetal2.is_empty():
    print("no TopMetal2 on 134/0, where the straps must be: FAIL")
    sys.exit(1)
for pair in pairs.each():
    box = pair.bbox()
    run = max(box.width(), box.height()) * layout.dbu
    print(f"  gap {pair.distance() * layout.dbu:.3f} um along {run:.1f} um, "
          f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})")
print(f"TM2.bR misses {pairs.count()}, {'FAIL' if pairs.count() else 'PASS'}")
sys.exit(1 if pairs.count() else 0)
