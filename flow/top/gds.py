# Top-level GDS merge

import re
import pya

# Stream the routed DEF with the kit's cell layouts and the blocks' own GDS
# The LEF and GDS paths must be absolute, because the reader takes relative ones from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split() + block_lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = cell_gds.split() + block_gds.split()
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)

# Point the blocks' copies of kit cells at the kit's own cell
# The reader renames each such copy with a $ suffix as it brings in a block's layout
copies = {}
for cell in layout.each_cell():
    base, mark, suffix = cell.name.rpartition("$")
    original = layout.cell(base) if mark and suffix.isdigit() else None
    if original is None:
        continue
    if original.bbox() != cell.bbox():
        raise RuntimeError(f"{cell.name} differs from the kit's {base}")
    copies[cell.cell_index()] = original.cell_index()
parents = {parent for index in copies for parent in layout.cell(index).each_parent_cell()}
for parent_index in parents:
    for inst in layout.cell(parent_index).each_inst():
        if inst.cell_index in copies:
            inst.cell_index = copies[inst.cell_index]
for index in copies:
    layout.delete_cell(index)
merged = len(copies)
print(f"Merged {merged} copies of kit cells into the kit's own")

# Fail on an empty cell, except the blocks that are allowed to have no layout
allowed = re.compile(allow_empty) if allow_empty else None
empty = [cell.name for cell in layout.each_cell() if cell.name != top_cell and cell.is_empty()]
left = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if left:
    raise RuntimeError(f"{len(left)} cells have no layout, such as {left[0]}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    raise RuntimeError(f"top cells {tops}, expected {top_cell} alone")

layout.write(gds_file)
print(f"Wrote {gds_file}, with {' '.join(empty) or 'no cell'} left empty")
