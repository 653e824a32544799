import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
design = "cid_matcher"
vts = ("L", "R", "SL")

# LEF paths are given in full, since the technology file's count from the DEF's folder
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    + [f"{platform}/lef/{os.environ['SRAM_MACRO']}.lef"]
)
options.lefdef_config.read_lef_with_def = False

merged = db.Layout()
merged.read(def_file, options)
top = merged.cell(design)
if top is None:
    sys.exit(f"no {design} cell in {def_file}")

# cells take the kit's layouts, the SRAM stays a black box
for cell in merged.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in vts:
    merged.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# The DEF reader puts block pins on datatype 251 only, so their shapes are copied to the drawn metal.
for metal in range(1, 10):
    layer = 10 * metal if metal > 1 else 19
    pins = merged.find_layer(layer, 251)
    if pins is not None:
        top.shapes(merged.layer(layer, 0)).insert(top.shapes(pins))

result = db.Layout()
result.dbu = merged.dbu
result.create_cell(design).copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != os.environ["SRAM_MACRO"])
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")
result.write(gds_file)
print(f"wrote {gds_file} with {result.cells() - 1} cells under {design}")
