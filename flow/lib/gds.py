# GDS of a routed level: the final DEF streamed with the kit's cell layouts (klayout -zz -r)
# Variables from -rd: design, def_file, lyt_file, gds_files (space-separated), out_file.

import pya

technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The DEF brings each cell as an empty outline, which the kit's layout then fills.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    raise SystemExit(f"GDS of {design}: cells without layout {empty[:10]}, orphan cells {orphans[:10]}")

final.write(out_file)
print(f"GDS of {design}: {sum(1 for _ in final.each_cell())} cells written to {out_file}")
