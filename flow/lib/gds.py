import re

import pya

# DEF and LEF read with the kit's layer map, each cell's layout then taken from the
# kit's GDS; the LEF paths are given in full, since the technology file counts them
# from the DEF's folder and a GDS streamed from elsewhere would lose its vias
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# macros that ship no layout stay as empty cells, and the sign-off takes them as black boxes
allowed = re.compile(allow_empty) if allow_empty else None
missing = [cell.name for cell in merged.each_cell()
           if cell.is_empty() and cell.name != design and not (allowed and allowed.fullmatch(cell.name))]
orphans = [cell.name for cell in merged.each_cell() if cell.name != design and cell.parent_cells() == 0]

# pin shapes drawn on the metal as well, so that wires of the next level that end on
# them are joined in the drawn layer
pin_datatype = int(pin_datatype)
drawn_datatype = int(drawn_datatype)
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype == pin_datatype:
        target = merged.layer(info.layer, drawn_datatype)
        for shape in merged_top.shapes(index).each():
            merged_top.shapes(target).insert(shape)
            copied += 1

# no time stamps, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out_file, options)
print(f"gds: {design}, {copied} pin shapes copied, {len(missing)} cells without layout, {len(orphans)} orphans")
for name in missing[:20]:
    print(f"gds: no layout for {name}")
if missing or orphans:
    raise SystemExit(1)
