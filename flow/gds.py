# GDS merge

import os
import sys

import pya

# Read the routed DEF with the platform's layer map. The LEF files are given by absolute path,
# because the technology file's own list counts from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"gds: read {globals()['def']} with {len(lefs.split())} LEF files, top cell {top.name}")

# Replace each cell's abstract by its layout from the kit
placed = {layout.cell(index).name for index in top.called_cells()}
replaced = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name not in placed or source.name in replaced:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print(f"gds: {path}: {len(replaced)} cells replaced so far")

# Stop on a placed cell that has no layout, other than the vias that the DEF itself draws
masters = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in masters - replaced if not name.startswith("VIA"))
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Write no time stamps, so that two merges of one layout give the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print(f"gds: wrote {gds}, {len(replaced)} cells from the kit")
