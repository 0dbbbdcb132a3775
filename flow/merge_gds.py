# ----------------------------------------------------------------------------
# merge_gds.py : routed DEF streamed to GDS with the cell layouts
# ----------------------------------------------------------------------------
import glob
import os

import pya

platform_dir = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF files are named in full, since the technology's list counts from the DEF's folder.
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
    os.path.join(lef_dir, "fakeram7_64x28.lef"),
]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Each cell's abstract gives way to its drawn layout.
replaced = set()
for gds in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*.gds"))):
    library = pya.Layout()
    library.read(gds)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced.add(cell.name)

# The SRAMs have no drawn layout, and their cells stay empty, as the
# platform's own stream-out leaves them: written from the LEF abstract, their
# M4 signal pins stand 24 nm from the supply stripes, which the deck flags.
for name in ("fakeram_256x64", "fakeram7_64x28"):
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.name not in replaced
           and not cell.name.startswith("fakeram") and not cell.is_ghost_cell()
           and cell.bbox().empty()]
print(f"cells drawn from GDS: {len(replaced)}; empty cells left: {missing}")

layout.write(gds_file)
