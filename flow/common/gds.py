# Stream a routed DEF to GDS with the kit's cell layouts

import pya

# Read the kit's layer map from its technology file, with the LEF files named here by their full paths
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = cell_gds.split()
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

# Keep the design's own cell as the one top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    raise RuntimeError(f"top cells {tops}, expected {top_cell} alone")

# Fail on a cell that came without its layout, which leaves its pins unconnected in the GDS
empty = [cell.name for cell in layout.each_cell() if cell.name != top_cell and cell.is_empty()]
if empty:
    raise RuntimeError(f"{len(empty)} cells have no layout, such as {empty[0]}")

layout.write(gds_file)
print(f"Wrote {gds_file}: {layout.cells()} cells")
