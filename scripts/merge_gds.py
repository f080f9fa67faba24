# ============================================================================
# merge_gds.py
# Final GDS from the DEF and the kit's layouts
# ============================================================================

import sys

import pya

# ============================================================================
# Routed block
# ============================================================================

# The technology's reader options give the layer map and the datatypes of
# pins and labels. Its LEF paths would count from the DEF's folder, so the
# LEF files are named here in full.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.map_file = map_path
options.lefdef_config.lef_files = lef_paths.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

# Each cell that the DEF places keeps only its LEF outline until its layout
# from the kit takes its place. Vias are drawn by the DEF reader itself.
placed = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        placed[cell.name] = cell

filled = set()
for gds_path in gds_paths.split():
    library = pya.Layout()
    library.read(gds_path)
    for name, cell in placed.items():
        if name in filled or not library.has_cell(name):
            continue
        cell.clear()
        cell.copy_tree(library.cell(name))
        filled.add(name)

missing = sorted(set(placed) - filled)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)

layout.write(out_path)
print(f"merge_gds: {len(filled)} cell layouts merged into {out_path}")
