import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(source, options, "")
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()

# spare groups marked by a box around each group's cells, read from the
# def's components, since the layout keeps no instance names
layout = view.cellview(0).layout()
top = view.cellview(0).cell
with open(source) as text:
    definition = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
groups = {}
for name, x, y in re.findall(r"^\s*- (spare_[a-z0-9]+)_\S+ \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", definition, re.M):
    groups.setdefault(name, []).append((int(x), int(y)))
if groups:
    scale = units * layout.dbu
    margin = 8.0 / layout.dbu
    marks = layout.layer(pya.LayerInfo(1000, 0, "spares"))
    for points in groups.values():
        xs = [x / scale for x, y in points]
        ys = [y / scale for x, y in points]
        top.shapes(marks).insert(pya.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin).to_itype(1.0))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff00ff
    properties.frame_color = 0xff00ff
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(target, 1600, 1000)
