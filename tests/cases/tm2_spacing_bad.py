import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing_bad")
topmetal2 = layout.layer(134, 0)


def line(x, y, width, length):
    top.shapes(topmetal2).insert(db.DBox(x, y, x + length, y + width))


# the one miss, a 6 um strap with a 2 um line 4 um above it for 100 um
line(0, 0, 6.0, 100.0)
line(0, 10.0, 2.0, 100.0)

# 4 um straps 4 um apart, neither one wide
line(0, 100.0, 4.0, 200.0)
line(0, 108.0, 4.0, 200.0)

# 6 um straps 4 um apart, side by side for only 40 um
line(0, 200.0, 6.0, 100.0)
line(60.0, 210.0, 6.0, 100.0)

# 6 um straps exactly 5 um apart
line(0, 300.0, 6.0, 200.0)
line(0, 311.0, 6.0, 200.0)

layout.write(sys.argv[1])
