# GDS merge of the final layout
import sys

import pya

# variables given with -rd on the command line
TECH_FILE = tech_file  # noqa: F821
DEF_FILE = def_file  # noqa: F821
GDS_FILE = gds_file  # noqa: F821
LEF_FILES = [tech_lef] + lefs.split()  # noqa: F821
CELL_GDS = gds_files.split()  # noqa: F821
TOP = top  # noqa: F821

# GDS layers above M7 (V7, M8, V8, M9, V9), which the stack leaves out
FORBIDDEN = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
# cells without a layout of their own in the kit
EMPTY_ALLOWED = ("fakeram7_",)

technology = pya.Technology()
technology.load(TECH_FILE)
options = technology.load_layout_options
options.lefdef_config.lef_files = LEF_FILES
options.lefdef_config.macro_resolution_mode = 1

# read the routed design, then put the cells' own layouts in place of their LEF views
print(f"gds: reading {DEF_FILE}")
merged = pya.Layout()
merged.read(DEF_FILE, options)
top_index = merged.cell(TOP).cell_index()
for cell in merged.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in CELL_GDS:
    print(f"gds: merging {path}")
    merged.read(path)

# keep only the tree below the top
final = pya.Layout()
final.dbu = merged.dbu
final.create_cell(TOP).copy_tree(merged.cell(TOP))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.layer in FORBIDDEN:
        shapes = sum(1 for _ in final.top_cell().begin_shapes_rec(index))
        if shapes:
            print(f"gds: {shapes} shapes on {FORBIDDEN[info.layer]} ({info.layer}/{info.datatype})")
            errors += 1

if errors:
    print(f"gds: {errors} faults, no GDS written")
    sys.exit(1)
final.write(GDS_FILE)
print(f"gds: wrote {GDS_FILE}, nothing above M7")
