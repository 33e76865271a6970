import os
import sys

import klayout.db as db

TOP = "bsa_top"
SLICE = "bsa_slice"
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
ORIENTATIONS = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m45": "MXR90", "m90": "MY", "m135": "MYR90"}


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# klayout -zz -r passes the stream as -rd gds=..., python as its argument
gds = globals().get("gds") or (sys.argv[1] if len(sys.argv) > 1 else "")
if not os.path.isfile(gds):
    fail(f"cannot read {gds!r}")

# drawing layers and the die boundary from the kit's layer map
map_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
if not os.path.isfile(map_file):
    fail(f"cannot read the kit's layer map {map_file}")
numbers = {}
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and (fields[0] in LAYERS and "NET" in fields[1].split(",") or fields[0] == "DIEAREA"):
            numbers[fields[0]] = (int(fields[2]), int(fields[3]))
missing = [name for name in LAYERS + ("DIEAREA",) if name not in numbers]
if missing:
    fail(f"{map_file} lacks the layer of {', '.join(missing)}")

layout = db.Layout()
layout.read(gds)
top = layout.cell(TOP)
part = layout.cell(SLICE)
if top is None or part is None:
    fail(f"{gds} holds no cell {TOP if top is None else SLICE}")
boundary = db.Region(part.shapes(layout.layer(*numbers["DIEAREA"])))
if boundary.is_empty():
    fail(f"{SLICE} in {gds} has no die boundary on {numbers['DIEAREA'][0]}/{numbers['DIEAREA'][1]}")
outline_area = boundary.area()

placements = [inst for inst in top.each_inst() if inst.cell_index == part.cell_index()]
if len(placements) != 4:
    fail(f"{TOP} places {SLICE} {len(placements)} times, 4 planned")
centre = top.bbox().center()
placements.sort(key=lambda inst: (-inst.bbox().center().y, inst.bbox().center().x))
labels = []
for inst in placements:
    box = inst.bbox()
    side = ("N" if box.center().y > centre.y else "S") + ("W" if box.center().x < centre.x else "E")
    rotation = str(inst.trans).split()[0]
    labels.append(f"{side} {ORIENTATIONS.get(rotation, rotation)}")

# routed vias are placed as cells of their own, and they count as the
# top's wiring; standard cells, memories and the slices do not
via_cells = [index for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_")]

rows = []
for name in LAYERS:
    layer = layout.layer(*numbers[name])
    shapes = top.begin_shapes_rec(layer)
    shapes.max_depth = 1
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()] + via_cells)
    wires = db.Region(shapes).merged()

    union = db.Region()
    shares = []
    for inst in placements:
        local = (wires & db.Region(inst.bbox())).transformed(inst.cplx_trans.inverted()) & boundary
        shares.append(100.0 * local.area() / outline_area)
        union += local
    union.merge()
    rows.append((name, numbers[name], union.area() * layout.dbu ** 2, 100.0 * union.area() / outline_area, shares))

print(f"{TOP} wiring over {SLICE} in {gds}: shapes of {TOP} and its vias, all four placements in slice coordinates, "
      f"{outline_area * layout.dbu ** 2:.0f} um2 of slice")
print("")
print(f"{'layer':<8} {'gds':>6} {'um2':>8} {'union':>7}" + "".join(f" {label:>8}" for label in labels))
for name, number, area, share, shares in rows:
    print(f"{name:<8} {number[0]:>3}/{number[1]:<2} {area:8.0f} {share:6.2f}%" + "".join(f" {value:7.2f}%" for value in shares))
