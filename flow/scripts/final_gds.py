import re
import sys

import pya

# KLayout resolves the LEF and map paths of a .lyt from the DEF's folder, and a via whose LEF is not
# found is dropped with a warning only. Every path is therefore given here in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from LEF are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

# The SRAMs' bit-cell library holds some cells that are empty by design.
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed under {design}")
        errors += 1

stream.write(out_file)
print(f"wrote {out_file}, {stream.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
