import os
import pya

platform = os.path.abspath(platform)
flavors = ["L", "R", "SL"]

# the technology's DEF reader settings, with LEF paths that do not depend on the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in flavors] + [
    os.path.join(platform, "lef", "fakeram_256x128.lef")]
options.lefdef_config.macro_resolution_mode = 1
# the block's own abstract sits beside the DEF and must not be read with it
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# cell layouts replace the LEF abstracts; the SRAM has no layout and stays an abstract
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for flavor in flavors:
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor), merge)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()
           and not cell.name.startswith("fakeram")]
if missing:
    raise RuntimeError("cells without a layout: %s" % " ".join(sorted(missing)[:10]))

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
top.name = design
# no time stamps, so that the same layout gives the same file and checksum
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("wrote %s with %d cells" % (out, layout.cells()))
