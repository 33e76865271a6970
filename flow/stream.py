import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)

# cells come from their own streams, the design's wiring from the def; a
# slice stream brings the kit's cells again, which replace the earlier copy
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in streams.split():
    layout.read(path, merge)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

# the memories' bit-cell kit holds a few cells that are empty by design
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name)]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError("cells without layout: %s, orphans: %s" % (empty, orphans))
# no dates in the stream, so that the same layout gives the same bytes and
# a stream written again still matches the one that was signed off
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
stream.write(target, save)
